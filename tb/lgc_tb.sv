`timescale 1ns/1ps

module lgc_tb;

  import lgc_model_pkg::*;

  localparam int SEGMENTS = lgc_pkg::SEGMENTS;
  localparam realtime APB_PERIOD = 20.0;
  localparam realtime FOREVER = 1.0e30;

  localparam int STREAM_OFF = 0;
  localparam int STREAM_RANDOM = 1;
  localparam int STREAM_LINES = 2;
  localparam int STREAM_SINGLE_GAPS = 3;
  localparam int STREAM_GAPLESS = 4;

  localparam int WAIT_ANY = -1;
  localparam int WAIT_SOME = -2;

  localparam int STYLE_NEAR_IDENTITY = 0;
  localparam int STYLE_WIDE = 1;
  localparam int STYLE_SEARCH = 2;
  localparam int STYLE_MIN = 3;
  localparam int STYLE_MAX = 4;
  localparam int STYLE_NEGATIVE = 5;

  localparam int TIMEOUT_WAITS = 1024;

  // CLOCKS
  realtime pix_period = 7.272;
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
    #3.3;
    forever begin
      apb_clk = 1'b1;
      #(APB_PERIOD / 2.0);
      apb_clk = 1'b0;
      #(APB_PERIOD / 2.0);
    end
  end

  // DESIGN
  logic        pix_rst_n = 1'b1;     // asserted at 0.1 ns, so that a falling edge is seen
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
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [7:0]  scan_in = '0;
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
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // ERRORS
  string test_name = "workload";

  class bench_log;
    static int errors = 0;
    static int checks = 0;
    static string run_name = "";

    static function void fail(string message);
      errors++;
      if (errors <= 30)
        $display("ERROR %0.3f ns %s: %s", $realtime, run_name, message);
    endfunction

    // A wait count of -1 accepts any number, -2 asks for at least one.
    static function void expect_result(bit abandoned, bit error, int waits, bit expected_error,
                                       int expected_waits, string what);
      checks++;
      if (abandoned)
        fail($sformatf("%s: abandoned", what));
      else if (error !== expected_error)
        fail($sformatf("%s: PSLVERR %b, expected %b (%0d waits)", what, error, expected_error, waits));
      else if (expected_waits >= 0 && waits != expected_waits)
        fail($sformatf("%s: %0d wait states, expected %0d", what, waits, expected_waits));
      else if (expected_waits == -2 && waits == 0)
        fail($sformatf("%s: no wait state on a crossing access", what));
    endfunction
  endclass

  function automatic void fail(string message);
    bench_log::fail(message);
  endfunction

  // MODEL HISTORY
  // Every write that can change what a pixel sees opens an epoch. A pair may see any
  // epoch whose write began less than six cycles after the pair and none that ended
  // before it, and the epochs that pairs see never go backwards.
  class epoch_record;
    lgc_state state;
    realtime t_setup;
    realtime t_done;
  endclass

  class epoch_history;
    static epoch_record epochs[$];
    static int base = 0;

    static function lgc_state latest();
      return epochs[epochs.size() - 1].state;
    endfunction

    static function int add(lgc_state state, realtime t_setup, realtime t_done, realtime keep_after);
      epoch_record record;
      record = new;
      record.state = state;
      record.t_setup = t_setup;
      record.t_done = t_done;
      epochs.push_back(record);
      while (epochs.size() > 2 && epochs[1].t_done < keep_after) begin
        void'(epochs.pop_front());
        base++;
      end
      return base + epochs.size() - 1;
    endfunction

    static function void finish(int index, bit no_effect);
      epoch_record record;
      if (index < base)
        return;
      record = epochs[index - base];
      record.t_done = $realtime;
      if (no_effect && index > base)
        record.state = epochs[index - base - 1].state;
    endfunction
  endclass

  function automatic lgc_state latest_state();
    return epoch_history::latest();
  endfunction

  function automatic int add_epoch(lgc_state state, realtime t_setup, realtime t_done);
    return epoch_history::add(state, t_setup, t_done, $realtime - 40.0 * pix_period);
  endfunction

  function automatic void finish_epoch(int index, bit no_effect);
    epoch_history::finish(index, no_effect);
  endfunction

  function automatic void adopt_state(lgc_state state);
    void'(add_epoch(state, $realtime, $realtime));
  endfunction

  // PIXEL STREAM
  int stream_mode = STREAM_OFF;
  int valid_percent = 70;
  int line_length = 24;
  int gap_length = 1;
  int lines_per_frame = 4;
  int band_low = 0;
  int band_high = 15;
  bit frame_request = 1'b0;
  bit manual_pixels = 1'b0;
  int unsigned force_gap_edge = 0;
  logic [71:0] directed[$];
  int line_position = 0;
  int line_count = 0;
  int run_left = 0;
  longint unsigned stream_pairs = 0;

  function automatic logic [35:0] random_pixel(int low, int high);
    logic [11:0] component [3];
    int largest;
    int which;
    largest = $urandom_range(high * 16 + 15, low * 16);
    which = $urandom_range(2);
    for (int c = 0; c < 3; c++) begin
      if (c == which || $urandom_range(15) == 0)
        component[c] = 12'(largest);
      else
        component[c] = 12'($urandom_range(largest));
    end
    return {component[2], component[1], component[0]};
  endfunction

  function automatic void drive_stream();
    bit valid;
    bit line;
    bit frame;
    valid = 1'b0;
    line = 1'b0;
    frame = 1'b0;
    case (stream_mode)
      STREAM_RANDOM: begin
        valid = $urandom_range(99) < valid_percent;
        line = $urandom_range(15) == 0;
        frame = line && $urandom_range(3) == 0;
      end
      STREAM_LINES: begin
        valid = line_position < line_length;
        line = line_position == 0;
        frame = line && (line_count % lines_per_frame == 0);
        line_position++;
        if (line_position == line_length + gap_length) begin
          line_position = 0;
          line_count++;
        end
      end
      STREAM_SINGLE_GAPS: begin
        if (run_left == 0) begin
          run_left = $urandom_range(4, 1);
        end else begin
          valid = 1'b1;
          run_left--;
          line = $urandom_range(31) == 0;
        end
      end
      STREAM_GAPLESS: begin
        valid = 1'b1;
        line = (stream_pairs % line_length) == 0;
        frame = line && ((stream_pairs / line_length) % lines_per_frame) == 0;
      end
      default: valid = 1'b0;
    endcase
    if (force_gap_edge == dut_edge + 1)
      valid = 1'b0;
    if (valid) begin
      stream_pairs++;
      if (frame_request) begin
        frame = 1'b1;
        line = 1'b1;
        frame_request = 1'b0;
      end
      if (directed.size() > 0)
        pix_data = directed.pop_front();
      else
        pix_data = {random_pixel(band_low, band_high), random_pixel(band_low, band_high)};
      pix_line_start = line;
      pix_frame_start = frame;
    end else begin
      pix_data = {$urandom, $urandom, $urandom};
      pix_line_start = $urandom_range(1);
      pix_frame_start = $urandom_range(1);
    end
    pix_valid = valid;
  endfunction

  always @(negedge pix_clk)
    if (!manual_pixels)
      drive_stream();

  // PAIRS IN FLIGHT
  typedef struct {
    int unsigned edge_index;
    realtime     t;
    logic [71:0] data;
    logic        line_start;
    logic        frame_start;
  } pair_record;

  pair_record presented[$];
  int unsigned dut_edge = 0;
  int unsigned accept_edge = 0;
  logic [95:0] last_drive = '0;
  logic [3:0] working_bin = '0;
  int seen_epoch = 0;
  longint unsigned pairs_checked = 0;
  longint unsigned pairs_ambiguous = 0;
  longint unsigned output_valid_count = 0;

  always @(posedge pix_clk) begin
    pair_record record;
    dut_edge++;
    if (pix_valid && pix_rst_n && dut_edge >= accept_edge) begin
      record.edge_index = dut_edge;
      record.t = $realtime;
      record.data = pix_data;
      record.line_start = pix_line_start;
      record.frame_start = pix_frame_start;
      presented.push_back(record);
    end
  end

  // Pairs at the first two edges after the reset ends are dropped.
  always @(posedge pix_rst_n)
    accept_edge = dut_edge + 3;

  bit judging = 1'b0;

  always @(negedge pix_rst_n) begin
    lgc_state state;
    judging = 1'b1;
    presented.delete();
    last_drive = '0;
    working_bin = '0;
    accept_edge = '1;
    state = latest_state().copy();
    state.pixel_reset();
    adopt_state(state);
  end

  function automatic void compare_pair(pair_record record);
    int earliest;
    int latest;
    int earliest_match;
    int latest_match;
    logic [95:0] expected;
    logic [95:0] expected_earliest;
    logic [3:0] bin;
    lgc_state state;
    earliest = epoch_history::base;
    latest = epoch_history::base;
    for (int g = 0; g < epoch_history::epochs.size(); g++) begin
      if (epoch_history::epochs[g].t_done < record.t)
        earliest = epoch_history::base + g;
      if (epoch_history::epochs[g].t_setup < record.t + 6.0 * pix_period)
        latest = epoch_history::base + g;
    end
    earliest_match = -1;
    latest_match = -1;
    for (int g = earliest; g <= latest; g++) begin
      state = epoch_history::epochs[g - epoch_history::base].state;
      bin = record.frame_start ? state.temp_bin : working_bin;
      expected = state.pair_drive(record.data, bin);
      if (g == earliest)
        expected_earliest = expected;
      if (expected === drv_data) begin
        if (earliest_match < 0)
          earliest_match = g;
        latest_match = g;
      end
    end
    bench_log::checks++;
    pairs_checked++;
    if (latest > earliest)
      pairs_ambiguous++;
    if (earliest_match < 0) begin
      fail($sformatf("pair of edge %0d (pixels %h, bin %0d): drive %h, model %h (epochs %0d to %0d)",
                     record.edge_index, record.data,
                     record.frame_start ? epoch_history::epochs[earliest - epoch_history::base].state.temp_bin : working_bin,
                     drv_data, expected_earliest, earliest, latest));
    end else begin
      if (latest_match < seen_epoch)
        fail($sformatf("pair of edge %0d saw an older value than an earlier pair (epoch %0d after %0d)",
                       record.edge_index, latest_match, seen_epoch));
      if (earliest_match > seen_epoch)
        seen_epoch = earliest_match;
      if (record.frame_start)
        working_bin = epoch_history::epochs[earliest_match - epoch_history::base].state.temp_bin;
    end
    if (drv_line_start !== record.line_start || drv_frame_start !== record.frame_start)
      fail($sformatf("pair of edge %0d: syncs line %b frame %b, expected %b %b", record.edge_index,
                     drv_line_start, drv_frame_start, record.line_start, record.frame_start));
  endfunction

  // Outputs that leave at edge m are read before edge m+1, where the receiver samples them.
  always @(negedge pix_clk) begin
    if (!judging) begin
      // nothing is defined before the first reset
    end else if (!pix_rst_n) begin
      if (drv_valid !== 1'b0 || drv_line_start !== 1'b0 || drv_frame_start !== 1'b0 || drv_data !== '0)
        fail($sformatf("drive outputs not 0 in pixel reset: valid %b data %h", drv_valid, drv_data));
    end else if (presented.size() > 0 && presented[0].edge_index + 10 == dut_edge) begin
      pair_record record;
      record = presented.pop_front();
      if (drv_valid !== 1'b1) begin
        fail($sformatf("pair of edge %0d missing at edge %0d (drv_valid %b)", record.edge_index,
                       dut_edge + 1, drv_valid));
      end else begin
        compare_pair(record);
        output_valid_count++;
      end
      last_drive = drv_data;
    end else begin
      while (presented.size() > 0 && presented[0].edge_index + 10 < dut_edge) begin
        fail($sformatf("pair of edge %0d was never checked", presented[0].edge_index));
        void'(presented.pop_front());
      end
      if (drv_valid !== 1'b0)
        fail($sformatf("drv_valid %b at edge %0d with no pair due", drv_valid, dut_edge + 1));
      if (drv_line_start !== 1'b0 || drv_frame_start !== 1'b0)
        fail($sformatf("syncs %b %b while drv_valid is low", drv_line_start, drv_frame_start));
      if (drv_data !== last_drive)
        fail($sformatf("drv_data %h while drv_valid is low, expected the held %h", drv_data, last_drive));
      bench_log::checks++;
    end
  end

  // APB MONITOR
  int unsigned apb_edge = 0;
  int unsigned apb_quiet_until = 0;
  bit hold_bus_in_reset = 1'b0;

  always @(posedge apb_clk)
    apb_edge++;

  always @(posedge apb_rst_n)
    apb_quiet_until = apb_edge + 1;

  always @(negedge apb_rst_n)
    if (!hold_bus_in_reset)
      idle_bus();

  always @(negedge apb_clk) begin
    if (!(apb_psel && apb_penable && apb_pready === 1'b1))
      if (apb_prdata !== '0 || apb_pslverr !== 1'b0)
        fail($sformatf("PRDATA %h PSLVERR %b outside a completing cycle", apb_prdata, apb_pslverr));
    if (!apb_rst_n || apb_edge <= apb_quiet_until)
      if (apb_pready !== 1'b0)
        fail($sformatf("PREADY %b at edge %0d in or just after APB reset", apb_pready, apb_edge + 1));
    if (apb_rst_n && $isunknown(apb_pready))
      fail("PREADY unknown");
  end

  // WAIT STATES
  // A pixel-domain access with both clocks running, both resets released, the link up and
  // nothing else in flight takes 5 + floor((N-1) Tpix / Tapb) to 4 + ceil((N+B) Tpix / Tapb)
  // wait states. B counts the pix_clk edges at which a valid pair held the SRAM's address
  // rank over the whole transfer, which overstates the edges that the access waited for.
  localparam int SERVE_REGISTER = 5;       // pix_clk edges from the first sample to the acknowledge
  localparam int SERVE_TABLE_WRITE = 6;
  localparam int SERVE_TABLE_READ = 9;

  int unsigned disturbances = 0;
  bit link_known_up = 1'b0;
  bit staged_known = 1'b0;
  logic [2:0] staged_target;
  logic [7:0] staged_entry;
  int unsigned coef_busy_edges = 0;
  int unsigned interp_busy_edges = 0;
  logic [4:0] valid_history = '0;
  int wait_low_seen [10];
  int wait_high_seen [10];
  int wait_count [10];
  int busy_slot_accesses = 0;

  always @(negedge pix_rst_n or negedge apb_rst_n) begin
    disturbances++;
    link_known_up = 1'b0;
    staged_known = 1'b0;
  end

  always @(negedge pix_clock_running) begin
    disturbances++;
    link_known_up = 1'b0;
  end

  // Coefficient banks are busy at an edge that loads a valid pair into R0, interpolation
  // tables at one that loads it into R5.
  always @(posedge pix_clk) begin
    if (pix_valid === 1'b1)
      coef_busy_edges++;
    if (valid_history[4])
      interp_busy_edges++;
    valid_history = {valid_history[3:0], pix_valid === 1'b1};
  end

  function automatic bit is_table_write(logic [15:0] address, bit write);
    return write && address[15] && address[13:11] <= 3'd4;
  endfunction

  function automatic int serve_edges(logic [15:0] address, bit write, logic [3:0] strobe);
    int color;
    int index;
    color = address[7:6];
    index = address[5:2];
    if (write && strobe != 4'hF)
      return 0;
    if (address[15:2] == ADDR_TEMP_BIN[15:2])
      return SERVE_REGISTER;
    if (address[15:8] == 8'h01 && color < 3 && index >= 1 && index < SEGMENTS)
      return SERVE_REGISTER;
    if (address[15] && address[13:11] <= 3'd4) begin
      if (!write)
        return SERVE_TABLE_READ;
      if (address[2] && staged_known && staged_target == address[13:11] && staged_entry == address[10:3])
        return SERVE_TABLE_WRITE;
    end
    return 0;
  endfunction

  function automatic int unsigned busy_edges(logic [15:0] address);
    return (address[13:11] < 3'd2) ? coef_busy_edges : interp_busy_edges;
  endfunction

  bit watching = 1'b0;
  bit watch_write;
  logic [15:0] watch_address;
  int watch_serve;
  bit watch_settled;
  bit watch_link;
  int unsigned watch_disturbances;
  int unsigned watch_busy_start;
  int watch_waits;

  function automatic void finish_watch(bit error, logic [31:0] rdata);
    bit undisturbed;
    int busy;
    int low;
    int high;
    string message;
    undisturbed = watch_settled && watch_disturbances == disturbances && pix_rst_n && apb_rst_n;

    // staged half
    if (is_table_write(watch_address, watch_write)) begin
      staged_known = undisturbed && !error && !watch_address[2];
      staged_target = watch_address[13:11];
      staged_entry = watch_address[10:3];
    end

    // link state
    if (undisturbed && pix_clock_running && !watch_write && watch_address[15:2] == ADDR_STATUS[15:2] && !error)
      link_known_up = rdata[1:0] == 2'b00;
    if (watch_serve > 0 && error && watch_waits > 0)
      link_known_up = 1'b0;

    if (watch_serve == 0 || !watch_link || !undisturbed)
      return;
    busy = (watch_serve == SERVE_REGISTER) ? 0 : int'(busy_edges(watch_address) - watch_busy_start);
    low = 5 + $rtoi($floor(real'(watch_serve - 1) * pix_period / APB_PERIOD));
    high = 4 + $rtoi($ceil(real'(watch_serve + busy) * pix_period / APB_PERIOD));
    bench_log::checks++;
    if (busy == 0) begin
      if (wait_count[watch_serve] == 0 || watch_waits < wait_low_seen[watch_serve])
        wait_low_seen[watch_serve] = watch_waits;
      if (wait_count[watch_serve] == 0 || watch_waits > wait_high_seen[watch_serve])
        wait_high_seen[watch_serve] = watch_waits;
      wait_count[watch_serve]++;
    end else begin
      busy_slot_accesses++;
    end
    assert (watch_waits >= low && watch_waits <= high) else begin
      message = $sformatf("%s of %h: %0d wait states, bound %0d to %0d (%0d busy SRAM edges)",
                          watch_write ? "write" : "read", watch_address, watch_waits, low, high, busy);
      fail(message);
      $error("wait states out of bounds: %s", message);
    end
  endfunction

  always @(negedge apb_clk) begin
    if (apb_psel !== 1'b1) begin
      watching = 1'b0;
    end else if (apb_penable !== 1'b1) begin
      watching = 1'b1;
      watch_write = apb_pwrite;
      watch_address = apb_paddr;
      watch_serve = serve_edges(apb_paddr, apb_pwrite, apb_pstrb);
      watch_settled = pix_rst_n && apb_rst_n && pix_clock_running;
      watch_link = link_known_up;
      watch_disturbances = disturbances;
      watch_busy_start = busy_edges(apb_paddr);
      watch_waits = 0;
    end else if (watching) begin
      if (apb_pready === 1'b1) begin
        watching = 1'b0;
        finish_watch(apb_pslverr === 1'b1, apb_prdata);
      end else begin
        watch_waits++;
      end
    end
  end

  function automatic void report_wait_states();
    string kinds [3];
    int serves [3];
    kinds = '{"BP and TEMP_BIN", "table half 1 writes", "table reads"};
    serves = '{SERVE_REGISTER, SERVE_TABLE_WRITE, SERVE_TABLE_READ};
    foreach (serves[k])
      if (wait_count[serves[k]] > 0)
        $display("wait states of %s in a free slot: %0d to %0d over %0d accesses", kinds[k],
                 wait_low_seen[serves[k]], wait_high_seen[serves[k]], wait_count[serves[k]]);
    $display("table accesses checked with busy SRAM edges: %0d", busy_slot_accesses);
  endfunction

  // APB MASTER
  typedef struct {
    logic [31:0] rdata;
    bit          error;
    int          waits;
    bit          abandoned;
  } apb_result;

  realtime last_setup_time;
  realtime last_done_time;

  function automatic void idle_bus();
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = $urandom_range(1);
    apb_paddr = 16'($urandom);
    apb_pwdata = $urandom;
    apb_pstrb = 4'($urandom);
  endfunction

  // All transfers run in this one process, so that the simulator builds the master once.
  bit request_pending = 1'b0;
  bit request_write;
  logic [15:0] request_address;
  logic [31:0] request_wdata;
  logic [3:0] request_strobe;
  lgc_state request_next;
  apb_result request_result;

  task automatic apb_transfer(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                              input logic [3:0] strobe, output apb_result result,
                              input lgc_state next = null);
    wait (!request_pending);
    request_write = write;
    request_address = address;
    request_wdata = wdata;
    request_strobe = strobe;
    request_next = next;
    request_pending = 1'b1;
    wait (!request_pending);
    result = request_result;
  endtask

  initial forever begin
    wait (request_pending);
    serve_transfer(request_write, request_address, request_wdata, request_strobe, request_result, request_next);
    request_pending = 1'b0;
  end

  task automatic serve_transfer(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                                input logic [3:0] strobe, output apb_result result, input lgc_state next);
    int index;
    bit ready;
    result.rdata = '0;
    result.error = 1'b0;
    result.waits = 0;
    result.abandoned = 1'b0;
    index = -1;
    @(posedge apb_clk);
    if (!apb_rst_n) begin
      result.abandoned = 1'b1;
      return;
    end
    last_setup_time = $realtime;
    if (next != null)
      index = add_epoch(next, $realtime, FOREVER);
    #1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? wdata : $urandom;
    apb_pstrb = write ? strobe : 4'h0;
    @(posedge apb_clk);
    if (!apb_rst_n) begin
      result.abandoned = 1'b1;
    end else begin
      #1;
      apb_penable = 1'b1;
      forever begin
        @(negedge apb_clk);
        ready = apb_pready;
        result.rdata = apb_prdata;
        result.error = apb_pslverr;
        @(posedge apb_clk);
        if (!apb_rst_n) begin
          result.abandoned = 1'b1;
          break;
        end
        if (ready)
          break;
        result.waits++;
        if (result.waits > 3000) begin
          fail($sformatf("no response to %s of %h", write ? "write" : "read", address));
          result.abandoned = 1'b1;
          break;
        end
      end
    end
    last_done_time = $realtime;
    if (index >= 0)
      finish_epoch(index, result.error || result.abandoned);
    #1;
    if (apb_rst_n || !hold_bus_in_reset)
      idle_bus();
  endtask

  function automatic void expect_result(apb_result result, bit error, int waits, string what);
    bench_log::expect_result(result.abandoned, result.error, result.waits, error, waits, what);
  endfunction

  task automatic apb_read(input logic [15:0] address, output apb_result result);
    apb_transfer(1'b0, address, '0, 4'h0, result);
  endtask

  task automatic apb_write(input logic [15:0] address, input logic [31:0] data, output apb_result result,
                           input lgc_state next = null, input logic [3:0] strobe = 4'hF);
    apb_transfer(1'b1, address, data, strobe, result, next);
  endtask

  task automatic check_read(input logic [15:0] address, input logic [31:0] expected, input bit error,
                            input int waits, input string what);
    apb_result result;
    apb_read(address, result);
    expect_result(result, error, waits, what);
    if (!result.abandoned && result.rdata !== expected)
      fail($sformatf("%s: read %h from %h, expected %h", what, result.rdata, address, expected));
  endtask

  task automatic idle_apb(int cycles);
    repeat (cycles) @(posedge apb_clk);
  endtask

  task automatic idle_pix(int cycles);
    repeat (cycles) @(posedge pix_clk);
  endtask

  // REGISTER ACCESS
  task automatic read_status(output logic [31:0] status);
    apb_result result;
    apb_read(ADDR_STATUS, result);
    expect_result(result, 1'b0, 0, "STATUS read");
    status = result.rdata;
    if (status[31:3] !== '0)
      fail($sformatf("STATUS unused bits %h", status));
  endtask

  task automatic wait_link();
    logic [31:0] status;
    for (int n = 0; n < 400; n++) begin
      read_status(status);
      if (status[1:0] == 2'b00)
        return;
    end
    fail($sformatf("link not up after 400 STATUS reads (STATUS %h)", status));
  endtask

  task automatic table_write(input int table_index, input int entry, input logic [63:0] value,
                             input int lane = 0);
    apb_result result;
    lgc_state next;
    apb_write(table_address(lane, table_index, entry, 0), value[31:0], result);
    expect_result(result, 1'b0, 0, $sformatf("table %0d entry %0d half 0", table_index, entry));
    if ($urandom_range(3) == 0)
      idle_apb($urandom_range(3));
    next = latest_state().copy();
    next.write_entry(table_index, entry, value);
    apb_write(table_address(lane ^ 1, table_index, entry, 1), value[63:32], result, next);
    expect_result(result, 1'b0, WAIT_SOME, $sformatf("table %0d entry %0d half 1", table_index, entry));
  endtask

  task automatic read_entry(input int lane, input int table_index, input int entry,
                            output logic [63:0] value, output bit error);
    apb_result result;
    error = 1'b0;
    for (int half = 0; half < 2; half++) begin
      apb_read(table_address(lane, table_index, entry, half), result);
      expect_result(result, 1'b0, WAIT_SOME, $sformatf("read lane %0d table %0d entry %0d half %0d",
                                                         lane, table_index, entry, half));
      value[32*half +: 32] = result.rdata;
      error |= result.error | result.abandoned;
    end
  endtask

  task automatic check_entry(input int table_index, input int entry);
    logic [63:0] value;
    logic [63:0] expected;
    bit error;
    for (int lane = 0; lane < LANES; lane++) begin
      read_entry(lane, table_index, entry, value, error);
      expected = latest_state().table_word[lane][table_index][entry];
      if (!error && value !== expected)
        fail($sformatf("lane %0d table %0d entry %0d reads %h, expected %h", lane, table_index, entry,
                       value, expected));
    end
  endtask

  task automatic breakpoint_write(input int color, input int index, input logic [31:0] value);
    apb_result result;
    lgc_state next;
    next = latest_state().copy();
    next.write_breakpoint(color, index, value);
    apb_write(breakpoint_address(color, index), value, result, next);
    expect_result(result, 1'b0, WAIT_SOME, $sformatf("BP[%0d][%0d] write", color, index));
  endtask

  task automatic temp_bin_write(input logic [31:0] value);
    apb_result result;
    lgc_state next;
    next = latest_state().copy();
    next.temp_bin = value[3:0];
    apb_write(ADDR_TEMP_BIN, value, result, next);
    expect_result(result, 1'b0, WAIT_SOME, "TEMP_BIN write");
  endtask

  // Reads the entry of both lanes after an uncertain write and takes it as the model's value.
  task automatic settle_entry(input int table_index, input int entry, input logic [63:0] old_value,
                              input logic [63:0] new_value, input string what,
                              output logic [63:0] found);
    logic [63:0] value [LANES];
    bit error;
    lgc_state state;
    logic [63:0] mask;
    mask = table_mask(table_index);
    for (int lane = 0; lane < LANES; lane++)
      read_entry(lane, table_index, entry, value[lane], error);
    if (value[0] !== value[1])
      fail($sformatf("%s: lanes differ, %h and %h", what, value[0], value[1]));
    if (value[0] !== (old_value & mask) && value[0] !== (new_value & mask))
      fail($sformatf("%s: entry reads %h, neither old %h nor new %h", what, value[0], old_value & mask,
                     new_value & mask));
    found = value[0];
    state = latest_state().copy();
    state.write_entry(table_index, entry, value[0]);
    adopt_state(state);
  endtask

  // TABLE CONTENT
  class table_content;
    static function logic [63:0] bank_word(int bank, logic signed [11:0] k [9], bit garbage);
      logic [63:0] word;
      word = {$urandom, $urandom};
      if (!garbage)
        word = '0;
      if (bank == 0)
        for (int j = 0; j < 5; j++)
          word[12*j +: 12] = k[j];
      else
        for (int j = 5; j < 9; j++)
          word[12*(j-5) +: 12] = k[j];
      return word;
    endfunction

      static function void make_matrix(int style, output logic signed [11:0] k [9]);
      for (int o = 0; o < 3; o++)
        for (int i = 0; i < 3; i++) begin
          case (style)
            STYLE_NEAR_IDENTITY:
              k[3*o+i] = (o == i) ? 12'(1024 + $urandom_range(511) - 256) : 12'($urandom_range(255) - 128);
            STYLE_SEARCH:
              k[3*o+i] = (o == i) ? 12'sd1024 : ((i == (o + 1) % 3) ? 12'sd256 : 12'sd0);
            STYLE_MIN:
              k[3*o+i] = -12'sd2048;
            STYLE_MAX:
              k[3*o+i] = 12'sd2047;
            STYLE_NEGATIVE:
              k[3*o+i] = (o == i) ? 12'(1024 + $urandom_range(1023)) : 12'(-$urandom_range(2048, 512));
            default:
              k[3*o+i] = 12'($urandom);
          endcase
        end
    endfunction

      static function logic [63:0] interp_word(logic [11:0] duty, logic [13:0] luminance, logic [17:0] slope,
                                                logic [3:0] step, bit garbage);
      logic [63:0] word;
      word = garbage ? {$urandom, $urandom} : '0;
      word[47:0] = {step, slope, luminance, duty};
      return word;
    endfunction
  endclass

  task automatic load_band(int band_index, int style);
    logic signed [11:0] k [9];
    table_content::make_matrix(style, k);
    table_write(TABLE_BANK_A, band_index, table_content::bank_word(0, k, $urandom_range(1)));
    table_write(TABLE_BANK_B, band_index, table_content::bank_word(1, k, $urandom_range(1)));
  endtask

  task automatic load_bands(int low, int high, int style);
    for (int b = low; b <= high; b++)
      load_band(b, style);
  endtask

  function automatic logic [63:0] random_interp(int seg, bit wide);
    logic [13:0] luminance;
    if (wide)
      return {$urandom, $urandom};
    luminance = (seg == 0) ? 14'd0 : latest_state().breakpoint[0][seg];
    return table_content::interp_word(12'($urandom), 14'(luminance + $urandom_range(63)), 18'($urandom_range(12000)),
                       4'($urandom), $urandom_range(1));
  endfunction

  task automatic load_bin(int bin, bit wide);
    for (int c = 0; c < 3; c++)
      for (int seg = 0; seg < 16; seg++)
        table_write(TABLE_INTERP_RED + c, bin * 16 + seg, random_interp(seg, wide));
  endtask

  // Spreads the breakpoints over 0 to top, ascending, with some jitter.
  task automatic load_breakpoints(int top);
    int value;
    for (int c = 0; c < 3; c++)
      for (int i = 1; i < SEGMENTS; i++) begin
        value = i * top / SEGMENTS + $urandom_range(top / (4 * SEGMENTS) + 1);
        breakpoint_write(c, i, value > 16383 ? 16383 : value);
      end
  endtask

  task automatic drain();
    stream_mode = STREAM_OFF;
    directed.delete();
    idle_pix(16);
    if (presented.size() != 0)
      fail($sformatf("%0d pairs never left", presented.size()));
  endtask

  // RESETS
  // Each reset is held for exactly the minimum number of rising edges of the spec, and
  // changes 0.25 ns after an edge so that it never coincides with one.
  task automatic reset_pulse(bit pixel, bit apb);
    #($urandom_range(900, 100) / 1000.0);
    if (pixel)
      pix_rst_n = 1'b0;
    if (apb)
      apb_rst_n = 1'b0;
    fork
      begin
        if (pixel)
          repeat (4) @(posedge pix_clk);
      end
      begin
        repeat (4) @(posedge apb_clk);
      end
    join
    #0.25;
    if (pixel)
      pix_rst_n = 1'b1;
    if (apb)
      apb_rst_n = 1'b1;
  endtask

  task automatic bench_start();
    apb_result result;
    idle_bus();
    repeat (6) @(posedge apb_clk);
    #0.4;
    apb_rst_n = 1'b1;
    #($urandom_range(20000, 1000) / 1000.0);
    pix_rst_n = 1'b1;
    wait_link();
    check_read(ADDR_ID, id_value(SEGMENTS), 1'b0, 0, "ID");
  endtask

  // RUN: WORKLOAD
  task automatic measure_latency(output int latency);
    int unsigned sent;
    manual_pixels = 1'b1;
    @(negedge pix_clk);
    pix_valid = 1'b1;
    pix_frame_start = 1'b1;
    pix_line_start = 1'b1;
    pix_data = {random_pixel(band_low, band_high), random_pixel(band_low, band_high)};
    sent = dut_edge + 1;
    @(negedge pix_clk);
    pix_valid = 1'b0;
    pix_frame_start = 1'b0;
    pix_line_start = 1'b0;
    latency = -1;
    for (int n = 0; n < 40; n++) begin
      if (drv_valid === 1'b1) begin
        latency = dut_edge + 1 - sent;
        break;
      end
      @(negedge pix_clk);
    end
    manual_pixels = 1'b0;
    if (latency != 11)
      fail($sformatf("latency %0d cycles, expected 11", latency));
  endtask

  task automatic run_workload();
    int latency;
    longint unsigned count_start;
    int unsigned edge_start;
    real rate;
    band_low = 0;
    band_high = 255;
    load_breakpoints(16383);
    load_bands(0, 255, STYLE_NEAR_IDENTITY);
    load_bin(0, 1'b0);
    load_bin(6, 1'b0);
    temp_bin_write(6);
    idle_pix(4);
    measure_latency(latency);
    idle_pix(16);
    $display("FIGURE latency_cycles %0d", latency);

    line_length = 960;
    lines_per_frame = 3;
    stream_pairs = 0;
    stream_mode = STREAM_GAPLESS;
    idle_pix(100);
    count_start = output_valid_count;
    edge_start = dut_edge;
    idle_pix(12000);
    rate = 2.0 * real'(output_valid_count - count_start) / (real'(dut_edge - edge_start) * pix_period / 1000.0);
    $display("FIGURE mpixel_per_s %0.2f", rate);
    if (output_valid_count - count_start != longint'(dut_edge - edge_start))
      fail($sformatf("%0d pairs left in %0d cycles of a gapless stream", output_valid_count - count_start,
                     dut_edge - edge_start));
    drain();
  endtask

  // RUN: TABLES
  task automatic check_all_entries(int first_entry, int last_entry);
    for (int t = 0; t < TABLES; t++)
      for (int e = first_entry; e <= last_entry; e++)
        check_entry(t, e);
  endtask

  task automatic run_tables();
    load_breakpoints(2000);
    band_low = 0;
    band_high = 15;
    load_bands(0, 15, STYLE_NEAR_IDENTITY);
    load_bin(0, 1'b0);
    stream_mode = STREAM_SINGLE_GAPS;

    // upper half while pixels use the lower
    load_bands(128, 255, STYLE_NEAR_IDENTITY);
    for (int e = 128; e < 256; e++)
      for (int c = 0; c < 3; c++)
        table_write(TABLE_INTERP_RED + c, e, random_interp(e % 16, e % 3 == 0));
    check_all_entries(128, 255);
    check_all_entries(0, 15);

    // switch pixels to the upper half, then the lower half
    temp_bin_write(9);
    frame_request = 1'b1;
    band_low = 128;
    band_high = 255;
    idle_pix(30);
    load_bands(0, 127, STYLE_WIDE);
    for (int e = 0; e < 128; e++)
      for (int c = 0; c < 3; c++)
        table_write(TABLE_INTERP_RED + c, e, random_interp(e % 16, e % 2 == 0));
    check_all_entries(0, 127);
    drain();
  endtask

  // RUN: SEARCH
  function automatic logic [71:0] search_pair(int color, int target, int other_color, int other_target);
    logic [11:0] pixel [2][3];
    int wanted [2];
    int chosen [2];
    wanted[0] = target;
    wanted[1] = other_target;
    chosen[0] = color;
    chosen[1] = other_color;
    for (int lane = 0; lane < 2; lane++) begin
      for (int c = 0; c < 3; c++)
        pixel[lane][c] = 12'($urandom_range(4095));
      pixel[lane][chosen[lane]] = 12'(wanted[lane] / 4);
      pixel[lane][(chosen[lane] + 1) % 3] = 12'(wanted[lane] % 4);
    end
    return {pixel[1][2], pixel[1][1], pixel[1][0], pixel[0][2], pixel[0][1], pixel[0][0]};
  endfunction

  task automatic program_breakpoints(logic [13:0] values [3][MAX_SEGMENTS]);
    for (int c = 0; c < 3; c++)
      for (int i = 1; i < SEGMENTS; i++)
        breakpoint_write(c, i, {$urandom_range(1) ? 18'($urandom) : 18'h0, values[c][i]});
  endtask

  task automatic search_targets();
    int targets [$];
    logic [13:0] bp;
    logic [71:0] pair;
    targets = {0, 1, 16382, 16383};
    for (int c = 0; c < 3; c++)
      for (int i = 1; i < SEGMENTS; i++) begin
        bp = latest_state().breakpoint[c][i];
        for (int offset = -1; offset <= 1; offset++)
          if (int'(bp) + offset >= 0 && int'(bp) + offset <= 16383) begin
            pair = search_pair(c, int'(bp) + offset, (c + i) % 3, $urandom_range(16383));
            if (latest_state().lane_target(0, pair[35:0], c) != 14'(int'(bp) + offset))
              fail("search pair does not give its target");
            directed.push_back(pair);
          end
      end
    for (int c = 0; c < 3; c++)
      foreach (targets[n])
        directed.push_back(search_pair(c, targets[n], 2 - c, targets[n]));
    stream_mode = STREAM_RANDOM;
    valid_percent = 80;
    wait (directed.size() == 0);
    drain();
  endtask

  task automatic run_search();
    logic [13:0] set [3][MAX_SEGMENTS];
    logic [13:0] sweep [MAX_SEGMENTS];
    int sizes [3];
    int errors;
    int value;

    // model sweep at three sizes
    sizes = '{8, 12, 16};
    foreach (sizes[s]) begin
      errors = 0;
      for (int kind = 0; kind < 6; kind++)
        for (int repeat_index = 0; repeat_index < 20; repeat_index++) begin
          sweep[0] = 14'($urandom);
          for (int i = 1; i < MAX_SEGMENTS; i++)
            case (kind)
              0: sweep[i] = 14'(i * 16383 / sizes[s]);
              1: sweep[i] = 14'((sizes[s] - i) * 1000);
              2: sweep[i] = 14'($urandom);
              3: sweep[i] = 14'(4000 + $urandom_range(3) * 100);
              4: sweep[i] = (i % 2) ? 14'd0 : 14'd16383;
              default: sweep[i] = 14'd8191;
            endcase
          errors += search_sweep(sizes[s], sweep);
        end
      bench_log::checks++;
      if (errors != 0)
        fail($sformatf("model search sweep at %0d segments: %0d disagreements", sizes[s], errors));
      else
        $display("search sweep at %0d segments: 120 breakpoint sets agree", sizes[s]);
    end

    // tables that show the segment in the step field
    band_low = 0;
    band_high = 255;
    for (int b = 0; b < 256; b++)
      load_band(b, STYLE_SEARCH);
    for (int c = 0; c < 3; c++)
      for (int seg = 0; seg < 16; seg++)
        table_write(TABLE_INTERP_RED + c, seg, table_content::interp_word(12'($urandom), 14'($urandom), 18'($urandom_range(9000)),
                                                           4'(seg), 1'b1));

    // register map of the breakpoints
    breakpoint_write(1, 1, 32'hFFFF_FFFF);
    check_read(breakpoint_address(1, 1), 32'h0000_3FFF, 1'b0, WAIT_SOME, "BP upper bits");
    check_read(breakpoint_address(0, 0), 32'h0, 1'b1, 0, "BP index 0 unmapped");
    for (int i = SEGMENTS; i < 16; i++)
      check_read(breakpoint_address(2, i), 32'h0, 1'b1, 0, "BP index above SEGMENTS-1 unmapped");
    check_read(breakpoint_address(3, 1), 32'h0, 1'b1, 0, "BP color 3 unmapped");

    for (int kind = 0; kind < 7; kind++) begin
      for (int c = 0; c < 3; c++)
        for (int i = 1; i < SEGMENTS; i++) begin
          case (kind)
            0: value = i * 16383 / SEGMENTS;
            1: value = (SEGMENTS - i) * 1300;
            2: value = $urandom_range(16383);
            3: value = 5000 + $urandom_range(2) * 4;
            4: value = (i == 1) ? 0 : ((i == SEGMENTS - 1) ? 16383 : i * 1200 + c);
            5: value = (i % 3 == 0) ? 700 : 9000 - i * 300;
            default: value = 0;
          endcase
          set[c][i] = 14'(value);
        end
      program_breakpoints(set);
      for (int c = 0; c < 3; c++)
        check_read(breakpoint_address(c, SEGMENTS - 1), {18'h0, set[c][SEGMENTS - 1]}, 1'b0, WAIT_SOME,
                   "BP readback");
      search_targets();
    end
  endtask

  // RUN: EXTREMES
  task automatic run_extremes();
    logic [11:0] value [3];
    int choice;
    load_breakpoints(16383);
    breakpoint_write(0, 1, 0);
    breakpoint_write(2, SEGMENTS - 1, 16383);
    for (int b = 0; b < 256; b++) begin
      choice = (b < 8 || b > 247) ? b % 6 : $urandom_range(5);
      load_band(b, choice == 0 ? STYLE_NEAR_IDENTITY : choice);
    end
    for (int c = 0; c < 3; c++)
      for (int seg = 0; seg < 16; seg++) begin
        table_write(TABLE_INTERP_RED + c, seg, {$urandom, $urandom});
        case (seg % 4)
          0: table_write(TABLE_INTERP_RED + c, 240 + seg, table_content::interp_word(12'd4095, 14'd0, 18'h3FFFF, 4'hF, 1'b1));
          1: table_write(TABLE_INTERP_RED + c, 240 + seg, table_content::interp_word(12'd0, 14'd16383, 18'h3FFFF, 4'h0, 1'b1));
          2: table_write(TABLE_INTERP_RED + c, 240 + seg, table_content::interp_word(12'd2048, 14'd8192, 18'd4096, 4'h5, 1'b1));
          default: table_write(TABLE_INTERP_RED + c, 240 + seg, table_content::interp_word(12'd0, 14'd0, 18'd0, 4'hA, 1'b1));
        endcase
      end

    for (int bin_pass = 0; bin_pass < 2; bin_pass++) begin
      if (bin_pass == 1) begin
        temp_bin_write(32'hFFFF_FFFF);
        check_read(ADDR_TEMP_BIN, 32'h0000_000F, 1'b0, WAIT_SOME, "TEMP_BIN upper bits");
        frame_request = 1'b1;
      end
      for (int n = 0; n < 600; n++) begin
        for (int c = 0; c < 3; c++)
          case ($urandom_range(5))
            0: value[c] = 12'd0;
            1: value[c] = 12'd4095;
            2: value[c] = 12'($urandom_range(127));
            3: value[c] = 12'($urandom_range(4095, 3968));
            4: value[c] = 12'h800;
            default: value[c] = 12'($urandom);
          endcase
        if (n < 4)
          directed.push_back(n[0] ? {72{1'b1}} : 72'h0);
        else
          directed.push_back({value[0], value[2], value[1], value[2], value[1], value[0]});
      end
      stream_mode = STREAM_RANDOM;
      valid_percent = 90;
      wait (directed.size() == 0);
      drain();
    end
  endtask

  // RUN: REWRITE
  task automatic run_rewrite();
    int kind;
    int entry;
    logic [3:0] bin;
    logic signed [11:0] k [9];
    load_breakpoints(1400);
    band_low = 0;
    band_high = 15;
    load_bands(0, 15, STYLE_NEAR_IDENTITY);
    load_bin(0, 1'b0);
    load_bin(9, 1'b0);
    line_length = 24;
    gap_length = 1;
    lines_per_frame = 3;
    stream_mode = STREAM_LINES;
    idle_pix(40);
    for (int n = 0; n < 80; n++) begin
      kind = $urandom_range(4);
      bin = latest_state().temp_bin;
      case (kind)
        0: begin
          table_content::make_matrix(STYLE_NEAR_IDENTITY, k);
          table_write(TABLE_BANK_A, $urandom_range(15), table_content::bank_word(0, k, 1'b1));
        end
        1: begin
          table_content::make_matrix(STYLE_NEAR_IDENTITY, k);
          table_write(TABLE_BANK_B, $urandom_range(15), table_content::bank_word(1, k, 1'b1));
        end
        2: begin
          entry = {bin, 4'($urandom_range(SEGMENTS - 1))};
          table_write(TABLE_INTERP_RED + $urandom_range(2), entry, random_interp(entry % 16, 1'b0));
        end
        3: breakpoint_write($urandom_range(2), $urandom_range(SEGMENTS - 1, 1), $urandom_range(1400));
        default: temp_bin_write(bin == 0 ? 9 : 0);
      endcase
      idle_pix($urandom_range(30));
    end
    drain();
    $display("rewrite: %0d pairs checked, %0d of them inside a write window", pairs_checked, pairs_ambiguous);
  endtask

  // RUN: STAGING
  task automatic run_staging();
    apb_result result;
    logic [63:0] value;
    logic [63:0] other;
    logic [31:0] status;
    lgc_state next;
    band_low = 0;
    band_high = 15;
    load_breakpoints(1400);
    load_bands(0, 15, STYLE_NEAR_IDENTITY);
    load_bin(0, 1'b0);
    for (int e = 100; e <= 110; e++) begin
      table_write(TABLE_BANK_A, e, {$urandom, $urandom});
      table_write(TABLE_BANK_B, e, {$urandom, $urandom});
    end
    table_write(TABLE_INTERP_RED, 50, {$urandom, $urandom});
    table_write(TABLE_INTERP_RED + 2, 50, {$urandom, $urandom});
    table_write(TABLE_INTERP_RED + 2, 210, {$urandom, $urandom});
    stream_mode = STREAM_RANDOM;
    valid_percent = 60;

    // register map
    check_read(ADDR_ID, id_value(SEGMENTS), 1'b0, 0, "ID");
    check_read(16'h0008, 32'h0, 1'b1, 0, "unmapped 0x0008");
    check_read(16'h0014, 32'h0, 1'b1, 0, "unmapped 0x0014");
    check_read(16'h00FC, 32'h0, 1'b1, 0, "unmapped 0x00FC");
    check_read(16'h4000, 32'h0, 1'b1, 0, "unmapped 0x4000");
    check_read(table_address(0, 5, 3, 0), 32'h0, 1'b1, 0, "table 5 unmapped");
    check_read(table_address(1, 7, 255, 1), 32'h0, 1'b1, 0, "table 7 unmapped");
    check_read(ADDR_ID | 16'h3, id_value(SEGMENTS), 1'b0, 0, "ID with address bits 1:0 set");
    apb_write(16'h0008, 32'h1234_5678, result);
    expect_result(result, 1'b1, 0, "write to unmapped 0x0008");
    read_status(status);
    if (status !== 32'h0)
      fail($sformatf("STATUS %h when idle", status));

    // whole entry with both halves
    table_write(TABLE_BANK_A, 100, 64'h0123_4567_89AB_CDEF);
    check_entry(TABLE_BANK_A, 100);
    table_write(TABLE_INTERP_RED + 1, 200, 64'hFFFF_FFFF_FFFF_FFFF);
    check_entry(TABLE_INTERP_RED + 1, 200);
    table_write(TABLE_BANK_B, 201, 64'hA5A5_5A5A_0F0F_F0F0, 1);
    check_entry(TABLE_BANK_B, 201);

    // half 1 with nothing staged
    apb_write(table_address(0, TABLE_BANK_A, 101, 1), 32'hDEAD_BEEF, result);
    expect_result(result, 1'b1, 0, "half 1 without half 0");
    check_entry(TABLE_BANK_A, 101);

    // STAGED flag and a second half 0 that replaces the first
    apb_write(table_address(0, TABLE_BANK_A, 102, 0), 32'h1111_1111, result);
    expect_result(result, 1'b0, 0, "half 0");
    read_status(status);
    if (status[2] !== 1'b1)
      fail("STAGED not set after half 0");
    apb_write(table_address(1, TABLE_BANK_A, 102, 0), 32'h2222_2222, result);
    expect_result(result, 1'b0, 0, "second half 0");
    check_entry(TABLE_BANK_A, 100);
    next = latest_state().copy();
    next.write_entry(TABLE_BANK_A, 102, 64'h3333_3333_2222_2222);
    apb_write(table_address(0, TABLE_BANK_A, 102, 1), 32'h3333_3333, result, next);
    expect_result(result, 1'b0, WAIT_SOME, "half 1 after a replaced half 0 and a read");
    read_status(status);
    if (status[2] !== 1'b0)
      fail("STAGED still set after half 1");
    check_entry(TABLE_BANK_A, 102);

    // every half 1 clears the staged flag
    apb_write(table_address(0, TABLE_BANK_A, 102, 1), 32'h4444_4444, result);
    expect_result(result, 1'b1, 0, "second half 1");
    check_entry(TABLE_BANK_A, 102);

    // half 1 of another entry or table
    apb_write(table_address(0, TABLE_BANK_B, 103, 0), 32'h5555_5555, result);
    expect_result(result, 1'b0, 0, "half 0 of bank B entry 103");
    apb_write(table_address(0, TABLE_BANK_B, 104, 1), 32'h6666_6666, result);
    expect_result(result, 1'b1, 0, "half 1 of another entry");
    apb_write(table_address(0, TABLE_BANK_B, 103, 1), 32'h7777_7777, result);
    expect_result(result, 1'b1, 0, "half 1 after a refused half 1");
    check_entry(TABLE_BANK_B, 103);
    check_entry(TABLE_BANK_B, 104);
    apb_write(table_address(0, TABLE_INTERP_RED, 50, 0), 32'h5555_5555, result);
    expect_result(result, 1'b0, 0, "half 0 of interp red entry 50");
    apb_write(table_address(0, TABLE_INTERP_RED + 2, 50, 1), 32'h6666_6666, result);
    expect_result(result, 1'b1, 0, "half 1 of another table");
    check_entry(TABLE_INTERP_RED, 50);
    check_entry(TABLE_INTERP_RED + 2, 50);

    // strobes
    apb_write(table_address(0, TABLE_BANK_A, 105, 0), 32'h8888_8888, result);
    expect_result(result, 1'b0, 0, "half 0 before a refused half 0");
    apb_write(table_address(0, TABLE_BANK_A, 105, 0), 32'h9999_9999, result, null, 4'b0111);
    expect_result(result, 1'b1, 0, "half 0 with a strobe low");
    read_status(status);
    if (status[2] !== 1'b0)
      fail("STAGED still set after a refused half 0");
    apb_write(table_address(0, TABLE_BANK_A, 105, 1), 32'hAAAA_AAAA, result);
    expect_result(result, 1'b1, 0, "half 1 after a refused half 0");
    check_entry(TABLE_BANK_A, 105);
    apb_write(table_address(0, TABLE_BANK_A, 106, 0), 32'hBBBB_BBBB, result);
    expect_result(result, 1'b0, 0, "half 0");
    apb_write(table_address(0, TABLE_BANK_A, 106, 1), 32'hCCCC_CCCC, result, null, 4'b1110);
    expect_result(result, 1'b1, 0, "half 1 with a strobe low");
    apb_write(table_address(0, TABLE_BANK_A, 106, 1), 32'hCCCC_CCCC, result);
    expect_result(result, 1'b1, 0, "half 1 after a half 1 with a strobe low");
    check_entry(TABLE_BANK_A, 106);
    for (int s = 0; s < 4; s++) begin
      apb_write(breakpoint_address(0, 2), 32'h0000_0123, result, null, 4'hF ^ (4'h1 << s));
      expect_result(result, 1'b1, 0, "BP write with a strobe low");
      apb_write(ADDR_TEMP_BIN, 32'h0000_0007, result, null, 4'hF ^ (4'h1 << s));
      expect_result(result, 1'b1, 0, "TEMP_BIN write with a strobe low");
    end
    check_read(breakpoint_address(0, 2), {18'h0, latest_state().breakpoint[0][2]}, 1'b0, WAIT_SOME, "BP kept");
    check_read(ADDR_TEMP_BIN, {28'h0, latest_state().temp_bin}, 1'b0, WAIT_SOME, "TEMP_BIN kept");

    // half 0, pixel reset, half 1
    value = {$urandom, $urandom};
    apb_write(table_address(0, TABLE_BANK_B, 107, 0), value[31:0], result);
    expect_result(result, 1'b0, 0, "half 0 before a pixel reset");
    reset_pulse(1'b1, 1'b0);
    wait_link();
    read_status(status);
    if (status[2] !== 1'b0)
      fail("STAGED still set after a pixel reset");
    apb_write(table_address(0, TABLE_BANK_B, 107, 1), value[63:32], result);
    expect_result(result, 1'b1, 0, "half 1 after a pixel reset");
    check_entry(TABLE_BANK_B, 107);
    load_breakpoints(1400);

    // half 0 refused in pixel reset
    apb_write(table_address(0, TABLE_BANK_B, 108, 0), value[31:0], result);
    expect_result(result, 1'b0, 0, "half 0 before a refused half 0");
    pix_rst_n = 1'b0;
    do
      read_status(status);
    while (status[0] !== 1'b1);
    apb_write(table_address(0, TABLE_BANK_B, 108, 0), value[31:0], result);
    expect_result(result, 1'b1, 0, "half 0 in pixel reset");
    idle_pix(3);
    #0.3;
    pix_rst_n = 1'b1;
    wait_link();
    apb_write(table_address(0, TABLE_BANK_B, 108, 1), value[63:32], result);
    expect_result(result, 1'b1, 0, "half 1 after a half 0 refused in pixel reset");
    check_entry(TABLE_BANK_B, 108);

    // half 0, APB reset, half 1
    apb_write(table_address(0, TABLE_BANK_B, 109, 0), value[31:0], result);
    expect_result(result, 1'b0, 0, "half 0 before an APB reset");
    reset_pulse(1'b0, 1'b1);
    wait_link();
    apb_write(table_address(0, TABLE_BANK_B, 109, 1), value[63:32], result);
    expect_result(result, 1'b1, 0, "half 1 after an APB reset");
    check_entry(TABLE_BANK_B, 109);

    // a read between the halves leaves the staged half
    other = {$urandom, $urandom};
    apb_write(table_address(0, TABLE_INTERP_RED + 2, 210, 0), other[31:0], result);
    expect_result(result, 1'b0, 0, "half 0 before a read");
    check_entry(TABLE_INTERP_RED + 2, 210);
    check_read(ADDR_ID, id_value(SEGMENTS), 1'b0, 0, "ID between halves");
    next = latest_state().copy();
    next.write_entry(TABLE_INTERP_RED + 2, 210, other);
    apb_write(table_address(1, TABLE_INTERP_RED + 2, 210, 1), other[63:32], result, next);
    expect_result(result, 1'b0, WAIT_SOME, "half 1 after reads");
    check_entry(TABLE_INTERP_RED + 2, 210);
    drain();
  endtask

  // RUN: RESETS
  int sweep_pix_cycles = 40;

  // Starts a pixel-domain transfer and asserts the resets after a given number of pixel cycles
  // from the setup edge (negative: before it).
  task automatic reset_during(input int kind, input int delay_cycles, input bit pixel, input bit apb,
                              input int entry);
    apb_result result;
    logic [63:0] old_value;
    logic [63:0] new_value;
    logic [63:0] found;
    logic [13:0] old_breakpoint;
    logic [31:0] new_breakpoint;
    int table_index;
    lgc_state next;
    table_index = (kind == 0) ? TABLE_BANK_A : TABLE_INTERP_RED + 2;
    old_value = latest_state().table_word[0][table_index][entry];
    new_value = {$urandom, $urandom};
    old_breakpoint = latest_state().breakpoint[1][SEGMENTS - 1];
    new_breakpoint = 32'($urandom_range(16383, 15000));
    if (kind < 2) begin
      apb_write(table_address(0, table_index, entry, 0), new_value[31:0], result);
      expect_result(result, 1'b0, 0, "half 0 before a reset");
    end
    next = latest_state().copy();
    if (kind < 2)
      next.write_entry(table_index, entry, new_value);
    else if (kind == 2)
      next.write_breakpoint(1, SEGMENTS - 1, new_breakpoint);
    fork
      begin
        idle_apb(2);
        if (kind < 2)
          apb_write(table_address(0, table_index, entry, 1), new_value[63:32], result, next);
        else if (kind == 2)
          apb_write(breakpoint_address(1, SEGMENTS - 1), new_breakpoint, result, next);
        else
          apb_read(breakpoint_address(1, SEGMENTS - 1), result);
      end
      begin
        @(posedge apb_clk);
        #(2.0 * APB_PERIOD + pix_period * delay_cycles + 0.5);
        reset_pulse(pixel, apb);
      end
    join
    if (!result.abandoned && kind == 3 && !result.error && result.rdata !== {18'h0, old_breakpoint})
      fail($sformatf("BP read across a reset returned %h, expected %h", result.rdata, old_breakpoint));
    wait_link();
    if (kind < 2) begin
      settle_entry(table_index, entry, old_value, new_value,
                   $sformatf("reset %0d%0d at %0d cycles of a table %0d write", pixel, apb, delay_cycles,
                             table_index), found);
      if (!result.abandoned && !result.error && found !== (new_value & table_mask(table_index)))
        fail($sformatf("write completed with OKAY before a reset but entry reads %h", found));
    end else begin
      apb_read(breakpoint_address(1, SEGMENTS - 1), result);
      expect_result(result, 1'b0, WAIT_SOME, "BP read after a reset");
      if (pixel && result.rdata !== 32'h0)
        fail($sformatf("BP reads %h after a pixel reset at %0d cycles of a crossing transfer", result.rdata,
                       delay_cycles));
      if (!pixel && kind == 2 && result.rdata !== {18'h0, old_breakpoint} && result.rdata !== new_breakpoint)
        fail($sformatf("BP reads %h after an APB reset, neither old %h nor new %h", result.rdata,
                       old_breakpoint, new_breakpoint));
      if (!pixel && kind == 3 && result.rdata !== {18'h0, old_breakpoint})
        fail($sformatf("BP reads %h after an APB reset during a read, expected %h", result.rdata,
                       old_breakpoint));
      next = latest_state().copy();
      next.write_breakpoint(1, SEGMENTS - 1, result.rdata);
      adopt_state(next);
    end
  endtask

  // Gapless stream with one forced gap: the resets fall one cycle before the free edge that
  // a waiting write would take.
  task automatic reset_before_free_edge(input int table_index, input int entry, input bit pixel,
                                        input bit apb, input real offset);
    apb_result result;
    logic [63:0] old_value;
    logic [63:0] new_value;
    logic [63:0] found;
    lgc_state next;
    int unsigned free_edge;
    old_value = latest_state().table_word[0][table_index][entry];
    new_value = {$urandom, $urandom};
    apb_write(table_address(0, table_index, entry, 0), new_value[31:0], result);
    expect_result(result, 1'b0, 0, "half 0 before a waiting write");
    stream_mode = STREAM_GAPLESS;
    next = latest_state().copy();
    next.write_entry(table_index, entry, new_value);
    fork
      apb_write(table_address(0, table_index, entry, 1), new_value[63:32], result, next);
      begin
        idle_pix(30);
        force_gap_edge = dut_edge + 3;
        free_edge = force_gap_edge + ((table_index < 2) ? 1 : 6);
        wait (dut_edge == free_edge - 1);
        #(offset);
        reset_pulse(pixel, apb);
      end
    join
    stream_mode = STREAM_RANDOM;
    if (pixel && !result.abandoned && !result.error)
      fail("write waiting for a free edge ended with OKAY across a pixel reset");
    wait_link();
    settle_entry(table_index, entry, old_value, new_value,
                 $sformatf("reset %0d%0d one cycle before the free edge, table %0d", pixel, apb, table_index),
                 found);
  endtask

  task automatic run_resets();
    apb_result result;
    logic [63:0] old_value;
    logic [63:0] new_value;
    logic [63:0] found;
    lgc_state next;
    band_low = 0;
    band_high = 15;
    load_breakpoints(1400);
    load_bands(0, 15, STYLE_NEAR_IDENTITY);
    load_bin(0, 1'b0);
    load_bin(3, 1'b0);
    temp_bin_write(3);
    table_write(TABLE_BANK_A, 200, {$urandom, $urandom});
    table_write(TABLE_INTERP_RED + 2, 250, {$urandom, $urandom});
    table_write(TABLE_BANK_B, 201, {$urandom, $urandom});

    // each reset alone and both in mid-traffic
    stream_mode = STREAM_RANDOM;
    valid_percent = 85;
    frame_request = 1'b1;
    for (int kind = 0; kind < 3; kind++) begin
      idle_pix(50 + $urandom_range(20));
      reset_pulse(kind != 1, kind != 0);
      idle_pix(20);
      wait_link();
      check_entry(TABLE_BANK_A, 3);
      check_entry(TABLE_INTERP_RED, 3 * 16 + 2);
      if (kind != 1) begin
        check_read(ADDR_TEMP_BIN, 32'h0, 1'b0, WAIT_SOME, "TEMP_BIN after a pixel reset");
        check_read(breakpoint_address(2, 1), 32'h0, 1'b0, WAIT_SOME, "BP after a pixel reset");
        idle_pix(40);
        load_breakpoints(1400);
        temp_bin_write(3);
        frame_request = 1'b1;
      end
      idle_pix(40);
    end

    // resets in every cycle of a table write, a breakpoint write and a breakpoint read
    for (int kind = 0; kind < 4; kind++) begin
      stream_mode = (kind < 2) ? STREAM_RANDOM : STREAM_OFF;
      valid_percent = 60;
      for (int who = 0; who < 3; who++)
        for (int delay = -3; delay < sweep_pix_cycles; delay++)
          reset_during(kind, delay, who != 1, who != 0, (kind == 0) ? 200 : 250);
    end

    // one cycle before the free edge
    for (int who = 0; who < 2; who++)
      for (int table_pick = 0; table_pick < 2; table_pick++)
        for (int o = 0; o < 3; o++)
          reset_before_free_edge(table_pick ? TABLE_INTERP_RED + 2 : TABLE_BANK_A,
                                 table_pick ? 250 : 200, who == 0, who == 1, 0.3 + o * pix_period / 3.0);

    // pixel reset while a write waits for a free edge
    stream_mode = STREAM_GAPLESS;
    old_value = latest_state().table_word[0][TABLE_BANK_B][201];
    new_value = {$urandom, $urandom};
    apb_write(table_address(0, TABLE_BANK_B, 201, 0), new_value[31:0], result);
    expect_result(result, 1'b0, 0, "half 0 before a waiting write");
    next = latest_state().copy();
    next.write_entry(TABLE_BANK_B, 201, new_value);
    fork
      apb_write(table_address(0, TABLE_BANK_B, 201, 1), new_value[63:32], result, next);
      begin
        idle_pix(60);
        reset_pulse(1'b1, 1'b0);
      end
    join
    expect_result(result, 1'b1, WAIT_ANY, "write waiting for a free edge across a pixel reset");
    stream_mode = STREAM_RANDOM;
    wait_link();
    settle_entry(TABLE_BANK_B, 201, old_value, old_value, "pixel reset while a write waits", found);
    drain();
  endtask

  // RUN: RESET_START
  task automatic random_start();
    apb_result result;
    stream_mode = $urandom_range(1) ? STREAM_RANDOM : STREAM_GAPLESS;
    valid_percent = $urandom_range(100, 30);
    idle_pix($urandom_range(40, 5));
  endtask

  task automatic first_apb_access(bit pixel_domain, bit hold_through_reset);
    apb_result result;
    int unsigned release_edge;
    int waits;
    logic [31:0] expected;
    expected = pixel_domain ? {18'h0, latest_state().breakpoint[0][1]} : id_value(SEGMENTS);
    wait (apb_rst_n === 1'b0);
    if (hold_through_reset) begin
      @(posedge apb_clk);
      @(posedge apb_clk);
      #1;
      apb_psel = 1'b1;
      apb_pwrite = 1'b0;
      apb_pstrb = 4'h0;
      apb_paddr = pixel_domain ? breakpoint_address(0, 1) : ADDR_ID;
      @(posedge apb_clk);
      #1;
      apb_penable = 1'b1;
      wait (apb_rst_n === 1'b1);
      // The monitor notes the release edge on the same change, so let it run first.
      #0;
    end else begin
      wait (apb_rst_n === 1'b1);
      @(posedge apb_clk);
      #1;
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = 1'b0;
      apb_pstrb = 4'h0;
      apb_paddr = pixel_domain ? breakpoint_address(0, 1) : ADDR_ID;
      @(posedge apb_clk);
      #1;
      apb_penable = 1'b1;
    end
    release_edge = apb_quiet_until;
    waits = 0;
    forever begin
      @(negedge apb_clk);
      if (apb_pready === 1'b1)
        break;
      waits++;
      if (waits > 3000)
        break;
    end
    bench_log::checks++;
    if (!pixel_domain && apb_edge + 1 != release_edge + 2)
      fail($sformatf("ID read after APB reset completed at edge b+%0d, expected b+2 (%s, PSLVERR %b, data %h)",
                     int'(apb_edge + 1) - int'(release_edge),
                     hold_through_reset ? "access phase held through the reset" : "setup at b+1",
                     apb_pslverr, apb_prdata));
    if (apb_pslverr !== 1'b0 || apb_prdata !== expected)
      fail($sformatf("first access after APB reset: PSLVERR %b data %h, expected %h", apb_pslverr,
                     apb_prdata, expected));
    @(posedge apb_clk);
    #1;
    idle_bus();
  endtask

  // No access other than the bench's own may reach the pixel domain across a reset.
  task automatic check_registers(input string what);
    check_read(ADDR_TEMP_BIN, {28'h0, latest_state().temp_bin}, 1'b0, WAIT_SOME, {"TEMP_BIN ", what});
    for (int c = 0; c < 3; c++)
      for (int i = 1; i < SEGMENTS; i++)
        check_read(breakpoint_address(c, i), {18'h0, latest_state().breakpoint[c][i]}, 1'b0, WAIT_SOME,
                   $sformatf("BP[%0d][%0d] %s", c, i, what));
  endtask

  task automatic run_reset_start();
    logic [31:0] status;
    apb_result result;
    band_low = 0;
    band_high = 15;
    load_breakpoints(1400);
    load_bands(0, 15, STYLE_NEAR_IDENTITY);
    load_bin(0, 1'b0);
    for (int round = 0; round < 4; round++)
      for (int kind = 0; kind < 3; kind++) begin
        random_start();
        if (kind == 0) begin
          // pixel reset alone: pairs at a and a+1 are dropped, the next is accepted
          stream_mode = STREAM_GAPLESS;
          fork
            begin
              lgc_state next;
              logic [31:0] value;
              value = $urandom_range(1400);
              next = latest_state().copy();
              next.write_breakpoint(0, 3, value);
              apb_write(breakpoint_address(0, 3), value, result, next);
            end
            begin
              idle_apb($urandom_range(3));
              reset_pulse(1'b1, 1'b0);
            end
          join
          do begin
            apb_read(ADDR_STATUS, result);
            expect_result(result, 1'b0, 0, "STATUS");
            if (result.rdata[0])
              check_read(breakpoint_address(0, 1), 32'h0, 1'b1, 0, "BP read while PIX_RESET is set");
          end while (result.rdata[0] !== 1'b0);
          check_read(breakpoint_address(0, 1), 32'h0, 1'b0, WAIT_SOME, "first BP read after a pixel reset");
          check_registers("after a pixel reset");
          load_breakpoints(1400);
        end else begin
          // APB reset alone or both together
          fork
            begin
              if (round % 2 == 0)
                apb_write(breakpoint_address(0, 1), 32'(latest_state().breakpoint[0][1]), result);
            end
            begin
              idle_apb($urandom_range(2));
              hold_bus_in_reset = round >= 2;
              reset_pulse(kind == 2, 1'b1);
            end
            first_apb_access(1'b0, round >= 2);
          join
          hold_bus_in_reset = 1'b0;
          wait_link();
          check_registers(kind == 2 ? "after both resets" : "after an APB reset");
          if (kind == 2)
            load_breakpoints(1400);
          hold_bus_in_reset = round % 2 == 1;
          fork
            begin
              idle_apb(1);
              reset_pulse(1'b0, 1'b1);
            end
            first_apb_access(1'b1, round % 2 == 1);
          join
          hold_bus_in_reset = 1'b0;
          read_status(status);
          if (status[1:0] !== 2'b00)
            fail($sformatf("STATUS %h after the first access", status));
        end
      end
    drain();
  endtask

  // RUN: STOPPED
  task automatic run_stopped();
    apb_result result;
    logic [31:0] status;
    logic [63:0] old_value;
    logic [63:0] new_value;
    logic [63:0] found;
    logic [31:0] old_breakpoint;
    bit staged_ok;
    lgc_state next;
    band_low = 0;
    band_high = 15;
    load_breakpoints(1400);
    load_bands(0, 15, STYLE_NEAR_IDENTITY);
    load_bin(0, 1'b0);
    table_write(TABLE_BANK_A, 150, {$urandom, $urandom});

    // pixel clock stopped, pixel reset high
    check_read(breakpoint_address(2, 2), {18'h0, latest_state().breakpoint[2][2]}, 1'b0, WAIT_SOME, "BP read");
    pix_clock_running = 1'b0;
    idle_apb(3);
    old_breakpoint = {18'h0, latest_state().breakpoint[2][2]};
    apb_write(breakpoint_address(2, 2), 32'd77, result);
    expect_result(result, 1'b1, TIMEOUT_WAITS, "BP write with pix_clk stopped");
    read_status(status);
    if (status[1] !== 1'b1)
      fail("LINK_DOWN not set after a timeout");
    check_read(breakpoint_address(2, 3), 32'h0, 1'b1, 0, "BP read while LINK_DOWN after a timeout");
    check_read(ADDR_ID, id_value(SEGMENTS), 1'b0, 0, "ID while LINK_DOWN");
    pix_clock_running = 1'b1;
    wait_link();
    apb_read(breakpoint_address(2, 2), result);
    expect_result(result, 1'b0, WAIT_SOME, "BP read after the clock restarts");
    if (result.rdata !== old_breakpoint && result.rdata !== 32'd77)
      fail($sformatf("timed-out BP write: reads %h, neither %h nor 77", result.rdata, old_breakpoint));
    next = latest_state().copy();
    next.write_breakpoint(2, 2, result.rdata);
    adopt_state(next);

    // pixel clock stopped after a completed access, then an APB reset alone
    check_entry(TABLE_BANK_A, 150);
    old_value = latest_state().table_word[0][TABLE_BANK_A][150];
    pix_clock_running = 1'b0;
    idle_apb(2);
    reset_pulse(1'b0, 1'b1);
    apb_write(table_address(0, TABLE_BANK_A, 150, 0), $urandom, result);
    if (result.error)
      $display("half 0 refused while the link is down after an APB reset, %0d waits", result.waits);
    staged_ok = !result.error;
    apb_write(table_address(0, TABLE_BANK_A, 150, 1), $urandom, result);
    expect_result(result, 1'b1, staged_ok ? TIMEOUT_WAITS : WAIT_ANY,
                  "table write with pix_clk stopped after an APB reset");
    idle_apb(20);
    pix_clock_running = 1'b1;
    wait_link();
    idle_pix(50);
    check_entry(TABLE_BANK_A, 150);

    // half 1 waits for the link, and the clock restarts within the timeout
    // The request leaves only when the link comes up, long after the first access cycle.
    new_value = {$urandom, $urandom};
    pix_clock_running = 1'b0;
    idle_apb(2);
    reset_pulse(1'b0, 1'b1);
    apb_write(table_address(0, TABLE_INTERP_RED + 1, 151, 0), new_value[31:0], result);
    expect_result(result, 1'b0, 0, "half 0 while the link waits for pix_clk");
    read_status(status);
    if (status[2:0] !== 3'b110)
      fail($sformatf("STATUS %h with a staged half and the link down, expected 6", status));
    next = latest_state().copy();
    next.write_entry(TABLE_INTERP_RED + 1, 151, new_value);
    fork
      apb_write(table_address(1, TABLE_INTERP_RED + 1, 151, 1), new_value[63:32], result, next);
      begin
        idle_apb($urandom_range(200, 40));
        pix_clock_running = 1'b1;
      end
    join
    expect_result(result, 1'b0, WAIT_SOME, "half 1 that waited for the link");
    read_status(status);
    if (status[2:0] !== 3'b000)
      fail($sformatf("STATUS %h after a half 1 that waited for the link", status));
    check_entry(TABLE_INTERP_RED + 1, 151);

    // pixel reset held low
    pix_rst_n = 1'b0;
    idle_pix(5);
    do
      read_status(status);
    while (status[0] !== 1'b1);
    apb_write(breakpoint_address(0, 4), 32'd5, result);
    expect_result(result, 1'b1, 0, "BP write in pixel reset");
    check_read(breakpoint_address(0, 4), 32'h0, 1'b1, 0, "BP read in pixel reset");
    apb_write(ADDR_TEMP_BIN, 32'd5, result);
    expect_result(result, 1'b1, 0, "TEMP_BIN write in pixel reset");
    apb_write(table_address(0, TABLE_BANK_A, 150, 0), 32'd5, result);
    expect_result(result, 1'b1, 0, "half 0 in pixel reset");
    apb_write(table_address(0, TABLE_BANK_A, 150, 1), 32'd5, result);
    expect_result(result, 1'b1, 0, "half 1 in pixel reset");
    check_read(table_address(1, TABLE_BANK_A, 150, 0), 32'h0, 1'b1, 0, "table read in pixel reset");
    check_read(ADDR_ID, id_value(SEGMENTS), 1'b0, 0, "ID in pixel reset");
    idle_pix(3);
    #0.3;
    pix_rst_n = 1'b1;
    wait_link();
    check_entry(TABLE_BANK_A, 150);
    check_read(breakpoint_address(0, 4), 32'h0, 1'b0, WAIT_SOME, "BP after a pixel reset");
    check_read(ADDR_TEMP_BIN, 32'h0, 1'b0, WAIT_SOME, "TEMP_BIN after a pixel reset");
    load_breakpoints(1400);

    // gapless stream: breakpoints and bin are served, tables time out
    stream_mode = STREAM_GAPLESS;
    line_length = 64;
    idle_pix(20);
    breakpoint_write(1, 5, 700);
    temp_bin_write(0);
    check_read(breakpoint_address(1, 5), 32'd700, 1'b0, WAIT_SOME, "BP read in a gapless stream");
    old_value = latest_state().table_word[0][TABLE_BANK_A][150];
    apb_write(table_address(0, TABLE_BANK_A, 150, 0), 32'h1234_5678, result);
    expect_result(result, 1'b0, 0, "half 0 in a gapless stream");
    apb_write(table_address(0, TABLE_BANK_A, 150, 1), 32'h9ABC_DEF0, result);
    expect_result(result, 1'b1, TIMEOUT_WAITS, "table write in a gapless stream");
    check_read(breakpoint_address(1, 5), 32'h0, 1'b1, 0, "BP read while a table write is outstanding");
    check_read(table_address(0, TABLE_BANK_A, 150, 0), 32'h0, 1'b1, 0, "table read while LINK_DOWN");
    stream_mode = STREAM_RANDOM;
    wait_link();
    settle_entry(TABLE_BANK_A, 150, old_value, 64'h9ABC_DEF0_1234_5678, "table write that timed out", found);
    stream_mode = STREAM_GAPLESS;
    apb_read(table_address(1, TABLE_INTERP_RED, 3, 1), result);
    expect_result(result, 1'b1, TIMEOUT_WAITS, "table read in a gapless stream");
    stream_mode = STREAM_RANDOM;
    wait_link();
    check_entry(TABLE_INTERP_RED, 3);
    drain();
  endtask

  // RUN: LATENCY
  task automatic run_latency();
    band_low = 0;
    band_high = 31;
    load_breakpoints(2600);
    load_bands(0, 31, STYLE_NEAR_IDENTITY);
    load_bin(0, 1'b0);
    load_bin(1, 1'b0);
    temp_bin_write(1);
    for (int pass = 0; pass < 3; pass++) begin
      stream_mode = STREAM_RANDOM;
      valid_percent = (pass == 0) ? 50 : ((pass == 1) ? 15 : 90);
      idle_pix(1500);
    end
    drain();
    if (pairs_checked < 1000)
      fail($sformatf("only %0d pairs checked", pairs_checked));
  endtask

  // MAIN
  initial begin
    int seed;
    realtime limit;
    void'($value$plusargs("test=%s", test_name));
    bench_log::run_name = test_name;
    void'($value$plusargs("period_ns=%f", pix_period));
    seed = 1;
    foreach (test_name[i])
      seed = seed * 31 + int'(test_name[i]);
    if ($value$plusargs("seed=%d", seed))
      $display("seed %0d", seed);
    void'($urandom(seed));
    begin
      lgc_state initial_state;
      initial_state = new(SEGMENTS);
      void'(add_epoch(initial_state, -1.0, -1.0));
    end
    // Both resets start released and fall after a few clocks, so that a design that starts
    // from a random state sees a falling reset edge. Drive outputs are judged from then on.
    repeat (4) @(posedge apb_clk);
    #0.1;
    pix_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    limit = 4.0e6;
    fork
      begin
        #(limit);
        fail("watchdog expired");
        $display("BENCH FAIL");
        $error("watchdog expired");
        $finish;
      end
    join_none
    $display("run %s, pix_clk period %0.3f ns, SEGMENTS %0d", test_name, pix_period, SEGMENTS);
    bench_start();
    case (test_name)
      "workload": run_workload();
      "tables": run_tables();
      "search": run_search();
      "extremes": run_extremes();
      "rewrite": run_rewrite();
      "staging": run_staging();
      "resets": run_resets();
      "reset_start": run_reset_start();
      "stopped": run_stopped();
      "latency": run_latency();
      default: fail($sformatf("no run named %s", test_name));
    endcase
    idle_apb(4);
    report_wait_states();
    $display("%s: %0d pairs checked, %0d checks, %0d errors, %0.1f us simulated", test_name, pairs_checked,
             bench_log::checks, bench_log::errors, $realtime / 1000.0);
    if (bench_log::errors == 0 && bench_log::checks > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d errors", bench_log::errors);
    end
    $finish;
  end

endmodule
