// Prescalers for the connection time stamp and the meter drain tick.
module fw_time_base (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] tick_divider,
  input  logic [15:0] meter_divider,
  output logic [15:0] time_now,
  output logic        meter_tick
);

  // TIME STAMP
  // The compare is "at or above" so that lowering the divider below the
  // running count ends the period at once instead of after a wrap.
  logic [15:0] time_count;
  logic        time_tick;

  assign time_tick = time_count >= tick_divider;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      time_count <= '0;
      time_now <= '0;
    end else if (time_tick) begin
      time_count <= '0;
      time_now <= time_now + 1'b1;
    end else begin
      time_count <= time_count + 1'b1;
    end
  end

  // METER TICK
  logic [15:0] meter_count;

  assign meter_tick = meter_count >= meter_divider;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meter_count <= '0;
    end else if (meter_tick) begin
      meter_count <= '0;
    end else begin
      meter_count <= meter_count + 1'b1;
    end
  end

endmodule
