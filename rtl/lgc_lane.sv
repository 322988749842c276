// One pixel lane of the compensator, from the input rank R0 to the drive register R10.
module lgc_lane (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [35:0] pixel,
  input  logic [10:0] load,
  input  logic [lgc_pkg::BREAKPOINT_BUS-1:0] breakpoints,
  input  logic [3:0] bin,
  input  logic table_coef_a,
  input  logic table_coef_b,
  input  logic [2:0] table_interp,
  input  logic table_write,
  input  logic [7:0] table_entry,
  input  logic [63:0] table_wdata,
  output logic [63:0] read_word,
  output logic [47:0] drive
);

  localparam int BREAKPOINT_BITS = lgc_pkg::BREAKPOINTS * lgc_pkg::TARGET_BITS;

  // The top four write bits reach no SRAM, since the widest word (bank A) has 60 bits.
  logic [3:0] unused_write_bits;

  assign unused_write_bits = table_wdata[63:60];

  // TABLE READ FLAGS
  // A table read opens the pin register at the edge after the SRAM edge, and the read word
  // register at the edge after that.
  logic coef_a_read;
  logic coef_b_read;
  logic [2:0] interp_read;
  logic coef_a_return;
  logic coef_b_return;
  logic [2:0] interp_return;

  always_ff @(posedge clk) begin
    coef_a_read <= table_coef_a & ~table_write;
    coef_b_read <= table_coef_b & ~table_write;
    interp_read <= table_interp & ~{3{table_write}};
  end

  always_ff @(posedge clk) begin
    coef_a_return <= coef_a_read;
    coef_b_return <= coef_b_read;
    interp_return <= interp_read;
  end

  // CLOCK GATES
  logic r0_clock;
  logic r1_clock;
  logic r2_clock;
  logic coef_a_clock;
  logic coef_b_clock;
  logic r6_clock;
  logic r7_clock;
  logic [2:0] interp_clock;
  logic read_word_clock;

  lgc_clock_gate r0_gate (
    .clk       (clk),
    .enable    (load[0]),
    .scan_en   (scan_en),
    .gated_clk (r0_clock)
  );

  lgc_clock_gate r1_gate (
    .clk       (clk),
    .enable    (load[1]),
    .scan_en   (scan_en),
    .gated_clk (r1_clock)
  );

  lgc_clock_gate r2_gate (
    .clk       (clk),
    .enable    (load[2]),
    .scan_en   (scan_en),
    .gated_clk (r2_clock)
  );

  lgc_clock_gate coef_a_gate (
    .clk       (clk),
    .enable    (load[2] | coef_a_read),
    .scan_en   (scan_en),
    .gated_clk (coef_a_clock)
  );

  lgc_clock_gate coef_b_gate (
    .clk       (clk),
    .enable    (load[2] | coef_b_read),
    .scan_en   (scan_en),
    .gated_clk (coef_b_clock)
  );

  lgc_clock_gate r6_gate (
    .clk       (clk),
    .enable    (load[6]),
    .scan_en   (scan_en),
    .gated_clk (r6_clock)
  );

  lgc_clock_gate r7_gate (
    .clk       (clk),
    .enable    (load[7]),
    .scan_en   (scan_en),
    .gated_clk (r7_clock)
  );

  for (genvar c = 0; c < 3; c++) begin : interp_gate
    lgc_clock_gate gate (
      .clk       (clk),
      .enable    (load[7] | interp_read[c]),
      .scan_en   (scan_en),
      .gated_clk (interp_clock[c])
    );
  end

  lgc_clock_gate read_word_gate (
    .clk       (clk),
    .enable    (coef_a_return | coef_b_return | (|interp_return)),
    .scan_en   (scan_en),
    .gated_clk (read_word_clock)
  );

  // R0 INPUT
  logic [35:0] component_r0;

  always_ff @(posedge r0_clock) begin
    component_r0 <= pixel;
  end

  // C1 GRAY BAND
  logic [7:0] band;
  logic [35:0] component_r1;

  lgc_gray_index gray_index (
    .red   (component_r0[11:4]),
    .green (component_r0[23:16]),
    .blue  (component_r0[35:28]),
    .band  (band)
  );

  always_ff @(posedge r1_clock) begin
    component_r1 <= component_r0;
  end

  // R1 COEFFICIENT BANKS
  logic [59:0] coef_a_data;
  logic [47:0] coef_b_data;

  lgc_sram_coef #(
    .WIDTH (60)
  ) coef_a (
    .clk        (clk),
    .scan_en    (scan_en),
    .select     (load[1] | table_coef_a),
    .write      (table_coef_a & table_write),
    .address    (table_coef_a ? table_entry : band),
    .write_data (table_wdata[59:0]),
    .read_data  (coef_a_data)
  );

  lgc_sram_coef #(
    .WIDTH (48)
  ) coef_b (
    .clk        (clk),
    .scan_en    (scan_en),
    .select     (load[1] | table_coef_b),
    .write      (table_coef_b & table_write),
    .address    (table_coef_b ? table_entry : band),
    .write_data (table_wdata[47:0]),
    .read_data  (coef_b_data)
  );

  // R2 COEFFICIENT PINS
  logic [59:0] coef_a_word;
  logic [47:0] coef_b_word;
  logic [35:0] component_r2;

  always_ff @(posedge coef_a_clock) begin
    coef_a_word <= coef_a_data;
  end

  always_ff @(posedge coef_b_clock) begin
    coef_b_word <= coef_b_data;
  end

  always_ff @(posedge r2_clock) begin
    component_r2 <= component_r1;
  end

  // C3 TO C5 CROSS CORRECTION
  logic [41:0] target_r5;

  lgc_cross_correction cross_correction (
    .clk          (clk),
    .scan_en      (scan_en),
    .load         (load[5:3]),
    .components   (component_r2),
    .coefficients ({coef_b_word, coef_a_word}),
    .targets      (target_r5)
  );

  // C6 SEGMENT SEARCH AND R6 INTERPOLATION TABLES
  logic [41:0] target_r6;
  logic [143:0] interp_data;

  for (genvar c = 0; c < 3; c++) begin : color
    logic [3:0] segment;

    lgc_segment_search search (
      .target      (target_r5[14*c +: 14]),
      .breakpoints (breakpoints[c*BREAKPOINT_BITS +: BREAKPOINT_BITS]),
      .segment     (segment)
    );

    lgc_sram_interp interp (
      .clk        (clk),
      .scan_en    (scan_en),
      .select     (load[6] | table_interp[c]),
      .write      (table_interp[c] & table_write),
      .address    (table_interp[c] ? table_entry : {bin, segment}),
      .write_data (table_wdata[47:0]),
      .read_data  (interp_data[48*c +: 48])
    );
  end

  always_ff @(posedge r6_clock) begin
    target_r6 <= target_r5;
  end

  // R7 INTERPOLATION PINS
  logic [143:0] interp_words;
  logic [41:0] target_r7;

  for (genvar c = 0; c < 3; c++) begin : interp_pins
    logic [47:0] word;

    always_ff @(posedge interp_clock[c]) begin
      word <= interp_data[48*c +: 48];
    end

    assign interp_words[48*c +: 48] = word;
  end

  always_ff @(posedge r7_clock) begin
    target_r7 <= target_r6;
  end

  // C8 TO C10 INTERPOLATION
  for (genvar c = 0; c < 3; c++) begin : duty
    lgc_interpolation interpolation (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .load    (load[10:8]),
      .target  (target_r7[14*c +: 14]),
      .entry   (interp_words[48*c +: 48]),
      .drive   (drive[16*c +: 16])
    );
  end

  // TABLE READ WORD
  // The word is picked here beside the pin registers, so each lane sends the table control
  // one registered 64-bit bus instead of all five pin registers. The flags are one-hot.
  logic [59:0] read_select;
  logic [59:0] read_value;

  assign read_select = ({60{coef_a_return}} & coef_a_word)
                     | ({60{coef_b_return}} & {12'd0, coef_b_word})
                     | ({60{interp_return[0]}} & {12'd0, interp_words[47:0]})
                     | ({60{interp_return[1]}} & {12'd0, interp_words[95:48]})
                     | ({60{interp_return[2]}} & {12'd0, interp_words[143:96]});

  always_ff @(posedge read_word_clock) begin
    read_value <= read_select;
  end

  assign read_word = {4'd0, read_value};

endmodule
