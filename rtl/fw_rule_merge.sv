// Picks the highest-priority hit of the four rule tables.
module fw_rule_merge #(
  parameter int METERS = 32
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  slot_valid,          // E4
  input  logic [1:0]            default_action,

  input  logic [3:0]            bank_hit,            // E4
  input  logic [3:0][3:0]       bank_priority,
  input  logic [3:0][1:0]       bank_action,
  input  logic [3:0][5:0]       bank_meter,
  input  logic [3:0][8:0]       bank_index,          // held from E3 to E5

  output logic                  result_valid,        // E5
  output logic                  rule_hit,
  output logic [1:0]            rule_action,         // default action on a miss, reserved code mapped to deny
  output logic [10:0]           rule_index,          // zero without a hit
  output logic                  meter_request,
  output logic [METERS-1:0]     meter_select,
  output logic                  track_request
);

  // WINNER
  // A table wins when no other hitting table has a higher priority, or the
  // same priority and a lower table number.
  logic [3:0] winner;

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      winner[t] = bank_hit[t];
      for (int u = 0; u < 4; u++) begin
        if (u < t) begin
          if (bank_hit[u] && bank_priority[u] >= bank_priority[t]) begin
            winner[t] = 1'b0;
          end
        end else if (u > t) begin
          if (bank_hit[u] && bank_priority[u] > bank_priority[t]) begin
            winner[t] = 1'b0;
          end
        end
      end
    end
  end

  // PER-TABLE TERMS
  // Meter indices are decoded alongside the priority compare, so that only an
  // AND-OR of the winner remains before the one-hot select register.
  logic [3:0][1:0]        mapped_action;
  logic [3:0]             metered;
  logic [3:0]             in_range;
  logic [3:0][METERS-1:0] decoded_meter;

  for (genvar t = 0; t < 4; t++) begin : g_table
    assign mapped_action[t] = (bank_action[t] == 2'd3) ? 2'd0 : bank_action[t];
    assign metered[t] = (bank_action[t] == 2'd1) || (bank_action[t] == 2'd2);
    assign in_range[t] = metered[t] && (7'(bank_meter[t]) < 7'(METERS));

    for (genvar i = 0; i < METERS; i++) begin : g_meter
      assign decoded_meter[t][i] = metered[t] && (bank_meter[t] == 6'(i));
    end
  end

  // SELECT
  logic              any_hit;
  logic [1:0]        action_selected;
  logic [10:0]       index_selected;
  logic [METERS-1:0] select_selected;
  logic              request_selected;
  logic              track_selected;

  assign any_hit = |bank_hit;

  always_comb begin
    action_selected = '0;
    index_selected = '0;
    select_selected = '0;
    request_selected = 1'b0;
    for (int t = 0; t < 4; t++) begin
      action_selected |= {2{winner[t]}} & mapped_action[t];
      index_selected |= {11{winner[t]}} & {2'(t), bank_index[t]};
      select_selected |= {METERS{winner[t]}} & decoded_meter[t];
      request_selected |= winner[t] && in_range[t];
    end
  end

  // DEFAULT ACTION
  // CONFIG is read here alone, and the verdict takes the miss action from
  // rule_action, so a key sees one default action for its insert and verdict.
  logic [1:0] default_mapped;
  logic [1:0] base_selected;

  assign default_mapped = (default_action == 2'd3) ? 2'd0 : default_action;
  assign base_selected = any_hit ? action_selected : default_mapped;
  assign track_selected = (base_selected == 2'd2);

  // RESULT REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      rule_hit <= 1'b0;
      meter_request <= 1'b0;
      meter_select <= '0;
      track_request <= 1'b0;
    end else begin
      result_valid <= slot_valid;
      rule_hit <= slot_valid && any_hit;
      meter_request <= slot_valid && request_selected;
      meter_select <= slot_valid ? select_selected : '0;
      track_request <= slot_valid && track_selected;
    end
  end

  always_ff @(posedge clk) begin
    rule_action <= base_selected;
    rule_index <= index_selected;
  end

endmodule
