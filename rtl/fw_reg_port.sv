// Register-port front end in reg_clk, handing each access to the core over a level handshake.
module fw_reg_port (
  input  logic        reg_clk,
  input  logic        reg_rst_n,            // synchronized reg_clk reset
  input  logic        core_rst_n,           // core reset, released in reg_clk
  input  logic        scan_en,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        request_level,
  output logic        request_write,
  output logic [15:0] request_address,
  output logic [31:0] request_write_data,
  output logic        request_after_reset,
  input  logic        acknowledge_level,    // clk domain
  input  logic [31:0] acknowledge_read_data // clk domain, stable while acknowledge_level is high
);

  // ACKNOWLEDGE SYNCHRONIZER
  // The synchronizer resets to 1 so that, after a reset of this side alone, no
  // request is accepted before the core is seen idle with its own ack low.
  logic acknowledge_sync;

  fw_sync #(
    .RESET_VALUE (1'b1)
  ) u_acknowledge_sync (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .d     (acknowledge_level),
    .q     (acknowledge_sync)
  );

  // HANDSHAKE
  // An acknowledge level raised before a core reset can still be in the
  // synchronizer when the core is reset. No response is taken until the core
  // reset has been released here for two edges, by which time the synchronizer
  // holds only levels sampled after the reset was asserted. The request stays
  // raised, so the core performs the access again once it is out of reset.
  logic accept;
  logic respond;
  logic answer_rst_n;

  assign accept = reg_req && !request_level && !reg_ack && !acknowledge_sync;
  assign respond = request_level && acknowledge_sync && core_rst_n;
  assign answer_rst_n = reg_rst_n && core_rst_n;

  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      request_level <= 1'b0;
    end else if (accept) begin
      request_level <= 1'b1;
    end else if (respond) begin
      request_level <= 1'b0;
    end
  end

  // A core reset clears the acknowledge at once. An acknowledge cut short that
  // way is not seen by the master, which holds its request, so the access is
  // taken again and performed after the reset.
  always_ff @(posedge reg_clk or negedge answer_rst_n) begin
    if (!answer_rst_n) begin
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= respond;
    end
  end

  // REQUEST AGE
  // Set once reg_req has been seen low with the core out of reset, so it marks
  // a request raised after the core reset. It changes only while no request
  // is raised, or together with a core reset, so the core samples it with the
  // request address.
  always_ff @(posedge reg_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      request_after_reset <= 1'b0;
    end else if (!reg_req && !request_level) begin
      request_after_reset <= 1'b1;
    end
  end

  // REQUEST CAPTURE
  // No reset here, so that a request the core has already taken keeps its
  // address and data through a reset of this side.
  logic request_clk;

  fw_clock_gate u_request_gate (
    .clk         (reg_clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_write <= reg_write;
    request_address <= reg_addr;
    request_write_data <= reg_wdata;
  end

  // READ DATA
  logic read_clk;
  logic read_enable;
  logic return_data;

  assign read_enable = respond || reg_ack;
  assign return_data = respond && !request_write;

  fw_clock_gate u_read_gate (
    .clk         (reg_clk),
    .enable      (read_enable),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk or negedge answer_rst_n) begin
    if (!answer_rst_n) begin
      reg_rdata <= '0;
    end else begin
      reg_rdata <= return_data ? acknowledge_read_data : '0;
    end
  end

endmodule
