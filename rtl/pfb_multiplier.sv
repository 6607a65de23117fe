// Signed 24 x 24 multiplier in two pipeline stages.
//
// The first stage forms twelve radix-4 Booth partial products and reduces them,
// with one row of negation bits and sign constants, to a sum and a carry row in
// a tree of carry-save adders. The second stage adds the two rows. The product
// of the operands presented in cycle t, negated when negate is high, is at the
// output in cycle t + 2, exact for every input.
module pfb_multiplier (
  input  logic clk,
  input  logic signed [23:0] a,
  input  logic signed [23:0] b,
  input  logic negate,
  output logic signed [47:0] product
);

  // Each partial product is sign-extended by inverting its top bit and adding
  // -2^24 at its weight. All those constants together are 0xAAAAAB << 24.
  localparam logic [47:0] SIGN_CONSTANT = 48'hAAAAAB000000;

  function automatic logic [95:0] compress(input logic [47:0] x, input logic [47:0] y, input logic [47:0] z);
    logic [47:0] sum;
    logic [47:0] carry;
    sum = x ^ y ^ z;
    carry = {(x[46:0] & y[46:0]) | (x[46:0] & z[46:0]) | (y[46:0] & z[46:0]), 1'b0};
    return {carry, sum};
  endfunction

  // Booth rows. Negating every digit negates the product.
  logic [24:0] a_single;
  logic [24:0] a_double;
  logic [47:0] rows [13];
  logic [11:0] digit_negative;

  assign a_single = {a[23], a};
  assign a_double = {a, 1'b0};

  always_comb begin
    logic [2:0] triplet;
    logic [24:0] magnitude;
    logic [24:0] partial;
    for (int i = 0; i < 12; i++) begin
      triplet = {b[2 * i + 1], b[2 * i], (i == 0) ? 1'b0 : b[2 * i - 1]};
      unique case (triplet)
        3'b001, 3'b010, 3'b101, 3'b110: magnitude = a_single;
        3'b011, 3'b100: magnitude = a_double;
        default: magnitude = '0;
      endcase
      digit_negative[i] = triplet[2] ^ negate;
      partial = magnitude ^ {25{digit_negative[i]}};
      rows[i] = 48'({~partial[24], partial[23:0]}) << (2 * i);
    end
    rows[12] = SIGN_CONSTANT;
    for (int i = 0; i < 12; i++) begin
      rows[12][2 * i] = digit_negative[i];
    end
  end

  // Carry-save tree, 13 rows to 2 in five levels
  logic [47:0] level1 [9];
  logic [47:0] level2 [6];
  logic [47:0] level3 [4];
  logic [47:0] level4 [3];
  logic [47:0] level5 [2];

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      {level1[2 * g + 1], level1[2 * g]} = compress(rows[3 * g], rows[3 * g + 1], rows[3 * g + 2]);
    end
    level1[8] = rows[12];

    for (int g = 0; g < 3; g++) begin
      {level2[2 * g + 1], level2[2 * g]} = compress(level1[3 * g], level1[3 * g + 1], level1[3 * g + 2]);
    end

    for (int g = 0; g < 2; g++) begin
      {level3[2 * g + 1], level3[2 * g]} = compress(level2[3 * g], level2[3 * g + 1], level2[3 * g + 2]);
    end

    {level4[1], level4[0]} = compress(level3[0], level3[1], level3[2]);
    level4[2] = level3[3];

    {level5[1], level5[0]} = compress(level4[0], level4[1], level4[2]);
  end

  // Stage 1: sum and carry rows
  logic [47:0] sum_q;
  logic [47:0] carry_q;

  always_ff @(posedge clk) begin
    sum_q <= level5[0];
    carry_q <= level5[1];
  end

  // Stage 2: carry-propagate add
  always_ff @(posedge clk) begin
    product <= signed'(sum_q + carry_q);
  end

endmodule
