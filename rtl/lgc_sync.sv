// Two-flop synchronizer built from kit flops, for one level or toggle entering a clock domain.
module lgc_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic first;

  sg13g2_dfrbpq_1 first_stage (
    .CLK     (clk),
    .D       (d),
    .RESET_B (rst_n),
    .Q       (first)
  );

  sg13g2_dfrbpq_1 second_stage (
    .CLK     (clk),
    .D       (first),
    .RESET_B (rst_n),
    .Q       (q)
  );

endmodule
