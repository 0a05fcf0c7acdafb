`timescale 1ns/1ps
// Runs March C- over the TAP on a netlist and checks every SRAM's status bit.
module mbist_tap_tb;

  localparam real CLK_HALF = 4.255;                  // 117.5 MHz core clock
  localparam real REG_HALF = 20.0;
  localparam real TCK_HALF = 25.0;                   // 20 MHz
  localparam logic [31:0] IDCODE = 32'h14E4_6001;
  localparam logic [3:0] IR_CAPTURE = 4'b0001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [3:0] IR_MBIST_RUN = 4'b0011;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b0100;
  localparam int  MACROS = 16;
  localparam int  SWEEP_LIMIT = 2000;                // clk cycles for an init sweep
  localparam real RUN_LIMIT_NS = 100000.0;           // done must be seen within 100 us

  `include "nunatak_fw_dut.svh"

  initial
    rest_inputs(1'b1);

  // CLOCKS
  // The three clocks start at unrelated phases, as they are asynchronous.
  longint clk_cycles = 0;
  longint tck_cycles = 0;

  initial begin
    #1.3;
    forever begin
      clk = 1'b1;
      clk_cycles++;
      #(CLK_HALF);
      clk = 1'b0;
      #(CLK_HALF);
    end
  end

  initial begin
    #5.3;
    forever begin
      reg_clk = 1'b1;
      #(REG_HALF);
      reg_clk = 1'b0;
      #(REG_HALF);
    end
  end

  initial begin
    #11.9;
    forever begin
      tap_tck = 1'b1;
      tck_cycles++;
      #(TCK_HALF);
      tap_tck = 1'b0;
      #(TCK_HALF);
    end
  end

  // CHECKS
  // key_ready can be high only in the first cycle of each two-cycle slot, so
  // it is judged by the number of cycles in which it was high.
  int     errors = 0;
  longint ready_cycles = 0;

  always @(posedge clk)
    if (key_ready === 1'b1)
      ready_cycles++;

  function automatic void fail(input string text);
    errors++;
    $display("ERROR at %0.1f ns: %s", $realtime, text);
  endfunction

  function automatic string macro_name(input int macro);
    string bank;
    bank = macro < 8 ? $sformatf("g_rule[%0d]", macro / 2) : $sformatf("g_conn[%0d]", (macro - 8) / 2);
    return {bank, macro % 2 ? ".u_bank.u_sram_hi.u_macro" : ".u_bank.u_sram_lo.u_macro"};
  endfunction

  // TAP ACCESS
  task automatic tap_move(input logic tms);
    logic tdo;
    tap_step(tms, 1'b0, tdo);
    if (tdo !== 1'b0)
      fail("tap_tdo is not 0 outside Shift-IR and Shift-DR");
  endtask

  task automatic tap_shift(input int length, input logic [63:0] tdi, output logic [63:0] tdo);
    logic bit_out;
    tdo = '0;
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, tdi[i], bit_out);
      tdo[i] = bit_out;
    end
  endtask

  // From Run-Test/Idle back to Run-Test/Idle. The counters are taken at the
  // rising edge that leaves Update-IR, half a TCK cycle after the new
  // instruction took effect.
  task automatic tap_ir(input logic [3:0] instruction, output longint tck_at, output longint clk_at);
    logic [63:0] captured;
    tap_move(1'b1);                                  // Select-DR
    tap_move(1'b1);                                  // Select-IR
    tap_move(1'b0);                                  // Capture-IR
    tap_move(1'b0);                                  // Shift-IR
    tap_shift(4, {60'd0, instruction}, captured);
    if (captured[3:0] !== IR_CAPTURE)
      fail($sformatf("IR capture shifted out %04b, expected %04b", captured[3:0], IR_CAPTURE));
    tap_move(1'b1);                                  // Update-IR
    tap_move(1'b0);                                  // Run-Test/Idle
    tck_at = tck_cycles;
    clk_at = clk_cycles;
  endtask

  // The counters are taken at the rising edge that leaves Capture-DR.
  task automatic tap_dr(input int length, input logic [63:0] tdi, output logic [63:0] tdo,
                        output longint tck_at, output longint clk_at);
    tap_move(1'b1);                                  // Select-DR
    tap_move(1'b0);                                  // Capture-DR
    tap_move(1'b0);                                  // Shift-DR
    tck_at = tck_cycles;
    clk_at = clk_cycles;
    tap_shift(length, tdi, tdo);
    tap_move(1'b1);                                  // Update-DR
    tap_move(1'b0);                                  // Run-Test/Idle
  endtask

  // Eight marker bits shifted in ahead of the read show the register's
  // length, since they must come out of TDO length cycles after they went in.
  task automatic tap_dr_length(input int length, output logic [63:0] value);
    logic [63:0] tdo;
    longint tck_at;
    longint clk_at;
    tap_dr(length + 8, 64'hA5, tdo, tck_at, clk_at);
    if (tdo[length +: 8] !== 8'hA5)
      fail($sformatf("data register is not %0d bits long: marker came out as %02h", length, tdo[length +: 8]));
    value = tdo & ((64'd1 << length) - 64'd1);
  endtask

  task automatic wait_key_ready(input string what, output longint cycles);
    longint start;
    start = clk_cycles;
    while (key_ready !== 1'b1 && clk_cycles - start < SWEEP_LIMIT)
      @(posedge clk);
    cycles = clk_cycles - start;
    if (key_ready !== 1'b1)
      fail($sformatf("key_ready not high %0d clk cycles after %s", SWEEP_LIMIT, what));
  endtask

  // SEQUENCE
  initial begin
    logic [15:0] expected;
    logic [63:0] value;
    logic [16:0] status;
    longint      run_tck;
    longint      run_clk;
    longint      done_tck;
    longint      done_clk;
    longint      exit_tck;
    longint      exit_clk;
    longint      cycles;
    longint      ready_before;
    real         run_start_ns;
    int          polls;
    int          busy_polls;
    int          wait_cycles;

    if (!$value$plusargs("expect_fail=%h", expected)) begin
      $display("ERROR no +expect_fail=MASK given");
      $display("MBIST FAIL");
      $finish;
    end
    wait_cycles = 0;
    void'($value$plusargs("wait_tck=%d", wait_cycles));

    // Every reset is applied twice, as in the RTL testbench, because a
    // register behind a stopped clock gate takes its reset only from a
    // falling edge of the reset net.
    for (int round = 0; round < 2; round++) begin
      #0.7;
      rst_n = 1'b0;
      reg_rst_n = 1'b0;
      tap_trst_n = 1'b0;
      tap_tms = 1'b1;
      repeat (3) @(posedge tap_tck);
      #5.0;
      tap_trst_n = 1'b1;
      repeat (4) @(posedge reg_clk);
      #7.0;
      reg_rst_n = 1'b1;
      repeat (12) @(posedge clk);
      #2.0;
      rst_n = 1'b1;
    end
    wait_key_ready("the core reset", cycles);
    $display("init sweep after reset: key_ready after %0d clk cycles", cycles);

    // IDCODE
    tap_move(1'b1);                                  // Test-Logic-Reset
    tap_move(1'b0);                                  // Run-Test/Idle
    tap_dr_length(32, value);
    if (value[31:0] !== IDCODE)
      fail($sformatf("IDCODE %08h, expected %08h", value[31:0], IDCODE));
    $display("IDCODE %08h", value[31:0]);

    // RUN
    // MBIST_STATUS follows straight after MBIST_RUN and is polled without
    // idle cycles, so done is seen within one poll of 22 TCK cycles. With
    // +wait_tck the TAP first waits in Run-Test/Idle, and the first read
    // must then show done.
    tap_ir(IR_MBIST_RUN, run_tck, run_clk);
    run_start_ns = $realtime;
    tap_ir(IR_MBIST_STATUS, exit_tck, exit_clk);
    ready_before = ready_cycles;
    repeat (wait_cycles) tap_move(1'b0);
    polls = 0;
    busy_polls = 0;
    status = '0;
    while (status[0] !== 1'b1 && $realtime - run_start_ns < RUN_LIMIT_NS) begin
      tap_dr(17, 64'd0, value, done_tck, done_clk);
      status = value[16:0];
      polls++;
      if (status[0] !== 1'b1) begin
        busy_polls++;
        if (status[16:1] !== 16'd0)
          fail($sformatf("fail flags %04h read before done", status[16:1]));
      end
    end
    if (status[0] !== 1'b1) begin
      fail($sformatf("done not seen within %0.0f ns (%0d polls)", RUN_LIMIT_NS, polls));
    end else begin
      if (wait_cycles == 0 && busy_polls == 0)
        fail("done already set at the first poll, so no poll saw the run");
      if (wait_cycles > 0 && busy_polls > 0)
        fail($sformatf("done not set after a wait of %0d TCK cycles", wait_cycles));
      if (ready_cycles != ready_before)
        fail($sformatf("key_ready high in %0d cycles while BIST ran", ready_cycles - ready_before));
      $display("done seen at poll %0d: %0d TCK and %0d clk cycles after Update-IR of MBIST_RUN (%0.2f us)",
               polls, done_tck - run_tck, done_clk - run_clk, (done_clk - run_clk) * 2.0 * CLK_HALF / 1000.0);
    end

    // STATUS PER MACRO
    tap_dr_length(17, value);
    if (value[16:0] !== status)
      fail($sformatf("second read %05h differs from the first %05h", value[16:0], status));
    for (int macro = 0; macro < MACROS; macro++) begin
      automatic logic flag = status[macro + 1];
      $display("macro %2d  DR bit %2d  %-34s %s%s", macro, macro + 1, macro_name(macro), flag ? "fail" : "pass",
               flag === expected[macro] ? "" : $sformatf("  ERROR expected %s", expected[macro] ? "fail" : "pass"));
      if (flag !== expected[macro])
        fail($sformatf("macro %0d (%s) reads %b, expected %b", macro, macro_name(macro), flag, expected[macro]));
    end

    // EXIT
    // Leaving BIST mode clears the tables with an init sweep, after which
    // MBIST_STATUS alone still returns the result without a new run.
    tap_ir(IR_BYPASS, exit_tck, exit_clk);
    wait_key_ready("leaving BIST", cycles);
    $display("exit: key_ready %0d clk cycles after Update-IR of BYPASS", clk_cycles - exit_clk);
    tap_ir(IR_MBIST_STATUS, exit_tck, exit_clk);
    ready_before = ready_cycles;
    tap_dr_length(17, value);
    if (value[16:0] !== status)
      fail($sformatf("MBIST_STATUS after the exit reads %05h, expected %05h", value[16:0], status));
    repeat (64) @(posedge clk);
    if (ready_cycles == ready_before)
      fail("key_ready stayed low after MBIST_STATUS alone, as if a BIST run had started");

    // RESULT
    $display("RESULT fail flags %04h expected %04h, done at read %0d, run %0d TCK %0d clk cycles, program %0d TCK cycles, %0d errors",
             status[16:1], expected, polls, done_tck - run_tck, done_clk - run_clk, tck_cycles, errors);
    if (errors == 0)
      $display("MBIST PASS");
    else
      $display("MBIST FAIL");
    $finish;
  end

  // WATCHDOG
  initial begin
    #(400us);
    $display("ERROR watchdog at 400 us");
    $display("MBIST FAIL");
    $finish;
  end

endmodule
