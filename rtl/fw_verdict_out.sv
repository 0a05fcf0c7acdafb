// Verdict assembly, eight-entry verdict FIFO and the verdict link.
module fw_verdict_out (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        result_valid,       // E5
  input  logic        rule_hit,
  input  logic [1:0]  rule_action,        // default action on a miss
  input  logic [10:0] rule_index,
  input  logic        conn_hit,           // E5
  input  logic        meter_exceeded,     // S6, combinational
  input  logic [7:0]  slot_tag,           // held from E4 to E6

  output logic        verdict_valid,
  output logic [23:0] verdict_data,
  input  logic        verdict_ready,
  output logic        verdict_pop,

  output logic        count_rule_hit,
  output logic        count_meter_exceeded,
  output logic        count_deny
);

  // ASSEMBLY
  logic [1:0]  base_action;
  logic [1:0]  action;
  logic [23:0] verdict;

  always_comb begin
    if (conn_hit && !rule_hit) begin
      base_action = 2'd1;
    end else begin
      base_action = rule_action;
    end
  end

  assign action = meter_exceeded ? 2'd0 : base_action;
  assign verdict = {slot_tag, action, rule_index, rule_hit, conn_hit, meter_exceeded};

  // FIFO
  // Entry 0 drives the link, so the outputs come straight from flops. A pop
  // shifts every entry down by one.
  logic [23:0] entry [8];
  logic [3:0]  fill;
  logic        push;

  assign push = result_valid;
  assign verdict_pop = verdict_valid && verdict_ready;
  assign verdict_data = entry[0];

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      if (verdict_pop) begin
        if (push && (fill == 4'(i + 1))) begin
          entry[i] <= verdict;
        end else if (i < 7) begin
          entry[i] <= entry[i + 1];
        end
      end else if (push && (fill == 4'(i))) begin
        entry[i] <= verdict;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill <= '0;
      verdict_valid <= 1'b0;
    end else begin
      fill <= fill + 4'(push) - 4'(verdict_pop);
      verdict_valid <= (fill + 4'(push) - 4'(verdict_pop)) != '0;
    end
  end

  // COUNTER PULSES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_rule_hit <= 1'b0;
      count_meter_exceeded <= 1'b0;
      count_deny <= 1'b0;
    end else begin
      count_rule_hit <= result_valid && rule_hit;
      count_meter_exceeded <= result_valid && meter_exceeded;
      count_deny <= result_valid && (action == 2'd0);
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (push && !verdict_pop) begin
      fifo_not_full: assert (fill < 4'd8);
    end
  end

endmodule
