// Signed 24 x 18 multiply of the adaptor datapath, rounded as rnd16. The
// coefficient is Booth-coded in the pre-add cycle, beside the multiplicand.
// Multiply 1 forms the nine radix-4 partial products and reduces them, with
// the rounding constant, to carry-save form; multiply 2 adds the two rows
// and keeps bits 41:16 of the product.

module coefficient_multiplier (
  input  logic        clk,
  input  logic [23:0] multiplicand,
  input  logic [17:0] coefficient,
  output logic [25:0] rounded
);

  function automatic logic [41:0] csa_sum(input logic [41:0] x, input logic [41:0] y,
                                          input logic [41:0] z);
    return x ^ y ^ z;
  endfunction

  function automatic logic [41:0] csa_carry(input logic [41:0] x, input logic [41:0] y,
                                            input logic [41:0] z);
    return ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

  // Booth digits of the coefficient, registered with the multiplicand
  logic [18:0] coefficient_bits;
  logic [8:0]  one_q;
  logic [8:0]  two_q;
  logic [8:0]  negative_q;

  assign coefficient_bits = {coefficient, 1'b0};

  always_ff @(posedge clk) begin
    for (int k = 0; k < 9; k++) begin
      logic [2:0] digit;
      digit = coefficient_bits[2 * k +: 3];
      one_q[k] <= digit[1] ^ digit[0];
      two_q[k] <= (digit == 3'b100) | (digit == 3'b011);
      negative_q[k] <= digit[2] & ~(digit[1] & digit[0]);
    end
  end

  // Partial products; a negative digit takes the complement of the
  // multiplicand, and its +1 joins the rounding constant in one row
  logic [41:0] multiplicand_wide;
  logic [41:0] partial [9];
  logic [41:0] constants;

  assign multiplicand_wide = 42'(signed'(multiplicand));

  always_comb begin
    constants = 42'd1 << 15;
    for (int k = 0; k < 9; k++) begin
      logic [41:0] magnitude;
      magnitude = ({42{one_q[k]}} & multiplicand_wide)
                | ({42{two_q[k]}} & (multiplicand_wide << 1));
      partial[k] = (magnitude ^ {42{negative_q[k]}}) << (2 * k);
      constants[2 * k] = negative_q[k];
    end
  end

  // Carry-save tree, 10 rows to 2
  logic [41:0] level1 [7];
  logic [41:0] level2 [5];
  logic [41:0] level3 [4];
  logic [41:0] level4 [3];
  logic [41:0] sum_row;
  logic [41:0] carry_row;

  always_comb begin
    for (int g = 0; g < 3; g++) begin
      level1[2 * g] = csa_sum(partial[3 * g], partial[3 * g + 1], partial[3 * g + 2]);
      level1[2 * g + 1] = csa_carry(partial[3 * g], partial[3 * g + 1], partial[3 * g + 2]);
    end
    level1[6] = constants;

    for (int g = 0; g < 2; g++) begin
      level2[2 * g] = csa_sum(level1[3 * g], level1[3 * g + 1], level1[3 * g + 2]);
      level2[2 * g + 1] = csa_carry(level1[3 * g], level1[3 * g + 1], level1[3 * g + 2]);
    end
    level2[4] = level1[6];

    level3[0] = csa_sum(level2[0], level2[1], level2[2]);
    level3[1] = csa_carry(level2[0], level2[1], level2[2]);
    level3[2] = level2[3];
    level3[3] = level2[4];

    level4[0] = csa_sum(level3[0], level3[1], level3[2]);
    level4[1] = csa_carry(level3[0], level3[1], level3[2]);
    level4[2] = level3[3];

    sum_row = csa_sum(level4[0], level4[1], level4[2]);
    carry_row = csa_carry(level4[0], level4[1], level4[2]);
  end

  // Multiply 1 registers
  logic [41:0] sum_q;
  logic [41:0] carry_q;

  always_ff @(posedge clk) begin
    sum_q <= sum_row;
    carry_q <= carry_row;
  end

  // Multiply 2: the product modulo 2^42, exact since it fits; the low 16
  // bits only carry into the rounded part
  /* verilator lint_off UNUSEDSIGNAL */
  logic [41:0] product;
  /* verilator lint_on UNUSEDSIGNAL */

  assign product = sum_q + carry_q;

  always_ff @(posedge clk) begin
    rounded <= product[41:16];
  end

endmodule
