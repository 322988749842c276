// APB4 register slave and the APB half of the register crossing.
module lgc_apb_slave (
  input  logic clk,
  input  logic rst_n,                    // synchronized APB reset
  input  logic scan_en,
  input  logic psel,
  input  logic penable,
  input  logic pwrite,
  input  logic [15:0] paddr,
  input  logic [31:0] pwdata,
  input  logic [3:0] pstrb,
  output logic [31:0] prdata,
  output logic pready,
  output logic pslverr,

  input  logic pixel_rst_n,              // pixel reset synchronizer output, pixel domain
  output logic request,                  // toggle
  input  logic acknowledge,              // toggle, pixel domain
  output logic clear_request,            // level
  input  logic clear_acknowledge,        // level, pixel domain
  output logic [13:0] request_address,   // byte address bits 15:2
  output logic request_write,
  output logic [63:0] request_data,
  input  logic [31:0] read_data          // pixel holding register
);

  localparam logic [31:0] IDENTITY = {16'h4C47, 8'h01, 8'(lgc_pkg::SEGMENTS)};

  // CROSSING IN
  // These synchronizers have no clear, so after an APB reset they already show the pixel
  // side as it is. The acknowledge takes one flop more than the pixel reset status, so a
  // pixel reset that moves the acknowledge is always seen as a reset first.
  logic pixel_running;
  logic pixel_reset_seen;
  logic acknowledge_synced;
  logic acknowledge_seen;
  logic clear_acknowledge_seen;

  lgc_sync pixel_reset_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (pixel_rst_n),
    .q     (pixel_running)
  );

  assign pixel_reset_seen = ~pixel_running;

  lgc_sync acknowledge_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (acknowledge),
    .q     (acknowledge_synced)
  );

  always_ff @(posedge clk) begin
    acknowledge_seen <= acknowledge_synced;
  end

  lgc_sync clear_acknowledge_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (clear_acknowledge),
    .q     (clear_acknowledge_seen)
  );

  // ADDRESS DECODE
  // Decoded by flops without reset, so a transfer that is already in its access phase when
  // the reset ends is answered in the first cycle after it. They load in every cycle with no
  // pixel-domain access waiting, reset included, and not only in setup phases, because a
  // transfer held through an APB reset may have had no setup phase since the last decode.
  logic is_identity;
  logic is_status;
  logic is_bin;
  logic is_breakpoint;
  logic is_table;
  logic decode_identity;
  logic decode_status;
  logic decode_bin;
  logic decode_breakpoint;
  logic decode_table;
  logic decode_write;
  logic decode_strobes;
  logic decode_half;
  logic [2:0] decode_target;
  logic [7:0] decode_entry;
  logic [1:0] unused_byte_address;
  logic busy;

  assign unused_byte_address = paddr[1:0];

  assign is_identity = (paddr[15:2] == 14'h0000);
  assign is_status = (paddr[15:2] == 14'h0001);
  assign is_bin = (paddr[15:2] == 14'h0004);
  assign is_breakpoint = (paddr[15:8] == 8'h01) & (paddr[7:6] != 2'd3) & (paddr[5:2] != 4'd0) & (int'(paddr[5:2]) <= lgc_pkg::BREAKPOINTS);
  assign is_table = paddr[15] & (paddr[13:11] <= 3'd4);

  always_ff @(posedge clk) begin
    if (~busy) begin
      decode_identity <= is_identity;
      decode_status <= is_status;
      decode_bin <= is_bin;
      decode_breakpoint <= is_breakpoint;
      decode_table <= is_table;
      decode_write <= pwrite;
      decode_strobes <= &pstrb;
      decode_half <= paddr[2];
      decode_target <= paddr[13:11];
      decode_entry <= paddr[10:3];
    end
  end

  // ANSWER
  logic staged;
  logic [31:0] staged_data;
  logic [2:0] staged_target;
  logic [7:0] staged_entry;
  logic finish;
  logic finish_error;
  logic [31:0] finish_data;
  logic timed_out;
  logic link_up;
  logic pixel_access;
  logic half_zero;
  logic half_one;
  logic staged_match;
  logic refuse;
  logic immediate;
  logic access;
  logic answer_ready;
  logic answer_error;
  logic complete;
  logic start;
  logic [31:0] status;
  logic [31:0] local_data;

  assign pixel_access = decode_bin | decode_breakpoint | decode_table;
  assign half_zero = decode_table & decode_write & ~decode_half;
  assign half_one = decode_table & decode_write & decode_half;
  assign staged_match = staged & (staged_target == decode_target) & (staged_entry == decode_entry);

  assign refuse = ~(decode_identity | decode_status | pixel_access) | (decode_write & ~decode_strobes) | (pixel_access & (pixel_reset_seen | timed_out)) | (half_one & ~staged_match);
  assign immediate = refuse | decode_identity | decode_status | half_zero;

  // The synchronized reset gates the access phase directly, because no flop leaves reset in
  // time to answer at the first edge after the release.
  assign access = rst_n & psel & penable;
  assign answer_ready = busy ? finish : immediate;
  assign answer_error = busy ? finish_error : refuse;
  assign complete = access & answer_ready;
  assign start = access & ~busy & ~immediate;

  assign status = {29'd0, staged, ~link_up | timed_out, pixel_reset_seen};
  assign local_data = decode_identity ? IDENTITY : (decode_status ? status : 32'd0);

  assign pready = complete;
  assign pslverr = complete & answer_error;
  assign prdata = (complete & ~answer_error & ~decode_write) ? (busy ? finish_data : local_data) : 32'd0;

  // PIXEL ACCESS
  logic waiting;
  logic acknowledged;
  logic time_up;
  logic link_ready;
  logic issue;
  logic issued;
  logic [9:0] count;

  assign waiting = busy & ~finish;
  assign acknowledged = ~(acknowledge_seen ^ request);
  assign time_up = waiting & (count == 10'd1023);
  assign link_ready = link_up & ~timed_out & ~pixel_reset_seen & acknowledged;
  assign issue = link_ready & (start | (waiting & ~issued & ~time_up));

  // Wait states are counted from the first access cycle, and the 1,024th ends the wait.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      finish <= 1'b0;
      finish_error <= 1'b0;
      issued <= 1'b0;
      count <= '0;
    end else if (complete) begin
      busy <= 1'b0;
      finish <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
      issued <= issue;
      count <= 10'd1;
    end else if (waiting) begin
      count <= count + 10'd1;
      if (issue) begin
        issued <= 1'b1;
      end
      if (pixel_reset_seen) begin
        finish <= 1'b1;
        finish_error <= 1'b1;
      end else if (issued & acknowledged) begin
        finish <= 1'b1;
        finish_error <= 1'b0;
      end else if (time_up) begin
        finish <= 1'b1;
        finish_error <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (waiting & ~pixel_reset_seen & issued & acknowledged) begin
      finish_data <= read_data;
    end
  end

  // A request that timed out keeps pixel accesses refused until its acknowledge is back.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timed_out <= 1'b0;
    end else if (time_up & issued & ~acknowledged & ~pixel_reset_seen) begin
      timed_out <= 1'b1;
    end else if (acknowledged) begin
      timed_out <= 1'b0;
    end
  end

  // REQUEST
  // The held request has no reset and changes only while no request is outstanding, so a
  // reset in either domain never alters a write that the pixel half may still be taking.
  logic request_clock;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else if (issue) begin
      request <= ~request;
    end
  end

  lgc_clock_gate request_gate (
    .clk       (clk),
    .enable    (issue),
    .scan_en   (scan_en),
    .gated_clk (request_clock)
  );

  always_ff @(posedge request_clock) begin
    request_address <= paddr[15:2];
    request_write <= decode_write;
    request_data <= decode_table ? {pwdata, staged_data} : {32'd0, pwdata};
  end

  // CLEAR HANDSHAKE
  // Raised by an APB reset and by a pixel reset. The clear request falls only when the
  // acknowledge matches the request, so an answer left over from before a reset cannot
  // bring the link up while the pixel half may still see a moved request toggle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_request <= 1'b1;
      link_up <= 1'b0;
    end else if (pixel_reset_seen) begin
      clear_request <= 1'b1;
      link_up <= 1'b0;
    end else if (clear_request) begin
      if (clear_acknowledge_seen & acknowledged) begin
        clear_request <= 1'b0;
      end
    end else if (~link_up) begin
      if (~clear_acknowledge_seen & acknowledged) begin
        link_up <= 1'b1;
      end
    end
  end

  // STAGING
  // The first access cycle of every table write settles the staged flag: set by an
  // accepted half 0, cleared by a refused half 0 and by any half 1.
  logic table_write_cycle;
  logic stage;
  logic stage_clock;

  assign table_write_cycle = access & ~busy & decode_table & decode_write;
  assign stage = table_write_cycle & half_zero & ~refuse;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staged <= 1'b0;
    end else if (pixel_reset_seen) begin
      staged <= 1'b0;
    end else if (table_write_cycle) begin
      staged <= stage;
    end
  end

  lgc_clock_gate stage_gate (
    .clk       (clk),
    .enable    (stage),
    .scan_en   (scan_en),
    .gated_clk (stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    staged_data <= pwdata;
    staged_target <= decode_target;
    staged_entry <= decode_entry;
  end

endmodule
