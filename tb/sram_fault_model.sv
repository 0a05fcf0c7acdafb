`timescale 1ns/1ps
// Simulation model of the kit's 512x64 SRAM with a stuck read bit for BIST fault runs.
module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [8:0]  A_ADDR,
  input  wire [63:0] A_DIN,
  input  wire        A_DLY,
  output wire [63:0] A_DOUT,
  input  wire [63:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [8:0]  A_BIST_ADDR,
  input  wire [63:0] A_BIST_DIN,
  input  wire [63:0] A_BIST_BM
);

  localparam int FAULT_BIT = 5;

  // KIT CORE
  // The array is the kit's own functional model, under the instance name
  // that the kit's wrapper gives it.
  wire [63:0] core_dout;

  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH (64),
    .P_ADDR_WIDTH (9)
  ) i_SRAM_1P_behavioral_bm_bist (
    .A_CLK       (A_CLK),
    .A_MEN       (A_MEN),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_ADDR      (A_ADDR),
    .A_DLY       (A_DLY),
    .A_DIN       (A_DIN),
    .A_DOUT      (core_dout),
    .A_BM        (A_BM),
    .A_BIST_CLK  (A_BIST_CLK),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_ADDR (A_BIST_ADDR),
    .A_BIST_DIN  (A_BIST_DIN),
    .A_BIST_BM   (A_BIST_BM)
  );

  // MACRO NUMBER
  // The number is the one of the BIST status register, taken from the
  // instance path, which RTL and netlists share: rule bank t gives 2t and
  // 2t+1, connection bank c gives 8+2c and 9+2c.
  function automatic int position(input string text, input string pattern);
    for (int i = 0; i + pattern.len() <= text.len(); i++)
      if (text.substr(i, i + pattern.len() - 1) == pattern)
        return i;
    return -1;
  endfunction

  function automatic int number_of(input string path);
    int rule;
    int conn;
    int high;
    rule = position(path, "g_rule[");
    conn = position(path, "g_conn[");
    high = position(path, "u_sram_hi") >= 0 ? 1 : 0;
    if (rule >= 0)
      return 2 * (path.getc(rule + 7) - "0") + high;
    if (conn >= 0)
      return 8 + 2 * (path.getc(conn + 7) - "0") + high;
    return -1;
  endfunction

  // FAULTS
  // +sram_faults=M0,M1,... gives a 16-bit mask of faulty macros, in hex, for
  // each BIST entry in turn. A faulty low macro reads FAULT_BIT as 1 and a
  // faulty high one reads it as 0, and only while A_BIST_EN is high, so
  // functional reads never see the fault. Without the plusarg the model is
  // the kit's.
  logic [15:0] fault_masks [$];
  int          entries;
  int          low_edges;
  int          macro_number;
  logic        faulty;

  initial begin
    string text;
    entries = 0;
    low_edges = 0;
    faulty = 1'b0;
    macro_number = number_of($sformatf("%m"));
    if ($value$plusargs("sram_faults=%s", text)) begin
      int start;
      start = 0;
      for (int i = 0; i <= text.len(); i++) begin
        if (i == text.len() || text.getc(i) == ",") begin
          fault_masks.push_back(16'(text.substr(start, i - 1).atohex()));
          start = i + 1;
        end
      end
      if (macro_number < 0)
        $error("no macro number in instance path %m");
    end
  end

  // A rise counts as an entry only after A_BIST_EN has been low for a while,
  // so that the state before the first reset adds none.
  always @(posedge A_CLK) begin
    if (A_BIST_EN)
      low_edges = 0;
    else if (low_edges < 64)
      low_edges++;
  end

  always @(posedge A_BIST_EN) begin
    if (low_edges >= 64) begin
      faulty = entries < fault_masks.size() && macro_number >= 0 && fault_masks[entries][macro_number];
      entries++;
    end
  end

  logic [63:0] stuck;

  always_comb begin
    stuck = core_dout;
    if (faulty && A_BIST_EN)
      stuck[FAULT_BIT] = (macro_number % 2) == 0;
  end

  assign A_DOUT = stuck;

endmodule
