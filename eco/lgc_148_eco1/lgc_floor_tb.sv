`timescale 1ns/1ps

module lgc_floor_tb;

  import lgc_model_pkg::*;

  localparam int SEGMENTS = lgc_pkg::SEGMENTS;
  localparam realtime APB_PERIOD = 20.0;
  localparam logic [31:0] ID_EXPECTED = {16'h4C47, 8'h02, 8'(SEGMENTS)};
  localparam logic [3:0] BIN = 4'd3;
  localparam int SUBPIXELS = 6;

  // Duty classes, judged on the duty before the clamp
  localparam int CLASS_BELOW = 8;
  localparam int CLASS_ABOVE = 9;
  localparam int CLASS_FALLING = 10;       // negative delta that lands on 1 to 3
  localparam int CLASSES = 11;
  localparam int EXACT_DUTY [8] = '{0, 1, 2, 3, 4, 5, 4094, 4095};

  // CLOCKS
  realtime pix_period = 6.734;
  logic pix_clk = 1'b0;
  logic apb_clk = 1'b0;

  bit pix_clock_running = 1'b1;

  // A stopped pixel clock is held low.
  always begin
    #(pix_period / 2.0);
    if (pix_clock_running || pix_clk)
      pix_clk = ~pix_clk;
  end

  initial begin
    #2.1;
    forever begin
      apb_clk = 1'b1;
      #(APB_PERIOD / 2.0);
      apb_clk = 1'b0;
      #(APB_PERIOD / 2.0);
    end
  end

  // DESIGN
  logic        pix_rst_n = 1'b1;
  logic [71:0] pix_data = '0;
  logic        pix_valid = 1'b0;
  logic        pix_line_start = 1'b0;
  logic        pix_frame_start = 1'b0;
  logic [95:0] drv_data;
  logic        drv_valid;
  logic        drv_line_start;
  logic        drv_frame_start;
  logic        apb_rst_n = 1'b1;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [15:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0]  apb_pstrb = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [7:0]  scan_out;

  lgc dut (
    .pix_clk         (pix_clk),
    .pix_rst_n       (pix_rst_n),
    .pix_data        (pix_data),
    .pix_valid       (pix_valid),
    .pix_line_start  (pix_line_start),
    .pix_frame_start (pix_frame_start),
    .drv_data        (drv_data),
    .drv_valid       (drv_valid),
    .drv_line_start  (drv_line_start),
    .drv_frame_start (drv_frame_start),
    .apb_clk         (apb_clk),
    .apb_rst_n       (apb_rst_n),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_pstrb       (apb_pstrb),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .scan_en         (1'b0),
    .scan_mode       (1'b0),
    .scan_in         (8'h00),
    .scan_out        (scan_out)
  );

  // ERRORS
  string test_name = "floor";
  int errors = 0;
  longint unsigned checks = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 30)
      $display("ERROR %0.3f ns %s: %s", $realtime, test_name, message);
  endfunction

  // MODEL STATE
  // Tables and breakpoints change only before the stream starts, so one state serves every pair.
  lgc_state state;

  // APB MASTER
  task automatic apb_access(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error, output int waits);
    @(posedge apb_clk);
    #1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? wdata : 32'($urandom);
    apb_pstrb = write ? 4'hF : 4'h0;
    @(posedge apb_clk);
    #1;
    apb_penable = 1'b1;
    waits = 0;
    forever begin
      @(negedge apb_clk);
      if (apb_pready === 1'b1)
        break;
      waits++;
      if (waits > 2000) begin
        fail($sformatf("no answer to the %s of %h", write ? "write" : "read", address));
        break;
      end
    end
    rdata = apb_prdata;
    error = apb_pslverr;
    @(posedge apb_clk);
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_paddr = 16'($urandom);
  endtask

  task automatic apb_write(input logic [15:0] address, input logic [31:0] data, input string what);
    logic [31:0] rdata;
    bit error;
    int waits;
    apb_access(1'b1, address, data, rdata, error, waits);
    checks++;
    if (error !== 1'b0)
      fail($sformatf("%s: PSLVERR %b", what, error));
  endtask

  task automatic check_id(input string what);
    logic [31:0] rdata;
    bit error;
    int waits;
    apb_access(1'b0, ADDR_ID, '0, rdata, error, waits);
    checks++;
    if (error !== 1'b0 || waits != 0 || rdata !== ID_EXPECTED)
      fail($sformatf("%s: ID reads %h, PSLVERR %b, %0d wait states; expected %h, OKAY, none", what,
                     rdata, error, waits, ID_EXPECTED));
  endtask

  // An ID read in its access phase when apb_rst_n falls. The reset acts at once, so PREADY
  // is low from then on and at edge b+1 after the release; the read, held by the master, is
  // then answered at edge b+2.
  task automatic check_id_through_apb_reset();
    int low_cycles;
    @(posedge apb_clk);
    #1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = ADDR_ID;
    apb_pstrb = 4'h0;
    @(posedge apb_clk);
    #1;
    apb_penable = 1'b1;
    #3;
    apb_rst_n = 1'b0;
    low_cycles = 0;
    repeat (6) begin
      @(negedge apb_clk);
      if (apb_pready !== 1'b0)
        low_cycles++;
      @(posedge apb_clk);
    end
    #0.3;
    apb_rst_n = 1'b1;
    repeat (2) begin
      @(negedge apb_clk);
      if (apb_pready !== 1'b0)
        low_cycles++;
      @(posedge apb_clk);
    end
    checks++;
    if (low_cycles != 0)
      fail($sformatf("PREADY high in %0d cycles of an APB reset or before edge b+2", low_cycles));
    @(negedge apb_clk);
    checks++;
    if (apb_pready !== 1'b1 || apb_pslverr !== 1'b0 || apb_prdata !== ID_EXPECTED)
      fail($sformatf("ID read held through an APB reset: PREADY %b PSLVERR %b PRDATA %h at edge b+2",
                     apb_pready, apb_pslverr, apb_prdata));
    @(posedge apb_clk);
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // Another slave's transfer: PENABLE, PADDR and the write data reach every slave, PSEL only
  // the selected one. The block must neither answer nor act, so the breakpoint keeps its value.
  task automatic check_other_slave();
    logic [15:0] addresses [3];
    logic [31:0] rdata;
    bit error;
    int waits;
    int answered;
    addresses = '{breakpoint_address(1, 2), ADDR_ID, table_address(0, TABLE_BANK_A, 0, 0)};
    answered = 0;
    foreach (addresses[n]) begin
      @(posedge apb_clk);
      #1;
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_pwrite = (addresses[n] != ADDR_ID);
      apb_paddr = addresses[n];
      apb_pwdata = $urandom;
      apb_pstrb = 4'hF;
      @(posedge apb_clk);
      #1;
      apb_penable = 1'b1;
      repeat (12) begin
        @(negedge apb_clk);
        if (apb_pready !== 1'b0 || apb_pslverr !== 1'b0 || apb_prdata !== '0)
          answered++;
      end
      @(posedge apb_clk);
      #1;
      apb_penable = 1'b0;
    end
    checks++;
    if (answered != 0)
      fail($sformatf("PREADY, PSLVERR or PRDATA set in %0d cycles of another slave's transfers", answered));
    apb_access(1'b0, breakpoint_address(1, 2), '0, rdata, error, waits);
    checks++;
    if (error !== 1'b0 || rdata !== 32'(state.breakpoint[1][2]))
      fail($sformatf("BP[1][2] reads %h (PSLVERR %b) after another slave's write, expected %h", rdata, error,
                     32'(state.breakpoint[1][2])));
  endtask

  // With pix_clk stopped, an APB reset starts a clear handshake that cannot end, so every
  // pixel-domain access ends with PSLVERR after the full timeout, the second one too. The
  // two passes leave one and two accesses before the stop, so that one of them leaves a
  // request toggle for the handshake to match, whatever came before.
  task automatic check_stopped_after_apb_reset();
    logic [31:0] rdata;
    bit error;
    int waits;
    for (int pass = 0; pass < 2; pass++) begin
      wait_link();
      for (int n = 0; n <= pass; n++) begin
        apb_access(1'b0, breakpoint_address(0, 1), '0, rdata, error, waits);
        checks++;
        if (error !== 1'b0 || rdata !== 32'(state.breakpoint[0][1]))
          fail($sformatf("BP[0][1] reads %h (PSLVERR %b), expected %h", rdata, error,
                         32'(state.breakpoint[0][1])));
      end
      @(negedge pix_clk);
      pix_clock_running = 1'b0;
      repeat (2) @(posedge apb_clk);
      #0.7;
      apb_rst_n = 1'b0;
      repeat (5) @(posedge apb_clk);
      #0.3;
      apb_rst_n = 1'b1;
      for (int n = 0; n < 2; n++) begin
        apb_access(1'b0, breakpoint_address(0, 2), '0, rdata, error, waits);
        checks++;
        if (error !== 1'b1 || waits != 1024)
          fail($sformatf("BP read %0d with pix_clk stopped after an APB reset: PSLVERR %b after %0d wait states, expected 1 after 1024",
                         n, error, waits));
      end
      pix_clock_running = 1'b1;
      wait_link();
      apb_access(1'b0, breakpoint_address(0, 2), '0, rdata, error, waits);
      checks++;
      if (error !== 1'b0 || rdata !== 32'(state.breakpoint[0][2]))
        fail($sformatf("BP[0][2] reads %h (PSLVERR %b) after pix_clk restarts, expected %h", rdata, error,
                       32'(state.breakpoint[0][2])));
    end
  endtask

  task automatic wait_link();
    logic [31:0] rdata;
    bit error;
    int waits;
    for (int n = 0; n < 200; n++) begin
      apb_access(1'b0, ADDR_STATUS, '0, rdata, error, waits);
      if (error === 1'b0 && rdata[1:0] === 2'b00)
        return;
    end
    fail($sformatf("link not up after 200 STATUS reads (STATUS %h)", rdata));
  endtask

  task automatic table_write(input int table_index, input int entry, input logic [63:0] value);
    string what;
    what = $sformatf("table %0d entry %0d", table_index, entry);
    apb_write(table_address(0, table_index, entry, 0), value[31:0], {what, " half 0"});
    apb_write(table_address(1, table_index, entry, 1), value[63:32], {what, " half 1"});
    state.write_entry(table_index, entry, value);
  endtask

  task automatic breakpoint_write(input int color, input int index, input logic [13:0] value);
    apb_write(breakpoint_address(color, index), 32'(value), $sformatf("BP[%0d][%0d]", color, index));
    state.write_breakpoint(color, index, 32'(value));
  endtask

  // TABLE CONTENT
  function automatic logic [63:0] interp_entry(int duty, int luminance, int slope, int step);
    return {16'h0, 4'(step), 18'(slope), 14'(luminance), 12'(duty)};
  endfunction

  task automatic load_coefficients(int first_band, int last_band, bit identity);
    logic signed [11:0] k [9];
    logic [63:0] bank_a;
    logic [63:0] bank_b;
    for (int band_index = first_band; band_index <= last_band; band_index++) begin
      for (int o = 0; o < 3; o++)
        for (int i = 0; i < 3; i++)
          if (identity)
            k[3*o+i] = (o == i) ? 12'sd1024 : 12'sd0;
          else
            k[3*o+i] = (o == i) ? 12'(960 + $urandom_range(127)) : 12'($urandom_range(31) - 16);
      bank_a = '0;
      bank_b = '0;
      for (int j = 0; j < 5; j++)
        bank_a[12*j +: 12] = k[j];
      for (int j = 5; j < 9; j++)
        bank_b[12*(j-5) +: 12] = k[j];
      table_write(TABLE_BANK_A, band_index, bank_a);
      table_write(TABLE_BANK_B, band_index, bank_b);
    end
  endtask

  // Breakpoints at 128 per segment, so with identity coefficients (target = 4 x) an input x
  // below 256 falls in segment x / 32. Segments past 7 are never reached.
  task automatic load_breakpoints();
    for (int c = 0; c < 3; c++)
      for (int i = 1; i < SEGMENTS; i++)
        breakpoint_write(c, i, (i < 8) ? 14'(128 * i) : 14'd16383);
  endtask

  // With a slope of 1024 (0.25) the duty is D + x - Y/4, one step per input step. Each segment
  // aims at one part of the range: the floor from both sides, the clamps and both ends.
  task automatic load_floor_entries();
    int entry;
    for (int c = 0; c < 3; c++)
      for (int seg = 0; seg < 8; seg++) begin
        entry = 16 * BIN + seg;
        case (seg)
          0: table_write(TABLE_INTERP_RED + c, entry, interp_entry(0, 0, 1024, 1 + c));
          1: table_write(TABLE_INTERP_RED + c, entry, interp_entry(40, 288, 1024, 4 + c));
          2: table_write(TABLE_INTERP_RED + c, entry, interp_entry(0, 280, 1024, 7 + c));
          3: table_write(TABLE_INTERP_RED + c, entry, interp_entry(4095, 408, 1024, 10 + c));
          4: table_write(TABLE_INTERP_RED + c, entry, interp_entry(0, 16383, 18'h3FFFF, 13 + c));
          5: table_write(TABLE_INTERP_RED + c, entry, interp_entry(4095, 0, 18'h3FFFF, 15 - c));
          6: table_write(TABLE_INTERP_RED + c, entry, interp_entry(1117, 16000, 300, 8 - c));
          default: table_write(TABLE_INTERP_RED + c, entry, interp_entry(2049, 1000, 12288, 3 * c));
        endcase
      end
  endtask

  // Three kinds of entry: small base duties with luminances near the targets, so that many
  // duties end near the floor; slopes over all 18 bits; luminances anywhere, with the slope
  // scaled so that the duty mostly stays inside 0 to 4095 and every bit of the delta counts.
  task automatic load_random_entries();
    int base;
    int distance;
    int luminance;
    for (int c = 0; c < 3; c++)
      for (int seg = 0; seg < SEGMENTS; seg++) begin
        base = (seg < 8) ? 128 * seg : 1020;
        case ($urandom_range(2))
          0: table_write(TABLE_INTERP_RED + c, 16 * BIN + seg,
                         interp_entry($urandom_range(24), base + $urandom_range(64), $urandom_range(6000, 200),
                                      $urandom_range(15)));
          1: table_write(TABLE_INTERP_RED + c, 16 * BIN + seg,
                         interp_entry($urandom_range(3071, 1024), base + $urandom_range(127),
                                      $urandom_range(262143), $urandom_range(15)));
          default: begin
            luminance = $urandom_range(16383);
            distance = (luminance > base + 64) ? luminance - base - 63 : base + 65 - luminance;
            table_write(TABLE_INTERP_RED + c, 16 * BIN + seg,
                        interp_entry(2048, luminance, $urandom_range(4096 * 1800 / distance),
                                     $urandom_range(15)));
          end
        endcase
      end
  endtask

  // DUTY CLASSES
  int hits [2][SUBPIXELS][CLASSES];        // [held][subpixel][class]

  function automatic void classify(logic [71:0] pixels, bit held);
    logic [13:0] target;
    logic [3:0] seg;
    logic [63:0] entry;
    longint delta;
    longint duty;
    int subpixel;
    for (int lane = 0; lane < 2; lane++)
      for (int c = 0; c < 3; c++) begin
        subpixel = 3 * lane + c;
        target = state.lane_target(lane, pixels[36*lane +: 36], c);
        seg = segment(target, state.breakpoint[c], SEGMENTS);
        entry = state.table_word[lane][TABLE_INTERP_RED + c][{BIN, seg}];
        delta = longint'(target) - longint'(entry[25:12]);
        duty = longint'(entry[11:0]) + ((delta * longint'(entry[43:26]) + 2048) >>> 12);
        foreach (EXACT_DUTY[n])
          if (duty == EXACT_DUTY[n])
            hits[held][subpixel][n]++;
        if (duty < 0)
          hits[held][subpixel][CLASS_BELOW]++;
        if (duty > 4095)
          hits[held][subpixel][CLASS_ABOVE]++;
        if (delta < 0 && duty >= 1 && duty <= 3)
          hits[held][subpixel][CLASS_FALLING]++;
      end
  endfunction

  function automatic void report_classes(bit required);
    string names [CLASSES];
    string line;
    names = '{"0", "1", "2", "3", "4", "5", "4094", "4095", "<0", ">4095", "falling"};
    for (int held = 0; held < 2; held++)
      for (int subpixel = 0; subpixel < SUBPIXELS; subpixel++) begin
        line = $sformatf("%s lane %0d color %0d:", held ? "held " : "valid", subpixel / 3, subpixel % 3);
        for (int n = 0; n < CLASSES; n++) begin
          line = {line, $sformatf(" %s=%0d", names[n], hits[held][subpixel][n])};
          if (required && hits[held][subpixel][n] == 0)
            fail($sformatf("duty %s never reached lane %0d color %0d with drv_valid %s", names[n],
                           subpixel / 3, subpixel % 3, held ? "low" : "high"));
        end
        $display("%s", line);
      end
  endfunction

  // PIXEL STREAM
  typedef struct {
    int unsigned edge_index;
    logic [71:0] data;
    logic        line_start;
    logic        frame_start;
  } pair_record;

  pair_record presented[$];
  int unsigned pix_edge = 0;
  bit accepting = 1'b0;
  bit judging = 1'b0;

  task automatic send_pair(input logic [71:0] pixels, input bit line, input bit frame);
    @(negedge pix_clk);
    pix_valid = 1'b1;
    pix_data = pixels;
    pix_line_start = line;
    pix_frame_start = frame;
  endtask

  task automatic send_gap(input int cycles);
    repeat (cycles) begin
      @(negedge pix_clk);
      pix_valid = 1'b0;
      pix_data = {$urandom, $urandom, $urandom};
      pix_line_start = 1'($urandom);
      pix_frame_start = 1'($urandom);
    end
  endtask

  // Subpixel s of pair n gets input (n + 43 s) mod 256, so each sweep takes every subpixel
  // through every input once.
  function automatic logic [71:0] sweep_pair(int n, int rotation);
    logic [71:0] pixels;
    for (int s = 0; s < SUBPIXELS; s++)
      pixels[12*s +: 12] = 12'((n + 43 * s + rotation) % 256);
    return pixels;
  endfunction

  always @(posedge pix_clk) begin
    pair_record record;
    pix_edge++;
    if (accepting && pix_valid === 1'b1) begin
      record.edge_index = pix_edge;
      record.data = pix_data;
      record.line_start = pix_line_start;
      record.frame_start = pix_frame_start;
      presented.push_back(record);
    end
  end

  // OUTPUT CHECK
  // A pair loaded at edge k leaves at edge k+10 and is read before edge k+11. While drv_valid
  // is low the drive word must stay that of the last pair, floor applied.
  logic [95:0] last_drive = '0;
  logic [71:0] last_pixels = '0;
  bit last_known = 1'b0;

  function automatic void check_floor(logic [95:0] drive);
    logic [11:0] duty;
    for (int s = 0; s < SUBPIXELS; s++) begin
      duty = drive[16*s +: 12];
      if (duty >= 12'd1 && duty <= 12'd3)
        fail($sformatf("lane %0d color %0d leaves with duty %0d, under the floor", s / 3, s % 3, duty));
    end
  endfunction

  always @(negedge pix_clk) begin
    pair_record record;
    logic [95:0] expected;
    if (judging) begin
      checks++;
      if (presented.size() > 0 && presented[0].edge_index + 10 == pix_edge) begin
        record = presented.pop_front();
        expected = state.pair_drive(record.data, BIN);
        if (drv_valid !== 1'b1)
          fail($sformatf("pair of edge %0d missing (drv_valid %b)", record.edge_index, drv_valid));
        else if (drv_data !== expected)
          fail($sformatf("pair of edge %0d (pixels %h): drive %h, expected %h", record.edge_index,
                         record.data, drv_data, expected));
        if (drv_line_start !== record.line_start || drv_frame_start !== record.frame_start)
          fail($sformatf("pair of edge %0d: flags %b %b, expected %b %b", record.edge_index,
                         drv_line_start, drv_frame_start, record.line_start, record.frame_start));
        check_floor(drv_data);
        classify(record.data, 1'b0);
        last_drive = expected;
        last_pixels = record.data;
        last_known = 1'b1;
      end else begin
        if (drv_valid !== 1'b0 || drv_line_start !== 1'b0 || drv_frame_start !== 1'b0)
          fail($sformatf("drv_valid %b, flags %b %b with no pair due", drv_valid, drv_line_start,
                         drv_frame_start));
        if (drv_data !== last_drive)
          fail($sformatf("drv_data %h while drv_valid is low, expected the held %h", drv_data, last_drive));
        check_floor(drv_data);
        if (last_known)
          classify(last_pixels, 1'b1);
      end
    end
  end

  task automatic drain();
    send_gap(16);
    if (presented.size() != 0)
      fail($sformatf("%0d pairs never left", presented.size()));
  endtask

  // SET-UP
  // Both resets fall after the first clocks, so that a design from a random start sees the
  // edge, and stay low for eight edges of each clock.
  task automatic start();
    repeat (2) @(posedge apb_clk);
    #0.3;
    pix_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    repeat (8) @(posedge apb_clk);
    #0.3;
    apb_rst_n = 1'b1;
    pix_rst_n = 1'b1;
    wait_link();
    @(negedge pix_clk);
    judging = 1'b1;
    accepting = 1'b1;
    check_id("ID after reset");
  endtask

  task automatic load_common(bit identity);
    load_breakpoints();
    load_coefficients(0, 15, identity);
    apb_write(ADDR_TEMP_BIN, 32'(BIN), "TEMP_BIN");
    state.temp_bin = BIN;
  endtask

  // RUN: FLOOR
  // One sweep with a pair in every cycle, then one with a gap of one to three cycles after
  // every pair, while ID is read over APB, the last time through an APB reset. The APB
  // checks that follow run with the pixels idle.
  task automatic run_floor();
    load_common(1'b1);
    load_floor_entries();
    for (int n = 0; n < 256; n++)
      send_pair(sweep_pair(n, 0), n == 0 || n % 64 == 0, n == 0);
    send_gap(3);
    fork
      for (int n = 0; n < 256; n++) begin
        send_pair(sweep_pair(n, 17), n % 64 == 0, 1'b0);
        send_gap($urandom_range(3, 1));
      end
      begin
        repeat (8) begin
          check_id("ID during the stream");
          repeat ($urandom_range(20)) @(posedge apb_clk);
        end
        check_id_through_apb_reset();
      end
    join
    drain();
    check_other_slave();
    check_stopped_after_apb_reset();
    send_pair(sweep_pair(5, 0), 1'b0, 1'b0);
    drain();
    report_classes(1'b1);
  endtask

  // RUN: RANDOM
  // Near-identity coefficients and entries that leave many duties near the floor, random valid.
  task automatic run_random();
    logic [71:0] pixels;
    load_common(1'b0);
    load_random_entries();
    for (int n = 0; n < 1500; n++) begin
      for (int s = 0; s < SUBPIXELS; s++)
        pixels[12*s +: 12] = 12'($urandom_range(255));
      send_pair(pixels, $urandom_range(15) == 0, n == 0);
      if ($urandom_range(99) < 40)
        send_gap($urandom_range(4, 1));
    end
    drain();
    report_classes(1'b0);
  endtask

  // MAIN
  initial begin
    int seed;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", pix_period));
    seed = 7;
    foreach (test_name[i])
      seed = seed * 31 + int'(test_name[i]);
    void'($urandom(seed));
    state = new(SEGMENTS);
    fork
      begin
        #2.0e6;
        fail("watchdog expired");
        $display("BENCH FAIL");
        $error("watchdog expired");
        $finish;
      end
    join_none
    $display("run %s, pix_clk period %0.3f ns, SEGMENTS %0d", test_name, pix_period, SEGMENTS);
    start();
    case (test_name)
      "floor": run_floor();
      "random": run_random();
      default: fail($sformatf("no run named %s", test_name));
    endcase
    check_id("ID at the end");
    $display("%s: %0d checks, %0d errors, %0.1f us simulated", test_name, checks, errors, $realtime / 1000.0);
    if (errors == 0 && checks > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d errors", errors);
    end
    $finish;
  end

endmodule
