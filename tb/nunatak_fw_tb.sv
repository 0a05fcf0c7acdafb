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
  localparam int OP_TAP_TLR = 25;
  localparam int OP_TCK_PERIOD = 26;
  localparam int OP_WATCHDOG = 27;
  localparam int OP_RESET_ACCESS = 28;
  localparam int OP_CREDIT_CHECK = 29;
  localparam int OP_INSERT_CHECK = 30;
  localparam int OP_TAP_STOP_RESET = 31;

  localparam logic [7:0] KEY_ALT_SWITCH = 8'h01;
  localparam logic [7:0] KEY_ALT_PHASE = 8'h02;
  localparam logic [7:0] KEY_EPOCH = 8'h04;
  localparam logic [7:0] KEY_MEASURE = 8'h08;
  localparam logic [7:0] KEY_BACK_TO_BACK = 8'h10;
  localparam logic [7:0] KEY_UNCHECKED = 8'h20;
  localparam logic [7:0] KEY_EITHER = 8'h40;

  localparam logic [7:0] STOP_TCK_RUNNING = 8'h01;   // TCK keeps running through the core reset
  localparam logic [7:0] STOP_DONE_CROSSING = 8'h02; // 0 also taken, done may not have crossed yet

  localparam int INIT_CYCLES = 512;                  // init sweep, one word of every SRAM per cycle
  localparam int LATENCY_CYCLES = 6;                 // accept to verdict_valid into an empty FIFO
  localparam int TEST_MODE_GAIN = 2;                 // reset synchronizer stages bypassed in test mode
  localparam int REG_TIMEOUT = 4000;                 // reg_clk cycles for one access
  localparam int BACKGROUND_TIMEOUT = 20000;         // reg_clk cycles for one access waiting out BIST
  localparam int SYNC_TIMEOUT = 50000;               // clk cycles
  localparam logic [15:0] REG_TIME = 16'h0003;
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_STATUS = 16'h0001;
  localparam int CREDITS = 8;                        // verdict FIFO entries
  localparam int MARCH_CYCLES = 5120;                // March C- operations, one per clk cycle

  // Update-IR of MBIST_RUN to key_ready low: two synchronizer edges, the
  // quiesce register and the registered ready, with one cycle for the phase
  // of the asynchronous edge.
  localparam int MODE_SYNC_CYCLES = 6;

  // BIST mode cleared to the end of the exit's init sweep: synchronizer,
  // guards and the sweep itself, with margin
  localparam int EXIT_CYCLES = INIT_CYCLES + 64;

  // IEEE 1149.1 controller states
  localparam logic [3:0] TAP_RESET = 4'd0;
  localparam logic [3:0] TAP_IDLE = 4'd1;
  localparam logic [3:0] TAP_SELECT_DR = 4'd2;
  localparam logic [3:0] TAP_CAPTURE_DR = 4'd3;
  localparam logic [3:0] TAP_SHIFT_DR = 4'd4;
  localparam logic [3:0] TAP_EXIT1_DR = 4'd5;
  localparam logic [3:0] TAP_PAUSE_DR = 4'd6;
  localparam logic [3:0] TAP_EXIT2_DR = 4'd7;
  localparam logic [3:0] TAP_UPDATE_DR = 4'd8;
  localparam logic [3:0] TAP_SELECT_IR = 4'd9;
  localparam logic [3:0] TAP_CAPTURE_IR = 4'd10;
  localparam logic [3:0] TAP_SHIFT_IR = 4'd11;
  localparam logic [3:0] TAP_EXIT1_IR = 4'd12;
  localparam logic [3:0] TAP_PAUSE_IR = 4'd13;
  localparam logic [3:0] TAP_EXIT2_IR = 4'd14;
  localparam logic [3:0] TAP_UPDATE_IR = 4'd15;
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_RUN = 4'b0011;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b0100;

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
  longint  watchdog_limit;
  int      max_errors;                               // errors before the run stops, +max_errors

  // TAP monitor, which follows the pins as IEEE 1149.1 defines them
  logic [3:0] tap_state_seen;
  logic [3:0] ir_shift_seen;
  logic [3:0] instruction_seen;
  real     ir_update_ns;                             // falling edge of the last Update-IR
  bit      bist_mode_seen;
  bit      bist_mode_left;                           // BIST mode was set once and is clear now
  bit      bist_mode_cleared;                        // bist_mode_clear_ns holds a time
  real     bist_mode_set_ns;
  real     bist_mode_clear_ns;
  bit      status_captured;
  real     status_capture_ns;

  // BIST status rules: done only from a run that kept BIST mode for the whole
  // of March C-, and then sticky with the flags of that run
  bit      run_exists;
  real     run_start_ns;
  real     run_stop_ns;                              // negative while the run still has BIST mode
  bit      status_done_seen;
  logic [15:0] status_done_flags;
  bit      status_flags_known;
  bit      status_accepted;                          // the last capture showed the run's own done
  logic [15:0] status_flags_expected;

  // register accesses across a core reset
  real     reg_ack_ns;
  real     core_reset_fall_ns;

  // verdict credit and keys with either of two verdicts
  bit      credit_check;
  bit      slot_parity_known;
  bit      slot_parity;                              // cycle parity of the edges that end a first cycle
  int      credit_hold;
  int      credit_pulses;
  int      credit_checked;
  logic [23:0] verdict_by_tag [256];
  int      either_seen [2];

  // REPORTING
  task automatic fail(input string text);
    errors++;
    $display("ERROR %s at %0.1f ns (cycle %0d): %s", test_name, $realtime, cycle, text);
    if (errors >= max_errors) begin
      $display("BENCH FAIL: %0d errors in %s, run stopped", errors, test_name);
      $finish;
    end
  endtask

  `include "nunatak_fw_clocks.svh"

  // WATCHDOG
  // A program may raise the limit for its long BIST sequences.
  initial begin
    watchdog_limit = 100000;
    void'($value$plusargs("watchdog_cycles=%d", watchdog_limit));
    forever begin
      @(posedge clk);
      if (cycle >= watchdog_limit) begin
        $display("ERROR %s: watchdog after %0d clk cycles", test_name, watchdog_limit);
        $display("BENCH FAIL: watchdog in %s", test_name);
        $finish;
      end
    end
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
    if ((flags & KEY_EITHER) != 0) begin
      verdict_by_tag[r[7:0]] = seen;
      expected = $sformatf("%06h or %06h", verdict_of(r, 0), verdict_of(r, 1));
      if (seen == verdict_of(r, 0))
        either_seen[0]++;
      else if (seen == verdict_of(r, 1))
        either_seen[1]++;
      else
        return 1'b0;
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
    int outstanding;
    cycle <= cycle + 1;
    outstanding = expect_record.size();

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

    // key_ready and BIST mode as the TAP pins set it
    if (key_ready && !core_in_reset) begin
      if (bist_mode_seen && $realtime - bist_mode_set_ns > MODE_SYNC_CYCLES * clk_period)
        fail($sformatf("key_ready high %0.1f clk cycles after Update-IR of MBIST_RUN, with BIST mode still set",
                       ($realtime - bist_mode_set_ns) / clk_period));
      else if (bist_mode_left && $realtime - bist_mode_clear_ns < INIT_CYCLES * clk_period)
        fail($sformatf("key_ready high %0.1f clk cycles after BIST mode was left, inside the exit sweep",
                       ($realtime - bist_mode_clear_ns) / clk_period));
    end

    // credit: ready in the first cycle of a slot once fewer than 8 are outstanding
    if (key_ready && !core_in_reset) begin
      slot_parity = cycle[0];
      slot_parity_known = 1'b1;
    end
    if (credit_check && slot_parity_known && cycle[0] == slot_parity && !core_in_reset) begin
      if (outstanding < CREDITS && !key_ready)
        fail($sformatf("key_ready low in the first cycle of a slot with %0d verdicts and keys outstanding",
                       outstanding));
      else if (outstanding < CREDITS)
        credit_checked++;
    end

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
    // mode 3 holds it low until 8 are outstanding, then lets one verdict go,
    // alternately at the edge that ends the second and the first cycle of a slot
    case (ready_mode)
      0: verdict_ready <= #(clk_period * 0.15) 1'b1;
      1: verdict_ready <= #(clk_period * 0.15) ready_lfsr[1:0] != 2'b00;
      3: begin
        bit pulse;
        pulse = 1'b0;
        if (expect_record.size() == CREDITS && verdict_valid && !core_in_reset)
          credit_hold++;
        else
          credit_hold = 0;
        if (credit_hold >= 4 && slot_parity_known && (cycle[0] == slot_parity) == !credit_pulses[0]) begin
          pulse = 1'b1;
          credit_pulses++;
          credit_hold = 0;
        end
        verdict_ready <= #(clk_period * 0.15) pulse;
      end
      default: verdict_ready <= #(clk_period * 0.15) cycle[4:3] == 2'b11;
    endcase
  end

  // REGISTER PORT MONITOR
  always @(posedge reg_clk) begin
    if (reg_ack) begin
      if (!rst_n)
        fail("reg_ack high while rst_n is low");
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
      if (reg_ack) begin
        reg_ack_ns = $realtime;
        break;
      end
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
  task automatic tap_ir(input logic [3:0] instruction, input int length, input int pause_after,
                        input int stop_cycles = 0, input logic [31:0] status_expected = 32'd0,
                        input logic [31:0] status_mask = 32'd0);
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
    if (stop_cycles > 0) begin
      @(negedge tap_tck);
      tck_stop(1'b0, stop_cycles, status_expected, status_mask);
      @(posedge tap_tck);                            // Run-Test/Idle
    end else begin
      tap_move(1'b0);                                // Run-Test/Idle
    end
  endtask

  // TMS high from Run-Test/Idle into Test-Logic-Reset, optionally with TCK
  // stopped after the first falling edge there
  task automatic tap_tlr(input int stop_cycles, input logic [31:0] status_expected, input logic [31:0] status_mask);
    tap_to_idle();
    tap_move(1'b1);                                  // Select-DR
    tap_move(1'b1);                                  // Select-IR
    tap_move(1'b1);                                  // Test-Logic-Reset
    if (stop_cycles > 0) begin
      @(negedge tap_tck);
      tck_stop(1'b1, stop_cycles, status_expected, status_mask);
      @(posedge tap_tck);
    end
    tap_in_reset_state = 1'b1;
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
      status_captured = 1'b0;
      tap_move(1'b0);                                // Shift-DR
      tap_shift(length, tdi, pause_after, tdo);
      if (status_captured && length >= 17)
        status_check(tdo[16:0], status_capture_ns);
    end
    tap_move(1'b1);                                  // Update-DR
    tap_move(1'b0);                                  // Run-Test/Idle
  endtask

  task automatic tap_idle(input int cycles);
    tap_to_idle();
    repeat (cycles) tap_move(1'b0);
  endtask

  // TAP MONITOR
  // The controller follows TMS at the rising edge. The instruction, and with
  // it BIST mode, changes at the falling edge in Update-IR or
  // Test-Logic-Reset, and at once on tap_trst_n.
  // BIST mode set and cleared again within the init sweep of an exit enters
  // no run, and that sweep ends the exit, so the exit before stays the one
  // that key_ready is held to.
  task automatic bist_mode_clear();
    if (bist_mode_seen) begin
      bist_mode_seen = 1'b0;
      bist_mode_left = 1'b1;
      if (!bist_mode_cleared || $realtime - bist_mode_clear_ns >= EXIT_CYCLES * clk_period)
        bist_mode_clear_ns = $realtime;
      bist_mode_cleared = 1'b1;
      if (run_stop_ns < 0.0)
        run_stop_ns = $realtime;
    end
  endtask

  always @(posedge tap_tck or negedge tap_trst_n) begin
    if (!tap_trst_n) begin
      tap_state_seen <= TAP_RESET;
      instruction_seen = IR_IDCODE;
      bist_mode_clear();
    end else begin
      if (tap_state_seen == TAP_CAPTURE_IR)
        ir_shift_seen <= 4'b0001;
      else if (tap_state_seen == TAP_SHIFT_IR)
        ir_shift_seen <= {tap_tdi, ir_shift_seen[3:1]};
      if (tap_state_seen == TAP_CAPTURE_DR && instruction_seen == IR_MBIST_STATUS) begin
        status_captured = 1'b1;
        status_capture_ns = $realtime;
      end
      case (tap_state_seen)
        TAP_RESET:      tap_state_seen <= tap_tms ? TAP_RESET : TAP_IDLE;
        TAP_IDLE:       tap_state_seen <= tap_tms ? TAP_SELECT_DR : TAP_IDLE;
        TAP_SELECT_DR:  tap_state_seen <= tap_tms ? TAP_SELECT_IR : TAP_CAPTURE_DR;
        TAP_CAPTURE_DR: tap_state_seen <= tap_tms ? TAP_EXIT1_DR : TAP_SHIFT_DR;
        TAP_SHIFT_DR:   tap_state_seen <= tap_tms ? TAP_EXIT1_DR : TAP_SHIFT_DR;
        TAP_EXIT1_DR:   tap_state_seen <= tap_tms ? TAP_UPDATE_DR : TAP_PAUSE_DR;
        TAP_PAUSE_DR:   tap_state_seen <= tap_tms ? TAP_EXIT2_DR : TAP_PAUSE_DR;
        TAP_EXIT2_DR:   tap_state_seen <= tap_tms ? TAP_UPDATE_DR : TAP_SHIFT_DR;
        TAP_UPDATE_DR:  tap_state_seen <= tap_tms ? TAP_SELECT_DR : TAP_IDLE;
        TAP_SELECT_IR:  tap_state_seen <= tap_tms ? TAP_RESET : TAP_CAPTURE_IR;
        TAP_CAPTURE_IR: tap_state_seen <= tap_tms ? TAP_EXIT1_IR : TAP_SHIFT_IR;
        TAP_SHIFT_IR:   tap_state_seen <= tap_tms ? TAP_EXIT1_IR : TAP_SHIFT_IR;
        TAP_EXIT1_IR:   tap_state_seen <= tap_tms ? TAP_UPDATE_IR : TAP_PAUSE_IR;
        TAP_PAUSE_IR:   tap_state_seen <= tap_tms ? TAP_EXIT2_IR : TAP_PAUSE_IR;
        TAP_EXIT2_IR:   tap_state_seen <= tap_tms ? TAP_UPDATE_IR : TAP_SHIFT_IR;
        default:        tap_state_seen <= tap_tms ? TAP_SELECT_DR : TAP_IDLE;
      endcase
    end
  end

  always @(negedge tap_tck) begin
    if (tap_trst_n && tap_state_seen == TAP_UPDATE_IR) begin
      instruction_seen = ir_shift_seen;
      ir_update_ns = $realtime;
      if (ir_shift_seen == IR_MBIST_RUN) begin
        bist_mode_seen = 1'b1;
        bist_mode_left = 1'b0;
        bist_mode_set_ns = $realtime;
        run_exists = 1'b1;
        run_start_ns = $realtime;
        run_stop_ns = -1.0;
        status_done_seen = 1'b0;
      end else if (ir_shift_seen != IR_MBIST_STATUS) begin
        bist_mode_clear();
      end
    end
    if (tap_trst_n && tap_state_seen == TAP_RESET) begin
      instruction_seen = IR_IDCODE;
      bist_mode_clear();
    end
  end

  // A Capture-DR of MBIST_STATUS against the run that the pins started. Done
  // may show only from a run that held BIST mode for all of March C-, and
  // then stays with the same flags until the next run or a core reset.
  task automatic status_check(input logic [16:0] status, input real capture_ns);
    real run_end;
    real span;
    run_end = (run_stop_ns < 0.0 || capture_ns < run_stop_ns) ? capture_ns : run_stop_ns;
    span = (run_end - run_start_ns) / clk_period;
    status_accepted = 1'b0;
    if (status[0]) begin
      if (!run_exists)
        fail($sformatf("MBIST_STATUS captured %05h with no BIST run since the last core reset", status));
      else if (span < MARCH_CYCLES)
        fail($sformatf("MBIST_STATUS captured %05h %0.1f clk cycles after Update-IR of MBIST_RUN (BIST mode held %0.1f), before the run could end",
                       status, (capture_ns - run_start_ns) / clk_period, span));
      else
        status_accepted = 1'b1;
      if (status_flags_known && status[16:1] != status_flags_expected)
        fail($sformatf("MBIST_STATUS captured %05h: done with fail flags %04h, the run's own are %04h", status,
                       status[16:1], status_flags_expected));
      else if (status_accepted && status_done_seen && status[16:1] != status_done_flags)
        fail($sformatf("MBIST_STATUS captured %05h after done with fail flags %04h", status, status_done_flags));
      if (status_accepted) begin
        status_done_seen = 1'b1;
        status_done_flags = status[16:1];
      end
    end else begin
      if (status[16:1] != 16'd0)
        fail($sformatf("MBIST_STATUS captured %05h: fail flags before done", status));
      if (status_done_seen)
        fail($sformatf("MBIST_STATUS captured %05h after done was seen, with no new run or core reset", status));
    end
  endtask

  // Stop TCK low after the falling edge that the caller waits for, read
  // STATUS at the end of the stop, and restart TCK. TMS is set at that edge
  // for the next state, as on any step.
  task automatic tck_stop(input bit tms, input int cycles, input logic [31:0] status_expected,
                          input logic [31:0] status_mask);
    logic [31:0] value;
    tap_tms = tms;
    tap_tdi = 1'b0;
    tck_stopped = 1'b1;
    repeat (cycles) @(posedge clk);
    if (status_mask != 32'd0) begin
      reg_access(1'b0, REG_STATUS, 32'd0, value);
      if ((value & status_mask) != (status_expected & status_mask))
        fail($sformatf("STATUS reads %08h after TCK stood %0d clk cycles in %s, expected %08h under mask %08h",
                       value, cycles, tap_state_seen == TAP_RESET ? "Test-Logic-Reset" : "Update-IR",
                       status_expected, status_mask));
    end
    tck_stopped = 1'b0;
  endtask

  // BIST status: done is bit 0, the sixteen fail flags follow
  // With POLL_FAULTS the expected fail flags are the next mask of
  // +sram_faults, which the SRAM model applies at the same BIST entry. A done
  // that the run cannot have given yet is reported and polled past.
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
    status_flags_known = 1'b1;
    status_flags_expected = expected;
    for (int i = 0; i < int'(count_of(r)); i++) begin
      tap_idle(int'(address_of(r)));
      status_accepted = 1'b0;
      tap_dr(17, 32'd0, 0, status);
      if (status[0] && status_accepted) begin
        done = 1'b1;
        if (flags_of(r)[2])
          $display("FIGURE bist_end_ns %0.1f", status_capture_ns);
        break;
      end
      if (!status[0])
        busy++;
    end
    status_flags_known = 1'b0;
    if (!done)
      fail($sformatf("BIST not done after %0d polls", count_of(r)));
    if (flags_of(r)[0] && busy == 0)
      fail("BIST was already done at the first poll, so no poll saw it running");
    $display("%s: BIST done after %0d polls that saw it running, fail flags %04h", test_name, busy, expected);
  endtask

  function automatic string tap_state_name(input logic [3:0] state);
    case (state)
      TAP_IDLE: return "Run-Test/Idle";
      TAP_SELECT_DR: return "Select-DR-Scan";
      TAP_CAPTURE_DR: return "Capture-DR";
      TAP_PAUSE_DR: return "Pause-DR";
      default: return $sformatf("controller state %0d", state);
    endcase
  endfunction

  // A core reset while TCK stands low in one controller state, or runs on
  // slowly, then one MBIST_STATUS capture at the first Capture-DR after it.
  // rst_n falls data_of(r) clk cycles after the falling edge in that state and
  // stays low for mask_of(r) cycles. A stopped TCK starts again with a rising
  // edge count_of(r) clk cycles after the release.
  task automatic tap_stop_reset(input record_t r);
    logic [3:0] state;
    logic [31:0] status;
    bit running;
    bit either;
    real release_ns;
    string clock;
    string alternative;
    state = address_of(r)[3:0];
    running = (flags_of(r) & STOP_TCK_RUNNING) != 0;
    either = (flags_of(r) & STOP_DONE_CROSSING) != 0;
    clock = running ? $sformatf("running at %0.0f ns", 2.0 * tck_half_ns) : "stopped";
    alternative = either ? " or 00000" : "";

    // into the state
    tap_to_idle();
    case (state)
      TAP_IDLE: tap_move(1'b0);
      TAP_SELECT_DR: tap_move(1'b1);
      TAP_CAPTURE_DR: begin
        tap_move(1'b1);                              // Select-DR
        tap_move(1'b0);                              // Capture-DR
      end
      TAP_PAUSE_DR: begin
        tap_move(1'b1);                              // Select-DR
        tap_move(1'b0);                              // Capture-DR
        tap_move(1'b1);                              // Exit1-DR
        tap_move(1'b0);                              // Pause-DR
      end
      default: begin
        fail($sformatf("no TCK stop in %s", tap_state_name(state)));
        return;
      end
    endcase

    // core reset after the falling edge there
    @(negedge tap_tck);
    tap_tms = state == TAP_IDLE || state == TAP_PAUSE_DR;
    tap_tdi = 1'b0;
    tck_stopped = !running;
    status_captured = 1'b0;
    repeat (int'(data_of(r))) @(posedge clk);
    core_reset_pulse(int'(mask_of(r)));
    release_ns = $realtime;
    if (tap_state_seen != state)
      fail($sformatf("TCK left %s before the core reset had ended", tap_state_name(state)));
    if (!running) begin
      repeat (int'(count_of(r))) @(posedge clk);
      tck_stopped = 1'b0;
    end
    @(posedge tap_tck);

    // on to Shift-DR, which the capture enters
    case (state)
      TAP_IDLE: begin
        tap_move(1'b0);                              // Capture-DR
        tap_move(1'b0);                              // Shift-DR
      end
      TAP_SELECT_DR: tap_move(1'b0);                 // Shift-DR
      TAP_PAUSE_DR: begin
        tap_move(1'b1);                              // Update-DR
        tap_move(1'b1);                              // Select-DR
        tap_move(1'b0);                              // Capture-DR
        tap_move(1'b0);                              // Shift-DR
      end
      default: ;
    endcase
    tap_shift(17, 32'd0, 0, status);
    tap_move(1'b1);                                  // Update-DR
    tap_move(1'b0);                                  // Run-Test/Idle

    if (!status_captured) begin
      fail($sformatf("no MBIST_STATUS capture after the core reset in %s", tap_state_name(state)));
      return;
    end
    $display("%s: core reset with TCK %s in %s, MBIST_STATUS %05h captured %0.1f clk cycles after the release",
             test_name, clock, tap_state_name(state), status[16:0], (status_capture_ns - release_ns) / clk_period);
    if (status[16:0] != expected_of(r)[16:0] && !(either && status[16:0] == 17'd0))
      fail($sformatf("MBIST_STATUS captured %05h %0.1f clk cycles after a core reset with TCK %s in %s, expected %05h%s",
                     status[16:0], (status_capture_ns - release_ns) / clk_period, clock, tap_state_name(state),
                     expected_of(r)[16:0], alternative));
    else
      status_check(status[16:0], status_capture_ns);
  endtask

  // RESETS
  task automatic core_reset_enter();
    rst_n = 1'b0;
    core_in_reset = 1'b1;
    core_reset_fall_ns = $realtime;
    slot_parity_known = 1'b0;
    status_done_seen = 1'b0;
    run_start_ns = $realtime;
    run_stop_ns = -1.0;
    if (!bist_mode_seen)
      run_exists = 1'b0;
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
    if (bist_mode_seen)
      run_start_ns = $realtime;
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

  // With mask_of(r) set, tap_trst_n falls that many clk cycles after the
  // falling edge of the last Update-IR instead of after the next TCK fall.
  task automatic tap_reset(input record_t r);
    if (mask_of(r) != 32'd0) begin
      while ($realtime < ir_update_ns + real'(mask_of(r)) * clk_period)
        #(clk_period * 0.25);
    end else begin
      @(negedge tap_tck);
      #7.0;
    end
    tap_trst_n = 1'b0;
    tap_tms = 1'b1;
    repeat (int'(count_of(r))) @(posedge tap_tck);
    #5.0;
    tap_trst_n = 1'b1;
    tap_in_reset_state = 1'b1;
    if (!flags_of(r)[0])
      tap_move(1'b1);
  endtask

  // An access that meets a core reset. The reset falls count_of(r) clk edges
  // after reg_req rises (with flag bit 1, reg_req rises that many edges into
  // the reset) and lasts mask_of(r) cycles. An access acknowledged before
  // rst_n fell must leave the value in the low key bits, one acknowledged
  // later the value expected_of(r), as read data or, for a write, read back
  // after the init sweep. With third(r) set, a read of ID that follows at
  // once must be acknowledged within that many reg_clk cycles. Otherwise the
  // port stays idle for a while, so that a second acknowledge shows.
  task automatic reset_access(input record_t r);
    bit write;
    bit reset_first;
    bit early;                                       // acknowledged before rst_n fell
    real acknowledged_ns;
    logic [31:0] value;
    logic [31:0] wanted;
    write = flags_of(r)[0];
    reset_first = flags_of(r)[1];
    reg_ack_ns = 0.0;
    fork
      begin
        if (reset_first) begin
          wait (core_in_reset);
          repeat (int'(count_of(r))) @(posedge clk);
        end
        reg_access(write, address_of(r), data_of(r), value);
      end
      begin
        if (!reset_first) begin
          wait (reg_req);
          repeat (int'(count_of(r))) @(posedge clk);
        end else begin
          @(posedge clk);
        end
        #(clk_period * 0.3);
        core_reset_enter();
        repeat (int'(mask_of(r))) @(posedge clk);
        #(clk_period * 0.3);
        core_reset_leave(1'b0);
      end
    join
    acknowledged_ns = reg_ack_ns;
    early = acknowledged_ns < core_reset_fall_ns;
    $display("%s: %s of %04h acknowledged %0.1f clk cycles %s rst_n fell, reset %0d cycles long", test_name,
             write ? "write" : "read", address_of(r), (acknowledged_ns - core_reset_fall_ns) / clk_period,
             early ? "before" : "after", mask_of(r));
    wanted = early ? r[31:0] : expected_of(r);
    if (verdict_of(r, 2) != 24'd0) begin
      logic [31:0] id;
      longint start;
      start = cycle;
      reg_access(1'b0, REG_ID, 32'd0, id, int'(verdict_of(r, 2)));
      if (id != 32'h4E460100)
        fail($sformatf("ID reads %08h after the access that met the core reset", id));
      $display("%s: ID read in %0d clk cycles", test_name, cycle - start);
    end else begin
      repeat (12) @(posedge reg_clk);
    end
    for (int i = 0; i < 400; i++) begin
      logic [31:0] status;
      reg_access(1'b0, REG_STATUS, 32'd0, status);
      if (!status[0])
        break;
    end
    if (write)
      reg_access(1'b0, address_of(r), 32'd0, value);
    if (value != wanted)
      fail($sformatf("%s of %04h acknowledged %0.1f clk cycles %s rst_n fell (reset %0d cycles long): %s %08h, expected %08h",
                     write ? "write" : "read", address_of(r), (acknowledged_ns - core_reset_fall_ns) / clk_period,
                     early ? "before" : "after", mask_of(r), write ? "read back" : "returned", value, wanted));
  endtask

  // A connection word written only if the key of that tag had a track verdict
  task automatic insert_check(input record_t r);
    logic [31:0] value;
    logic [31:0] wanted;
    logic [23:0] seen;
    seen = verdict_by_tag[count_of(r)[7:0]];
    wanted = seen[15:14] == 2'd2 ? data_of(r) : 32'd0;
    reg_access(1'b0, address_of(r), 32'd0, value);
    if (value != wanted)
      fail($sformatf("key tag %02h with verdict %06h (action %0d) left %08h at %04h, expected %08h", count_of(r),
                     seen, seen[15:14], value, address_of(r), wanted));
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
      OP_TAP_IR: begin
        tap_ir(data_of(r)[3:0], int'(count_of(r)), int'(address_of(r)), int'(expected_of(r)), 32'(verdict_of(r, 0)),
               32'(verdict_of(r, 1)));
        if (flags_of(r)[0])
          $display("FIGURE bist_start_ns %0.1f", ir_update_ns);
      end
      OP_TAP_TLR: tap_tlr(int'(count_of(r)), data_of(r), mask_of(r));
      OP_TCK_PERIOD: begin
        @(negedge tap_tck);
        tck_half_ns = real'(data_of(r)) / 2000.0;
      end
      OP_WATCHDOG: watchdog_limit = longint'(count_of(r));
      OP_RESET_ACCESS: reset_access(r);
      OP_CREDIT_CHECK: begin
        credit_check = data_of(r)[0];
        if (!credit_check)
          $display("%s: %0d first cycles of a slot checked against the credit", test_name, credit_checked);
      end
      OP_INSERT_CHECK: insert_check(r);
      OP_TAP_STOP_RESET: tap_stop_reset(r);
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
    max_errors = 20;
    void'($value$plusargs("max_errors=%d", max_errors));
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
    tap_state_seen = TAP_RESET;
    ir_shift_seen = IR_IDCODE;
    instruction_seen = IR_IDCODE;
    ir_update_ns = 0.0;
    bist_mode_seen = 1'b0;
    bist_mode_left = 1'b0;
    bist_mode_cleared = 1'b0;
    bist_mode_set_ns = 0.0;
    bist_mode_clear_ns = 0.0;
    status_captured = 1'b0;
    status_capture_ns = 0.0;
    run_exists = 1'b0;
    run_start_ns = 0.0;
    run_stop_ns = 0.0;
    status_done_seen = 1'b0;
    status_done_flags = 16'd0;
    status_flags_known = 1'b0;
    status_flags_expected = 16'd0;
    reg_ack_ns = 0.0;
    core_reset_fall_ns = 0.0;
    credit_check = 1'b0;
    slot_parity_known = 1'b0;
    slot_parity = 1'b0;
    credit_hold = 0;
    credit_pulses = 0;
    credit_checked = 0;
    either_seen[0] = 0;
    either_seen[1] = 0;
    for (int i = 0; i < 256; i++)
      verdict_by_tag[i] = 24'd0;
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
    if (either_seen[0] + either_seen[1] > 0)
      $display("%s: keys with either verdict: %0d took the first, %0d the second", test_name, either_seen[0],
               either_seen[1]);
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
