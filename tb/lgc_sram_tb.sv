`timescale 1ns/1ps

module lgc_sram_tb;

  localparam realtime PIX_PERIOD = 7.272;
  localparam realtime APB_PERIOD = 20.0;
  localparam int ENTRIES = 256;
  localparam int TABLES = 5;
  localparam int LANES = 2;
  localparam int BACKGROUNDS = 7;
  localparam int RESPONSE_LIMIT = 2000;    // apb_clk cycles, above the slave's own timeout
  localparam int MISS_LINES = 20;
  localparam int REFUSED_LIMIT = 64;
  localparam realtime WATCHDOG = 60.0e6;   // ns, over twice the march

  // CLOCKS
  logic pix_clk = 1'b0;
  logic apb_clk = 1'b0;

  always #(PIX_PERIOD / 2.0) pix_clk = ~pix_clk;

  initial begin
    #3.3;
    forever begin
      apb_clk = 1'b1;
      #(APB_PERIOD / 2.0);
      apb_clk = 1'b0;
      #(APB_PERIOD / 2.0);
    end
  end

  // DESIGN
  logic        pix_rst_n = 1'b1;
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
  logic [95:0] drv_data;
  logic        drv_valid;
  logic        drv_line_start;
  logic        drv_frame_start;
  logic [7:0]  scan_out;

  lgc dut (
    .pix_clk         (pix_clk),
    .pix_rst_n       (pix_rst_n),
    .pix_data        (72'd0),
    .pix_valid       (1'b0),
    .pix_line_start  (1'b0),
    .pix_frame_start (1'b0),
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
    .scan_in         (8'd0),
    .scan_out        (scan_out)
  );

  // TABLES
  string table_names [TABLES] = '{"coef_a", "coef_b", "color[0].interp", "color[1].interp", "color[2].interp"};

  function automatic string sram_name(int lane, int table_index);
    return $sformatf("lane_%0d.%s", lane, table_names[table_index]);
  endfunction

  function automatic int table_width(int table_index);
    return (table_index == 0) ? 60 : 48;
  endfunction

  function automatic logic [63:0] table_mask(int table_index);
    return (64'd1 << table_width(table_index)) - 64'd1;
  endfunction

  function automatic logic [15:0] table_address(int lane, int table_index, int entry, int half);
    return 16'(32'h8000 + lane * 32'h4000 + table_index * 32'h800 + entry * 8 + half * 4);
  endfunction

  // BACKGROUNDS
  // Background k > 0 is a column stripe of width 2**(k-1), inverted on odd entries for k = 1.
  // Every two columns of a word then stand at opposite values in at least one background.
  function automatic logic [63:0] background(int number, int entry);
    logic [63:0] word;
    word = '0;
    if (number > 0)
      for (int column = 0; column < 64; column++)
        word[column] = ((column >> (number - 1)) & 1) != 0;
    if (number == 1 && entry % 2 == 1)
      word = ~word;
    return word;
  endfunction

  function automatic string background_name(int number);
    if (number == 0)
      return "solid";
    if (number == 1)
      return "checkerboard";
    return $sformatf("stripes of %0d", 1 << (number - 1));
  endfunction

  // APB MASTER
  // A transfer that follows another starts its setup phase in the cycle after the completion,
  // so the apb_clk cycles of the test are two per transfer plus the wait states.
  localparam int KIND_HALF_0 = 0;
  localparam int KIND_HALF_1 = 1;
  localparam int KIND_READ = 2;
  localparam int KIND_REGISTER = 3;

  string kind_names [3] = '{"table half 0 writes", "table half 1 writes", "table reads"};
  int unsigned transfers [4];
  int unsigned transfer_cycles = 0;
  int unsigned wait_histogram [4][int];
  int unsigned refused = 0;
  realtime bus_free_at = -1.0;

  task automatic apb_transfer(input bit write, input logic [15:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit error);
    int waits;
    int kind;
    if ($realtime != bus_free_at) begin
      @(posedge apb_clk);
      #1;
    end

    // setup phase
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : '0;
    apb_pstrb = write ? 4'hF : 4'h0;
    @(posedge apb_clk);
    #1;

    // access phase
    apb_penable = 1'b1;
    waits = 0;
    forever begin
      @(negedge apb_clk);
      if (apb_pready === 1'b1 || waits == RESPONSE_LIMIT)
        break;
      waits++;
    end
    read_data = apb_prdata;
    error = (apb_pready !== 1'b1) || (apb_pslverr !== 1'b0);
    @(posedge apb_clk);
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    bus_free_at = $realtime;

    // accounting
    if (!address[15])
      kind = KIND_REGISTER;
    else if (!write)
      kind = KIND_READ;
    else
      kind = address[2] ? KIND_HALF_1 : KIND_HALF_0;
    transfers[kind]++;
    transfer_cycles += 2 + waits;
    if (wait_histogram[kind].exists(waits))
      wait_histogram[kind][waits]++;
    else
      wait_histogram[kind][waits] = 1;
    if (error)
      refused++;
    if (refused == REFUSED_LIMIT) begin
      $error("%0d transfers refused, the march is stopped", refused);
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  // MISSES
  int unsigned errors = 0;
  int unsigned words_compared = 0;
  int unsigned word_misses = 0;
  int unsigned bit_misses = 0;
  int unsigned failing_cells [string];

  function automatic void record_miss(int lane, int table_index, int entry, logic [63:0] found,
                                      logic [63:0] expected, string step);
    logic [63:0] difference;
    string location;
    word_misses++;
    difference = found ^ expected;
    if (word_misses <= MISS_LINES)
      $display("MISS %s entry %0d: read %h, expected %h, %s", sram_name(lane, table_index), entry, found,
               expected, step);
    for (int column = 0; column < 64; column++)
      if (difference[column] !== 1'b0) begin
        bit_misses++;
        location = $sformatf("%s entry %0d bit %0d", sram_name(lane, table_index), entry, column);
        if (failing_cells.exists(location))
          failing_cells[location]++;
        else
          failing_cells[location] = 1;
      end
  endfunction

  // TABLE ACCESS
  // A write lands in both lanes at once. A read returns one lane's whole entry in two halves.
  task automatic write_entry(int table_index, int entry, logic [63:0] word, string step);
    logic [31:0] unused;
    bit error;
    for (int half = 0; half < 2; half++) begin
      apb_transfer(1'b1, table_address(0, table_index, entry, half), word[32*half +: 32], unused, error);
      if (error)
        record_miss(0, table_index, entry, 'x, word & table_mask(table_index),
                    $sformatf("half %0d write refused, %s", half, step));
    end
  endtask

  task automatic read_entry(int table_index, int entry, logic [63:0] word, string step);
    logic [63:0] found;
    logic [63:0] expected;
    bit error;
    bit refused_half;
    expected = word & table_mask(table_index);
    for (int lane = 0; lane < LANES; lane++) begin
      refused_half = 1'b0;
      for (int half = 0; half < 2; half++) begin
        apb_transfer(1'b0, table_address(lane, table_index, entry, half), '0, found[32*half +: 32], error);
        if (error) begin
          found[32*half +: 32] = 'x;
          refused_half = 1'b1;
        end
      end
      words_compared++;
      if (found !== expected)
        record_miss(lane, table_index, entry, found, expected, refused_half ? {"read refused, ", step} : step);
    end
  endtask

  // MARCH
  // An element is a string of operations on each entry in turn, w0 and r0 for the background
  // and w1 and r1 for its inverse, in ascending or descending order of entries.
  task automatic march_element(int table_index, int number, string name, bit down, string operations);
    int entry;
    logic [63:0] word;
    string step;
    for (int count = 0; count < ENTRIES; count++) begin
      entry = down ? ENTRIES - 1 - count : count;
      for (int index = 0; index < operations.len(); index += 2) begin
        word = background(number, entry);
        if (operations[index + 1] == "1")
          word = ~word;
        step = $sformatf("%s %s of %s, %s", name, operations.substr(index, index + 1), operations,
                         background_name(number));
        if (operations[index] == "w")
          write_entry(table_index, entry, word, step);
        else
          read_entry(table_index, entry, word, step);
      end
    end
  endtask

  // March C- with the solid and checkerboard backgrounds, then one element of write, read,
  // write inverse and read inverse for each of the five wider stripes.
  task automatic march_table(int table_index);
    for (int number = 0; number < 2; number++) begin
      march_element(table_index, number, "M0", 1'b0, "w0");
      march_element(table_index, number, "M1", 1'b0, "r0w1");
      march_element(table_index, number, "M2", 1'b0, "r1w0");
      march_element(table_index, number, "M3", 1'b1, "r0w1");
      march_element(table_index, number, "M4", 1'b1, "r1w0");
      march_element(table_index, number, "M5", 1'b0, "r0");
    end
    for (int number = 2; number < BACKGROUNDS; number++)
      march_element(table_index, number, "W", 1'b0, "w0r0w1r1");
  endtask

`ifndef GATE_LEVEL
  // FAULT INJECTION
  // +fault=stuck0 or stuck1 holds bit +fault_bit of entry +fault_entry of the SRAM named by
  // +fault_lane and +fault_table; +fault=bridge pulls that bit high while bit +fault_aggressor
  // of the same word is high. The simulator takes a force only with constant selects, so the
  // faulty cell is written back after every change of its word instead.
  string fault_kind = "";
  int fault_lane = 0;
  int fault_table = 0;
  int fault_entry = 0;
  int fault_bit = 0;
  int fault_aggressor = 0;

  function automatic logic faulty_bit(logic value, logic aggressor);
    case (fault_kind)
      "stuck0": return 1'b0;
      "stuck1": return 1'b1;
      default: return (aggressor === 1'b1) ? 1'b1 : value;
    endcase
  endfunction

`define FAULT_WORD(path) dut.path.memory.i_SRAM_1P_behavioral_bm_bist.memory[fault_entry]
`define HOLD_FAULT(path) \
    forever begin \
      `FAULT_WORD(path)[fault_bit] = faulty_bit(`FAULT_WORD(path)[fault_bit], `FAULT_WORD(path)[fault_aggressor]); \
      @(`FAULT_WORD(path)); \
    end

  initial begin
    bit known;
    if ($value$plusargs("fault=%s", fault_kind)) begin
      void'($value$plusargs("fault_lane=%d", fault_lane));
      void'($value$plusargs("fault_table=%d", fault_table));
      void'($value$plusargs("fault_entry=%d", fault_entry));
      void'($value$plusargs("fault_bit=%d", fault_bit));
      void'($value$plusargs("fault_aggressor=%d", fault_aggressor));
      known = fault_kind inside {"stuck0", "stuck1", "bridge"} && fault_lane inside {[0:LANES-1]}
              && fault_table inside {[0:TABLES-1]} && fault_entry inside {[0:ENTRIES-1]};
      if (known)
        known = fault_bit inside {[0:table_width(fault_table)-1]}
                && fault_aggressor inside {[0:table_width(fault_table)-1]};
      if (!known) begin
        errors++;
        $display("ERROR no fault %s in lane %0d table %0d entry %0d bit %0d", fault_kind, fault_lane, fault_table,
                 fault_entry, fault_bit);
      end else begin
        $display("fault %s in %s entry %0d bit %0d%s", fault_kind, sram_name(fault_lane, fault_table), fault_entry,
                 fault_bit, (fault_kind == "bridge") ? $sformatf(" from bit %0d", fault_aggressor) : "");
        case (fault_lane * TABLES + fault_table)
          0: `HOLD_FAULT(lane_0.coef_a)
          1: `HOLD_FAULT(lane_0.coef_b)
          2: `HOLD_FAULT(lane_0.color[0].interp)
          3: `HOLD_FAULT(lane_0.color[1].interp)
          4: `HOLD_FAULT(lane_0.color[2].interp)
          5: `HOLD_FAULT(lane_1.coef_a)
          6: `HOLD_FAULT(lane_1.coef_b)
          7: `HOLD_FAULT(lane_1.color[0].interp)
          8: `HOLD_FAULT(lane_1.color[1].interp)
          9: `HOLD_FAULT(lane_1.color[2].interp)
          default: ;
        endcase
      end
    end
  end

