// Duty of one subpixel from its target and interpolation entry, ranks R8 to R10.
module lgc_interpolation (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [10:8] load,
  input  logic [13:0] target,                     // R7
  input  logic [47:0] entry,                      // R7, interpolation SRAM word
  output logic [15:0] drive                       // R10, {step, duty}
);

  // CLOCK GATES
  logic r8_clock;
  logic r9_clock;
  logic r10_clock;

  lgc_clock_gate r8_gate (
    .clk       (clk),
    .enable    (load[8]),
    .scan_en   (scan_en),
    .gated_clk (r8_clock)
  );

  lgc_clock_gate r9_gate (
    .clk       (clk),
    .enable    (load[9]),
    .scan_en   (scan_en),
    .gated_clk (r9_clock)
  );

  lgc_clock_gate r10_gate (
    .clk       (clk),
    .enable    (load[10]),
    .scan_en   (scan_en),
    .gated_clk (r10_clock)
  );

  // ENTRY FIELDS
  logic [11:0] base_duty;
  logic [13:0] base_luminance;
  logic [17:0] inverse_slope;
  logic [3:0] step;

  assign base_duty = entry[11:0];
  assign base_luminance = entry[25:12];
  assign inverse_slope = entry[43:26];
  assign step = entry[47:44];

  // C8 DELTA
  logic [14:0] delta_r8;
  logic [17:0] inverse_slope_r8;
  logic [11:0] base_duty_r8;
  logic [3:0] step_r8;

  always_ff @(posedge r8_clock) begin
    delta_r8 <= {1'b0, target} - {1'b0, base_luminance};
    inverse_slope_r8 <= inverse_slope;
    base_duty_r8 <= base_duty;
    step_r8 <= step;
  end

  // C9 PRODUCT
  logic [32:0] product_sum;
  logic [32:0] product_carry;
  logic [32:0] product_sum_r9;
  logic [32:0] product_carry_r9;
  logic [11:0] base_duty_r9;
  logic [3:0] step_r9;

  lgc_carry_save_multiplier #(
    .UNSIGNED_BITS (18),
    .SIGNED_BITS   (15)
  ) multiplier (
    .unsigned_factor (inverse_slope_r8),
    .signed_factor   (delta_r8),
    .sum             (product_sum),
    .carry           (product_carry)
  );

  always_ff @(posedge r9_clock) begin
    product_sum_r9 <= product_sum;
    product_carry_r9 <= product_carry;
    base_duty_r9 <= base_duty_r8;
    step_r9 <= step_r8;
  end

  // C10 ADD, ROUND AND CLAMP
  // The pair carries a bias of 2**32, which leaves scaled = duty + 2**20 before the clamp.
  logic [21:0] scaled;
  logic [11:0] duty;

  assign scaled = 22'(({1'b0, product_sum_r9} + {1'b0, product_carry_r9} + {10'd0, base_duty_r9, 12'd0} + 34'd2048) >> 12);
  assign duty = (scaled < 22'h100000) ? 12'd0 : (scaled >= 22'h101000) ? 12'd4095 : scaled[11:0];

  always_ff @(posedge r10_clock or negedge rst_n) begin
    if (!rst_n) begin
      drive <= 16'd0;
    end else begin
      drive <= {step_r9, duty};
    end
  end

endmodule
