// Signed 24 x 24 multiplier of the Newton unit, in two pipeline stages.
// The first stage forms radix-4 Booth partial products and reduces them,
// with the early addend, to carry-save form. The second stage adds the late
// addend and does the carry-propagate add. The result is taken modulo 2^48,
// so it is exact whenever the true sum fits in 48 bits.

module newton_multiplier (
  input  logic        clk,
  input  logic [23:0] multiplicand,
  input  logic [23:0] multiplier,
  input  logic        negate,
  input  logic [47:0] early_addend,
  input  logic [47:0] late_addend,
  output logic [47:0] product
);

  function automatic logic [47:0] csa_sum(input logic [47:0] x, input logic [47:0] y,
                                          input logic [47:0] z);
    return x ^ y ^ z;
  endfunction

  function automatic logic [47:0] csa_carry(input logic [47:0] x, input logic [47:0] y,
                                            input logic [47:0] z);
    return ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

  // Booth digits and partial products
  logic [24:0] multiplier_bits;
  logic [47:0] multiplicand_wide;
  logic [47:0] partial [12];
  logic [47:0] negative_bits;

  assign multiplier_bits = {multiplier, 1'b0};
  assign multiplicand_wide = {{24{multiplicand[23]}}, multiplicand};

  for (genvar k = 0; k < 12; k++) begin : gen_partial
    logic [2:0]  triple;
    logic        one;
    logic        two;
    logic        negative;
    logic [47:0] magnitude;
    logic [47:0] selected;

    assign triple = multiplier_bits[2*k+2 -: 3];
    assign one = triple[1] ^ triple[0];
    assign two = (triple == 3'b100) | (triple == 3'b011);
    assign negative = triple[2] ^ negate;
    assign magnitude = ({48{one}} & multiplicand_wide)
                     | ({48{two}} & {multiplicand_wide[46:0], 1'b0});
    assign selected = magnitude ^ {48{negative}};
    assign partial[k] = selected << (2 * k);
    assign negative_bits[2*k] = negative;
    assign negative_bits[2*k+1] = 1'b0;
  end

  assign negative_bits[47:24] = '0;

  // Carry-save tree, 14 rows to 2
  logic [47:0] level1 [10];
  logic [47:0] level2 [7];
  logic [47:0] level3 [5];
  logic [47:0] level4 [4];
  logic [47:0] level5 [3];
  logic [47:0] stage1_sum;
  logic [47:0] stage1_carry;

  for (genvar g = 0; g < 4; g++) begin : gen_level1
    assign level1[2*g]   = csa_sum(partial[3*g], partial[3*g+1], partial[3*g+2]);
    assign level1[2*g+1] = csa_carry(partial[3*g], partial[3*g+1], partial[3*g+2]);
  end
  assign level1[8] = negative_bits;
  assign level1[9] = early_addend;

  for (genvar g = 0; g < 3; g++) begin : gen_level2
    assign level2[2*g]   = csa_sum(level1[3*g], level1[3*g+1], level1[3*g+2]);
    assign level2[2*g+1] = csa_carry(level1[3*g], level1[3*g+1], level1[3*g+2]);
  end
  assign level2[6] = level1[9];

  for (genvar g = 0; g < 2; g++) begin : gen_level3
    assign level3[2*g]   = csa_sum(level2[3*g], level2[3*g+1], level2[3*g+2]);
    assign level3[2*g+1] = csa_carry(level2[3*g], level2[3*g+1], level2[3*g+2]);
  end
  assign level3[4] = level2[6];

  assign level4[0] = csa_sum(level3[0], level3[1], level3[2]);
  assign level4[1] = csa_carry(level3[0], level3[1], level3[2]);
  assign level4[2] = level3[3];
  assign level4[3] = level3[4];

  assign level5[0] = csa_sum(level4[0], level4[1], level4[2]);
  assign level5[1] = csa_carry(level4[0], level4[1], level4[2]);
  assign level5[2] = level4[3];

  assign stage1_sum = csa_sum(level5[0], level5[1], level5[2]);
  assign stage1_carry = csa_carry(level5[0], level5[1], level5[2]);

  // Stage registers
  logic [47:0] sum_q;
  logic [47:0] carry_q;

  always_ff @(posedge clk) begin
    sum_q <= stage1_sum;
    carry_q <= stage1_carry;
  end

  // Late addend and final add
  logic [47:0] stage2_sum;
  logic [47:0] stage2_carry;

  assign stage2_sum = csa_sum(sum_q, carry_q, late_addend);
  assign stage2_carry = csa_carry(sum_q, carry_q, late_addend);

  always_ff @(posedge clk) begin
    product <= stage2_sum + stage2_carry;
  end

endmodule
