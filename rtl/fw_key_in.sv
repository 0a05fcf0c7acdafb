// Key link port, slot phase and verdict credit.
module fw_key_in (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         key_valid,
  input  logic [143:0] key_data,
  output logic         key_ready,

  input  logic         init_busy,
  input  logic         bist_quiesce,
  input  logic         slot_claim,         // the tracker holds the slot for a register access
  input  logic         verdict_pop,

  output logic         slot_phase,
  output logic         key_loaded,         // E0, one cycle
  output logic [119:0] match_key,          // held from E0 to E2
  output logic         slot_valid,         // E4, one cycle
  output logic [7:0]   slot_tag,           // held from E4 to E6
  output logic [15:0]  slot_length
);

  // SLOT PHASE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_phase <= 1'b0;
    end else begin
      slot_phase <= !slot_phase;
    end
  end

  // CREDIT
  // One credit per verdict FIFO entry. A credit is taken at accept and given
  // back when the verdict leaves, so the FIFO can never overflow.
  logic       accept;
  logic [3:0] credits_used;

  assign accept = key_valid && key_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits_used <= '0;
    end else if (accept && !verdict_pop) begin
      credits_used <= credits_used + 1'b1;
    end else if (verdict_pop && !accept) begin
      credits_used <= credits_used - 1'b1;
    end
  end

  // READY
  // Ready is registered for the output budget, so it is decided in the phase-1
  // cycle ahead of the slot, when no accept can change the credit count. A
  // verdict leaving at the edge that opens the slot already returns its
  // credit. The tracker's claim is itself a register and only masks the result.
  logic slot_open;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_open <= 1'b0;
    end else begin
      slot_open <= slot_phase && !init_busy && !bist_quiesce && ((credits_used < 4'd8) || verdict_pop);
    end
  end

  assign key_ready = slot_open && !slot_claim;

  // KEY REGISTER
  logic        key_clk;
  logic [23:0] key_tail;

  fw_clock_gate u_key_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (key_clk)
  );

  always_ff @(posedge key_clk) begin
    match_key <= key_data[143:24];
    key_tail <= key_data[23:0];
  end

  // VALID PIPELINE
  logic [3:1] stage_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      key_loaded <= 1'b0;
      stage_valid <= '0;
      slot_valid <= 1'b0;
    end else begin
      key_loaded <= accept;
      stage_valid <= {stage_valid[2:1], key_loaded};
      slot_valid <= stage_valid[3];
    end
  end

  // TAG AND LENGTH
  // Keys are two cycles apart, so registers loaded at E2 and E4 each hold
  // their value for two cycles, long enough for the meter and the verdict.
  logic        middle_clk;
  logic        late_clk;
  logic [23:0] middle_tail;

  fw_clock_gate u_middle_gate (
    .clk         (clk),
    .enable      (stage_valid[1]),
    .test_enable (scan_en),
    .gated_clk   (middle_clk)
  );

  fw_clock_gate u_late_gate (
    .clk         (clk),
    .enable      (stage_valid[3]),
    .test_enable (scan_en),
    .gated_clk   (late_clk)
  );

  always_ff @(posedge middle_clk) begin
    middle_tail <= key_tail;
  end

  always_ff @(posedge late_clk) begin
    slot_length <= middle_tail[23:8];
    slot_tag <= middle_tail[7:0];
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (accept) begin
      accept_in_phase_0: assert (!slot_phase);
      accept_with_credit: assert (credits_used < 4'd8);
    end
  end

endmodule
