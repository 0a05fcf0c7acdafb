// Stateful firewall lookup block, top level.
module nunatak_fw #(
  parameter int          METERS = 42,
  parameter logic [31:0] IDCODE = 32'h14E4_6001
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         key_valid,
  input  logic [143:0] key_data,
  output logic         key_ready,
  output logic         verdict_valid,
  output logic [23:0]  verdict_data,
  input  logic         verdict_ready,
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  input  logic         tap_tck,
  input  logic         tap_trst_n,
  input  logic         tap_tms,
  input  logic         tap_tdi,
  output logic         tap_tdo,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // RESETS
  logic test_mode;
  logic core_rst_n;
  logic port_rst_n;

  fw_reset_sync u_reset_sync_core (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (core_rst_n)
  );

  fw_reset_sync u_reset_sync_reg (
    .clk        (reg_clk),
    .rst_n      (reg_rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (port_rst_n)
  );

  // core reset as seen by the register port
  logic port_core_rst_n;

  fw_reset_sync u_reset_sync_core_port (
    .clk        (reg_clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (port_core_rst_n)
  );

  // CONFIGURATION AND STATUS
  logic [119:0]      mask [4];
  logic [3:0][119:0] field_mask;
  logic [1:0]        default_action;
  logic [15:0]       tick_divider;
  logic [15:0]       meter_divider;
  logic [15:0]       timeout_new;
  logic [15:0]       timeout_established;
  logic [15:0]       time_now;
  logic              meter_tick;

  for (genvar t = 0; t < 4; t++) begin : g_mask
    assign field_mask[t] = mask[t];
  end

  // register port handshake
  logic        request_level;
  logic        request_write;
  logic [15:0] request_address;
  logic [31:0] request_write_data;
  logic        request_after_reset;
  logic        acknowledge_level;
  logic [31:0] acknowledge_read_data;

  // meter settings
  logic        meter_write;
  logic [5:0]  meter_index;
  logic        meter_write_burst;
  logic [19:0] meter_write_data;
  logic [5:0]  meter_read_index;
  logic [19:0] meter_read_level;
  logic [15:0] meter_read_rate;
  logic [19:0] meter_read_burst;

  // table access
  logic         rule_request;
  logic         rule_write;
  logic [1:0]   rule_table;
  logic [8:0]   rule_access_index;
  logic [127:0] rule_write_data;
  logic         rule_done;
  logic [127:0] rule_read_data;
  logic         conn_request;
  logic         conn_write;
  logic         conn_subtable;
  logic [8:0]   conn_bucket;
  logic         conn_way;
  logic [127:0] conn_write_data;
  logic         conn_done;
  logic [127:0] conn_read_data;

  // init sweep and BIST
  logic        init_request;
  logic        init_write_next;
  logic [8:0]  init_address_next;
  logic        init_busy;
  logic        init_done;
  logic        bist_quiesce;
  logic        bist_active;
  logic        bist_done;
  logic [15:0] bist_fail_flags;
  logic        bist_mode;
  logic        run_request;
  logic        run_acknowledge;
  logic        pipe_idle;
  logic        tracker_idle;

  // counter events
  logic       count_key;
  logic       count_rule_hit;
  logic       count_conn_hit;
  logic       count_insert;
  logic       count_insert_fail;
  logic       count_meter_exceeded;
  logic [2:0] count_expired;
  logic       count_deny;

  fw_reg_port u_reg_port (
    .reg_clk               (reg_clk),
    .reg_rst_n             (port_rst_n),
    .core_rst_n            (port_core_rst_n),
    .scan_en               (scan_en),
    .reg_req               (reg_req),
    .reg_write             (reg_write),
    .reg_addr              (reg_addr),
    .reg_wdata             (reg_wdata),
    .reg_ack               (reg_ack),
    .reg_rdata             (reg_rdata),
    .request_level         (request_level),
    .request_write         (request_write),
    .request_address       (request_address),
    .request_write_data    (request_write_data),
    .request_after_reset   (request_after_reset),
    .acknowledge_level     (acknowledge_level),
    .acknowledge_read_data (acknowledge_read_data)
  );

  fw_csr #(
    .METERS (METERS)
  ) u_csr (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .scan_en               (scan_en),
    .request_level         (request_level),
    .request_write         (request_write),
    .request_address       (request_address),
    .request_write_data    (request_write_data),
    .request_after_reset   (request_after_reset),
    .acknowledge_level     (acknowledge_level),
    .acknowledge_read_data (acknowledge_read_data),
    .mask                  (mask),
    .default_action        (default_action),
    .tick_divider          (tick_divider),
    .meter_divider         (meter_divider),
    .timeout_new           (timeout_new),
    .timeout_established   (timeout_established),
    .meter_write           (meter_write),
    .meter_index           (meter_index),
    .meter_write_burst     (meter_write_burst),
    .meter_write_data      (meter_write_data),
    .meter_read_index      (meter_read_index),
    .meter_read_level      (meter_read_level),
    .meter_read_rate       (meter_read_rate),
    .meter_read_burst      (meter_read_burst),
    .rule_request          (rule_request),
    .rule_write            (rule_write),
    .rule_table            (rule_table),
    .rule_index            (rule_access_index),
    .rule_write_data       (rule_write_data),
    .rule_done             (rule_done),
    .rule_read_data        (rule_read_data),
    .conn_request          (conn_request),
    .conn_write            (conn_write),
    .conn_subtable         (conn_subtable),
    .conn_bucket           (conn_bucket),
    .conn_way              (conn_way),
    .conn_write_data       (conn_write_data),
    .conn_done             (conn_done),
    .conn_read_data        (conn_read_data),
    .init_busy             (init_busy),
    .init_done             (init_done),
    .bist_active           (bist_active),
    .time_now              (time_now),
    .count_key             (count_key),
    .count_rule_hit        (count_rule_hit),
    .count_conn_hit        (count_conn_hit),
    .count_insert          (count_insert),
    .count_insert_fail     (count_insert_fail),
    .count_meter_exceeded  (count_meter_exceeded),
    .count_expired         (count_expired),
    .count_deny            (count_deny)
  );

  fw_time_base u_time_base (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .tick_divider  (tick_divider),
    .meter_divider (meter_divider),
    .time_now      (time_now),
    .meter_tick    (meter_tick)
  );

  // KEY INPUT
  logic         slot_claim;
  logic         verdict_pop;
  logic         slot_phase;
  logic         key_loaded;
  logic [119:0] match_key;
  logic         slot_valid;
  logic [7:0]   slot_tag;
  logic [15:0]  slot_length;

  fw_key_in u_key_in (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .key_valid    (key_valid),
    .key_data     (key_data),
    .key_ready    (key_ready),
    .init_busy    (init_busy),
    .bist_quiesce (bist_quiesce),
    .slot_claim   (slot_claim),
    .verdict_pop  (verdict_pop),
    .slot_phase   (slot_phase),
    .key_loaded   (key_loaded),
    .match_key    (match_key),
    .slot_valid   (slot_valid),
    .slot_tag     (slot_tag),
    .slot_length  (slot_length)
  );

  assign count_key = key_loaded;

  // MASK AND HASH
  logic                lookup_valid;
  logic [3:0][8:0]     lookup_index;
  logic [3:0][110:0]   lookup_key;
  logic [103:0]        tuple;
  logic                direction;
  logic [1:0][8:0]     bucket;

  fw_mask_hash u_mask_hash (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .key_loaded   (key_loaded),
    .match_key    (match_key),
    .mask         (field_mask),
    .lookup_valid (lookup_valid),
    .rule_index   (lookup_index),
    .rule_key     (lookup_key),
    .tuple        (tuple),
    .direction    (direction),
    .bucket       (bucket)
  );

  // BIST BROADCAST
  logic        bist_enable;
  logic        bist_mem_enable;
  logic        bist_write_enable;
  logic        bist_read_enable;
  logic [8:0]  bist_address;
  logic        bist_data;
  logic        bist_clear;
  logic [15:0] bist_fail;

  // RULE BANKS
  logic [3:0]          rule_hit_bank;
  logic [3:0][3:0]     rule_priority_bank;
  logic [3:0][1:0]     rule_action_bank;
  logic [3:0][5:0]     rule_meter_bank;
  logic [3:0][8:0]     rule_index_bank;
  logic [3:0]          rule_done_bank;
  logic [3:0][127:0]   rule_read_data_bank;

  for (genvar t = 0; t < 4; t++) begin : g_rule
    fw_rule_bank #(
      .TABLE (2'(t))
    ) u_bank (
      .clk               (clk),
      .rst_n             (core_rst_n),
      .scan_en           (scan_en),
      .slot_phase        (slot_phase),
      .lookup_valid      (lookup_valid),
      .lookup_index      (lookup_index[t]),
      .lookup_key        (lookup_key[t]),
      .result_hit        (rule_hit_bank[t]),
      .result_priority   (rule_priority_bank[t]),
      .result_action     (rule_action_bank[t]),
      .result_meter      (rule_meter_bank[t]),
      .result_index      (rule_index_bank[t]),
      .access_request    (rule_request),
      .access_write      (rule_write),
      .access_table      (rule_table),
      .access_index      (rule_access_index),
      .access_write_data (rule_write_data),
      .access_done       (rule_done_bank[t]),
      .access_read_data  (rule_read_data_bank[t]),
      .init_write_next   (init_write_next),
      .init_address_next (init_address_next),
      .bist_enable       (bist_enable),
      .bist_mem_enable   (bist_mem_enable),
      .bist_write_enable (bist_write_enable),
      .bist_read_enable  (bist_read_enable),
      .bist_address      (bist_address),
      .bist_data         (bist_data),
      .bist_clear        (bist_clear),
      .bist_fail         (bist_fail[2 * t +: 2])
    );
  end

  // rule access return
  assign rule_done = |rule_done_bank;
  assign rule_read_data = rule_read_data_bank[rule_table];

  // MERGE
  logic              result_valid;
  logic              rule_hit;
  logic [1:0]        rule_action;
  logic [10:0]       rule_index;
  logic              meter_request;
  logic [METERS-1:0] meter_select;
  logic              track_request;

  fw_rule_merge #(
    .METERS (METERS)
  ) u_rule_merge (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .slot_valid     (slot_valid),
    .default_action (default_action),
    .bank_hit       (rule_hit_bank),
    .bank_priority  (rule_priority_bank),
    .bank_action    (rule_action_bank),
    .bank_meter     (rule_meter_bank),
    .bank_index     (rule_index_bank),
    .result_valid   (result_valid),
    .rule_hit       (rule_hit),
    .rule_action    (rule_action),
    .rule_index     (rule_index),
    .meter_request  (meter_request),
    .meter_select   (meter_select),
    .track_request  (track_request)
  );

  // CONNECTION TRACKER
  logic                conn_hit;
  logic [3:0]          conn_read_enable;
  logic [1:0][8:0]     conn_read_address;
  logic [103:0]        compare_tuple;
  logic [15:0]         compare_time;
  logic [15:0]         window_new;
  logic [15:0]         window_established;
  logic [1:0]          window_wraps;
  logic [3:0]          conn_valid_bank;
  logic [3:0]          conn_live_bank;
  logic [3:0]          conn_hit_bank;
  logic [3:0][2:0]     conn_state_bank;
  logic [3:0][127:0]   conn_entry_bank;
  logic [3:0]          conn_write_enable;
  logic [3:0]          conn_write_clear;
  logic [1:0][8:0]     conn_write_address;
  logic [127:0]        conn_write_entry;

  fw_conn_track u_conn_track (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .slot_phase          (slot_phase),
    .key_accepted        (key_loaded),
    .key_valid           (lookup_valid),
    .key_tuple           (tuple),
    .key_direction       (direction),
    .key_bucket_0        (bucket[0]),
    .key_bucket_1        (bucket[1]),
    .time_now            (time_now),
    .timeout_new         (timeout_new),
    .timeout_established (timeout_established),
    .track_request       (track_request),
    .conn_hit            (conn_hit),
    .bank_read_enable    (conn_read_enable),
    .bank_read_address   (conn_read_address),
    .compare_tuple       (compare_tuple),
    .compare_time        (compare_time),
    .window_new          (window_new),
    .window_established  (window_established),
    .window_wraps        (window_wraps),
    .bank_valid          (conn_valid_bank),
    .bank_live           (conn_live_bank),
    .bank_hit            (conn_hit_bank),
    .bank_state          (conn_state_bank),
    .bank_read_entry     (conn_entry_bank),
    .bank_write_enable   (conn_write_enable),
    .bank_write_clear    (conn_write_clear),
    .bank_write_address  (conn_write_address),
    .bank_write_entry    (conn_write_entry),
    .init_request        (init_request),
    .init_busy_next      (init_write_next),
    .init_address_next   (init_address_next),
    .init_busy           (init_busy),
    .init_done           (init_done),
    .conn_request        (conn_request),
    .conn_write          (conn_write),
    .conn_subtable       (conn_subtable),
    .conn_bucket         (conn_bucket),
    .conn_way            (conn_way),
    .conn_write_data     (conn_write_data),
    .conn_done           (conn_done),
    .conn_read_data      (conn_read_data),
    .conn_slot_claim     (slot_claim),
    .bist_quiesce        (bist_quiesce),
    .pipe_idle           (tracker_idle),
    .count_conn_hit      (count_conn_hit),
    .count_insert        (count_insert),
    .count_insert_fail   (count_insert_fail),
    .count_expired       (count_expired)
  );

  // CONNECTION BANKS
  for (genvar c = 0; c < 4; c++) begin : g_conn
    fw_conn_bank u_bank (
      .clk                 (clk),
      .rst_n               (core_rst_n),
      .read_enable         (conn_read_enable[c]),
      .read_address        (conn_read_address[c / 2]),
      .write_enable        (conn_write_enable[c]),
      .write_clear         (conn_write_clear[c]),
      .write_address       (conn_write_address[c / 2]),
      .write_entry         (conn_write_entry),
      .init_write_next     (init_write_next),
      .init_address_next   (init_address_next),
      .compare_tuple       (compare_tuple),
      .compare_time        (compare_time),
      .window_new          (window_new),
      .window_established  (window_established),
      .window_wraps        (window_wraps),
      .entry_valid         (conn_valid_bank[c]),
      .entry_live          (conn_live_bank[c]),
      .entry_hit           (conn_hit_bank[c]),
      .entry_state         (conn_state_bank[c]),
      .read_entry          (conn_entry_bank[c]),
      .bist_enable         (bist_enable),
      .bist_mem_enable     (bist_mem_enable),
      .bist_write_enable   (bist_write_enable),
      .bist_read_enable    (bist_read_enable),
      .bist_address        (bist_address),
      .bist_data           (bist_data),
      .bist_clear          (bist_clear),
      .bist_fail           (bist_fail[8 + 2 * c +: 2])
    );
  end

  // METERS
  logic meter_exceeded;

  fw_meter #(
    .METERS (METERS)
  ) u_meter (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .slot_phase     (slot_phase),
    .meter_tick     (meter_tick),
    .charge_request (meter_request),
    .charge_select  (meter_select),
    .frame_length   (slot_length),
    .exceeded       (meter_exceeded),
    .setting_write  (meter_write),
    .setting_index  (meter_index),
    .setting_burst  (meter_write_burst),
    .setting_data   (meter_write_data),
    .read_index     (meter_read_index),
    .read_level     (meter_read_level),
    .read_rate      (meter_read_rate),
    .read_burst     (meter_read_burst)
  );

  // VERDICT OUTPUT
  fw_verdict_out u_verdict_out (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .result_valid         (result_valid),
    .rule_hit             (rule_hit),
    .rule_action          (rule_action),
    .rule_index           (rule_index),
    .conn_hit             (conn_hit),
    .meter_exceeded       (meter_exceeded),
    .slot_tag             (slot_tag),
    .verdict_valid        (verdict_valid),
    .verdict_data         (verdict_data),
    .verdict_ready        (verdict_ready),
    .verdict_pop          (verdict_pop),
    .count_rule_hit       (count_rule_hit),
    .count_meter_exceeded (count_meter_exceeded),
    .count_deny           (count_deny)
  );

  // MEMORY BIST
  // A rule access already raised finishes before BIST takes the macros, so
  // the rule request counts as pipeline activity.
  assign pipe_idle = tracker_idle && !rule_request;

  fw_mbist u_mbist (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .bist_mode_tck     (bist_mode),
    .run_request_tck   (run_request),
    .run_acknowledge   (run_acknowledge),
    .bist_quiesce      (bist_quiesce),
    .pipe_idle         (pipe_idle),
    .bist_enable       (bist_enable),
    .bist_mem_enable   (bist_mem_enable),
    .bist_write_enable (bist_write_enable),
    .bist_read_enable  (bist_read_enable),
    .bist_address      (bist_address),
    .bist_data         (bist_data),
    .bist_clear        (bist_clear),
    .bist_fail         (bist_fail),
    .init_request      (init_request),
    .init_busy         (init_busy),
    .bist_active       (bist_active),
    .bist_done         (bist_done),
    .bist_fail_flags   (bist_fail_flags)
  );

  // TAP
  fw_tap #(
    .IDCODE (IDCODE)
  ) u_tap (
    .tap_tck         (tap_tck),
    .tap_trst_n      (tap_trst_n),
    .tap_tms         (tap_tms),
    .tap_tdi         (tap_tdi),
    .tap_tdo         (tap_tdo),
    .scan_en         (scan_en),
    .core_rst_n      (core_rst_n),
    .test_mode       (test_mode),
    .bist_mode       (bist_mode),
    .run_request     (run_request),
    .run_acknowledge (run_acknowledge),
    .bist_done       (bist_done),
    .bist_fail_flags (bist_fail_flags)
  );

  // SCAN
  // Chains are stitched after placement, so the outputs are tied low here.
  assign scan_out = '0;

endmodule
