// Product of an unsigned and a signed factor, left as a biased sum and carry pair.
module lgc_carry_save_multiplier #(
  parameter int UNSIGNED_BITS = 12,
  parameter int SIGNED_BITS = 12,
  localparam int WIDTH = UNSIGNED_BITS + SIGNED_BITS
) (
  input  logic [UNSIGNED_BITS-1:0] unsigned_factor,
  input  logic [SIGNED_BITS-1:0] signed_factor,
  output logic [WIDTH-1:0] sum,                   // sum + carry = product + 2**(WIDTH-1)
  output logic [WIDTH-1:0] carry
);

  // PARTIAL PRODUCTS
  // The sign bit of each row is inverted and the correction folded into
  // row 0, so every row is non-negative and the pair carries a fixed bias
  // instead of a sign. The consumer subtracts the bias in its own adder.
  logic [UNSIGNED_BITS*WIDTH-1:0] rows;

  for (genvar bit_index = 0; bit_index < UNSIGNED_BITS; bit_index++) begin : partial
    logic negative;
    logic [SIGNED_BITS-2:0] low_bits;

    assign negative = unsigned_factor[bit_index] & signed_factor[SIGNED_BITS-1];
    assign low_bits = {(SIGNED_BITS - 1){unsigned_factor[bit_index]}} & signed_factor[SIGNED_BITS-2:0];

    if (bit_index == 0) begin : first
      assign rows[0 +: WIDTH] = WIDTH'({~negative, negative, low_bits});
    end else begin : other
      assign rows[bit_index*WIDTH +: WIDTH] = WIDTH'({~negative, low_bits}) << bit_index;
    end
  end

  // REDUCTION
  lgc_carry_save_tree #(
    .ROWS  (UNSIGNED_BITS),
    .WIDTH (WIDTH)
  ) tree (
    .rows  (rows),
    .sum   (sum),
    .carry (carry)
  );

endmodule
