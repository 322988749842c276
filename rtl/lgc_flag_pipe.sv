// Valid, line-start and frame-start bits of the pair in each rank from R0 to R10.
module lgc_flag_pipe (
  input  logic clk,
  input  logic rst_n,
  input  logic pix_valid,
  input  logic pix_line_start,
  input  logic pix_frame_start,
  output logic [10:0] load,         // load[k]: a valid pair enters rank k at the coming edge
  output logic drv_valid,
  output logic drv_line_start,
  output logic drv_frame_start,
  output logic bin_copy             // a valid frame-start pair enters R5 at the coming edge
);

  // RANK FLAGS
  // Starts are stored qualified by valid, so they are low in every empty rank.
  logic [10:0] valid;
  logic [10:0] line_start;
  logic [10:0] frame_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
      line_start <= '0;
      frame_start <= '0;
    end else begin
      valid <= {valid[9:0], pix_valid};
      line_start <= {line_start[9:0], pix_valid & pix_line_start};
      frame_start <= {frame_start[9:0], pix_valid & pix_frame_start};
    end
  end

  // OUTPUTS
  assign load = {valid[9:0], pix_valid};
  assign bin_copy = frame_start[4];

  assign drv_valid = valid[10];
  assign drv_line_start = line_start[10];
  assign drv_frame_start = frame_start[10];

endmodule
