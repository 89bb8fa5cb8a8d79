module ssn_multiplier (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               first_enable,
  input  logic               second_enable,
  input  logic signed [31:0] coefficient,
  input  logic        [23:0] operand,
  output logic signed [55:0] product
);

  // the sign of every partial product is inverted into its top bit, and this constant
  // subtracts the 2^33 that each inversion adds, so no row needs sign extension
  localparam logic [55:0] SIGN_CORRECTION = 56'h55555600000000;

  function automatic logic [55:0] carry_save_sum(input logic [55:0] a, input logic [55:0] b, input logic [55:0] c);
    return a ^ b ^ c;
  endfunction

  function automatic logic [55:0] carry_save_carry(input logic [55:0] a, input logic [55:0] b, input logic [55:0] c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // radix-4 booth rows
  logic [24:0] multiplier;
  logic [33:0] single;
  logic [33:0] double;
  logic [55:0] level0 [13];
  logic [55:0] negate_bits;

  assign multiplier = {operand, 1'b0};
  assign single = 34'(coefficient);
  assign double = {coefficient[31], coefficient, 1'b0};

  always_comb begin
    negate_bits = '0;
    for (int row = 0; row < 12; row++) begin
      logic [2:0]  digit;
      logic [33:0] magnitude;
      logic [33:0] selected;
      digit = multiplier[2*row +: 3];
      if (digit == 3'b001 || digit == 3'b010 || digit == 3'b101 || digit == 3'b110) begin
        magnitude = single;
      end else if (digit == 3'b011 || digit == 3'b100) begin
        magnitude = double;
      end else begin
        magnitude = '0;
      end
      selected = magnitude ^ {34{digit[2]}};
      level0[row] = 56'({!selected[33], selected[32:0]}) << (2 * row);
      negate_bits[2*row] = digit[2];
    end
    level0[12] = SIGN_CORRECTION | negate_bits;
  end

  // carry-save tree, 13 rows to 2
  logic [55:0] level1 [9];
  logic [55:0] level2 [6];
  logic [55:0] level3 [4];
  logic [55:0] level4 [3];
  logic [55:0] tree_sum;
  logic [55:0] tree_carry;

  always_comb begin
    for (int group = 0; group < 4; group++) begin
      level1[2*group] = carry_save_sum(level0[3*group], level0[3*group+1], level0[3*group+2]);
      level1[2*group+1] = carry_save_carry(level0[3*group], level0[3*group+1], level0[3*group+2]);
    end
    level1[8] = level0[12];
    for (int group = 0; group < 3; group++) begin
      level2[2*group] = carry_save_sum(level1[3*group], level1[3*group+1], level1[3*group+2]);
      level2[2*group+1] = carry_save_carry(level1[3*group], level1[3*group+1], level1[3*group+2]);
    end
    for (int group = 0; group < 2; group++) begin
      level3[2*group] = carry_save_sum(level2[3*group], level2[3*group+1], level2[3*group+2]);
      level3[2*group+1] = carry_save_carry(level2[3*group], level2[3*group+1], level2[3*group+2]);
    end
    level4[0] = carry_save_sum(level3[0], level3[1], level3[2]);
    level4[1] = carry_save_carry(level3[0], level3[1], level3[2]);
    level4[2] = level3[3];
    tree_sum = carry_save_sum(level4[0], level4[1], level4[2]);
    tree_carry = carry_save_carry(level4[0], level4[1], level4[2]);
  end

  // stage registers: the tree in carry-save form, then the product
  logic        first_clock;
  logic        second_clock;
  logic [55:0] partial_sum;
  logic [55:0] partial_carry;

  ssn_clock_gate u_first_gate (
    .clk        (clk),
    .enable     (first_enable),
    .test_enable(scan_en),
    .gated_clk  (first_clock)
  );

  ssn_clock_gate u_second_gate (
    .clk        (clk),
    .enable     (second_enable),
    .test_enable(scan_en),
    .gated_clk  (second_clock)
  );

  always_ff @(posedge first_clock) begin
    partial_sum <= tree_sum;
    partial_carry <= tree_carry;
  end

  always_ff @(posedge second_clock) begin
    product <= partial_sum + partial_carry;
  end

endmodule
