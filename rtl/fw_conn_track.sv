// Connection tracker with the d-left decision, the write-back record, the sweeps and table access.
module fw_conn_track (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               slot_phase,

  input  logic               key_accepted,
  input  logic               key_valid,
  input  logic [103:0]       key_tuple,
  input  logic               key_direction,
  input  logic [8:0]         key_bucket_0,
  input  logic [8:0]         key_bucket_1,

  input  logic [15:0]        time_now,
  input  logic [15:0]        timeout_new,
  input  logic [15:0]        timeout_established,

  input  logic               track_request,        // E5
  output logic               conn_hit,             // E5

  output logic [3:0]         bank_read_enable,
  output logic [1:0][8:0]    bank_read_address,
  output logic [103:0]       compare_tuple,
  output logic [15:0]        compare_time,
  output logic [15:0]        window_new,
  output logic [15:0]        window_established,
  output logic [1:0]         window_wraps,
  input  logic [3:0]         bank_valid,           // E4
  input  logic [3:0]         bank_live,
  input  logic [3:0]         bank_hit,
  input  logic [3:0][2:0]    bank_state,
  input  logic [3:0][127:0]  bank_read_entry,      // E3
  output logic [3:0]         bank_write_enable,
  output logic [3:0]         bank_write_clear,
  output logic [1:0][8:0]    bank_write_address,
  output logic [127:0]       bank_write_entry,

  input  logic               init_request,
  output logic               init_busy_next,       // registered in each bank as its init_write
  output logic [8:0]         init_address_next,
  output logic               init_busy,
  output logic               init_done,

  input  logic               conn_request,
  input  logic               conn_write,
  input  logic               conn_subtable,
  input  logic [8:0]         conn_bucket,
  input  logic               conn_way,
  input  logic [127:0]       conn_write_data,
  output logic               conn_done,
  output logic [127:0]       conn_read_data,
  output logic               conn_slot_claim,

  input  logic               bist_quiesce,
  output logic               pipe_idle,

  output logic               count_conn_hit,
  output logic               count_insert,
  output logic               count_insert_fail,
  output logic [2:0]         count_expired
);

  typedef enum logic [1:0] {
    OP_KEY   = 2'd0,
    OP_SWEEP = 2'd1,
    OP_READ  = 2'd2,
    OP_WRITE = 2'd3
  } operation_t;

  typedef enum logic [2:0] {
    ACCESS_IDLE    = 3'd0,
    ACCESS_CLAIM   = 3'd1,
    ACCESS_ARMED   = 3'd2,
    ACCESS_BUSY    = 3'd3,
    ACCESS_RELEASE = 3'd4
  } access_state_t;

  // SLOT PHASE
  // Reads are sampled by the SRAMs at the end of a read cycle (even edge),
  // write-backs at the end of a write cycle (odd edge). The slot registers
  // S3, S4 and W run on a clock gated to the even edges, the decision
  // registers on one gated to the odd edges.
  logic read_cycle;
  logic write_cycle;
  logic even_clk;
  logic odd_clk;

  assign read_cycle = !slot_phase;
  assign write_cycle = slot_phase;

  fw_clock_gate u_even_gate (
    .clk         (clk),
    .enable      (read_cycle),
    .test_enable (scan_en),
    .gated_clk   (even_clk)
  );

  fw_clock_gate u_odd_gate (
    .clk         (clk),
    .enable      (write_cycle),
    .test_enable (scan_en),
    .gated_clk   (odd_clk)
  );

  // INIT SWEEP
  logic       init_write;
  logic [8:0] init_address;

  // The banks register their own copy of the sweep from the next-state values,
  // so the sweep's select reaches 1,024 SRAM data pins from local flops.
  always_comb begin
    init_busy_next = init_busy;
    init_address_next = init_address;
    if (init_request) begin
      init_busy_next = 1'b1;
      init_address_next = '0;
    end else if (init_busy) begin
      init_address_next = init_address + 9'd1;
      if (init_address == 9'h1FF) begin
        init_busy_next = 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_busy <= 1'b1;
      init_address <= '0;
      init_done <= 1'b0;
    end else begin
      init_done <= init_busy && !init_request && (init_address == 9'h1FF);
      init_busy <= init_busy_next;
      init_address <= init_address_next;
    end
  end

  assign init_write = init_busy;

  // REGISTER ACCESS SLOT
  // The claim blocks the key accept of one slot. The access then reads in
  // that slot's read cycle, after the claim has already dropped. A request
  // raised before BIST quiesce is still served, because fw_mbist waits for it.
  access_state_t access_state;
  logic          access_issue;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_state <= ACCESS_IDLE;
    end else begin
      case (access_state)
        ACCESS_IDLE: begin
          if (conn_request && !init_busy) begin
            access_state <= ACCESS_CLAIM;
          end
        end
        ACCESS_CLAIM: begin
          if (read_cycle) begin
            access_state <= ACCESS_ARMED;
          end
        end
        ACCESS_ARMED: begin
          if (read_cycle) begin
            access_state <= ACCESS_BUSY;
          end
        end
        ACCESS_BUSY: begin
          if (conn_done) begin
            access_state <= ACCESS_RELEASE;
          end
        end
        default: begin
          if (!conn_request) begin
            access_state <= ACCESS_IDLE;
          end
        end
      endcase
    end
  end

  assign conn_slot_claim = access_state == ACCESS_CLAIM;
  assign access_issue = read_cycle && (access_state == ACCESS_ARMED);

  // SWEEP
  logic       sweep_issue;
  logic [8:0] sweep_bucket;

  assign sweep_issue = read_cycle && !key_valid && (access_state != ACCESS_ARMED) && !init_busy && !bist_quiesce;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_bucket <= '0;
    end else if (sweep_issue) begin
      sweep_bucket <= sweep_bucket + 9'd1;
    end
  end

  // READ ISSUE (S2)
  logic       key_issue;
  logic [3:0] access_bank;
  logic [1:0] access_index;

  assign key_issue = read_cycle && key_valid;
  assign access_index = {conn_subtable, conn_way};
  assign access_bank = 4'b0001 << access_index;

  always_comb begin
    if (key_valid) begin
      bank_read_address[0] = key_bucket_0;
      bank_read_address[1] = key_bucket_1;
    end else if (access_state == ACCESS_ARMED) begin
      bank_read_address[0] = conn_bucket;
      bank_read_address[1] = conn_bucket;
    end else begin
      bank_read_address[0] = sweep_bucket;
      bank_read_address[1] = sweep_bucket;
    end
  end

  always_comb begin
    bank_read_enable = '0;
    if (key_issue || sweep_issue) begin
      bank_read_enable = 4'b1111;
    end else if (access_issue && !conn_write) begin
      bank_read_enable = access_bank;
    end
  end

  // LIVE WINDOWS
  // An entry is live when its last-seen time lies between now minus the
  // timeout of its state and now, modulo 2^16. The window starts are taken
  // at issue, so the banks compare last-seen without a subtraction. A window
  // wraps when it crosses zero.
  logic [15:0] start_new;
  logic [15:0] start_established;

  assign start_new = time_now - timeout_new;
  assign start_established = time_now - timeout_established;

  function automatic logic in_window(input logic [15:0] seen, input logic [15:0] start,
                                     input logic [15:0] now, input logic wraps);
    if (wraps) begin
      in_window = (seen >= start) || (seen <= now);
    end else begin
      in_window = (seen >= start) && (seen <= now);
    end
  endfunction

  // S3 REGISTERS
  logic             s3_valid;
  operation_t       s3_operation;
  logic [1:0][8:0]  s3_bucket;
  logic [1:0]       s3_index;
  logic             s3_direction;
  logic [103:0]     s3_tuple;
  logic [15:0]      s3_time;
  logic [15:0]      s3_start_new;
  logic [15:0]      s3_start_established;
  logic [1:0]       s3_wraps;
  operation_t       issue_operation;

  always_comb begin
    if (key_valid) begin
      issue_operation = OP_KEY;
    end else if (access_state != ACCESS_ARMED) begin
      issue_operation = OP_SWEEP;
    end else if (conn_write) begin
      issue_operation = OP_WRITE;
    end else begin
      issue_operation = OP_READ;
    end
  end

  always_ff @(posedge even_clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
      s3_operation <= OP_KEY;
    end else begin
      s3_valid <= key_issue || sweep_issue || access_issue;
      s3_operation <= issue_operation;
    end
  end

  // A register write carries its tuple field in the key's tuple register.
  always_ff @(posedge even_clk) begin
    s3_bucket <= bank_read_address;
    s3_index <= access_index;
    s3_direction <= key_direction;
    s3_tuple <= key_valid ? key_tuple : conn_write_data[103:0];
    s3_time <= time_now;
    s3_start_new <= start_new;
    s3_start_established <= start_established;
    s3_wraps[0] <= start_new > time_now;
    s3_wraps[1] <= start_established > time_now;
  end

  assign compare_tuple = s3_tuple;
  assign compare_time = s3_time;
  assign window_new = s3_start_new;
  assign window_established = s3_start_established;
  assign window_wraps = s3_wraps;

  // S4 REGISTERS
  logic             s4_valid;
  operation_t       s4_operation;
  logic [1:0][8:0]  s4_bucket;
  logic [1:0]       s4_index;
  logic             s4_direction;
  logic [103:0]     s4_tuple;
  logic [15:0]      s4_time;

  always_ff @(posedge even_clk or negedge rst_n) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
      s4_operation <= OP_KEY;
    end else begin
      s4_valid <= s3_valid;
      s4_operation <= s3_operation;
    end
  end

  always_ff @(posedge even_clk) begin
    s4_bucket <= s3_bucket;
    s4_index <= s3_index;
    s4_direction <= s3_direction;
    s4_tuple <= s3_tuple;
    s4_time <= s3_time;
  end

  // RECORD SOURCES
  logic             decision_valid;
  operation_t       decision_operation;
  logic [3:0]       decision_hit;
  logic [3:0]       decision_insert;
  logic [3:0]       decision_clear;
  logic [3:0]       decision_put;
  logic             decision_full;
  logic [23:0]      decision_upper;   // valid, state, last-seen, reserved

  logic             write_valid;
  operation_t       write_operation;
  logic [3:0]       write_written;
  logic [3:0]       write_nonzero;
  logic [127:0]     write_entry;
  logic [1:0][8:0]  write_bucket;

  // RECORD
  // The slot that decided at the last odd edge is the newer record entry, and
  // the slot in W the older one. The merge's track request, registered at
  // that same odd edge, cancels the newer entry's insert here, so the write
  // enable at W and the forwarding to the slot in S3 both see the final
  // write-back.
  logic             track_granted;
  logic [3:0]       newer_insert;
  logic [3:0]       newer_nonzero;
  logic [3:0]       newer_written;
  logic [127:0]     newer_entry;

  assign track_granted = track_request && (decision_operation == OP_KEY);
  assign newer_insert = decision_insert & {4{track_granted}};
  assign newer_nonzero = decision_hit | newer_insert | decision_put;
  assign newer_written = newer_nonzero | decision_clear;
  assign newer_entry = {decision_upper, s4_tuple};

  // FORWARDING (S4)
  // The slot in S3 read its buckets before both record entries reach the
  // SRAMs. Each bank result it gets is replaced here by the newest record
  // entry that wrote the same bank at the same bucket, decoded against the
  // slot's own tuple and time.
  logic             newer_equal;
  logic             older_equal;
  logic             newer_live;
  logic             older_live;
  logic [3:0]       from_newer;
  logic [3:0]       from_older;
  logic [3:0]       forward_next;
  logic [3:0]       forward_valid_next;
  logic [3:0]       forward_live_next;
  logic [3:0]       forward_hit_next;
  logic [3:0][2:0]  forward_state_next;

  assign newer_equal = newer_entry[103:0] == s3_tuple;
  assign older_equal = write_entry[103:0] == s3_tuple;

  assign newer_live = newer_entry[127] && (newer_entry[125]
                      ? in_window(newer_entry[123:108], s3_start_established, s3_time, s3_wraps[1])
                      : in_window(newer_entry[123:108], s3_start_new, s3_time, s3_wraps[0]));
  assign older_live = write_entry[127] && (write_entry[125]
                      ? in_window(write_entry[123:108], s3_start_established, s3_time, s3_wraps[1])
                      : in_window(write_entry[123:108], s3_start_new, s3_time, s3_wraps[0]));

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      from_newer[bank] = newer_written[bank] && (s4_bucket[bank / 2] == s3_bucket[bank / 2]);
      from_older[bank] = write_written[bank] && (write_bucket[bank / 2] == s3_bucket[bank / 2]);
      forward_next[bank] = from_newer[bank] || from_older[bank];
      if (from_newer[bank]) begin
        forward_valid_next[bank] = newer_nonzero[bank] && newer_entry[127];
        forward_live_next[bank] = newer_nonzero[bank] && newer_live;
        forward_hit_next[bank] = newer_nonzero[bank] && newer_live && newer_equal;
        forward_state_next[bank] = newer_entry[126:124];
      end else begin
        forward_valid_next[bank] = write_nonzero[bank] && write_entry[127];
        forward_live_next[bank] = write_nonzero[bank] && older_live;
        forward_hit_next[bank] = write_nonzero[bank] && older_live && older_equal;
        forward_state_next[bank] = write_entry[126:124];
      end
    end
  end

  logic [3:0]       forward;
  logic [3:0]       forward_valid;
  logic [3:0]       forward_live;
  logic [3:0]       forward_hit;
  logic [3:0][2:0]  forward_state;

  always_ff @(posedge even_clk or negedge rst_n) begin
    if (!rst_n) begin
      forward <= '0;
      forward_valid <= '0;
      forward_live <= '0;
      forward_hit <= '0;
    end else begin
      forward <= forward_next;
      forward_valid <= forward_valid_next;
      forward_live <= forward_live_next;
      forward_hit <= forward_hit_next;
    end
  end

  always_ff @(posedge even_clk) begin
    forward_state <= forward_state_next;
  end

  // REGISTER READ RETURN
  // The entry is registered here at E4 rather than passed on from the bank
  // capture registers, to keep the long way to fw_csr off the S4 path.
  logic         take_newer;
  logic         take_older;
  logic [3:0]   take_stored;
  logic [127:0] returned_entry;

  assign take_newer = from_newer[s3_index] && newer_nonzero[s3_index];
  assign take_older = !from_newer[s3_index] && from_older[s3_index] && write_nonzero[s3_index];
  assign take_stored = forward_next[s3_index] ? 4'b0000 : (4'b0001 << s3_index);

  always_comb begin
    returned_entry = ({128{take_newer}} & newer_entry) | ({128{take_older}} & write_entry);
    for (int bank = 0; bank < 4; bank++) begin
      returned_entry = returned_entry | ({128{take_stored[bank]}} & bank_read_entry[bank]);
    end
  end

  logic return_clk;

  fw_clock_gate u_return_gate (
    .clk         (clk),
    .enable      (read_cycle && s3_valid && (s3_operation == OP_READ)),
    .test_enable (scan_en),
    .gated_clk   (return_clk)
  );

  always_ff @(posedge return_clk) begin
    conn_read_data <= returned_entry;
  end

  // DECISION (S5)
  logic [3:0]       entry_valid;
  logic [3:0]       entry_live;
  logic [3:0]       entry_hit;
  logic [3:0][2:0]  entry_state;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      entry_valid[bank] = forward[bank] ? forward_valid[bank] : bank_valid[bank];
      entry_live[bank] = forward[bank] ? forward_live[bank] : bank_live[bank];
      entry_hit[bank] = forward[bank] ? forward_hit[bank] : bank_hit[bank];
      entry_state[bank] = forward[bank] ? forward_state[bank] : bank_state[bank];
    end
  end

  // Duplicate tuples only come from register writes. The lowest bank wins.
  logic             any_hit;
  logic [3:0]       hit_first;
  logic [2:0]       hit_state;
  logic [2:0]       next_state;

  assign any_hit = |entry_hit;
  assign hit_first = entry_hit & ~(entry_hit - 4'd1);

  always_comb begin
    hit_state = '0;
    for (int bank = 0; bank < 4; bank++) begin
      hit_state = hit_state | ({3{hit_first[bank]}} & entry_state[bank]);
    end
  end

  always_comb begin
    if (!any_hit) begin
      next_state = {s4_direction, 2'b01};
    end else if (s4_direction == hit_state[2]) begin
      next_state = hit_state;
    end else begin
      next_state = {hit_state[2], 2'b10};
    end
  end

  // Insert into the sub-table with fewer live entries, sub-table 0 on a tie,
  // first free way.
  logic [1:0]       load_0;
  logic [1:0]       load_1;
  logic             pick_1;
  logic [3:0]       free;
  logic [3:0]       insert_target;

  assign free = ~entry_live;
  assign load_0 = {1'b0, entry_live[0]} + {1'b0, entry_live[1]};
  assign load_1 = {1'b0, entry_live[2]} + {1'b0, entry_live[3]};
  assign pick_1 = load_1 < load_0;

  always_comb begin
    insert_target = '0;
    if (pick_1) begin
      if (free[2]) begin
        insert_target = 4'b0100;
      end else if (free[3]) begin
        insert_target = 4'b1000;
      end
    end else begin
      if (free[0]) begin
        insert_target = 4'b0001;
      end else if (free[1]) begin
        insert_target = 4'b0010;
      end
    end
  end

  logic             key_slot;
  logic             clearing_slot;
  logic             put_slot;

  assign key_slot = s4_valid && (s4_operation == OP_KEY);
  assign clearing_slot = s4_valid && ((s4_operation == OP_KEY) || (s4_operation == OP_SWEEP));
  assign put_slot = s4_valid && (s4_operation == OP_WRITE);

  always_ff @(posedge odd_clk or negedge rst_n) begin
    if (!rst_n) begin
      decision_valid <= 1'b0;
      decision_operation <= OP_KEY;
      decision_hit <= '0;
      decision_insert <= '0;
      decision_clear <= '0;
      decision_put <= '0;
      decision_full <= 1'b0;
    end else begin
      decision_valid <= s4_valid;
      decision_operation <= s4_operation;
      decision_hit <= key_slot ? hit_first : '0;
      decision_insert <= (key_slot && !any_hit) ? insert_target : '0;
      decision_clear <= clearing_slot ? (entry_valid & ~entry_live) : '0;
      decision_put <= put_slot ? (4'b0001 << s4_index) : '0;
      decision_full <= key_slot && !any_hit && !(|free);
    end
  end

  always_ff @(posedge odd_clk) begin
    decision_upper <= put_slot ? conn_write_data[127:104] : {1'b1, next_state, s4_time, 4'b0000};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      conn_hit <= 1'b0;
    end else begin
      conn_hit <= write_cycle && key_slot && any_hit;
    end
  end

  assign count_conn_hit = conn_hit;

  // WRITE-BACK (W)
  always_ff @(posedge even_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_operation <= OP_KEY;
      write_written <= '0;
      write_nonzero <= '0;
    end else begin
      write_valid <= decision_valid;
      write_operation <= decision_operation;
      write_written <= newer_written;
      write_nonzero <= newer_nonzero;
    end
  end

  always_ff @(posedge even_clk) begin
    write_entry <= newer_entry;
    write_bucket <= s4_bucket;
  end

  // The enable is a separate one-cycle pulse, because the written flags stay
  // for the next slot's forwarding while the SRAMs read in the next cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_write_enable <= '0;
    end else begin
      bank_write_enable <= read_cycle ? newer_written : '0;
    end
  end

  assign bank_write_clear = ~write_nonzero;
  assign bank_write_address = write_bucket;
  assign bank_write_entry = write_entry;

  // COUNTER PULSES
  logic [2:0] cleared_count;

  always_comb begin
    cleared_count = '0;
    for (int bank = 0; bank < 4; bank++) begin
      cleared_count = cleared_count + {2'b00, decision_clear[bank]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_insert <= 1'b0;
      count_insert_fail <= 1'b0;
      count_expired <= '0;
    end else if (read_cycle) begin
      count_insert <= |newer_insert;
      count_insert_fail <= track_granted && decision_full;
      count_expired <= cleared_count;
    end else begin
      count_insert <= 1'b0;
      count_insert_fail <= 1'b0;
      count_expired <= '0;
    end
  end

  // ACCESS DONE
  // A read is done when its entry is registered (E4). A write is done after
  // its write-back edge, so the entry is in the SRAM when the register port
  // acknowledges.
  logic read_returning;
  logic write_landed;

  assign read_returning = read_cycle && s3_valid && (s3_operation == OP_READ);
  assign write_landed = write_cycle && write_valid && (write_operation == OP_WRITE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      conn_done <= 1'b0;
    end else begin
      conn_done <= read_returning || write_landed;
    end
  end

  // IDLE
  assign pipe_idle = !key_accepted && !key_valid && !s3_valid && !s4_valid && !decision_valid && !write_valid
                     && !init_busy && !conn_request && (access_state == ACCESS_IDLE);

  // CHECKS
  always_ff @(posedge clk) begin
    access_without_key: assert (!(access_issue && key_valid));
    write_on_odd_edge: assert (!((|bank_write_enable) && read_cycle));
    read_on_even_edge: assert (!((|bank_read_enable) && write_cycle));
    init_alone: assert (!(init_write && ((|bank_read_enable) || (|bank_write_enable))));
    single_entry_written: assert ((newer_nonzero & (newer_nonzero - 4'd1)) == 4'd0);
  end

endmodule
