// One rule table in two SRAMs, with read capture, key compare and BIST collar.
module fw_rule_bank #(
  parameter logic [1:0] TABLE = 2'd0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         slot_phase,

  input  logic         lookup_valid,        // E1, one cycle
  input  logic [8:0]   lookup_index,        // held from E1 to E3
  input  logic [110:0] lookup_key,

  output logic         result_hit,          // E4
  output logic [3:0]   result_priority,
  output logic [1:0]   result_action,
  output logic [5:0]   result_meter,
  output logic [8:0]   result_index,        // held from E3 to E5

  input  logic         access_request,      // level, held until access_done
  input  logic         access_write,
  input  logic [1:0]   access_table,
  input  logic [8:0]   access_index,
  input  logic [127:0] access_write_data,
  output logic         access_done,
  output logic [127:0] access_read_data,    // valid with access_done

  input  logic         init_write_next,     // sweep state for the next cycle
  input  logic [8:0]   init_address_next,

  input  logic         bist_enable,
  input  logic         bist_mem_enable,
  input  logic         bist_write_enable,
  input  logic         bist_read_enable,
  input  logic [8:0]   bist_address,
  input  logic         bist_data,
  input  logic         bist_clear,
  output logic [1:0]   bist_fail
);

  // INIT SWEEP COPY
  logic       init_write;
  logic [8:0] init_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_write <= 1'b1;
      init_address <= '0;
    end else begin
      init_write <= init_write_next;
      init_address <= init_address_next;
    end
  end

  // REGISTER ACCESS
  // Accesses go only to phase-1 cycles, which lookups leave free. The issued
  // flag holds until the request falls, so one request is served once.
  logic issue;
  logic issued;
  logic returning;

  assign issue = access_request && (access_table == TABLE) && !issued && slot_phase && !init_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issued <= 1'b0;
      returning <= 1'b0;
      access_done <= 1'b0;
    end else begin
      issued <= issue || (issued && access_request);
      returning <= issue;
      access_done <= returning;
    end
  end

  // MACRO PORT
  logic         mem_enable;
  logic         write_enable;
  logic         read_enable;
  logic [8:0]   address;
  logic [127:0] write_data;

  always_comb begin
    if (init_write) begin
      mem_enable = 1'b1;
      write_enable = 1'b1;
      read_enable = 1'b0;
      address = init_address;
      write_data = '0;
    end else if (issue) begin
      mem_enable = 1'b1;
      write_enable = access_write;
      read_enable = !access_write;
      address = access_index;
      write_data = access_write_data;
    end else begin
      mem_enable = lookup_valid;
      write_enable = 1'b0;
      read_enable = 1'b1;
      address = lookup_index;
      write_data = access_write_data;
    end
  end

  // BIST COLLAR
  logic       bist_mem_enable_q;
  logic       bist_write_enable_q;
  logic       bist_read_enable_q;
  logic [8:0] bist_address_q;
  logic       bist_data_q;
  logic       check_pending;
  logic       check_now;
  logic       expected_pending;
  logic       expected_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_mem_enable_q <= 1'b0;
      bist_write_enable_q <= 1'b0;
      bist_read_enable_q <= 1'b0;
      check_pending <= 1'b0;
      check_now <= 1'b0;
    end else begin
      bist_mem_enable_q <= bist_mem_enable;
      bist_write_enable_q <= bist_write_enable;
      bist_read_enable_q <= bist_read_enable;
      check_pending <= bist_mem_enable_q && bist_read_enable_q && !bist_write_enable_q;
      check_now <= check_pending;
    end
  end

  always_ff @(posedge clk) begin
    bist_address_q <= bist_address;
    bist_data_q <= bist_data;
    expected_pending <= bist_data_q;
    expected_now <= expected_pending;
  end

  // SRAMS
  logic [63:0]  read_data_lo;
  logic [63:0]  read_data_hi;

  fw_sram_512x64 u_sram_lo (
    .clk               (clk),
    .mem_enable        (mem_enable),
    .write_enable      (write_enable),
    .read_enable       (read_enable),
    .address           (address),
    .write_data        (write_data[63:0]),
    .read_data         (read_data_lo),
    .bist_enable       (bist_enable),
    .bist_mem_enable   (bist_mem_enable_q),
    .bist_write_enable (bist_write_enable_q),
    .bist_read_enable  (bist_read_enable_q),
    .bist_address      (bist_address_q),
    .bist_write_data   ({64{bist_data_q}})
  );

  fw_sram_512x64 u_sram_hi (
    .clk               (clk),
    .mem_enable        (mem_enable),
    .write_enable      (write_enable),
    .read_enable       (read_enable),
    .address           (address),
    .write_data        (write_data[127:64]),
    .read_data         (read_data_hi),
    .bist_enable       (bist_enable),
    .bist_mem_enable   (bist_mem_enable_q),
    .bist_write_enable (bist_write_enable_q),
    .bist_read_enable  (bist_read_enable_q),
    .bist_address      (bist_address_q),
    .bist_write_data   ({64{bist_data_q}})
  );

  // READ CAPTURE
  // The capture register takes the macro output every cycle with no logic in
  // front, because the access time leaves no room for any.
  logic [127:0] captured;

  always_ff @(posedge clk) begin
    captured <= {read_data_hi, read_data_lo};
  end

  assign access_read_data = captured;

  // BIST COMPARE
  // The capture registers spread along the macro's whole pin edge, so the
  // compare is registered per byte first and gathered a cycle later.
  logic [15:0] byte_mismatch;
  logic        check_gathered;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      byte_mismatch <= '0;
      check_gathered <= 1'b0;
    end else begin
      check_gathered <= check_now;
      if (check_now) begin
        for (int index = 0; index < 16; index++) begin
          byte_mismatch[index] <= captured[8 * index +: 8] != {8{expected_now}};
        end
      end
    end
  end

  // The fail flags have no reset, so that a core reset, which clears done,
  // leaves a TAP that still sees the old done reading that run's flags.
  always_ff @(posedge clk) begin
    if (bist_clear) begin
      bist_fail <= '0;
    end else if (check_gathered) begin
      bist_fail[0] <= bist_fail[0] || (|byte_mismatch[7:0]);
      bist_fail[1] <= bist_fail[1] || (|byte_mismatch[15:8]);
    end
  end

  // LOOKUP KEY
  logic read_pending;
  logic compare_valid;
  logic key_clk;
  logic [110:0] compare_key;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      compare_valid <= 1'b0;
    end else begin
      read_pending <= lookup_valid;
      compare_valid <= read_pending;
    end
  end

  // The key and index are taken at E3 straight from the E1 registers, which
  // hold until the next key reaches E1 at E3 at the earliest.
  fw_clock_gate u_key_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (scan_en),
    .gated_clk   (key_clk)
  );

  always_ff @(posedge key_clk) begin
    compare_key <= lookup_key;
    result_index <= lookup_index;
  end

  // KEY COMPARE
  logic match;

  assign match = captured[127] && (captured[110:0] == compare_key);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_hit <= 1'b0;
    end else begin
      result_hit <= compare_valid && match;
    end
  end

  always_ff @(posedge clk) begin
    result_priority <= captured[126:123];
    result_action <= captured[122:121];
    result_meter <= captured[120:115];
  end

endmodule
