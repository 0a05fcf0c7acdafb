// Shifts a pseudo-random stream through every scan chain and checks it at the scan outputs.
module scan_shift_tb;

  localparam int  CHAINS = 8;
  localparam int  MAX_CYCLES = 8192;
  localparam real SHIFT_HALF = 20.0;                 // 25 MHz tester clock
  localparam real TCK_HALF = 25.0;
  localparam logic [3:0] IR_SCAN_MODE = 4'b0010;
  localparam logic [3:0] IR_CAPTURE = 4'b0001;

  `include "nunatak_fw_dut.svh"

  initial
    rest_inputs(1'b0);

  // SHIFT CLOCK
  // clk and reg_clk are one tester waveform in shift mode.
  always begin
    #(SHIFT_HALF);
    clk = 1'b1;
    reg_clk = 1'b1;
    #(SHIFT_HALF);
    clk = 1'b0;
    reg_clk = 1'b0;
  end

  // EXPECTED LENGTHS
  int lengths [CHAINS];
  int inverted [CHAINS];
  int extra = 64;
  int total;

  initial begin
    automatic bit missing = 0;
    void'($value$plusargs("extra=%d", extra));
    total = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      inverted[chain] = 0;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), lengths[chain])) begin
        $display("ERROR no +length%0d", chain);
        missing = 1;
      end
      void'($value$plusargs($sformatf("inverted%0d=%%d", chain), inverted[chain]));
      if (2 * lengths[chain] + extra > total)
        total = 2 * lengths[chain] + extra;
    end
    if (missing || total > MAX_CYCLES || extra < 32) begin
      $display("ERROR bad lengths or +extra (total %0d cycles, at most %0d, extra at least 32)", total, MAX_CYCLES);
      $display("SCAN SHIFT FAIL");
      $finish;
    end
  end

  // TAP ACCESS
  // TMS and TDI change while TCK is low, and TDO, which changes on the
  // falling edge, is read just before the rising edge.
  task automatic tap_cycle(input logic tms, input logic tdi, output logic tdo);
    tap_tms = tms;
    tap_tdi = tdi;
    #(TCK_HALF);
    tdo = tap_tdo;
    tap_tck = 1'b1;
    #(TCK_HALF);
    tap_tck = 1'b0;
  endtask

  // Test-Logic-Reset to Run-Test/Idle, then Shift-IR with the instruction
  // and back to Run-Test/Idle through Update-IR. Returns the captured IR.
  task automatic load_instruction(input logic [3:0] instruction, output logic [3:0] captured);
    logic tdo;
    tap_cycle(1'b0, 1'b0, tdo);
    tap_cycle(1'b1, 1'b0, tdo);
    tap_cycle(1'b1, 1'b0, tdo);
    tap_cycle(1'b0, 1'b0, tdo);
    tap_cycle(1'b0, 1'b0, tdo);
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      tap_cycle(bit_index == 3, instruction[bit_index], tdo);
      captured[bit_index] = tdo;
    end
    tap_cycle(1'b1, 1'b0, tdo);
    tap_cycle(1'b0, 1'b0, tdo);
    tap_cycle(1'b0, 1'b0, tdo);
  endtask

  // PATTERN
  // Each chain gets its own 32-bit Galois LFSR, started from a seed derived
  // from the chain number. The stream runs for twice the longest chain and
  // some extra bits, so every bit loaded into a chain is also unloaded.
  function automatic logic [31:0] lfsr_step(input logic [31:0] state);
    return state[0] ? (state >> 1) ^ 32'h8020_0003 : state >> 1;
  endfunction

  logic [MAX_CYCLES-1:0] sent [CHAINS];
  logic [MAX_CYCLES-1:0] received [CHAINS];

  // SEQUENCE
  initial begin
    logic [3:0]  captured;
    logic [31:0] state [CHAINS];
    int          passed;
    int          failed;
    bit          tap_ok;

    // Functional reset of every domain, with the clocks running.
    repeat (4) @(negedge clk);
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    tap_trst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    tap_trst_n = 1'b1;
    repeat (4) @(negedge clk);

    // Test mode through the TAP's SCAN_MODE instruction, which stays current
    // in Run-Test/Idle while TCK stops. Without it the reset synchronizers
    // would drive the resets from flops that are shifting, so a pass also
    // shows that test mode reached them.
    load_instruction(IR_SCAN_MODE, captured);
    tap_ok = captured == IR_CAPTURE;
    $display("TAP: IR captured %b (expected %b), SCAN_MODE loaded", captured, IR_CAPTURE);

    // Shift: scan_in changes and scan_out is sampled at the falling edge,
    // so a bit applied before rising edge t is seen at scan_out before
    // rising edge t + length.
    @(negedge clk);
    scan_en = 1'b1;
    for (int chain = 0; chain < CHAINS; chain++)
      state[chain] = 32'h1D87_2B41 ^ (32'h9E37_79B9 * (chain + 1));
    for (int cycle = 0; cycle < total; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        received[chain][cycle] = scan_out[chain];
        sent[chain][cycle] = state[chain][0];
        scan_in[chain] = state[chain][0];
        state[chain] = lfsr_step(state[chain]);
      end
    end
    @(negedge clk);
    scan_en = 1'b0;

    // CHECK
    // Every bit must appear exactly length cycles after it was applied.
    // The measured length is the shortest delay that explains the last
    // extra bits, or -1 if none does.
    passed = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int length = lengths[chain];
      automatic int mismatches = 0;
      automatic int measured = -1;
      for (int cycle = length; cycle < total; cycle++)
        if (received[chain][cycle] != (sent[chain][cycle - length] ^ inverted[chain][0]))
          mismatches++;
      for (int delay = 1; delay <= total - extra && measured < 0; delay++) begin
        automatic bit match = 1;
        for (int cycle = total - extra; cycle < total; cycle++)
          if (received[chain][cycle] != (sent[chain][cycle - delay] ^ inverted[chain][0]))
            match = 0;
        if (match)
          measured = delay;
      end
      if (tap_ok && mismatches == 0 && measured == length) begin
        passed++;
        $display("chain %0d pass: %0d bits arrived after %0d cycles, measured %0d", chain, total - length, length, measured);
      end else begin
        failed++;
        $display("chain %0d FAIL: %0d of %0d bits wrong after %0d cycles, measured %0d", chain, mismatches, total - length, length, measured);
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0)
      $display("SCAN SHIFT PASS");
    else
      $display("SCAN SHIFT FAIL");
    $finish;
  end

  // WATCHDOG
  initial begin
    #(2ms);
    $display("ERROR watchdog");
    $display("SCAN SHIFT FAIL");
    $finish;
  end

endmodule
