// Control and status registers, table staging and register-port access in the core clock.
module fw_csr #(
  parameter int METERS = 32
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // register port handshake
  input  logic         request_level,          // reg_clk domain
  input  logic         request_write,          // reg_clk domain, held while request_level is high
  input  logic [15:0]  request_address,
  input  logic [31:0]  request_write_data,
  input  logic         request_after_reset,
  output logic         acknowledge_level,
  output logic [31:0]  acknowledge_read_data,

  // configuration
  output logic [119:0] mask [4],
  output logic [1:0]   default_action,
  output logic [15:0]  tick_divider,
  output logic [15:0]  meter_divider,
  output logic [15:0]  timeout_new,
  output logic [15:0]  timeout_established,

  // meter settings
  output logic         meter_write,
  output logic [5:0]   meter_index,
  output logic         meter_write_burst,
  output logic [19:0]  meter_write_data,
  output logic [5:0]   meter_read_index,
  input  logic [19:0]  meter_read_level,
  input  logic [15:0]  meter_read_rate,
  input  logic [19:0]  meter_read_burst,

  // rule table access
  output logic         rule_request,
  output logic         rule_write,
  output logic [1:0]   rule_table,
  output logic [8:0]   rule_index,
  output logic [127:0] rule_write_data,
  input  logic         rule_done,
  input  logic [127:0] rule_read_data,

  // connection table access
  output logic         conn_request,
  output logic         conn_write,
  output logic         conn_subtable,
  output logic [8:0]   conn_bucket,
  output logic         conn_way,
  output logic [127:0] conn_write_data,
  input  logic         conn_done,
  input  logic [127:0] conn_read_data,

  // status and counters
  input  logic         init_busy,
  input  logic         init_done,
  input  logic         bist_active,
  input  logic [15:0]  time_now,
  input  logic         count_key,
  input  logic         count_rule_hit,
  input  logic         count_conn_hit,
  input  logic         count_insert,
  input  logic         count_insert_fail,
  input  logic         count_meter_exceeded,
  input  logic [2:0]   count_expired,         // entries removed this cycle, 0 to 4
  input  logic         count_deny
);

  localparam logic [31:0] ID_VALUE = 32'h4E46_0100;
  localparam logic [6:0]  METER_LIMIT = 7'(METERS);

  // REQUEST SYNCHRONIZER
  logic request_sync;

  fw_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request_level),
    .q     (request_sync)
  );

  // ACCESS STATE
  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    EXECUTE,
    TABLE,
    ACKNOWLEDGE
  } access_state_t;

  access_state_t state;
  logic          capture;
  logic          table_blocked;
  logic          execute;

  assign capture = (state == IDLE) && request_sync;

  // REQUEST CAPTURE
  // Address and data are taken only once the synchronized request is seen, and
  // the register port holds them stable until the acknowledge returns.
  logic        capture_clk;
  logic        access_write;
  logic [15:0] access_address;
  logic [31:0] access_data;
  logic        access_after_reset;

  fw_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      access_write <= 1'b0;
      access_address <= '0;
      access_data <= '0;
      access_after_reset <= 1'b0;
    end else begin
      access_write <= request_write;
      access_address <= request_address;
      access_data <= request_write_data;
      access_after_reset <= request_after_reset;
    end
  end

  // ADDRESS DECODE
  logic [1:0] word;
  logic       is_register;
  logic       is_mask;
  logic       is_counter;
  logic       is_meter;
  logic       is_rule;
  logic       is_conn;
  logic       is_table;

  assign word = access_address[1:0];
  assign is_register = (access_address[15:3] == 13'h0000);
  assign is_mask = (access_address[15:4] == 12'h001);
  assign is_counter = (access_address[15:3] == 13'h0004);
  assign is_meter = (access_address[15:8] == 8'h01) && ({1'b0, access_address[7:2]} < METER_LIMIT);
  assign is_rule = (access_address[15:13] == 3'b001);
  assign is_conn = (access_address[15:13] == 3'b010);
  assign is_table = is_rule || is_conn;

  // Every table-region access, staging and holding-register reads included,
  // waits unacknowledged while the init sweep or BIST owns the banks.
  assign table_blocked = is_table && (init_busy || bist_active);
  assign execute = (state == EXECUTE) && !table_blocked;

  logic register_write;
  logic stage_write;
  logic commit_write;
  logic fetch_read;
  logic table_access;
  logic commit_error_set;
  logic [2:0] staged;

  assign register_write = execute && access_write;
  assign stage_write = register_write && is_table && (word != 2'd3);
  assign commit_write = register_write && is_table && (word == 2'd3);
  assign fetch_read = execute && !access_write && is_table && (word == 2'd0);
  assign table_access = fetch_read || (commit_write && (staged == 3'b111));
  assign commit_error_set = commit_write && (staged != 3'b111);

  // TABLE REQUEST
  // A request waits while the init sweep or BIST owns the banks. The level
  // falls in the cycle after done.
  logic table_issue;
  logic table_done;

  assign table_issue = (state == TABLE) && !rule_request && !conn_request && !init_busy && !bist_active;
  assign table_done = (rule_request && rule_done) || (conn_request && conn_done);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rule_request <= 1'b0;
      conn_request <= 1'b0;
    end else begin
      if (table_issue && is_rule) begin
        rule_request <= 1'b1;
      end else if (rule_done) begin
        rule_request <= 1'b0;
      end
      if (table_issue && is_conn) begin
        conn_request <= 1'b1;
      end else if (conn_done) begin
        conn_request <= 1'b0;
      end
    end
  end

  assign rule_write = access_write;
  assign rule_table = access_address[12:11];
  assign rule_index = access_address[10:2];
  assign conn_write = access_write;
  assign conn_subtable = access_address[12];
  assign conn_bucket = access_address[11:3];
  assign conn_way = access_address[2];

  // HANDSHAKE
  // The acknowledge level also stays high while a request dropped by a
  // register-port reset is still being completed, so that the register port
  // takes no new request before the core is idle.
  logic finish;

  assign finish = (execute && !table_access) || ((state == TABLE) && table_done);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      acknowledge_level <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (request_sync) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          state <= EXECUTE;
        end
        EXECUTE: begin
          if (table_blocked) begin
            state <= EXECUTE;
          end else if (table_access) begin
            state <= TABLE;
          end else if (request_sync) begin
            state <= ACKNOWLEDGE;
          end else begin
            state <= IDLE;
          end
        end
        TABLE: begin
          if (table_done && request_sync) begin
            state <= ACKNOWLEDGE;
          end else if (table_done) begin
            state <= IDLE;
          end
        end
        ACKNOWLEDGE: begin
          if (!request_sync) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
      if (finish || (state == ACKNOWLEDGE)) begin
        acknowledge_level <= request_sync;
      end else if (state != IDLE) begin
        acknowledge_level <= !request_sync;
      end
    end
  end

  // TABLE STAGING
  logic [31:0] staging [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staged <= '0;
    end else if (commit_write) begin
      staged <= '0;
    end else if (stage_write) begin
      staged[word] <= 1'b1;
    end
  end

  for (genvar index = 0; index < 4; index++) begin : g_staging
    logic staging_clk;

    fw_clock_gate u_gate (
      .clk         (clk),
      .enable      (register_write && is_table && (word == 2'(index))),
      .test_enable (scan_en),
      .gated_clk   (staging_clk)
    );

    logic [31:0] value;

    always_ff @(posedge staging_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= access_data;
      end
    end

    assign staging[index] = value;
  end

  assign rule_write_data = {staging[3], staging[2], staging[1], staging[0]};
  assign conn_write_data = rule_write_data;

  // READ HOLDING REGISTER
  logic         holding_clk;
  logic [127:0] holding;
  logic [127:0] fetched;

  assign fetched = rule_request ? rule_read_data : conn_read_data;

  fw_clock_gate u_holding_gate (
    .clk         (clk),
    .enable      ((state == TABLE) && table_done && !access_write),
    .test_enable (scan_en),
    .gated_clk   (holding_clk)
  );

  always_ff @(posedge holding_clk or negedge rst_n) begin
    if (!rst_n) begin
      holding <= '0;
    end else begin
      holding <= fetched;
    end
  end

  // MASKS
  logic [31:0] mask_word [4][3];
  logic [23:0] mask_top [4];

  for (genvar table_number = 0; table_number < 4; table_number++) begin : g_mask
    for (genvar index = 0; index < 4; index++) begin : g_word
      logic mask_clk;

      fw_clock_gate u_gate (
        .clk         (clk),
        .enable      (register_write && is_mask && (access_address[3:0] == 4'(4 * table_number + index))),
        .test_enable (scan_en),
        .gated_clk   (mask_clk)
      );

      if (index < 3) begin : g_low
        logic [31:0] value;

        always_ff @(posedge mask_clk or negedge rst_n) begin
          if (!rst_n) begin
            value <= '1;
          end else begin
            value <= access_data;
          end
        end

        assign mask_word[table_number][index] = value;
      end else begin : g_high
        logic [23:0] value;

        always_ff @(posedge mask_clk or negedge rst_n) begin
          if (!rst_n) begin
            value <= '1;
          end else begin
            value <= access_data[23:0];
          end
        end

        assign mask_top[table_number] = value;
      end
    end

    assign mask[table_number] = {mask_top[table_number], mask_word[table_number][2], mask_word[table_number][1], mask_word[table_number][0]};
  end

  // CONFIGURATION
  localparam logic [63:0] SETTING_RESET = {16'h1000, 16'h0100, 16'hFFFF, 16'hFFFF};

  logic [15:0] setting [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      default_action <= 2'd0;
    end else if (register_write && is_register && (access_address[2:0] == 3'd2)) begin
      default_action <= access_data[1:0];
    end
  end

  for (genvar index = 0; index < 4; index++) begin : g_setting
    logic setting_clk;

    fw_clock_gate u_gate (
      .clk         (clk),
      .enable      (register_write && is_register && (access_address[2:0] == 3'(index + 4))),
      .test_enable (scan_en),
      .gated_clk   (setting_clk)
    );

    logic [15:0] value;

    always_ff @(posedge setting_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= SETTING_RESET[16 * index +: 16];
      end else begin
        value <= access_data[15:0];
      end
    end

    assign setting[index] = value;
  end

  assign tick_divider = setting[0];
  assign meter_divider = setting[1];
  assign timeout_new = setting[2];
  assign timeout_established = setting[3];

  // METER SETTINGS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meter_write <= 1'b0;
    end else begin
      meter_write <= register_write && is_meter && !word[1];
    end
  end

  assign meter_index = access_address[7:2];
  assign meter_write_burst = word[0];
  assign meter_write_data = access_data[19:0];
  assign meter_read_index = access_address[7:2];

  // STATUS
  logic status_write;
  logic tables_cleared;
  logic core_reset;
  logic commit_error;

  assign status_write = register_write && is_register && (access_address[2:0] == 3'd1);

  // Set wins over a write-one-to-clear in the same cycle, so no event is lost.
  // A write whose request was raised before the core left reset, such as one
  // performed again after the reset, leaves CORE_RESET set, so software that
  // cleared it earlier still sees the reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tables_cleared <= 1'b0;
      core_reset <= 1'b1;
      commit_error <= 1'b0;
    end else begin
      if (init_done) begin
        tables_cleared <= 1'b1;
      end else if (status_write && access_data[1]) begin
        tables_cleared <= 1'b0;
      end
      if (status_write && access_data[2] && access_after_reset) begin
        core_reset <= 1'b0;
      end
      if (commit_error_set) begin
        commit_error <= 1'b1;
      end else if (status_write && access_data[3]) begin
        commit_error <= 1'b0;
      end
    end
  end

  // COUNTERS
  // A clearing write and an event in the same cycle leave the count at one.
  logic [7:0]  count_event;
  logic [2:0]  count_step [8];
  logic [31:0] counter [8];

  assign count_event = {count_deny, |count_expired, count_meter_exceeded, count_insert_fail,
                        count_insert, count_conn_hit, count_rule_hit, count_key};

  always_comb begin
    for (int index = 0; index < 8; index++) begin
      count_step[index] = {2'd0, count_event[index]};
    end
    count_step[6] = count_expired;
  end

  for (genvar index = 0; index < 8; index++) begin : g_counter
    logic counter_clk;
    logic counter_clear;

    assign counter_clear = register_write && is_counter && (access_address[2:0] == 3'(index));

    fw_clock_gate u_gate (
      .clk         (clk),
      .enable      (count_event[index] || counter_clear),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    logic [31:0] value;
    logic [8:0]  low_sum;
    (* keep *) logic [3:1] byte_carry;
    logic [31:0] value_next;

    // The carry into each upper byte is kept as a net of its own, because an
    // area-mapped 32-bit carry chain ran past the clock period once placed.
    assign low_sum = {1'b0, value[7:0]} + {6'd0, count_step[index]};
    assign byte_carry[1] = low_sum[8];
    assign byte_carry[2] = low_sum[8] && (&value[15:8]);
    assign byte_carry[3] = low_sum[8] && (&value[23:8]);
    assign value_next[7:0] = low_sum[7:0];

    for (genvar byte_index = 1; byte_index < 4; byte_index++) begin : g_byte
      assign value_next[8 * byte_index +: 8] = value[8 * byte_index +: 8] + {7'd0, byte_carry[byte_index]};
    end

    always_ff @(posedge counter_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else if (counter_clear) begin
        value <= {29'd0, count_step[index]};
      end else begin
        value <= value_next;
      end
    end

    assign counter[index] = value;
  end

  // METER READ-BACK
  // The meter's read select spans every bucket across the logic field, so its
  // result is registered in the decode cycle ahead of the read mux.
  logic        meter_read_clk;
  logic [15:0] meter_rate_held;
  logic [19:0] meter_burst_held;
  logic [19:0] meter_level_held;

  fw_clock_gate u_meter_read_gate (
    .clk         (clk),
    .enable      (state == DECODE),
    .test_enable (scan_en),
    .gated_clk   (meter_read_clk)
  );

  always_ff @(posedge meter_read_clk or negedge rst_n) begin
    if (!rst_n) begin
      meter_rate_held <= '0;
      meter_burst_held <= '0;
      meter_level_held <= '0;
    end else begin
      meter_rate_held <= meter_read_rate;
      meter_burst_held <= meter_read_burst;
      meter_level_held <= meter_read_level;
    end
  end

  // READ MUX
  logic [31:0] register_read;

  always_comb begin
    register_read = '0;
    if (is_register) begin
      case (access_address[2:0])
        3'd0: register_read = ID_VALUE;
        3'd1: register_read = {27'd0, bist_active, commit_error, core_reset, tables_cleared, init_busy};
        3'd2: register_read = {30'd0, default_action};
        3'd3: register_read = {16'd0, time_now};
        default: register_read = {16'd0, setting[access_address[1:0]]};
      endcase
    end
    if (is_mask) begin
      case (word)
        2'd3: register_read = {8'd0, mask_top[access_address[3:2]]};
        default: register_read = mask_word[access_address[3:2]][word];
      endcase
    end
    if (is_counter) begin
      register_read = counter[access_address[2:0]];
    end
    if (is_meter) begin
      case (word)
        2'd0: register_read = {16'd0, meter_rate_held};
        2'd1: register_read = {12'd0, meter_burst_held};
        2'd2: register_read = {12'd0, meter_level_held};
        default: register_read = '0;
      endcase
    end
    if (is_table) begin
      register_read = holding[32 * word +: 32];
    end
  end

  // READ DATA
  logic read_clk;

  fw_clock_gate u_read_gate (
    .clk         (clk),
    .enable      ((execute || table_done) && !access_write),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge_read_data <= '0;
    end else if (execute) begin
      acknowledge_read_data <= register_read;
    end else begin
      acknowledge_read_data <= fetched[31:0];
    end
  end

endmodule
