// Integrated clock gate for the cell models that Yosys derives from the kit's Liberty, which leaves it out.
module sg13g2_slgcp_1 (
  input  wire GATE,
  input  wire SCE,
  input  wire CLK,
  output wire GCLK
);

  reg enable_latch;

  // The enable is taken while CLK is low and held while it is high.
  always @*
    if (!CLK)
      enable_latch = GATE | SCE;

  assign GCLK = CLK & enable_latch;

endmodule
