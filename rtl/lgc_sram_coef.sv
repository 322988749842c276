// Coefficient bank: one 256x64 single-port SRAM of which the low WIDTH columns are used.
module lgc_sram_coef #(
  parameter int WIDTH = 60
) (
  input  logic clk,
  input  logic scan_en,
  input  logic select,
  input  logic write,
  input  logic [7:0] address,
  input  logic [WIDTH-1:0] write_data,
  output logic [WIDTH-1:0] read_data
);

  logic [63-WIDTH:0] unused_columns;

  // Unused columns are tied low and masked off, which keeps hold buffers off their data pins.
  RM_IHPSG13_1P_256x64_c2_bm_bist memory (
    .A_CLK       (clk),
    .A_MEN       (select & ~scan_en),
    .A_WEN       (write),
    .A_REN       (~write),
    .A_ADDR      (address),
    .A_DIN       ({{(64 - WIDTH){1'b0}}, write_data}),
    .A_DLY       (1'b1),
    .A_DOUT      ({unused_columns, read_data}),
    .A_BM        ({{(64 - WIDTH){1'b0}}, {WIDTH{1'b1}}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

endmodule
