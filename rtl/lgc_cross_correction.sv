// Three by three color correction of one pixel into three 14-bit luminance targets, ranks R3 to R5.
module lgc_cross_correction (
  input  logic clk,
  input  logic scan_en,
  input  logic [5:3] load,
  input  logic [35:0] components,                 // R2, color c at [12*c +: 12]
  input  logic [107:0] coefficients,              // R2, k[j] at [12*j +: 12]
  output logic [41:0] targets                     // R5, color c at [14*c +: 14]
);

  // CLOCK GATES
  logic r3_clock;
  logic r4_clock;
  logic r5_clock;

  lgc_clock_gate r3_gate (
    .clk       (clk),
    .enable    (load[3]),
    .scan_en   (scan_en),
    .gated_clk (r3_clock)
  );

  lgc_clock_gate r4_gate (
    .clk       (clk),
    .enable    (load[4]),
    .scan_en   (scan_en),
    .gated_clk (r4_clock)
  );

  lgc_clock_gate r5_gate (
    .clk       (clk),
    .enable    (load[5]),
    .scan_en   (scan_en),
    .gated_clk (r5_clock)
  );

  // C3 PRODUCTS
  // Product k[3o+i] * component i, each as a sum and carry pair biased by 2**23.
  logic [23:0] product_sum [9];
  logic [23:0] product_carry [9];
  logic [23:0] product_sum_r3 [9];
  logic [23:0] product_carry_r3 [9];

  for (genvar j = 0; j < 9; j++) begin : product
    lgc_carry_save_multiplier #(
      .UNSIGNED_BITS (12),
      .SIGNED_BITS   (12)
    ) multiplier (
      .unsigned_factor (components[12*(j%3) +: 12]),
      .signed_factor   (coefficients[12*j +: 12]),
      .sum             (product_sum[j]),
      .carry           (product_carry[j])
    );
  end

  always_ff @(posedge r3_clock) begin
    product_sum_r3 <= product_sum;
    product_carry_r3 <= product_carry;
  end

  // C4 SUMS
  // The three pairs of a color add up to sum + 3 * 2**23, which lies in
  // [0, 3 * 2**24). Bits below 7 cannot change the rounded target.
  logic [18:0] color_sum [3];
  logic [18:0] color_sum_r4 [3];

  for (genvar o = 0; o < 3; o++) begin : color
    assign color_sum[o] = 19'((26'(product_sum_r3[3*o]) + 26'(product_carry_r3[3*o]) + 26'(product_sum_r3[3*o+1]) + 26'(product_carry_r3[3*o+1]) + 26'(product_sum_r3[3*o+2]) + 26'(product_carry_r3[3*o+2])) >> 7);
  end

  always_ff @(posedge r4_clock) begin
    color_sum_r4 <= color_sum;
  end

  // C5 ROUND AND SATURATE
  // The rounded value still carries the bias 3 * 2**15 = 98304, a multiple of
  // 16384, so in range its low 14 bits are the target.
  logic [41:0] target;

  for (genvar o = 0; o < 3; o++) begin : saturate
    logic [17:0] rounded;

    assign rounded = 18'((color_sum_r4[o] + 19'd1) >> 1);
    assign target[14*o +: 14] = (rounded < 18'd98304) ? 14'd0 : (rounded >= 18'd114688) ? 14'd16383 : rounded[13:0];
  end

  always_ff @(posedge r5_clock) begin
    targets <= target;
  end

endmodule
