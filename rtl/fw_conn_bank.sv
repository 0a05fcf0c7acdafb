// One way of one connection sub-table, with read capture, tuple compare, expiry and BIST collar.
module fw_conn_bank (
  input  logic          clk,
  input  logic          rst_n,

  input  logic          read_enable,
  input  logic [8:0]    read_address,
  input  logic          write_enable,
  input  logic          write_clear,
  input  logic [8:0]    write_address,
  input  logic [127:0]  write_entry,
  input  logic          init_write_next,    // sweep state for the next cycle
  input  logic [8:0]    init_address_next,

  input  logic [103:0]  compare_tuple,
  input  logic [15:0]   compare_time,
  input  logic [15:0]   window_new,
  input  logic [15:0]   window_established,
  input  logic [1:0]    window_wraps,
  output logic          entry_valid,
  output logic          entry_live,
  output logic          entry_hit,
  output logic [2:0]    entry_state,
  output logic [127:0]  read_entry,

  input  logic          bist_enable,
  input  logic          bist_mem_enable,
  input  logic          bist_write_enable,
  input  logic          bist_read_enable,
  input  logic [8:0]    bist_address,
  input  logic          bist_data,
  input  logic          bist_clear,
  output logic [1:0]    bist_fail
);

  // INIT SWEEP COPY
  logic       init_write;
  logic [8:0] init_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_write <= 1'b1;
      init_address <= '0;
    end else begin
      init_write <= init_write_next;
      init_address <= init_address_next;
    end
  end

  // SRAM PORT
  // Reads and write-backs never share a cycle, so the write enable alone
  // picks the write address.
  logic         write_any;
  logic         access;
  logic [8:0]   address;
  logic [127:0] write_data;
  logic [127:0] read_data;

  assign write_any = write_enable || init_write;
  assign access = write_any || read_enable;
  assign write_data = (write_clear || init_write) ? '0 : write_entry;

  always_comb begin
    if (init_write) begin
      address = init_address;
    end else if (write_enable) begin
      address = write_address;
    end else begin
      address = read_address;
    end
  end

  // BIST COLLAR
  logic       collar_mem_enable;
  logic       collar_write_enable;
  logic       collar_read_enable;
  logic [8:0] collar_address;
  logic       collar_data;
  logic       collar_clear;
  logic       check_sample;   // macro samples the read
  logic       check_capture;  // read data in the capture register
  logic       expect_sample;
  logic       expect_capture;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      collar_mem_enable <= 1'b0;
      collar_write_enable <= 1'b0;
      collar_read_enable <= 1'b0;
      collar_address <= '0;
      collar_data <= 1'b0;
      collar_clear <= 1'b0;
      check_sample <= 1'b0;
      check_capture <= 1'b0;
      expect_sample <= 1'b0;
      expect_capture <= 1'b0;
    end else begin
      collar_mem_enable <= bist_mem_enable;
      collar_write_enable <= bist_write_enable;
      collar_read_enable <= bist_read_enable;
      collar_address <= bist_address;
      collar_data <= bist_data;
      collar_clear <= bist_clear;
      check_sample <= collar_mem_enable && collar_read_enable && !collar_write_enable;
      check_capture <= check_sample;
      expect_sample <= collar_data;
      expect_capture <= expect_sample;
    end
  end

  // MACROS
  fw_sram_512x64 u_sram_lo (
    .clk               (clk),
    .mem_enable        (access),
    .write_enable      (write_any),
    .read_enable       (read_enable),
    .address           (address),
    .write_data        (write_data[63:0]),
    .read_data         (read_data[63:0]),
    .bist_enable       (bist_enable),
    .bist_mem_enable   (collar_mem_enable),
    .bist_write_enable (collar_write_enable),
    .bist_read_enable  (collar_read_enable),
    .bist_address      (collar_address),
    .bist_write_data   ({64{collar_data}})
  );

  fw_sram_512x64 u_sram_hi (
    .clk               (clk),
    .mem_enable        (access),
    .write_enable      (write_any),
    .read_enable       (read_enable),
    .address           (address),
    .write_data        (write_data[127:64]),
    .read_data         (read_data[127:64]),
    .bist_enable       (bist_enable),
    .bist_mem_enable   (collar_mem_enable),
    .bist_write_enable (collar_write_enable),
    .bist_read_enable  (collar_read_enable),
    .bist_address      (collar_address),
    .bist_write_data   ({64{collar_data}})
  );

  // READ CAPTURE
  // The register sits at the macro pins with nothing in front of it, because
  // the macro's clock-to-output leaves less than a nanosecond of the period.
  always_ff @(posedge clk) begin
    read_entry <= read_data;
  end

  // BIST COMPARE
  // The capture registers spread along the macro's whole pin edge, so the
  // compare is registered per byte first and gathered a cycle later.
  logic [15:0] byte_mismatch;
  logic        check_gathered;
  logic [1:0]  mismatch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      byte_mismatch <= '0;
      check_gathered <= 1'b0;
    end else begin
      check_gathered <= check_capture;
      if (check_capture) begin
        for (int index = 0; index < 16; index++) begin
          byte_mismatch[index] <= read_entry[8 * index +: 8] != {8{expect_capture}};
        end
      end
    end
  end

  assign mismatch[0] = |byte_mismatch[7:0];
  assign mismatch[1] = |byte_mismatch[15:8];

  // The fail flags have no reset, so that a core reset, which clears done,
  // leaves a TAP that still sees the old done reading that run's flags.
  always_ff @(posedge clk) begin
    if (collar_clear) begin
      bist_fail <= '0;
    end else if (check_gathered) begin
      bist_fail <= bist_fail | mismatch;
    end
  end

  // TUPLE COMPARE AND EXPIRY
  // An entry is live while its last-seen time lies in the window of its
  // state, which ends at now. Times are taken modulo 2^16, so an entry older
  // than one time-stamp wrap reads as young again unless the sweep has
  // removed it. Both windows are checked and the state bit picks a result,
  // which keeps that bit off the start of the compare chains.
  logic [15:0] seen;
  logic        tuple_equal;
  logic        not_future;
  logic        after_new;
  logic        after_established;
  logic        live_new;
  logic        live_established;
  logic        live;

  assign seen = read_entry[123:108];
  assign tuple_equal = read_entry[103:0] == compare_tuple;
  assign not_future = seen <= compare_time;
  assign after_new = seen >= window_new;
  assign after_established = seen >= window_established;
  assign live_new = window_wraps[0] ? (after_new || not_future) : (after_new && not_future);
  assign live_established = window_wraps[1] ? (after_established || not_future) : (after_established && not_future);
  assign live = read_entry[125] ? live_established : live_new;

  // BANK RESULT REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
      entry_live <= 1'b0;
      entry_hit <= 1'b0;
    end else begin
      entry_valid <= read_entry[127];
      entry_live <= read_entry[127] && live;
      entry_hit <= read_entry[127] && live && tuple_equal;
    end
  end

  always_ff @(posedge clk) begin
    entry_state <= read_entry[126:124];
  end

  // CHECKS
  always_ff @(posedge clk) begin
    access_exclusive: assert (!(read_enable && write_any));
  end

endmodule
