// Leaky-bucket meters held in flops, charged by one read-modify-write per slot.
module fw_meter #(
  parameter int METERS = 32
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              slot_phase,
  input  logic              meter_tick,

  input  logic              charge_request,     // E5, one cycle
  input  logic [METERS-1:0] charge_select,      // E5, one-hot, zero without a request
  input  logic [15:0]       frame_length,       // held from E4 to E6
  output logic              exceeded,           // S6, combinational

  input  logic              setting_write,
  input  logic [5:0]        setting_index,
  input  logic              setting_burst,
  input  logic [19:0]       setting_data,
  input  logic [5:0]        read_index,
  output logic [19:0]       read_level,
  output logic [15:0]       read_rate,
  output logic [19:0]       read_burst
);

  logic [15:0] rate [METERS];
  logic [19:0] burst [METERS];
  logic [19:0] level [METERS];

  // TICK HOLD
  // A tick seen in a phase-0 cycle waits for the next phase-1 cycle, so that a
  // drain never overwrites the charge written at the same edge.
  logic tick_held;
  logic drain;

  assign drain = slot_phase && (meter_tick || tick_held);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tick_held <= 1'b0;
    end else begin
      tick_held <= !slot_phase && (meter_tick || tick_held);
    end
  end

  // CHARGE
  logic [19:0] level_selected;
  logic [19:0] burst_selected;
  logic [20:0] charged_level;
  logic [20:0] level_wide;
  logic [20:0] length_wide;
  logic [20:0] burst_inverse;
  logic [20:0] partial_sum;
  logic [20:0] partial_carry;
  logic [21:0] burst_check;
  logic        over_burst;
  logic        within_burst;

  always_comb begin
    level_selected = '0;
    burst_selected = '0;
    for (int i = 0; i < METERS; i++) begin
      level_selected |= {20{charge_select[i]}} & level[i];
      burst_selected |= {20{charge_select[i]}} & burst[i];
    end
  end

  assign charged_level = {1'b0, level_selected} + {5'b0, frame_length};

  // Burst check in one carry chain: level + length > burst exactly when
  // level + length + ~burst carries into bit 21, and a carry-save layer folds
  // the three operands to two, so the compare does not wait for the sum.
  assign level_wide = {1'b0, level_selected};
  assign length_wide = {5'b0, frame_length};
  assign burst_inverse = ~{1'b0, burst_selected};
  assign partial_sum = level_wide ^ length_wide ^ burst_inverse;
  assign partial_carry = (level_wide & length_wide) | (level_wide & burst_inverse) | (length_wide & burst_inverse);
  assign burst_check = {1'b0, partial_sum} + {partial_carry, 1'b0};
  assign over_burst = burst_check[21];
  assign exceeded = charge_request && over_burst;
  assign within_burst = !over_burst;

  // BUCKETS
  for (genvar i = 0; i < METERS; i++) begin : g_bucket
    logic        rate_clk;
    logic        burst_clk;
    logic        level_clk;
    logic        addressed;
    logic [15:0] rate_q;
    logic [19:0] burst_q;
    logic [19:0] level_q;
    logic [20:0] difference;
    logic [19:0] drained;

    assign addressed = setting_write && (setting_index == 6'(i));

    fw_clock_gate u_rate_gate (
      .clk         (clk),
      .enable      (addressed && !setting_burst),
      .test_enable (scan_en),
      .gated_clk   (rate_clk)
    );

    fw_clock_gate u_burst_gate (
      .clk         (clk),
      .enable      (addressed && setting_burst),
      .test_enable (scan_en),
      .gated_clk   (burst_clk)
    );

    always_ff @(posedge rate_clk or negedge rst_n) begin
      if (!rst_n) begin
        rate_q <= '0;
      end else begin
        rate_q <= setting_data[15:0];
      end
    end

    always_ff @(posedge burst_clk or negedge rst_n) begin
      if (!rst_n) begin
        burst_q <= '0;
      end else begin
        burst_q <= setting_data;
      end
    end

    assign rate[i] = rate_q;
    assign burst[i] = burst_q;
    assign level[i] = level_q;

    // drained level
    assign difference = {1'b0, level_q} - {5'b0, rate_q};
    assign drained = difference[20] ? '0 : difference[19:0];

    // Charges come only in phase-0 cycles and drains only in phase-1 cycles,
    // so the phase alone picks the new level. The gate opens for every charge
    // from registered selects, and a refused charge writes the old level back,
    // because the burst check is too late for a clock gate's enable.
    fw_clock_gate u_level_gate (
      .clk         (clk),
      .enable      (drain || charge_select[i]),
      .test_enable (scan_en),
      .gated_clk   (level_clk)
    );

    always_ff @(posedge level_clk or negedge rst_n) begin
      if (!rst_n) begin
        level_q <= '0;
      end else if (slot_phase) begin
        level_q <= drained;
      end else if (within_burst) begin
        level_q <= charged_level[19:0];
      end
    end
  end

  // READ BACK
  always_comb begin
    read_level = '0;
    read_rate = '0;
    read_burst = '0;
    for (int i = 0; i < METERS; i++) begin
      if (read_index == 6'(i)) begin
        read_level = level[i];
        read_rate = rate[i];
        read_burst = burst[i];
      end
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (charge_request) begin
      charge_one_bucket: assert ((charge_select != '0) && ((charge_select & (charge_select - 1'b1)) == '0));
      charge_in_phase_0: assert (!slot_phase);
    end
  end

endmodule
