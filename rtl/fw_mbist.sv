// March C- memory BIST sequencer for all sixteen SRAMs, with safe entry and exit.
module fw_mbist (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        bist_mode_tck,        // tap_tck domain
  input  logic        run_request_tck,      // tap_tck domain
  output logic        run_acknowledge,
  output logic        bist_quiesce,
  input  logic        pipe_idle,

  // broadcast to the bank collars
  output logic        bist_enable,
  output logic        bist_mem_enable,
  output logic        bist_write_enable,
  output logic        bist_read_enable,
  output logic [8:0]  bist_address,
  output logic        bist_data,
  output logic        bist_clear,
  input  logic [15:0] bist_fail,

  output logic        init_request,
  input  logic        init_busy,

  output logic        bist_active,
  output logic        bist_done,
  output logic [15:0] bist_fail_flags
);

  // MODE SYNCHRONIZER
  logic bist_mode;

  fw_sync u_mode_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (bist_mode_tck),
    .q     (bist_mode)
  );

  // RUN REQUEST
  // A rising request clears done and starts a run, after the exit if one is
  // under way. The acknowledge rises a cycle after done clears, which the TAP
  // relies on.
  logic run_request;
  logic request_seen;
  logic run_start;

  fw_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (run_request_tck),
    .q     (run_request)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_seen <= 1'b0;
      run_acknowledge <= 1'b0;
    end else begin
      request_seen <= run_request;
      run_acknowledge <= request_seen;
    end
  end

  assign run_start = run_request && !request_seen;

  // SEQUENCE STATE
  typedef enum logic [3:0] {
    OFF,
    DRAIN,
    SETTLE,
    ENTER,
    RUN,
    FLUSH,
    DONE,
    STOP,
    LEAVE,
    SWEEP_START,
    SWEEP
  } bist_state_t;

  bist_state_t state;
  logic [2:0]  guard;
  logic        guard_done;
  logic        exiting;
  logic        abort;
  logic        restart;

  // Every guard state lasts eight cycles. That covers the collar's register
  // stage on each side of an A_BIST_EN change, and the five cycles from the
  // last broadcast read to its fail flag.
  assign guard_done = (guard == 3'd7);
  assign exiting = (state == STOP) || (state == LEAVE) || (state == SWEEP_START) || (state == SWEEP);
  assign abort = !bist_mode && (state != OFF) && !exiting;

  // A request during the March or after it goes back to the ENTER guard,
  // which lets the last read's flag settle before the flags clear.
  assign restart = run_start && ((state == RUN) || (state == FLUSH) || (state == DONE));

  // MARCH C- COUNTERS
  // Elements: 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 up r0
  logic [2:0] element;
  logic       phase;                        // second operation of a two-operation element
  logic       single_operation;
  logic       descending;
  logic       last_address;
  logic       hold_address;
  logic [8:0] next_address;

  assign single_operation = (element == 3'd0) || (element == 3'd5);
  assign descending = (element == 3'd3) || (element == 3'd4);
  assign last_address = descending ? (bist_address == 9'd0) : (bist_address == 9'd511);
  assign next_address = descending ? bist_address - 9'd1 : bist_address + 9'd1;

  // Elements 3 and 5 start at the address where the one before ended.
  assign hold_address = last_address && ((element == 3'd2) || (element == 3'd4));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= OFF;
      guard <= '0;
      element <= '0;
      phase <= 1'b0;
      bist_address <= '0;
    end else begin
      guard <= '0;
      if (abort) begin
        state <= STOP;
      end else if (restart) begin
        state <= ENTER;
      end else begin
        case (state)
          OFF: begin
            if (bist_mode) begin
              state <= DRAIN;
            end
          end
          DRAIN: begin
            if (pipe_idle && !init_busy) begin
              state <= SETTLE;
            end
          end
          SETTLE: begin
            guard <= guard + 3'd1;
            if (guard_done) begin
              state <= ENTER;
            end
          end
          ENTER: begin
            guard <= guard + 3'd1;
            if (guard_done) begin
              state <= RUN;
              element <= '0;
              phase <= 1'b0;
              bist_address <= '0;
            end
          end
          RUN: begin
            if (!single_operation && !phase) begin
              phase <= 1'b1;
            end else begin
              phase <= 1'b0;
              if (!hold_address) begin
                bist_address <= next_address;
              end
              if (last_address && (element == 3'd5)) begin
                state <= FLUSH;
              end else if (last_address) begin
                element <= element + 3'd1;
              end
            end
          end
          FLUSH: begin
            guard <= guard + 3'd1;
            if (guard_done) begin
              state <= DONE;
            end
          end
          DONE: begin
          end
          STOP: begin
            guard <= guard + 3'd1;
            if (guard_done) begin
              state <= LEAVE;
            end
          end
          LEAVE: begin
            guard <= guard + 3'd1;
            if (guard_done) begin
              state <= SWEEP_START;
            end
          end
          SWEEP_START: begin
            if (init_busy) begin
              state <= SWEEP;
            end
          end
          SWEEP: begin
            if (!init_busy) begin
              state <= OFF;
            end
          end
          default: begin
            state <= OFF;
          end
        endcase
      end
    end
  end

  // CONTROL REGISTERS
  logic bist_enable_register;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_quiesce <= 1'b0;
      bist_enable_register <= 1'b0;
      bist_clear <= 1'b0;
      bist_done <= 1'b0;
      init_request <= 1'b0;
    end else begin
      // An exit sweep that ends with BIST mode set again leads straight into
      // the next entry, so key_ready stays low from the request on.
      if (run_start || ((state == OFF) && bist_mode)) begin
        bist_quiesce <= 1'b1;
      end else if (((state == OFF) || ((state == SWEEP) && !init_busy)) && !bist_mode) begin
        bist_quiesce <= 1'b0;
      end

      if ((state == SETTLE) && guard_done && !abort) begin
        bist_enable_register <= 1'b1;
      end else if ((state == STOP) && guard_done) begin
        bist_enable_register <= 1'b0;
      end

      bist_clear <= (state == ENTER) && guard_done && !abort;

      if (run_start || ((state == OFF) && bist_mode)) begin
        bist_done <= 1'b0;
      end else if ((state == FLUSH) && guard_done && !abort) begin
        bist_done <= 1'b1;
      end

      init_request <= (state == LEAVE) && guard_done;
    end
  end

  // The SDC sets case analysis on this buffer's output in the bist mode.
  sg13g2_buf_2 u_bist_en_buf (
    .A (bist_enable_register),
    .X (bist_enable)
  );

  // BROADCAST
  assign bist_mem_enable = (state == RUN);
  assign bist_write_enable = (state == RUN) && ((element == 3'd0) || phase);
  assign bist_read_enable = (state == RUN) && (element != 3'd0) && !phase;

  // Write data for the second operation, expected read data for the first.
  assign bist_data = phase ? element[0] : ((element != 3'd0) && !element[0]);

  // STATUS
  assign bist_active = bist_quiesce;
  assign bist_fail_flags = bist_fail;

endmodule
