// Low-gray chromaticity compensator: two pixel lanes with shared breakpoints, tables loaded over APB.
module lgc (
  input  logic pix_clk,
  input  logic pix_rst_n,
  input  logic [71:0] pix_data,
  input  logic pix_valid,
  input  logic pix_line_start,
  input  logic pix_frame_start,
  output logic [95:0] drv_data,
  output logic drv_valid,
  output logic drv_line_start,
  output logic drv_frame_start,
  input  logic apb_clk,
  input  logic apb_rst_n,
  input  logic apb_psel,
  input  logic apb_penable,
  input  logic apb_pwrite,
  input  logic [15:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0] apb_pstrb,
  output logic [31:0] apb_prdata,
  output logic apb_pready,
  output logic apb_pslverr,
  input  logic scan_en,
  input  logic scan_mode,
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out
);

  // RESETS
  logic pixel_rst_n;
  logic apb_domain_rst_n;
  logic table_run;

  lgc_reset_sync pixel_reset_sync (
    .clk        (pix_clk),
    .rst_n      (pix_rst_n),
    .scan_mode  (scan_mode),
    .rst_n_sync (pixel_rst_n)
  );

  lgc_reset_sync apb_reset_sync (
    .clk        (apb_clk),
    .rst_n      (apb_rst_n),
    .scan_mode  (scan_mode),
    .rst_n_sync (apb_domain_rst_n)
  );

  // The table issue flops are reset from the pin through this synchronizer without clear,
  // so their reset acts on a clock edge and both lanes see the same last write.
  lgc_sync table_reset_sync (
    .clk   (pix_clk),
    .rst_n (1'b1),
    .d     (pix_rst_n),
    .q     (table_run)
  );

  // FLAGS
  logic [10:0] load;
  logic bin_copy;

  lgc_flag_pipe flag_pipe (
    .clk             (pix_clk),
    .rst_n           (pixel_rst_n),
    .pix_valid       (pix_valid),
    .pix_line_start  (pix_line_start),
    .pix_frame_start (pix_frame_start),
    .load            (load),
    .drv_valid       (drv_valid),
    .drv_line_start  (drv_line_start),
    .drv_frame_start (drv_frame_start),
    .bin_copy        (bin_copy)
  );

  // REGISTER CROSSING
  logic request;
  logic acknowledge;
  logic clear_request;
  logic clear_acknowledge;
  logic [13:0] request_address;
  logic request_write;
  logic [63:0] request_data;
  logic [31:0] read_data;

  lgc_apb_slave apb_slave (
    .clk               (apb_clk),
    .rst_n             (apb_domain_rst_n),
    .scan_en           (scan_en),
    .psel              (apb_psel),
    .penable           (apb_penable),
    .pwrite            (apb_pwrite),
    .paddr             (apb_paddr),
    .pwdata            (apb_pwdata),
    .pstrb             (apb_pstrb),
    .prdata            (apb_prdata),
    .pready            (apb_pready),
    .pslverr           (apb_pslverr),
    .pixel_rst_n       (pixel_rst_n),
    .request           (request),
    .acknowledge       (acknowledge),
    .clear_request     (clear_request),
    .clear_acknowledge (clear_acknowledge),
    .request_address   (request_address),
    .request_write     (request_write),
    .request_data      (request_data),
    .read_data         (read_data)
  );

  // TABLE CONTROL
  logic [lgc_pkg::BREAKPOINT_BUS-1:0] breakpoints;
  logic [3:0] bin;
  logic table_coef_a;
  logic table_coef_b;
  logic [2:0] table_interp;
  logic table_write;
  logic [7:0] table_entry;
  logic [63:0] table_wdata;
  logic [127:0] read_words;

  lgc_table_control table_control (
    .clk               (pix_clk),
    .rst_n             (pixel_rst_n),
    .table_run         (table_run),
    .scan_en           (scan_en),
    .coef_busy         (load[0]),
    .interp_busy       (load[5]),
    .bin_copy          (bin_copy),
    .request           (request),
    .acknowledge       (acknowledge),
    .clear_request     (clear_request),
    .clear_acknowledge (clear_acknowledge),
    .request_address   (request_address),
    .request_write     (request_write),
    .request_data      (request_data),
    .read_data         (read_data),
    .breakpoints       (breakpoints),
    .bin               (bin),
    .table_coef_a      (table_coef_a),
    .table_coef_b      (table_coef_b),
    .table_interp      (table_interp),
    .table_write       (table_write),
    .table_entry       (table_entry),
    .table_wdata       (table_wdata),
    .read_words        (read_words)
  );

  // LANES
  lgc_lane lane_0 (
    .clk          (pix_clk),
    .rst_n        (pixel_rst_n),
    .scan_en      (scan_en),
    .pixel        (pix_data[35:0]),
    .load         (load),
    .breakpoints  (breakpoints),
    .bin          (bin),
    .table_coef_a (table_coef_a),
    .table_coef_b (table_coef_b),
    .table_interp (table_interp),
    .table_write  (table_write),
    .table_entry  (table_entry),
    .table_wdata  (table_wdata),
    .read_word    (read_words[63:0]),
    .drive        (drv_data[47:0])
  );

  lgc_lane lane_1 (
    .clk          (pix_clk),
    .rst_n        (pixel_rst_n),
    .scan_en      (scan_en),
    .pixel        (pix_data[71:36]),
    .load         (load),
    .breakpoints  (breakpoints),
    .bin          (bin),
    .table_coef_a (table_coef_a),
    .table_coef_b (table_coef_b),
    .table_interp (table_interp),
    .table_write  (table_write),
    .table_entry  (table_entry),
    .table_wdata  (table_wdata),
    .read_word    (read_words[127:64]),
    .drive        (drv_data[95:48])
  );

  // SCAN
  // Chains are stitched in the layout, so scan_in has no load in the RTL.
  logic [7:0] unused_scan_in;

  assign unused_scan_in = scan_in;
  assign scan_out = 8'd0;

endmodule
