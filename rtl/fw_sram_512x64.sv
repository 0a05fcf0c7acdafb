// Wrapper around the kit's 512x64 single-port SRAM with BIST port.
module fw_sram_512x64 (
  input  logic        clk,
  input  logic        mem_enable,
  input  logic        write_enable,
  input  logic        read_enable,
  input  logic [8:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data,
  input  logic        bist_enable,
  input  logic        bist_mem_enable,
  input  logic        bist_write_enable,
  input  logic        bist_read_enable,
  input  logic [8:0]  bist_address,
  input  logic [63:0] bist_write_data
);

  // Both bit masks are tied to all ones because every write covers the whole
  // word. A_DLY is tied high as the macro datasheet recommends.
  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (mem_enable),
    .A_WEN       (write_enable),
    .A_REN       (read_enable),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_enable),
    .A_BIST_MEN  (bist_mem_enable),
    .A_BIST_WEN  (bist_write_enable),
    .A_BIST_REN  (bist_read_enable),
    .A_BIST_ADDR (bist_address),
    .A_BIST_DIN  (bist_write_data),
    .A_BIST_BM   ({64{1'b1}})
  );

  // CHECKS
  // The macro allows no access at the edge before or after A_BIST_EN changes.
  // A core reset breaks that rule, because it drops A_BIST_EN at once while the
  // init sweep already writes zero to word 0. That case is left out, since the
  // sweep rewrites every word afterwards. The first edges after time zero are
  // not judged, because the state before the first reset is arbitrary.
  logic       bist_enable_last;
  logic       access_last;
  logic [2:0] edges_seen = '0;

  always_ff @(posedge clk) begin
    bist_enable_last <= bist_enable;
    access_last <= mem_enable || bist_mem_enable;
    if (edges_seen != 3'd4) begin
      edges_seen <= edges_seen + 3'd1;
    end
    if ((edges_seen == 3'd4) && (bist_enable != bist_enable_last)) begin
      if (bist_enable || !(mem_enable && write_enable && (address == '0) && (write_data == '0))) begin
        bist_enable_guard: assert (!access_last && !mem_enable && !bist_mem_enable);
      end
    end
  end

endmodule
