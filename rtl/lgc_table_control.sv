// Pixel half of the register crossing, with the breakpoints, the bins and the table access issue.
module lgc_table_control (
  input  logic clk,
  input  logic rst_n,                   // synchronized pixel reset
  input  logic table_run,               // pixel reset pin through a synchronizer without clear
  input  logic scan_en,
  input  logic coef_busy,               // load[0]
  input  logic interp_busy,             // load[5]
  input  logic bin_copy,

  input  logic request,                 // toggle, APB domain
  output logic acknowledge,             // toggle
  input  logic clear_request,           // level, APB domain
  output logic clear_acknowledge,
  input  logic [13:0] request_address,  // byte address bits 15:2, held in the APB domain
  input  logic request_write,
  input  logic [63:0] request_data,
  output logic [31:0] read_data,

  output logic [lgc_pkg::BREAKPOINT_BUS-1:0] breakpoints,
  output logic [3:0] bin,
  output logic table_coef_a,
  output logic table_coef_b,
  output logic [2:0] table_interp,
  output logic table_write,
  output logic [7:0] table_entry,
  output logic [63:0] table_wdata,
  input  logic [127:0] read_words       // lane L at [64*L +: 64]
);

  localparam int BREAKPOINTS = lgc_pkg::BREAKPOINTS;
  localparam int BITS = lgc_pkg::TARGET_BITS;

  typedef enum logic [2:0] {
    IDLE,
    REGISTER,
    SLOT,
    ISSUED,
    PIN,
    SELECT,
    HOLD
  } state_t;

  // CROSSING IN
  // The request toggle takes one flop more than the clear request. An APB reset moves both
  // at once, so the clear is always seen first and the moved toggle is never served.
  logic request_synced;
  logic request_seen;
  logic clear_seen;

  lgc_sync request_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (request),
    .q     (request_synced)
  );

  always_ff @(posedge clk) begin
    request_seen <= request_synced;
  end

  lgc_sync clear_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (clear_request),
    .q     (clear_seen)
  );

  // CLEAR
  // Control flops of this half are reset only through the clock-aligned reset, so an
  // asynchronous reset edge never lands inside the setup window of a table write. Our own
  // reset counts as a clear request until the clear request is seen low.
  logic table_reset;
  logic clearing;

  assign table_reset = ~table_run;
  assign clearing = table_reset | clear_seen;

  // SERVICE
  state_t state;
  logic [13:0] command_address;
  logic command_write;
  logic [63:0] command_data;
  logic capture;
  logic command_table;
  logic command_breakpoint;
  logic [2:0] command_target;
  logic slot_free;
  logic issue;
  logic done;

  assign capture = (state == IDLE) & ~clearing & (request_seen ^ acknowledge);

  assign command_table = command_address[13];
  assign command_breakpoint = ~command_address[13] & command_address[6];
  assign command_target = command_address[11:9];

  // Slots are taken on the rank that drives the SRAM address, so a valid pair is never met.
  assign slot_free = (command_target[2:1] == 2'd0) ? ~coef_busy : ~interp_busy;
  assign issue = (state == SLOT) & ~clearing & slot_free;

  assign done = (state == REGISTER) | ((state == ISSUED) & command_write) | (state == HOLD);

  always_ff @(posedge clk) begin
    if (clearing) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (capture) begin
            state <= request_address[13] ? SLOT : REGISTER;
          end
        end
        SLOT: begin
          if (slot_free) begin
            state <= ISSUED;
          end
        end
        ISSUED: begin
          state <= command_write ? IDLE : PIN;
        end
        PIN: begin
          state <= SELECT;
        end
        SELECT: begin
          state <= HOLD;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Pending requests are dropped by matching the acknowledge to the request.
  always_ff @(posedge clk) begin
    if (clearing) begin
      acknowledge <= request_seen;
    end else if (done) begin
      acknowledge <= ~acknowledge;
    end
  end

  always_ff @(posedge clk) begin
    clear_acknowledge <= clearing;
  end

  // COMMAND
  // Address, data and write bit carry no reset, so a write in flight keeps its value.
  logic command_clock;

  lgc_clock_gate command_gate (
    .clk       (clk),
    .enable    (capture),
    .scan_en   (scan_en),
    .gated_clk (command_clock)
  );

  // Held data is stable from before the request toggle until the acknowledge returns.
  always_ff @(posedge command_clock) begin
    command_address <= request_address;
    command_write <= request_write;
    command_data <= request_data;
  end

  // TABLE ISSUE
  // One set of flops feeds both lanes, and clearing forces them low at the clock edge.
  always_ff @(posedge clk) begin
    table_coef_a <= issue & (command_target == 3'd0);
    table_coef_b <= issue & (command_target == 3'd1);
    table_interp[0] <= issue & (command_target == 3'd2);
    table_interp[1] <= issue & (command_target == 3'd3);
    table_interp[2] <= issue & (command_target == 3'd4);
  end

  assign table_write = command_write;
  assign table_entry = command_address[8:1];
  assign table_wdata = command_data;

  // BREAKPOINTS
  logic breakpoint_write;
  logic [3*BREAKPOINTS-1:0] breakpoint_select;

  assign breakpoint_write = (state == REGISTER) & command_write & command_breakpoint;

  for (genvar color = 0; color < 3; color++) begin : color_registers
    for (genvar number = 1; number <= BREAKPOINTS; number++) begin : number_registers
      localparam int INDEX = color * BREAKPOINTS + number - 1;

      logic gated_clock;
      logic [BITS-1:0] value;

      assign breakpoint_select[INDEX] = (command_address[5:4] == 2'(color)) & (command_address[3:0] == 4'(number));

      lgc_clock_gate gate (
        .clk       (clk),
        .enable    (breakpoint_write & breakpoint_select[INDEX]),
        .scan_en   (scan_en),
        .gated_clk (gated_clock)
      );

      always_ff @(posedge gated_clock or negedge rst_n) begin
        if (!rst_n) begin
          value <= '0;
        end else begin
          value <= command_data[BITS-1:0];
        end
      end

      assign breakpoints[INDEX*BITS +: BITS] = value;
    end
  end

  // TEMPERATURE BIN
  logic [3:0] temp_bin;
  logic bin_write;

  assign bin_write = (state == REGISTER) & command_write & ~command_table & ~command_breakpoint;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      temp_bin <= '0;
    end else if (bin_write) begin
      temp_bin <= command_data[3:0];
    end
  end

  // The working bin changes only as a frame-start pair enters R5.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin <= '0;
    end else if (bin_copy) begin
      bin <= temp_bin;
    end
  end

  // READ RETURN
  logic [BITS-1:0] breakpoint_value;
  logic [63:0] table_word;
  logic [31:0] register_value;
  logic lane;
  logic hold_read;
  logic hold_clock;

  always_comb begin
    breakpoint_value = '0;
    for (int index = 0; index < 3 * BREAKPOINTS; index++) begin
      if (breakpoint_select[index]) begin
        breakpoint_value = breakpoints[index*BITS +: BITS];
      end
    end
  end

  assign register_value = command_breakpoint ? {{(32 - BITS){1'b0}}, breakpoint_value} : {28'd0, temp_bin};

  assign lane = command_address[12];

  assign table_word = lane ? read_words[127:64] : read_words[63:0];

  // The holding register takes the lane's read word one edge after the lane registered it,
  // and the acknowledge toggles at the same edge.
  assign hold_read = ((state == REGISTER) & ~command_write) | (state == HOLD);

  lgc_clock_gate hold_gate (
    .clk       (clk),
    .enable    (hold_read),
    .scan_en   (scan_en),
    .gated_clk (hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    if (state == HOLD) begin
      read_data <= command_address[0] ? table_word[63:32] : table_word[31:0];
    end else begin
      read_data <= register_value;
    end
  end

endmodule
