`timescale 1ns/1ps
// Self-checking testbench that runs a program of the reference model against the block.
module nunatak_fw_tb;

  // PROGRAM RECORD
  // The reference model writes one 384-bit record per line; the field positions
  // below must match its Program.emit.
  localparam int RECORDS = 8192;
  localparam int OP_END = 0;
  localparam int OP_KEY = 1;
  localparam int OP_SYNC = 2;
  localparam int OP_WRITE = 3;
  localparam int OP_READ = 4;
  localparam int OP_WAIT = 5;
  localparam int OP_WAIT_TIME = 6;
  localparam int OP_POLL = 7;
  localparam int OP_READY = 8;
  localparam int OP_CORE_RESET = 9;
  localparam int OP_REG_RESET_WRITE = 10;
  localparam int OP_TAP_RESET = 11;
  localparam int OP_TAP_IR = 12;
  localparam int OP_TAP_DR = 13;
  localparam int OP_TAP_POLL = 14;
  localparam int OP_COUNT_CHECK = 15;
  localparam int OP_PHASE = 16;
  localparam int OP_EPOCH = 17;
  localparam int OP_NO_ACCEPT = 18;
  localparam int OP_HORIZON = 19;
  localparam int OP_TAP_IDLE = 20;
  localparam int OP_TICK_PERIOD = 21;
  localparam int OP_TEST_RESET = 22;
  localparam int OP_READ_RANGE = 23;
  localparam int OP_BACKGROUND_WAIT = 24;

  localparam logic [7:0] KEY_ALT_SWITCH = 8'h01;
  localparam logic [7:0] KEY_ALT_PHASE = 8'h02;
  localparam logic [7:0] KEY_EPOCH = 8'h04;
  localparam logic [7:0] KEY_MEASURE = 8'h08;
  localparam logic [7:0] KEY_BACK_TO_BACK = 8'h10;
  localparam logic [7:0] KEY_UNCHECKED = 8'h20;

  localparam int INIT_CYCLES = 512;                  // init sweep, one word of every SRAM per cycle
  localparam int LATENCY_CYCLES = 6;                 // accept to verdict_valid into an empty FIFO
  localparam int TEST_MODE_GAIN = 2;                 // reset synchronizer stages bypassed in test mode
  localparam int REG_TIMEOUT = 4000;                 // reg_clk cycles for one access
  localparam int BACKGROUND_TIMEOUT = 20000;         // reg_clk cycles for one access waiting out BIST
  localparam int SYNC_TIMEOUT = 50000;               // clk cycles
  localparam int MAX_ERRORS = 20;
  localparam logic [15:0] REG_TIME = 16'h0003;

  typedef logic [383:0] record_t;

  function automatic logic [7:0] op_of(record_t r);
    return r[383:376];
  endfunction
  function automatic logic [7:0] flags_of(record_t r);
    return r[375:368];
  endfunction
  function automatic logic [15:0] address_of(record_t r);
    return r[367:352];
  endfunction
  function automatic logic [31:0] data_of(record_t r);
    return r[351:320];
  endfunction
  function automatic logic [31:0] mask_of(record_t r);
    return r[319:288];
  endfunction
  function automatic logic [31:0] count_of(record_t r);
    return r[287:256];
  endfunction
  function automatic logic [23:0] verdict_of(record_t r, int which);
    return which == 0 ? r[255:232] : which == 1 ? r[231:208] : r[207:184];
  endfunction
  function automatic logic [7:0] epoch_of(record_t r);
    return r[183:176];
  endfunction
  function automatic logic [31:0] expected_of(record_t r);
    return r[175:144];
  endfunction

  `include "nunatak_fw_dut.svh"

  // BENCH STATE
  record_t program_memory [RECORDS];
  string   test_name;
  int      errors;
  longint  cycle;                                    // clk edges since time zero

  // core reset bookkeeping
  int      epoch;                                    // core resets and BIST runs issued by the program
  bit      core_in_reset;
  longint  core_release_cycle;
  bit      release_in_test_mode;
  bit      ready_since_release;
  longint  normal_ready_delay;                       // release to first key_ready, last normal reset
  longint  horizon;
  int      epoch_accepts;                            // keys accepted since the last core reset
  bit      no_accept_window;

  // key driver
  bit      key_ready_last;
  record_t key_queue [$];
  record_t key_current;
  int      key_state;                                // 0 idle, 1 gap, 2 offered
  int      key_gap;
  longint  last_accept;
  bit      have_accept;
  int      accept_count;

  // expected verdicts
  record_t expect_record [$];
  longint  expect_accept [$];
  int      expect_epoch [$];
  bit      switched [16];
  logic [2:0] phases_alive;
  longint  verdict_first_seen;
  bit      verdict_pending_seen;
  bit      verdict_first_rise;                       // the head verdict came into an empty FIFO
  bit      verdict_valid_last;
  logic [23:0] verdict_held;
  bit      verdict_stalled;
  int      ready_mode;
  logic [15:0] ready_lfsr;
  longint  verdicts_checked;
  int      epoch_keys [2];                           // racing keys seen before and after their event

  // workload figures
  int      measured_keys;
  longint  measure_first;
  longint  measure_last;
  real     measure_first_ns;
  real     measure_last_ns;
  int      latency_worst;

  // register port monitor and background writes
  record_t background_queue [$];
  bit      background_busy;
  bit      reg_active;
  bit      reg_ack_last;

  // TAP and BIST faults
  bit      tap_in_reset_state;                       // Test-Logic-Reset, else Run-Test/Idle
  logic [15:0] fault_masks [$];                      // +sram_faults, one mask per BIST entry
  int      fault_polls;
  bit      tdo_reported;

  // REPORTING
  task automatic fail(input string text);
    errors++;
    $display("ERROR %s at %0.1f ns (cycle %0d): %s", test_name, $realtime, cycle, text);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL: %0d errors in %s, run stopped", errors, test_name);
      $finish;
    end
  endtask

  `include "nunatak_fw_clocks.svh"

  // WATCHDOG
  initial begin
    longint limit;
    limit = 100000;
    void'($value$plusargs("watchdog_cycles=%d", limit));
    wait (cycle >= limit);
    $display("ERROR %s: watchdog after %0d clk cycles", test_name, limit);
    $display("BENCH FAIL: watchdog in %s", test_name);
    $finish;
  end

  // KEY DRIVER AND VERDICT CHECK
  function automatic bit verdict_matches(record_t r, int accepted_epoch, logic [23:0] seen, output string expected);
    logic [7:0] flags;
    logic [3:0] group;
    flags = flags_of(r);
    expected = $sformatf("%06h", verdict_of(r, 0));
    if ((flags & KEY_UNCHECKED) != 0) begin
      expected = "any value (not judged)";
      return 1'b1;
    end
    if ((flags & KEY_EPOCH) != 0) begin
      logic [23:0] value;
      value = accepted_epoch >= int'(epoch_of(r)) ? verdict_of(r, 1) : verdict_of(r, 0);
      epoch_keys[accepted_epoch >= int'(epoch_of(r))]++;
      expected = $sformatf("%06h (reset epoch %0d)", value, accepted_epoch);
      return seen == value;
    end
    if ((flags & KEY_ALT_SWITCH) != 0) begin
      group = address_of(r)[3:0];
      expected = $sformatf("%06h then %06h (group %0d, %s)", verdict_of(r, 0), verdict_of(r, 1), group,
                           switched[group] ? "switched" : "not switched");
      if (switched[group])
        return seen == verdict_of(r, 1);
      if (seen == verdict_of(r, 0))
        return 1'b1;
      if (seen == verdict_of(r, 1)) begin
        switched[group] = 1'b1;
        return 1'b1;
      end
      return 1'b0;
    end
    if ((flags & KEY_ALT_PHASE) != 0) begin
      logic [2:0] alive;
      alive = phases_alive;
      for (int i = 0; i < 3; i++)
        if (seen != verdict_of(r, i))
          alive[i] = 1'b0;
      expected = $sformatf("one of %06h %06h %06h (tick phases still matching %03b)", verdict_of(r, 0),
                           verdict_of(r, 1), verdict_of(r, 2), phases_alive);
      if (alive == 3'b000)
        return 1'b0;
      phases_alive = alive;
      return 1'b1;
    end
    return seen == verdict_of(r, 0);
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;

    // verdict handshake
    if (verdict_valid && !core_in_reset) begin
      if (!verdict_pending_seen) begin
        verdict_pending_seen = 1'b1;
        verdict_first_seen = cycle;
        verdict_first_rise = !verdict_valid_last;
      end
      if (verdict_stalled && verdict_data != verdict_held)
        fail($sformatf("verdict_data changed from %06h to %06h while stalled", verdict_held, verdict_data));
    end else if (verdict_stalled && !core_in_reset) begin
      fail("verdict_valid dropped before the verdict was taken");
    end
    verdict_stalled = verdict_valid && !verdict_ready && !core_in_reset;
    verdict_held = verdict_data;
    if (verdict_valid && core_in_reset)
      fail("verdict_valid high during core reset");
    if (verdict_valid && verdict_ready && !core_in_reset) begin
      if (expect_record.size() == 0) begin
        fail($sformatf("verdict %06h with no key outstanding", verdict_data));
      end else begin
        record_t r;
        longint accepted;
        int accepted_epoch;
        string expected;
        r = expect_record.pop_front();
        accepted = expect_accept.pop_front();
        accepted_epoch = expect_epoch.pop_front();
        if (!verdict_matches(r, accepted_epoch, verdict_data, expected))
          fail($sformatf("verdict of key tag %02h accepted at cycle %0d: expected %s, seen %06h",
                         r[7:0], accepted, expected, verdict_data));
        verdicts_checked++;
        begin
          int latency;
          latency = int'(verdict_first_seen - 1 - accepted);
          if (verdict_first_rise && latency != LATENCY_CYCLES)
            fail($sformatf("verdict of key tag %02h came into an empty FIFO %0d cycles after its accept, expected %0d",
                           r[7:0], latency, LATENCY_CYCLES));
          if ((flags_of(r) & KEY_MEASURE) != 0 && latency > latency_worst)
            latency_worst = latency;
        end
      end
      verdict_pending_seen = 1'b0;
    end
    verdict_valid_last = verdict_valid && !core_in_reset;

    // key_ready rules at the port
    if (key_ready && (core_in_reset || cycle - core_release_cycle < INIT_CYCLES))
      fail("key_ready high during core reset or the init sweep");
    if (key_ready && key_ready_last)
      fail("key_ready high in two cycles running, outside the first cycle of a slot");
    key_ready_last = key_ready && !core_in_reset;

    // In test mode the core leaves reset at the release itself, two edges
    // earlier than through the synchronizer, and so does the first key_ready.
    if (key_ready && !core_in_reset && !ready_since_release) begin
      longint delay;
      ready_since_release = 1'b1;
      delay = cycle - core_release_cycle;
      if (!release_in_test_mode)
        normal_ready_delay = delay;
      else if (normal_ready_delay == 0)
        fail("test-mode reset with no normal core reset measured before it");
      else if (delay != normal_ready_delay - TEST_MODE_GAIN)
        fail($sformatf("first key_ready %0d cycles after a test-mode reset, %0d after a normal one, expected %0d less",
                       delay, normal_ready_delay, TEST_MODE_GAIN));
    end

    // key accept
    if (key_state == 2 && key_valid && key_ready) begin
      logic [7:0] flags;
      flags = flags_of(key_current);
      if (core_in_reset)
        fail("key accepted while rst_n is low");
      else if (cycle - core_release_cycle < INIT_CYCLES)
        fail($sformatf("key accepted %0d cycles after rst_n release, inside the init sweep",
                       cycle - core_release_cycle));
      if (no_accept_window)
        fail("key accepted while BIST is running");
      if (horizon > 0 && cycle - core_release_cycle > horizon)
        fail($sformatf("key accepted %0d cycles after the core reset, past the fixed-time horizon of %0d",
                       cycle - core_release_cycle, horizon));
      if ((flags & KEY_BACK_TO_BACK) != 0 && have_accept && cycle - last_accept != 2)
        fail($sformatf("key tag %02h accepted %0d cycles after the previous one, expected back to back (2)",
                       key_current[7:0], cycle - last_accept));
      if ((flags & KEY_MEASURE) != 0) begin
        if (measured_keys == 0) begin
          measure_first = cycle;
          measure_first_ns = $realtime;
        end
        measure_last = cycle;
        measure_last_ns = $realtime;
        measured_keys++;
      end
      expect_record.push_back(key_current);
      expect_accept.push_back(cycle);
      expect_epoch.push_back(epoch);
      epoch_accepts++;
      last_accept = cycle;
      have_accept = 1'b1;
      accept_count++;
      key_state = 0;
    end

    // next key
    if (key_state == 0 && key_queue.size() != 0) begin
      key_current = key_queue.pop_front();
      key_gap = int'(count_of(key_current));
      key_state = 1;
    end
    if (key_state == 1) begin
      if (key_gap == 0)
        key_state = 2;
      else
        key_gap--;
    end
    // Inputs change a little after the edge, as they would behind the input
    // delay, so that no clock-gate latch sees them change at its own edge.
    key_valid <= #(clk_period * 0.15) key_state == 2;
    key_data <= #(clk_period * 0.15) key_state == 2 ? key_current[143:0] : 144'd0;

    // verdict_ready pattern
    // mode 1 drops verdict_ready in about one cycle of four, mode 2 holds it low
    // for 24 cycles of every 32 so that the FIFO fills and the credit stops keys
    ready_lfsr = {ready_lfsr[14:0], ready_lfsr[15] ^ ready_lfsr[13] ^ ready_lfsr[12] ^ ready_lfsr[10]};
    case (ready_mode)
      0: verdict_ready <= #(clk_period * 0.15) 1'b1;
      1: verdict_ready <= #(clk_period * 0.15) ready_lfsr[1:0] != 2'b00;
      default: verdict_ready <= #(clk_period * 0.15) cycle[4:3] == 2'b11;
    endcase
  end

  // REGISTER PORT MONITOR
  always @(posedge reg_clk) begin
    if (reg_ack) begin
      if (!reg_rst_n)
        fail("reg_ack high during register-port reset");
      else if (!reg_active)
        fail("reg_ack with no request raised");
      if (reg_ack_last)
        fail("reg_ack high for more than one cycle");
    end else if (reg_rdata != 32'd0) begin
      fail($sformatf("reg_rdata is %08h while reg_ack is low", reg_rdata));
    end
    reg_ack_last = reg_ack;
  end

  // REGISTER PORT ACCESS
  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, input int timeout = REG_TIMEOUT,
                            input bit background = 1'b0);
    int waited;
    if (horizon > 0 && !core_in_reset && cycle - core_release_cycle > horizon)
      fail($sformatf("register access %0d cycles after the core reset, past the fixed-time horizon",
                     cycle - core_release_cycle));
    if (background_busy && !background)
      fail($sformatf("register access to %04h while background writes are still waiting", address));
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_active = 1'b1;
    waited = 0;
    read_data = 32'd0;
    forever begin
      @(posedge reg_clk);
      if (reg_ack)
        break;
      waited++;
      if (waited > timeout) begin
        fail($sformatf("no reg_ack for %s of %04h", write ? "write" : "read", address));
        break;
      end
    end
    read_data = reg_rdata;
    @(negedge reg_clk);
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = 16'd0;
    reg_wdata = 32'd0;
    reg_active = 1'b0;
    @(posedge reg_clk);
  endtask

  task automatic reg_read_check(input logic [15:0] address, input logic [31:0] expected, input logic [31:0] mask,
                                input bit either, input logic [31:0] other);
    logic [31:0] value;
    reg_access(1'b0, address, 32'd0, value);
    if ((value & mask) != (expected & mask) && !(either && (value & mask) == (other & mask)))
      fail($sformatf("read of %04h: expected %08h%s (mask %08h), seen %08h", address, expected,
                     either ? $sformatf(" or %08h", other) : "", mask, value));
  endtask

  task automatic reg_read_range(input record_t r);
    logic [31:0] value;
    reg_access(1'b0, address_of(r), 32'd0, value);
    if (value < data_of(r) || value > count_of(r))
      fail($sformatf("read of %04h: expected %0d to %0d, seen %0d", address_of(r), data_of(r), count_of(r), value));
  endtask

  // BACKGROUND WRITES
  // Writes that must wait for an event driven from the TAP go out from their
  // own process, so that the program can go on with TAP operations.
  initial begin
    background_busy = 1'b0;
    forever begin
      @(posedge reg_clk);
      if (background_queue.size() != 0) begin
        record_t r;
        logic [31:0] ignored;
        background_busy = 1'b1;
        r = background_queue.pop_front();
        reg_access(1'b1, address_of(r), data_of(r), ignored, BACKGROUND_TIMEOUT, 1'b1);
        background_busy = background_queue.size() != 0;
      end
    end
  end

  task automatic background_wait();
    for (int i = 0; i < BACKGROUND_TIMEOUT && (background_busy || background_queue.size() != 0); i++)
      @(posedge reg_clk);
    if (background_busy || background_queue.size() != 0)
      fail("background writes still waiting");
  endtask

  // TAP ACCESS
  // A step from a state other than Shift-IR or Shift-DR, where TDO drives 0
  task automatic tap_move(input bit tms);
    bit tdo;
    tap_step(tms, 1'b0, tdo);
    if (tdo !== 1'b0 && !tdo_reported) begin
      tdo_reported = 1'b1;
      fail("tap_tdo is not 0 outside Shift-IR and Shift-DR");
    end
  endtask

  task automatic tap_to_idle();
    if (tap_in_reset_state) begin
      tap_move(1'b0);
      tap_in_reset_state = 1'b0;
    end
  endtask

  // A pause after bit pause_after - 1 goes through Exit1, Pause (twice) and
  // Exit2 back to Shift; 0 means no pause.
  task automatic tap_shift(input int length, input logic [31:0] tdi, input int pause_after,
                           output logic [31:0] tdo);
    bit bit_out;
    tdo = 32'd0;
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1 || i == pause_after - 1, tdi[i], bit_out);
      tdo[i] = bit_out;
      if (i == pause_after - 1 && i != length - 1) begin
        tap_move(1'b0);                              // Pause
        tap_move(1'b0);                              // Pause
        tap_move(1'b1);                              // Exit2
        tap_move(1'b0);                              // Shift
      end
    end
  endtask

  // With length 0 the scan goes from Capture straight to Exit1, so an IR
  // update loads the captured 0001 (IDCODE).
  task automatic tap_ir(input logic [3:0] instruction, input int length, input int pause_after);
    logic [31:0] captured;
    tap_to_idle();
    tap_move(1'b1);                                  // Select-DR
    tap_move(1'b1);                                  // Select-IR
    if (length == 0) begin
      tap_move(1'b0);                                // Capture-IR
      tap_move(1'b1);                                // Exit1-IR
    end else begin
      tap_move(1'b0);                                // Capture-IR
      tap_move(1'b0);                                // Shift-IR
      tap_shift(length, {28'd0, instruction}, pause_after, captured);
      if (captured[3:0] != 4'b0001)
        fail($sformatf("IR capture shifted out %04b, expected 0001", captured[3:0]));
    end
    tap_move(1'b1);                                  // Update-IR
    tap_move(1'b0);                                  // Run-Test/Idle
  endtask

  task automatic tap_dr(input int length, input logic [31:0] tdi, input int pause_after,
                        output logic [31:0] tdo);
    tap_to_idle();
    tap_move(1'b1);                                  // Select-DR
    tdo = 32'd0;
    if (length == 0) begin
      tap_move(1'b0);                                // Capture-DR
      tap_move(1'b1);                                // Exit1-DR
    end else begin
      tap_move(1'b0);                                // Capture-DR
      tap_move(1'b0);                                // Shift-DR
      tap_shift(length, tdi, pause_after, tdo);
    end
    tap_move(1'b1);                                  // Update-DR
    tap_move(1'b0);                                  // Run-Test/Idle
  endtask

  task automatic tap_idle(input int cycles);
    tap_to_idle();
    repeat (cycles) tap_move(1'b0);
  endtask

  // BIST status: done is bit 0, the sixteen fail flags follow
  // With POLL_FAULTS the expected fail flags are the next mask of
  // +sram_faults, which the SRAM model applies at the same BIST entry.
  task automatic tap_poll(input record_t r);
    logic [31:0] status;
    logic [15:0] expected;
    int busy;
    bit done;
    busy = 0;
    done = 1'b0;
    expected = data_of(r)[15:0];
    if (flags_of(r)[1]) begin
      if (fault_polls >= fault_masks.size()) begin
        fail($sformatf("fault run %0d, but +sram_faults gives %0d masks", fault_polls + 1, fault_masks.size()));
        return;
      end
      expected = fault_masks[fault_polls];
      fault_polls++;
    end
    for (int i = 0; i < int'(count_of(r)); i++) begin
      tap_idle(int'(address_of(r)));
      tap_dr(17, 32'd0, 0, status);
      if (status[0]) begin
        done = 1'b1;
        if (status[16:1] != expected)
          fail($sformatf("BIST fail flags %04h, expected %04h", status[16:1], expected));
        break;
      end
      if (status[16:1] != 16'd0)
        fail($sformatf("BIST fail flags %04h read before done", status[16:1]));
      busy++;
    end
    if (!done)
      fail($sformatf("BIST not done after %0d polls", count_of(r)));
    if (flags_of(r)[0] && busy == 0)
      fail("BIST was already done at the first poll, so no poll saw it running");
    $display("%s: BIST done after %0d polls that saw it running, fail flags %04h", test_name, busy, expected);
  endtask

  // RESETS
  task automatic core_reset_enter();
    rst_n = 1'b0;
    core_in_reset = 1'b1;
    epoch++;
    epoch_accepts = 0;
    expect_record.delete();
    expect_accept.delete();
    expect_epoch.delete();
    verdict_pending_seen = 1'b0;
    verdict_stalled = 1'b0;
  endtask

  task automatic core_reset_leave(input bit test_mode);
    rst_n = 1'b1;
    core_in_reset = 1'b0;
    core_release_cycle = cycle;
    release_in_test_mode = test_mode;
    ready_since_release = 1'b0;
    verdict_valid_last = 1'b0;
  endtask

  task automatic core_reset_pulse(input int cycles);
    @(posedge clk);
    #(clk_period * 0.3);
    core_reset_enter();
    repeat (cycles) @(posedge clk);
    #(clk_period * 0.3);
    core_reset_leave(1'b0);
  endtask

  task automatic core_reset_op(input record_t r);
    fork
      core_reset_pulse(int'(count_of(r)));
      if (flags_of(r)[0]) begin
        logic [31:0] value;
        wait (core_in_reset);
        reg_access(1'b0, address_of(r), 32'd0, value);
        if (core_in_reset)
          fail("register read acknowledged while rst_n is low");
        if (value != data_of(r))
          fail($sformatf("read of %04h held across the core reset: expected %08h, seen %08h",
                         address_of(r), data_of(r), value));
      end
    join
  endtask

  // In test mode the reset synchronizers pass rst_n straight through, so a
  // pulse shorter than one clk cycle resets the core at once. The pulse falls
  // in the cycle that is count_of(r) edges after a key accept, so that key is
  // caught in a known stage and must never produce a verdict.
  task automatic test_mode_reset(input record_t r);
    int seen;
    longint target;
    seen = accept_count;
    for (int i = 0; i < 2000 && accept_count == seen; i++) begin
      @(posedge clk);
      #(clk_period * 0.3);
    end
    if (accept_count == seen) begin
      fail("no key accepted ahead of the test-mode reset");
      return;
    end
    target = last_accept + 1 + longint'(count_of(r));
    while (cycle < target) begin
      @(posedge clk);
      #(clk_period * 0.3);
    end
    if (cycle != target)
      fail($sformatf("test-mode reset placed %0d edges after the accept, expected %0d", cycle - 1 - last_accept,
                     count_of(r)));
    core_reset_enter();
    #(clk_period * 0.4);
    core_reset_leave(1'b1);
    $display("%s: test-mode reset %0d edges after the accept at cycle %0d", test_name, count_of(r), last_accept);
  endtask

  // The master is in the register-port domain, so its request goes with the reset.
  task automatic reg_reset_write(input record_t r);
    bit acknowledged;
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_write = !flags_of(r)[1];
    reg_addr = address_of(r);
    reg_wdata = data_of(r);
    reg_active = 1'b1;
    acknowledged = 1'b0;
    repeat (int'(count_of(r))) begin
      @(posedge reg_clk);
      if (reg_ack)
        acknowledged = 1'b1;
    end
    #7.0;
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = 16'd0;
    reg_wdata = 32'd0;
    reg_active = 1'b0;
    repeat (4) @(posedge reg_clk);
    #7.0;
    reg_rst_n = 1'b1;
    if (acknowledged)
      $display("%s: the access was acknowledged before the register-port reset", test_name);
  endtask

  task automatic tap_reset(input record_t r);
    @(negedge tap_tck);
    #7.0;
    tap_trst_n = 1'b0;
    tap_tms = 1'b1;
    repeat (int'(count_of(r))) @(posedge tap_tck);
    #5.0;
    tap_trst_n = 1'b1;
    tap_in_reset_state = 1'b1;
    if (!flags_of(r)[0])
      tap_move(1'b1);
  endtask

  // PROGRAM
  task automatic sync_keys();
    longint start;
    start = cycle;
    while (key_queue.size() != 0 || key_state != 0 || expect_record.size() != 0) begin
      @(posedge clk);
      if (cycle - start > SYNC_TIMEOUT) begin
        fail($sformatf("%0d keys queued and %0d verdicts missing after %0d cycles", key_queue.size()
                       + (key_state != 0), expect_record.size(), SYNC_TIMEOUT));
        break;
      end
    end
    if (phases_alive != 3'b111)
      $display("%s: tick phases matching the last stream %03b", test_name, phases_alive);
    phases_alive = 3'b111;
  endtask

  task automatic wait_time(input record_t r);
    logic [31:0] value;
    for (int i = 0; i < int'(count_of(r)); i++) begin
      reg_access(1'b0, REG_TIME, 32'd0, value);
      if (value == data_of(r))
        return;
      if (value > data_of(r)) begin
        fail($sformatf("TIME reads %0d, already past %0d", value, data_of(r)));
        return;
      end
    end
    fail($sformatf("TIME did not reach %0d", data_of(r)));
  endtask

  // Cycles between two changes of TIME that are count_of(r) ticks apart, seen by
  // back-to-back reads, so each end is known to within one read
  task automatic tick_period(input record_t r);
    logic [31:0] value;
    logic [31:0] first;
    longint start;
    longint span;
    longint expected;
    reg_access(1'b0, REG_TIME, 32'd0, first);
    value = first;
    for (int i = 0; i < 2000 && value == first; i++)
      reg_access(1'b0, REG_TIME, 32'd0, value);
    start = cycle;
    first = value;
    for (int i = 0; i < 20000 && value - first < count_of(r); i++)
      reg_access(1'b0, REG_TIME, 32'd0, value);
    span = cycle - start;
    expected = longint'(count_of(r)) * longint'(data_of(r));
    if (value - first != count_of(r) || span < expected - mask_of(r) || span > expected + mask_of(r))
      fail($sformatf("TIME advanced %0d in %0d cycles, expected %0d in %0d (within %0d)", value - first, span,
                     count_of(r), expected, mask_of(r)));
    else
      $display("%s: %0d time-stamp ticks in %0d cycles", test_name, count_of(r), span);
  endtask

  task automatic poll(input record_t r);
    logic [31:0] value;
    for (int i = 0; i < int'(count_of(r)); i++) begin
      reg_access(1'b0, address_of(r), 32'd0, value);
      if ((value & mask_of(r)) == (data_of(r) & mask_of(r)))
        return;
    end
    fail($sformatf("poll of %04h: %08h never seen under mask %08h, last %08h", address_of(r), data_of(r),
                   mask_of(r), value));
  endtask

  task automatic execute(input record_t r);
    logic [31:0] value;
    case (int'(op_of(r)))
      OP_KEY: key_queue.push_back(r);
      OP_SYNC: sync_keys();
      OP_WRITE: begin
        if (flags_of(r)[0]) begin
          background_busy = 1'b1;
          background_queue.push_back(r);
        end else begin
          reg_access(1'b1, address_of(r), data_of(r), value);
        end
      end
      OP_READ_RANGE: reg_read_range(r);
      OP_BACKGROUND_WAIT: background_wait();
      OP_READ: reg_read_check(address_of(r), data_of(r), mask_of(r), flags_of(r)[0], count_of(r));
      OP_WAIT: repeat (int'(count_of(r))) @(posedge clk);
      OP_WAIT_TIME: wait_time(r);
      OP_POLL: poll(r);
      OP_READY: begin
        ready_mode = int'(data_of(r));
        ready_lfsr = count_of(r)[15:0] | 16'h0001;
      end
      OP_CORE_RESET: core_reset_op(r);
      OP_REG_RESET_WRITE: reg_reset_write(r);
      OP_TAP_RESET: tap_reset(r);
      OP_TAP_IR: tap_ir(data_of(r)[3:0], int'(count_of(r)), int'(address_of(r)));
      OP_TAP_DR: begin
        tap_dr(int'(count_of(r)), data_of(r), int'(address_of(r)), value);
        if ((value & mask_of(r)) != (expected_of(r) & mask_of(r)))
          fail($sformatf("TAP DR of %0d bits shifted out %08h, expected %08h", count_of(r),
                         value & mask_of(r), expected_of(r) & mask_of(r)));
      end
      OP_TAP_POLL: tap_poll(r);
      OP_TAP_IDLE: tap_idle(int'(count_of(r)));
      OP_TICK_PERIOD: tick_period(r);
      OP_TEST_RESET: test_mode_reset(r);
      OP_COUNT_CHECK: begin
        reg_access(1'b0, address_of(r), 32'd0, value);
        if (value != epoch_accepts)
          fail($sformatf("counter %04h reads %0d, %0d keys were accepted since the core reset",
                         address_of(r), value, epoch_accepts));
      end
      OP_PHASE: $display("%s: phase %0d at cycle %0d", test_name, count_of(r), cycle);
      OP_EPOCH: epoch++;
      OP_NO_ACCEPT: no_accept_window = data_of(r)[0];
      OP_HORIZON: horizon = longint'(count_of(r));
      default: fail($sformatf("unknown program operation %0d", op_of(r)));
    endcase
  endtask

  // MAIN
  initial begin
    string path;
    int index;

    // ports and bench state
    rest_inputs(1'b1);
    errors = 0;
    cycle = 0;
    epoch = 0;
    core_in_reset = 1'b1;
    core_release_cycle = 0;
    horizon = 0;
    epoch_accepts = 0;
    no_accept_window = 1'b0;
    key_state = 0;
    key_gap = 0;
    key_current = '0;
    last_accept = 0;
    have_accept = 1'b0;
    accept_count = 0;
    phases_alive = 3'b111;
    verdict_first_seen = 0;
    verdict_pending_seen = 1'b0;
    verdict_first_rise = 1'b0;
    verdict_valid_last = 1'b0;
    release_in_test_mode = 1'b0;
    ready_since_release = 1'b1;
    normal_ready_delay = 0;
    verdict_held = 24'd0;
    verdict_stalled = 1'b0;
    ready_mode = 0;
    ready_lfsr = 16'h0001;
    verdicts_checked = 0;
    epoch_keys[0] = 0;
    epoch_keys[1] = 0;
    measured_keys = 0;
    measure_first = 0;
    measure_last = 0;
    measure_first_ns = 0.0;
    measure_last_ns = 0.0;
    latency_worst = 0;
    reg_active = 1'b0;
    reg_ack_last = 1'b0;
    tap_in_reset_state = 1'b1;
    tdo_reported = 1'b0;
    key_ready_last = 1'b0;
    for (int i = 0; i < 16; i++)
      switched[i] = 1'b0;
    for (int i = 0; i < RECORDS; i++)
      program_memory[i] = '0;

    // program
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("ERROR no +test=NAME given");
      $display("BENCH FAIL: no test");
      $finish;
    end
    fault_polls = 0;
    begin
      string text;
      if ($value$plusargs("sram_faults=%s", text)) begin
        int start;
        start = 0;
        for (int i = 0; i <= text.len(); i++) begin
          if (i == text.len() || text.getc(i) == ",") begin
            fault_masks.push_back(16'(text.substr(start, i - 1).atohex()));
            start = i + 1;
          end
        end
      end
    end
    path = {"tests/cases/", test_name, ".hex"};
    $readmemh(path, program_memory);
    if (op_of(program_memory[0]) == 8'd0) begin
      $display("ERROR %s: %s is missing or empty", test_name, path);
      $display("BENCH FAIL: no program for %s", test_name);
      $finish;
    end
    $display("%s: clk period %0.3f ns, program %s", test_name, clk_period, path);

    // resets, each released away from its own clock edge
    // Every reset is applied twice. A register on a stopped gated clock takes
    // its reset only from a falling edge of its reset net, and the first
    // assertion may find a reset synchronizer that already starts at 0.
    for (int round = 0; round < 2; round++) begin
      #0.1;
      rst_n = 1'b0;
      reg_rst_n = 1'b0;
      tap_trst_n = 1'b0;
      core_in_reset = 1'b1;
      repeat (3) @(posedge tap_tck);
      #5.0;
      tap_trst_n = 1'b1;
      repeat (4) @(posedge reg_clk);
      #7.0;
      reg_rst_n = 1'b1;
      repeat (12) @(posedge clk);
      #(clk_period * 0.3);
      core_reset_leave(1'b0);
      repeat (4) @(posedge reg_clk);
    end

    // records
    index = 0;
    while (index < RECORDS && op_of(program_memory[index]) != OP_END) begin
      execute(program_memory[index]);
      index++;
    end
    if (index == RECORDS)
      fail("program has no end record");
    sync_keys();

    // figures and verdict
    if (measured_keys > 1) begin
      $display("FIGURE keys_per_kcycle %0d", (longint'(measured_keys - 1) * 1000) / (measure_last - measure_first));
      $display("FIGURE latency_cycles %0d", latency_worst);
      $display("FIGURE workload_start_ns %0.1f", measure_first_ns);
      $display("FIGURE workload_end_ns %0.1f", measure_last_ns);
    end
    if (epoch_keys[0] + epoch_keys[1] > 0)
      $display("%s: keys racing a reset or BIST run: %0d before, %0d after", test_name, epoch_keys[0],
               epoch_keys[1]);
    begin
      logic [15:0] groups;
      for (int i = 0; i < 16; i++)
        groups[i] = switched[i];
      if (groups != 16'd0)
        $display("%s: rule commits seen to switch verdicts in groups %04h", test_name, groups);
    end
    $display("%s: %0d verdicts checked, %0d records, %0d errors, %0d cycles", test_name, verdicts_checked,
             index, errors, cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in %s", errors, test_name);
    $finish;
  end

endmodule
