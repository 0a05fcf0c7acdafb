  // DUT PORTS
  logic         clk;
  logic         rst_n;
  logic         key_valid;
  logic [143:0] key_data;
  logic         key_ready;
  logic         verdict_valid;
  logic [23:0]  verdict_data;
  logic         verdict_ready;
  logic         reg_clk;
  logic         reg_rst_n;
  logic         reg_req;
  logic         reg_write;
  logic [15:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         tap_tck;
  logic         tap_trst_n;
  logic         tap_tms;
  logic         tap_tdi;
  logic         tap_tdo;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  nunatak_fw dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .key_valid     (key_valid),
    .key_data      (key_data),
    .key_ready     (key_ready),
    .verdict_valid (verdict_valid),
    .verdict_data  (verdict_data),
    .verdict_ready (verdict_ready),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .tap_tck       (tap_tck),
    .tap_trst_n    (tap_trst_n),
    .tap_tms       (tap_tms),
    .tap_tdi       (tap_tdi),
    .tap_tdo       (tap_tdo),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // INPUTS AT REST
  task automatic rest_inputs(input logic verdict_accept);
    clk = 1'b0;
    reg_clk = 1'b0;
    tap_tck = 1'b0;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    tap_trst_n = 1'b1;
    key_valid = 1'b0;
    key_data = 144'd0;
    verdict_ready = verdict_accept;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = 16'd0;
    reg_wdata = 32'd0;
    tap_tms = 1'b1;
    tap_tdi = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'd0;
  endtask

  // TAP ACCESS
  // TMS and TDI change on the falling edge of TCK. TDO, which changes on the
  // falling edge too, is taken at the next rising edge.
  task automatic tap_step(input logic tms, input logic tdi, output logic tdo);
    @(negedge tap_tck);
    tap_tms = tms;
    tap_tdi = tdi;
    @(posedge tap_tck);
    tdo = tap_tdo;
  endtask
