// Applies the four field masks and computes every table and bucket index of a key.
module fw_mask_hash (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                key_loaded,       // E0, one cycle
  input  logic [119:0]        match_key,        // held from E0 to E2
  input  logic [3:0][119:0]   mask,

  output logic                lookup_valid,     // E1, one cycle
  output logic [3:0][8:0]     rule_index,       // held from E1 to E3
  output logic [3:0][110:0]   rule_key,
  output logic [103:0]        tuple,
  output logic                direction,
  output logic [1:0][8:0]     bucket
);

  function automatic logic [8:0] rotate_left(input logic [8:0] value, input int amount);
    return (value << amount) | (value >> (9 - amount));
  endfunction

  // Fold of the upper 111 masked key bits, rotated differently for each table.
  function automatic logic [8:0] rule_fold(input logic [110:0] upper, input int table_number);
    logic [8:0] folded;
    folded = rotate_left({6'b0, upper[110:108]}, (5 * table_number + 12) % 9);
    for (int i = 0; i < 12; i++) begin
      folded ^= rotate_left(upper[9 * i +: 9], (5 * table_number + i) % 9);
    end
    return folded;
  endfunction

  // Sub-table 1 folds each chunk bit-reversed and Gray-coded. Rotations alone keep parity
  // and treat every chunk alike, so the two bucket indices would depend on each other and
  // flows of one host pair would share both buckets.
  function automatic logic [8:0] tuple_chunk(input logic [8:0] chunk, input int subtable);
    logic [8:0] reversed;
    for (int bit_index = 0; bit_index < 9; bit_index++) begin
      reversed[bit_index] = chunk[8 - bit_index];
    end
    if (subtable == 1) begin
      return reversed ^ (reversed >> 1);
    end
    return chunk;
  endfunction

  function automatic logic [8:0] tuple_fold(input logic [103:0] value, input int subtable);
    logic [8:0] folded;
    folded = rotate_left(tuple_chunk({4'b0, value[103:99]}, subtable), (22 + 4 * subtable + 1) % 9);
    for (int i = 0; i < 11; i++) begin
      folded ^= rotate_left(tuple_chunk(value[9 * i +: 9], subtable), (2 * i + 4 * subtable + 1) % 9);
    end
    if (subtable == 1) begin
      folded ^= 9'h0A5;
    end
    return folded;
  endfunction

  // FIELDS
  logic [31:0]  source_address;
  logic [31:0]  destination_address;
  logic [15:0]  source_port;
  logic [15:0]  destination_port;
  logic [7:0]   protocol;

  assign source_address = match_key[119:88];
  assign destination_address = match_key[87:56];
  assign source_port = match_key[55:40];
  assign destination_port = match_key[39:24];
  assign protocol = match_key[23:16];

  // RULE INDICES
  logic [3:0][8:0]   index_next;
  logic [3:0][110:0] key_next;

  for (genvar t = 0; t < 4; t++) begin : g_table
    logic [119:0] masked;

    assign masked = match_key & mask[t];
    assign index_next[t] = masked[8:0] ^ rule_fold(masked[119:9], t);
    assign key_next[t] = masked[119:9];
  end

  // CANONICAL TUPLE
  logic            swapped;
  logic [103:0]    tuple_straight;
  logic [103:0]    tuple_reversed;
  logic [103:0]    tuple_next;
  logic [1:0][8:0] bucket_next;

  assign swapped = {source_address, source_port} > {destination_address, destination_port};
  assign tuple_straight = {source_address, destination_address, source_port, destination_port, protocol};
  assign tuple_reversed = {destination_address, source_address, destination_port, source_port, protocol};
  assign tuple_next = swapped ? tuple_reversed : tuple_straight;

  // Both orders are hashed while the 48-bit compare settles, and the compare
  // only picks the result, so the fold does not wait for it.
  for (genvar s = 0; s < 2; s++) begin : g_bucket
    logic [8:0] bucket_straight;
    logic [8:0] bucket_reversed;

    assign bucket_straight = tuple_fold(tuple_straight, s);
    assign bucket_reversed = tuple_fold(tuple_reversed, s);
    assign bucket_next[s] = swapped ? bucket_reversed : bucket_straight;
  end

  // E1 REGISTERS
  // Loaded only for an accepted key, so a mask written while the key is in
  // flight never splits its index from its compared bits.
  logic index_clk;

  fw_clock_gate u_index_gate (
    .clk         (clk),
    .enable      (key_loaded),
    .test_enable (scan_en),
    .gated_clk   (index_clk)
  );

  always_ff @(posedge index_clk) begin
    rule_index <= index_next;
    rule_key <= key_next;
    tuple <= tuple_next;
    direction <= swapped;
    bucket <= bucket_next;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= key_loaded;
    end
  end

endmodule
