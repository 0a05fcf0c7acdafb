// IEEE 1149.1 test access port with scan, BIST and status instructions.
module fw_tap #(
  parameter logic [31:0] IDCODE = 32'h14E4_6001
) (
  input  logic        tap_tck,
  input  logic        tap_trst_n,
  input  logic        tap_tms,
  input  logic        tap_tdi,
  output logic        tap_tdo,
  input  logic        scan_en,
  input  logic        core_rst_n,           // clk-domain core reset, rst_n itself in test mode

  output logic        test_mode,
  output logic        bist_mode,
  output logic        run_request,
  input  logic        run_acknowledge,      // clk domain
  input  logic        bist_done,            // clk domain
  input  logic [15:0] bist_fail_flags       // clk domain, stable once bist_done is set
);

  localparam logic [3:0] INSTRUCTION_IDCODE = 4'b0001;
  localparam logic [3:0] INSTRUCTION_SCAN_MODE = 4'b0010;
  localparam logic [3:0] INSTRUCTION_MBIST_RUN = 4'b0011;
  localparam logic [3:0] INSTRUCTION_MBIST_STATUS = 4'b0100;

  // CONTROLLER
  // The controller, the instruction and the mode registers reset straight from
  // tap_trst_n with no release synchronizer, so that the first TCK edge after
  // release already follows TMS.
  localparam logic [3:0] TEST_LOGIC_RESET = 4'd0;
  localparam logic [3:0] RUN_TEST_IDLE    = 4'd1;
  localparam logic [3:0] SELECT_DR        = 4'd2;
  localparam logic [3:0] CAPTURE_DR       = 4'd3;
  localparam logic [3:0] SHIFT_DR         = 4'd4;
  localparam logic [3:0] EXIT1_DR         = 4'd5;
  localparam logic [3:0] PAUSE_DR         = 4'd6;
  localparam logic [3:0] EXIT2_DR         = 4'd7;
  localparam logic [3:0] UPDATE_DR        = 4'd8;
  localparam logic [3:0] SELECT_IR        = 4'd9;
  localparam logic [3:0] CAPTURE_IR       = 4'd10;
  localparam logic [3:0] SHIFT_IR         = 4'd11;
  localparam logic [3:0] EXIT1_IR         = 4'd12;
  localparam logic [3:0] PAUSE_IR         = 4'd13;
  localparam logic [3:0] EXIT2_IR         = 4'd14;
  localparam logic [3:0] UPDATE_IR        = 4'd15;

  logic [3:0] state;
  logic [3:0] next_state;

  always_comb begin
    case (state)
      TEST_LOGIC_RESET: next_state = tap_tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    next_state = tap_tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        next_state = tap_tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       next_state = tap_tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         next_state = tap_tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         next_state = tap_tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         next_state = tap_tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         next_state = tap_tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        next_state = tap_tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        next_state = tap_tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       next_state = tap_tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         next_state = tap_tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         next_state = tap_tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         next_state = tap_tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         next_state = tap_tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        next_state = tap_tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tap_tck or negedge tap_trst_n) begin
    if (!tap_trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= next_state;
    end
  end

  // INSTRUCTION REGISTER
  logic [3:0] instruction_shift;
  logic [3:0] instruction;
  logic       test_mode_register;

  always_ff @(posedge tap_tck or negedge tap_trst_n) begin
    if (!tap_trst_n) begin
      instruction_shift <= INSTRUCTION_IDCODE;
    end else if (state == CAPTURE_IR) begin
      instruction_shift <= INSTRUCTION_IDCODE;
    end else if (state == SHIFT_IR) begin
      instruction_shift <= {tap_tdi, instruction_shift[3:1]};
    end
  end

  // The IR and mode registers update on the falling edge in Update-IR and
  // Test-Logic-Reset, as IEEE 1149.1 has it, so a tester that stops TCK low
  // there already runs the new instruction. BIST mode survives a switch
  // between MBIST_RUN and MBIST_STATUS, so that polling the status does not
  // abort a run.
  always_ff @(negedge tap_tck or negedge tap_trst_n) begin
    if (!tap_trst_n) begin
      instruction <= INSTRUCTION_IDCODE;
      test_mode_register <= 1'b0;
      bist_mode <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= INSTRUCTION_IDCODE;
      test_mode_register <= 1'b0;
      bist_mode <= 1'b0;
    end else if (state == UPDATE_IR) begin
      instruction <= instruction_shift;
      test_mode_register <= (instruction_shift == INSTRUCTION_SCAN_MODE);
      bist_mode <= (instruction_shift == INSTRUCTION_MBIST_RUN) || (bist_mode && (instruction_shift == INSTRUCTION_MBIST_STATUS));
    end
  end

  // The SDC sets case analysis on this buffer's output in the test modes.
  sg13g2_buf_2 u_test_mode_buf (
    .A (test_mode_register),
    .X (test_mode)
  );

  // RUN REQUEST
  // Every Update-IR of MBIST_RUN raises the request, and MBIST_STATUS hides
  // done until the core acknowledges it. The core clears done a clk cycle
  // before it raises the acknowledge, so the done seen after the acknowledge
  // belongs to the new run. The handshake ends within seven TCK cycles while
  // TCK is at most a quarter of clk, and the next Update-IR is nine away.
  logic acknowledge_sync;
  logic done_sync;
  logic status_done;

  fw_sync u_acknowledge_sync (
    .clk   (tap_tck),
    .rst_n (tap_trst_n),
    .d     (run_acknowledge),
    .q     (acknowledge_sync)
  );

  always_ff @(negedge tap_tck or negedge tap_trst_n) begin
    if (!tap_trst_n) begin
      run_request <= 1'b0;
    end else if ((state == UPDATE_IR) && (instruction_shift == INSTRUCTION_MBIST_RUN)) begin
      run_request <= 1'b1;
    end else if (acknowledge_sync) begin
      run_request <= 1'b0;
    end
  end

  // DONE SYNCHRONIZER
  // The core reset clears it as well, at once, whatever TCK does: the core
  // clears done in the same reset, and the run that follows clears the fail
  // flags only at its entry, after the TAP has stopped showing done. Done is 0
  // while the core is in reset and for thousands of clk cycles after, so the
  // release needs no synchronizer.
  logic done_sync_rst_n;

  assign done_sync_rst_n = tap_trst_n && core_rst_n;

  fw_sync u_done_sync (
    .clk   (tap_tck),
    .rst_n (done_sync_rst_n),
    .d     (bist_done),
    .q     (done_sync)
  );

  assign status_done = done_sync && !run_request;

  // DATA REGISTERS
  // One shift register serves every instruction. TDI enters at bit 31 for
  // IDCODE, bit 16 for MBIST_STATUS and bit 0 for the one-bit bypass.
  logic        select_idcode;
  logic        select_status;
  logic        select_bypass;
  logic        data_clk;
  logic [31:0] data_shift;
  logic [31:0] capture_value;
  logic [31:0] shift_value;

  assign select_idcode = (instruction == INSTRUCTION_IDCODE);
  assign select_status = (instruction == INSTRUCTION_MBIST_STATUS);
  assign select_bypass = !select_idcode && !select_status;

  // Fail flags are taken only once done is seen, since they settle before it.
  always_comb begin
    capture_value = '0;
    if (select_idcode) begin
      capture_value = IDCODE;
    end
    if (select_status) begin
      capture_value[16:0] = {bist_fail_flags & {16{status_done}}, status_done};
    end
  end

  always_comb begin
    shift_value = {tap_tdi, data_shift[31:1]};
    if (select_status) begin
      shift_value[16] = tap_tdi;
    end
    if (select_bypass) begin
      shift_value[0] = tap_tdi;
    end
  end

  fw_clock_gate u_shift_gate (
    .clk         (tap_tck),
    .enable      ((state == CAPTURE_DR) || (state == SHIFT_DR)),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk or negedge tap_trst_n) begin
    if (!tap_trst_n) begin
      data_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      data_shift <= capture_value;
    end else begin
      data_shift <= shift_value;
    end
  end

  // TEST DATA OUT
  always_ff @(negedge tap_tck or negedge tap_trst_n) begin
    if (!tap_trst_n) begin
      tap_tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tap_tdo <= instruction_shift[0];
    end else if (state == SHIFT_DR) begin
      tap_tdo <= data_shift[0];
    end else begin
      tap_tdo <= 1'b0;
    end
  end

endmodule