`undef HOLD_FAULT
`undef FAULT_WORD
`endif

  // RUN
  task automatic check_register(logic [15:0] address, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] found;
    bit error;
    apb_transfer(1'b0, address, '0, found, error);
    if (error || (found & mask) !== (expected & mask)) begin
      errors++;
      $display("ERROR %s reads %h (PSLVERR %b), expected %h", what, found, error, expected & mask);
    end
  endtask

  task automatic wait_link();
    logic [31:0] status;
    bit error;
    for (int count = 0; count < 400; count++) begin
      apb_transfer(1'b0, 16'h0004, '0, status, error);
      if (!error && status[1:0] == 2'b00)
        return;
    end
    errors++;
    $display("ERROR link not up after 400 STATUS reads (STATUS %h)", status);
  endtask

  initial begin
    #(WATCHDOG);
    $error("watchdog expired at %0.3f ms", $realtime / 1.0e6);
    $display("BENCH FAIL");
    $finish;
  end

  int unsigned apb_edges = 0;

  always @(posedge apb_clk)
    apb_edges++;

  initial begin
    int unsigned start_edge;
    int unsigned march_cycles;
    int unsigned start_cycles;
    int unsigned march_transfers;
    int unsigned columns;
    int unsigned counts [int];
    string histogram;
    realtime march_start;
    int shown;

`ifdef GATE_LEVEL
    string unused_kind;

    if ($value$plusargs("fault=%s", unused_kind)) begin
      $display("ERROR faults are injected into the SRAM models of the RTL only");
      $display("BENCH FAIL");
      $finish;
    end
