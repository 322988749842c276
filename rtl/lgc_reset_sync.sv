// Reset synchronizer: asserts at once, releases two clock edges after the input rises.
module lgc_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_n_sync
);

  logic first;
  logic second;

  sg13g2_dfrbpq_1 first_stage (
    .CLK     (clk),
    .D       (1'b1),
    .RESET_B (rst_n),
    .Q       (first)
  );

  sg13g2_dfrbpq_1 second_stage (
    .CLK     (clk),
    .D       (first),
    .RESET_B (rst_n),
    .Q       (second)
  );

  // Test mode hands the reset pin straight to the flops so that the tester controls it.
  sg13g2_mux2_1 bypass (
    .A0 (second),
    .A1 (rst_n),
    .S  (scan_mode),
    .X  (rst_n_sync)
  );

endmodule
