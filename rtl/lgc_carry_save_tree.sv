// Wallace reduction of a stack of non-negative rows to a sum row and a carry row.
module lgc_carry_save_tree #(
  parameter int ROWS = 3,
  parameter int WIDTH = 8
) (
  input  logic [ROWS*WIDTH-1:0] rows,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  // LEVEL SIZES
  function automatic int rows_at(input int level);
    int count;
    count = ROWS;
    for (int step = 0; step < level; step++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (rows_at(levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  function automatic int first_row(input int level);
    int total;
    total = 0;
    for (int step = 0; step < level; step++) begin
      total = total + rows_at(step);
    end
    return total;
  endfunction

  localparam int LEVELS = level_count();
  localparam int STACK_ROWS = first_row(LEVELS + 1);

  // Rows of every level, level 0 first. The carry out of the top column is
  // dropped, which is exact as long as the rows add up to less than 2**WIDTH.
  logic [WIDTH-1:0] stack [STACK_ROWS];

  for (genvar row = 0; row < ROWS; row++) begin : inputs
    assign stack[row] = rows[row*WIDTH +: WIDTH];
  end

  // THREE TO TWO LEVELS
  for (genvar level = 0; level < LEVELS; level++) begin : reduce
    localparam int COUNT = rows_at(level);
    localparam int GROUPS = COUNT / 3;
    localparam int FROM = first_row(level);
    localparam int TO = first_row(level + 1);

    for (genvar group = 0; group < GROUPS; group++) begin : adder
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;

      assign a = stack[FROM + 3*group];
      assign b = stack[FROM + 3*group + 1];
      assign c = stack[FROM + 3*group + 2];
      assign stack[TO + 2*group] = a ^ b ^ c;
      assign stack[TO + 2*group + 1] = {(a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0]), 1'b0};
    end

    for (genvar row = 3 * GROUPS; row < COUNT; row++) begin : pass
      assign stack[TO + row - GROUPS] = stack[FROM + row];
    end
  end

  assign sum = stack[STACK_ROWS - 2];
  assign carry = stack[STACK_ROWS - 1];

endmodule