`endif

    // Both resets fall together and are held for eight apb_clk edges, which covers four
    // edges of each clock, then the APB reset is released ahead of the pixel reset.
    #0.1;
    pix_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    repeat (8) @(posedge apb_clk);
    #0.4;
    apb_rst_n = 1'b1;
    #13.1;
    pix_rst_n = 1'b1;

    wait_link();
    check_register(16'h0000, 32'h4C47_0100, 32'hFFFF_FF00, "ID");
    $display("link up at %0.1f ns", $realtime);

    // march over every table, both lanes
    march_start = $realtime;
    start_edge = apb_edges;
    start_cycles = transfer_cycles;
    march_transfers = transfers[KIND_HALF_0] + transfers[KIND_HALF_1] + transfers[KIND_READ];
    for (int table_index = 0; table_index < TABLES; table_index++) begin
      march_table(table_index);
      $display("%s and %s done at %0.3f ms, %0d misses so far", sram_name(0, table_index),
               sram_name(1, table_index), $realtime / 1.0e6, word_misses);
    end
    march_cycles = apb_edges - start_edge;
    march_transfers = transfers[KIND_HALF_0] + transfers[KIND_HALF_1] + transfers[KIND_READ] - march_transfers;
    if (march_cycles != transfer_cycles - start_cycles) begin
      errors++;
      $display("ERROR %0d apb_clk cycles over the march, but its transfers account for %0d", march_cycles,
               transfer_cycles - start_cycles);
    end

    // SUMMARY
    columns = 0;
    for (int table_index = 0; table_index < TABLES; table_index++)
      columns += LANES * table_width(table_index);
    $display("SRAMs tested: %0d (%0d lanes, banks A and B, interpolation red, green and blue)",
             LANES * TABLES, LANES);
    $display("entries tested: %0d of each SRAM, %0d words compared", ENTRIES, words_compared);
    $display("bits tested: %0d columns x %0d entries = %0d bits", columns, ENTRIES, columns * ENTRIES);
    $display("APB transfers in the march: %0d (%0d half 0 writes, %0d half 1 writes, %0d reads), %0d refused",
             march_transfers, transfers[KIND_HALF_0], transfers[KIND_HALF_1], transfers[KIND_READ], refused);
    foreach (kind_names[kind]) begin
      histogram = "";
      counts = wait_histogram[kind];
      foreach (counts[waits])
        histogram = {histogram, $sformatf(" %0d x %0d", counts[waits], waits)};
      $display("wait states of %s:%s", kind_names[kind], histogram);
    end
    $display("apb_clk cycles in the march: %0d", march_cycles);
    $display("tester time at 50 MHz APB: %0d x 20 ns = %0.6f ms", march_cycles, march_cycles * 20.0e-6);
    $display("apb_clk cycles from the start of reset: %0d, %0.6f ms", apb_edges, apb_edges * 20.0e-6);
    $display("simulated time: %0.3f ms, march from %0.3f us", $realtime / 1.0e6, march_start / 1.0e3);
    $display("misses: %0d words, %0d bits, %0d failing cells", word_misses, bit_misses, failing_cells.size());
    shown = 0;
    foreach (failing_cells[location])
      if (shown++ < MISS_LINES)
        $display("failing bit %s: %0d misses", location, failing_cells[location]);

    if (errors == 0 && word_misses == 0 && refused == 0 && words_compared > 0) begin
      $display("BENCH PASS");
    end else begin
      $error("%0d misses, %0d refused transfers, %0d errors", word_misses, refused, errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
