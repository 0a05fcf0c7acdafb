`timescale 1ns/1ps
// Four-state testbench that flags any control output left unknown once its reset has acted.
module xcheck_tb;

  localparam int  REG_TIMEOUT = 4000;                // reg_clk cycles for one access
  localparam int  MAX_REPORTS = 10;

  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_STATUS = 16'h0001;
  localparam logic [15:0] REG_CONFIG = 16'h0002;
  localparam logic [15:0] REG_TIME = 16'h0003;
  localparam logic [15:0] REG_COUNTER = 16'h0020;
  localparam logic [15:0] REG_METER = 16'h0100;
  localparam logic [15:0] REG_RULE = 16'h2000;
  localparam logic [15:0] REG_CONN = 16'h4000;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_RUN = 4'b0011;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b0100;
  localparam logic [3:0] IR_BYPASS = 4'b1111;

  `include "nunatak_fw_dut.svh"

  `include "nunatak_fw_clocks.svh"

  // OUTPUT CHECKS
  // A domain is judged from the first time its reset has been low across a
  // sampling edge of its own clock.
  bit     core_judged;
  bit     port_judged;
  bit     tap_judged;
  longint samples;
  int     unknowns;
  int     errors;
  string  step;

  task automatic unknown(input string text);
    unknowns++;
    if (unknowns <= MAX_REPORTS)
      $display("UNKNOWN at %0.1f ns during %s: %s", $realtime, step, text);
  endtask

  task automatic fail(input string text);
    errors++;
    if (errors <= MAX_REPORTS)
      $display("ERROR at %0.1f ns during %s: %s", $realtime, step, text);
  endtask

  always @(negedge clk) begin
    if (rst_n === 1'b0)
      core_judged <= 1'b1;
    if (core_judged) begin
      samples++;
      if ($isunknown(key_ready))
        unknown($sformatf("key_ready is %b", key_ready));
      if ($isunknown(verdict_valid))
        unknown($sformatf("verdict_valid is %b", verdict_valid));
      else if (verdict_valid && $isunknown(verdict_data))
        unknown($sformatf("verdict_data is %h with verdict_valid high", verdict_data));
      if (rst_n === 1'b0 && (key_ready !== 1'b0 || verdict_valid !== 1'b0))
        fail("key_ready or verdict_valid high during core reset");
    end
  end

  always @(negedge reg_clk) begin
    if (reg_rst_n === 1'b0)
      port_judged <= 1'b1;
    if (port_judged) begin
      samples++;
      if ($isunknown(reg_ack))
        unknown($sformatf("reg_ack is %b", reg_ack));
      else if (reg_ack && $isunknown(reg_rdata))
        unknown($sformatf("reg_rdata is %h with reg_ack high", reg_rdata));
    end
  end

  // tap_tdo changes on the falling edge, so it is sampled on the rising one.
  always @(posedge tap_tck) begin
    if (tap_trst_n === 1'b0)
      tap_judged <= 1'b1;
    if (tap_judged) begin
      samples++;
      if ($isunknown(tap_tdo))
        unknown($sformatf("tap_tdo is %b", tap_tdo));
    end
  end

  // KEY DRIVER
  // A small set of flows is offered in alternating directions, so that keys
  // insert, hit and refresh entries. key_data is unknown outside a transfer.
  localparam int FLOWS = 12;

  logic [143:0] flow_key [FLOWS];
  int           keys_to_send;
  int           keys_accepted;
  int           verdicts_seen;
  int           key_count;
  bit           stall_verdicts;

  function automatic logic [143:0] reversed(input logic [143:0] key);
    return {key[111:80], key[143:112], key[63:48], key[79:64], key[47:0]};
  endfunction

  always @(posedge clk) begin
    if (key_valid === 1'b1 && key_ready === 1'b1) begin
      keys_accepted++;
      keys_to_send--;
      key_count++;
    end
    if (verdict_valid === 1'b1 && verdict_ready === 1'b1)
      verdicts_seen++;
    if (keys_to_send > 0) begin
      logic [143:0] key;
      key = flow_key[key_count % FLOWS];
      if ((key_count / FLOWS) % 2 == 1)
        key = reversed(key);
      key[7:0] = key_count[7:0];
      key_valid <= #(clk_period * 0.15) 1'b1;
      key_data <= #(clk_period * 0.15) key;
    end else begin
      key_valid <= #(clk_period * 0.15) 1'b0;
      key_data <= #(clk_period * 0.15) 'x;
    end
    verdict_ready <= #(clk_period * 0.15) !(stall_verdicts && ($urandom % 4 != 0));
  end

  // A key waits at most through an init sweep and a full FIFO.
  task automatic send_keys(input int count);
    int waited;
    keys_to_send = count;
    waited = 0;
    while (keys_to_send > 0 && rst_n === 1'b1) begin
      @(posedge clk);
      waited++;
      if (waited > 16 * count + 2000) begin
        fail($sformatf("%0d of %0d keys not accepted", keys_to_send, count));
        keys_to_send = 0;
      end
    end
  endtask

  // REGISTER PORT
  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int waited;
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = write ? data : 'x;
    waited = 0;
    read_data = 'x;
    forever begin
      @(posedge reg_clk);
      if (reg_ack === 1'b1)
        break;
      waited++;
      if (waited > REG_TIMEOUT) begin
        fail($sformatf("no reg_ack for %s of %04h", write ? "write" : "read", address));
        break;
      end
    end
    read_data = reg_rdata;
    @(negedge reg_clk);
    reg_req = 1'b0;
    reg_write = 1'bx;
    reg_addr = 'x;
    reg_wdata = 'x;
    @(posedge reg_clk);
  endtask

  task automatic reg_write_word(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    reg_access(1'b1, address, data, ignored);
  endtask

  task automatic reg_read_word(input logic [15:0] address, output logic [31:0] data);
    reg_access(1'b0, address, 32'd0, data);
  endtask

  task automatic wait_tables_ready();
    logic [31:0] status;
    for (int i = 0; i < 400; i++) begin
      reg_read_word(REG_STATUS, status);
      if (status[0] === 1'b0 && status[4] === 1'b0)
        return;
    end
    fail("STATUS never showed INIT_BUSY and BIST_ACTIVE clear");
  endtask

  // TAP
  task automatic tap_moves(input int count, input bit tms);
    logic tdo;
    repeat (count) tap_step(tms, 1'b0, tdo);
  endtask

  task automatic tap_ir(input logic [3:0] instruction);
    logic tdo;
    tap_moves(1, 1'b0);                              // Run-Test/Idle
    tap_moves(2, 1'b1);                              // Select-DR, Select-IR
    tap_moves(2, 1'b0);                              // Capture-IR, Shift-IR
    for (int i = 0; i < 4; i++)
      tap_step(i == 3, instruction[i], tdo);
    tap_moves(1, 1'b1);                              // Update-IR
    tap_moves(1, 1'b0);                              // Run-Test/Idle
  endtask

  task automatic tap_dr(input int length, output logic [31:0] value);
    logic tdo;
    value = '0;
    tap_moves(1, 1'b0);                              // Run-Test/Idle
    tap_moves(1, 1'b1);                              // Select-DR
    tap_moves(2, 1'b0);                              // Capture-DR, Shift-DR
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, 1'b0, tdo);
      value[i] = tdo;
    end
    tap_moves(1, 1'b1);                              // Update-DR
    tap_moves(1, 1'b0);                              // Run-Test/Idle
  endtask

  // SEQUENCE
  initial begin
    logic [31:0] value;

    samples = 0;
    unknowns = 0;
    errors = 0;
    core_judged = 1'b0;
    port_judged = 1'b0;
    tap_judged = 1'b0;
    keys_to_send = 0;
    keys_accepted = 0;
    verdicts_seen = 0;
    key_count = 0;
    stall_verdicts = 1'b0;
    for (int i = 0; i < FLOWS; i++)
      flow_key[i] = {8'd10, 8'd1, 8'(i), 8'd7, 32'hC0A8_0010 + 32'(i % 3), 16'(1024 + 17 * i), 16'(80 + i % 2),
                     8'd6, 12'd5, 4'd2, 16'd64, 8'd0};

    // Inputs that carry no transfer start unknown. The resets are asserted
    // just after time zero, as at power-up.
    step = "power-up";
    rst_n = 1'bx;
    reg_rst_n = 1'bx;
    tap_trst_n = 1'bx;
    key_valid = 1'b0;
    key_data = 'x;
    verdict_ready = 1'b1;
    reg_req = 1'b0;
    reg_write = 1'bx;
    reg_addr = 'x;
    reg_wdata = 'x;
    tap_tms = 1'b1;
    tap_tdi = 1'b0;
    scan_en = 1'b0;
    scan_in = 'x;

    // every reset, then release one domain at a time
    step = "first resets";
    #0.1;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    tap_trst_n = 1'b0;
    repeat (4) @(posedge tap_tck);
    #5.0;
    tap_trst_n = 1'b1;
    repeat (2) @(posedge reg_clk);
    #7.0;
    reg_rst_n = 1'b1;
    repeat (4) @(posedge clk);
    #(clk_period * 0.3);
    rst_n = 1'b1;

    // init sweep, then traffic with the default action set to track
    step = "init sweep and traffic";
    wait_tables_ready();
    reg_read_word(REG_ID, value);
    if (value !== 32'h4E46_0100)
      fail($sformatf("ID reads %h", value));
    reg_write_word(REG_CONFIG, 32'd2);
    send_keys(48);
    stall_verdicts = 1'b1;
    send_keys(48);
    stall_verdicts = 1'b0;
    repeat (40) @(posedge clk);

    // register reads across the map, tables included
    step = "register reads";
    for (int i = 0; i < 8; i++)
      reg_read_word(REG_COUNTER + 16'(i), value);
    reg_read_word(REG_TIME, value);
    reg_read_word(REG_METER + 16'd2, value);
    for (int i = 0; i < 4; i++)
      reg_read_word(REG_RULE + 16'(i), value);
    for (int i = 0; i < 4; i++)
      reg_read_word(REG_CONN + 16'(i), value);
    reg_read_word(16'h7FFF, value);

    // TAP identification
    step = "TAP IDCODE";
    tap_dr(32, value);
    if (value !== 32'h14E4_6001)
      fail($sformatf("IDCODE shifted out %h", value));

    // core reset alone in mid-traffic, then an access at once
    step = "core reset alone";
    fork
      send_keys(40);
      begin
        repeat (30) @(posedge clk);
        #(clk_period * 0.3);
        rst_n = 1'b0;
        repeat (3) @(posedge clk);
        #(clk_period * 0.3);
        rst_n = 1'b1;
      end
    join
    keys_to_send = 0;
    reg_read_word(REG_STATUS, value);
    wait_tables_ready();
    reg_write_word(REG_CONFIG, 32'd2);
    send_keys(24);

    // register-port reset alone during an access
    step = "register-port reset alone";
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_write = 1'b0;
    reg_addr = REG_TIME;
    @(posedge reg_clk);
    #7.0;
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    reg_write = 1'bx;
    reg_addr = 'x;
    repeat (3) @(posedge reg_clk);
    #7.0;
    reg_rst_n = 1'b1;
    reg_read_word(REG_STATUS, value);
    send_keys(12);

    // TAP reset alone in the middle of a shift
    step = "TAP reset alone";
    tap_moves(1, 1'b0);                              // Run-Test/Idle
    tap_moves(1, 1'b1);                              // Select-DR
    tap_moves(2, 1'b0);                              // Capture-DR, Shift-DR
    tap_moves(10, 1'b0);
    @(negedge tap_tck);
    #7.0;
    tap_trst_n = 1'b0;
    tap_tms = 1'b1;
    repeat (2) @(posedge tap_tck);
    #5.0;
    tap_trst_n = 1'b1;
    tap_dr(32, value);
    if (value !== 32'h14E4_6001)
      fail($sformatf("IDCODE after the TAP reset shifted out %h", value));

    // a full BIST run and its status, then exit and traffic
    step = "BIST";
    tap_ir(IR_MBIST_RUN);
    tap_ir(IR_MBIST_STATUS);
    value = '0;
    for (int i = 0; i < 60 && value[0] !== 1'b1; i++) begin
      tap_moves(40, 1'b0);
      tap_dr(17, value);
    end
    if (value[16:0] !== 17'h00001)
      fail($sformatf("BIST status %h, expected done and no fail", value[16:0]));
    tap_ir(IR_BYPASS);
    wait_tables_ready();
    reg_write_word(REG_CONFIG, 32'd2);
    send_keys(24);
    repeat (40) @(posedge clk);

    if (keys_accepted == 0 || verdicts_seen == 0)
      fail($sformatf("%0d keys accepted and %0d verdicts seen", keys_accepted, verdicts_seen));
    finish_run();
  end

  // SUMMARY
  task automatic finish_run();
    $display("xcheck: %0d samples, %0d keys accepted, %0d verdicts, %0d unknown, %0d errors",
             samples, keys_accepted, verdicts_seen, unknowns, errors);
    if (unknowns == 0 && errors == 0 && samples > 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL: %0d unknown outputs, %0d errors", unknowns, errors);
    $finish;
  endtask

  // WATCHDOG
  // The whole sequence takes about 80 us.
  initial begin
    #400_000.0;
    fail("watchdog");
    finish_run();
  end

endmodule
