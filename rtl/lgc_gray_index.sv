// Gray band of a pixel: the upper eight bits of its largest component.
module lgc_gray_index (
  input  logic [7:0] red,
  input  logic [7:0] green,
  input  logic [7:0] blue,
  output logic [7:0] band
);

  // Bits 3:0 cannot change the band, because truncation commutes with the maximum.
  logic [7:0] red_green;

  assign red_green = (red > green) ? red : green;
  assign band = (red_green > blue) ? red_green : blue;

endmodule
