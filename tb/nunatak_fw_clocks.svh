  // CLOCKS
  // The three clocks start at unrelated offsets so that no edges line up.
  real clk_period;

  initial begin
    clk = 1'b0;
    clk_period = 8.51;
    void'($value$plusargs("period_ns=%f", clk_period));
    #0.37;
    forever begin
      clk = 1'b1;
      #(clk_period / 2.0);
      clk = 1'b0;
      #(clk_period / 2.0);
    end
  end

  initial begin
    reg_clk = 1'b0;
    #5.3;
    forever begin
      reg_clk = 1'b1;
      #20.0;
      reg_clk = 1'b0;
      #20.0;
    end
  end

  // A program can slow TCK down, and can stop it low after a falling edge.
  real tck_half_ns;
  bit  tck_stopped;

  initial begin
    tap_tck = 1'b0;
    tck_half_ns = 25.0;
    tck_stopped = 1'b0;
    #11.9;
    forever begin
      tap_tck = 1'b1;
      #(tck_half_ns);
      tap_tck = 1'b0;
      #(tck_half_ns);
      wait (!tck_stopped);
    end
  end
