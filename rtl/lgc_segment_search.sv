// Curve segment of one target: the highest-numbered breakpoint at or below it, or 0.
module lgc_segment_search (
  input  logic [lgc_pkg::TARGET_BITS-1:0] target,
  input  logic [lgc_pkg::BREAKPOINTS*lgc_pkg::TARGET_BITS-1:0] breakpoints,  // number i at [(i-1)*14 +: 14]
  output logic [3:0] segment
);

  localparam int COUNT = lgc_pkg::BREAKPOINTS;
  localparam int BITS = lgc_pkg::TARGET_BITS;

  // COMPARATORS
  logic [COUNT:1] reached;

  for (genvar i = 1; i <= COUNT; i++) begin : compare
    assign reached[i] = breakpoints[(i-1)*BITS +: BITS] <= target;
  end

  // PRIORITY ENCODE
  // Each breakpoint is compared on its own, so the order of the table does
  // not matter. The winner is one-hot, and its number is an OR of its bits.
  logic [COUNT:1] highest;

  for (genvar i = 1; i < COUNT; i++) begin : select
    assign highest[i] = reached[i] & ~|reached[COUNT:i+1];
  end

  assign highest[COUNT] = reached[COUNT];

  always_comb begin
    segment = 4'd0;
    for (int i = 1; i <= COUNT; i++) begin
      segment = segment | ({4{highest[i]}} & 4'(i));
    end
  end

endmodule
