package lgc_model_pkg;

  // SIZES AND ADDRESSES
  localparam int LANES = 2;
  localparam int TABLES = 5;
  localparam int ENTRIES = 256;
  localparam int MAX_SEGMENTS = 16;

  localparam int TABLE_BANK_A = 0;
  localparam int TABLE_BANK_B = 1;
  localparam int TABLE_INTERP_RED = 2;

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_STATUS = 16'h0004;
  localparam logic [15:0] ADDR_TEMP_BIN = 16'h0010;

  localparam logic [63:0] MASK_BANK_A = 64'h0FFF_FFFF_FFFF_FFFF;
  localparam logic [63:0] MASK_BANK_B = 64'h0000_FFFF_FFFF_FFFF;
  localparam logic [63:0] MASK_INTERP = 64'h0000_FFFF_FFFF_FFFF;

  function automatic logic [15:0] table_address(int lane, int table_index, int entry, int half);
    /* verilator no_inline_task */
    return 16'h8000 + 16'h4000 * lane + 16'h0800 * table_index + 8 * entry + 4 * half;
  endfunction

  function automatic logic [15:0] breakpoint_address(int color, int index);
    /* verilator no_inline_task */
    return 16'h0100 + 16'h0040 * color + 4 * index;
  endfunction

  function automatic logic [63:0] table_mask(int table_index);
    /* verilator no_inline_task */
    if (table_index == TABLE_BANK_A)
      return MASK_BANK_A;
    if (table_index == TABLE_BANK_B)
      return MASK_BANK_B;
    return MASK_INTERP;
  endfunction

  function automatic logic [31:0] id_value(int segments);
    /* verilator no_inline_task */
    return {16'h4C47, 8'h01, 8'(segments)};
  endfunction

  // PIXEL ARITHMETIC
  function automatic logic [7:0] band(logic [11:0] red, logic [11:0] green, logic [11:0] blue);
    /* verilator no_inline_task */
    logic [11:0] largest;
    largest = red;
    if (green > largest)
      largest = green;
    if (blue > largest)
      largest = blue;
    return largest[11:4];
  endfunction

  function automatic logic signed [11:0] coefficient(logic [63:0] bank_a, logic [63:0] bank_b, int index);
    /* verilator no_inline_task */
    if (index < 5)
      return bank_a[12*index +: 12];
    return bank_b[12*(index-5) +: 12];
  endfunction

  function automatic logic [13:0] cross_target(logic signed [11:0] k0, logic signed [11:0] k1,
                                               logic signed [11:0] k2, logic [11:0] red,
                                               logic [11:0] green, logic [11:0] blue);
    /* verilator no_inline_task */
    longint sum;
    longint shifted;
    sum = longint'(k0) * longint'(red) + longint'(k1) * longint'(green) + longint'(k2) * longint'(blue);
    shifted = (sum + 128) >>> 8;
    if (shifted < 0)
      return 14'd0;
    if (shifted > 16383)
      return 14'd16383;
    return 14'(shifted);
  endfunction

  // Largest index at or below the target wins, whatever the order of the breakpoints.
  function automatic logic [3:0] segment(logic [13:0] target, logic [13:0] breakpoints [MAX_SEGMENTS],
                                         int segments);
    /* verilator no_inline_task */
    logic [3:0] found;
    found = 0;
    for (int i = 1; i < segments; i++)
      if (breakpoints[i] <= target)
        found = 4'(i);
    return found;
  endfunction

  function automatic logic [11:0] interpolate(logic [13:0] target, logic [63:0] entry);
    /* verilator no_inline_task */
    longint base_duty;
    longint base_luminance;
    longint inverse_slope;
    longint delta;
    longint duty;
    base_duty = longint'(entry[11:0]);
    base_luminance = longint'(entry[25:12]);
    inverse_slope = longint'(entry[43:26]);
    delta = longint'(target) - base_luminance;
    duty = base_duty + ((delta * inverse_slope + 2048) >>> 12);
    if (duty < 0)
      return 12'd0;
    if (duty > 4095)
      return 12'd4095;
    return 12'(duty);
  endfunction

  function automatic logic [15:0] drive_word(logic [63:0] entry, logic [11:0] duty);
    /* verilator no_inline_task */
    return {entry[47:44], duty};
  endfunction

  // TABLE AND BREAKPOINT STATE
  // One copy of everything that a pixel can see. Table words are kept masked to their used bits.
  class lgc_state;
    int segments;
    logic [63:0] table_word [LANES][TABLES][ENTRIES];
    logic [13:0] breakpoint [3][MAX_SEGMENTS];
    logic [3:0] temp_bin;

    function new(int segments_in);
      segments = segments_in;
      foreach (table_word[lane, t, e])
        table_word[lane][t][e] = 0;
      pixel_reset();
    endfunction

    function lgc_state copy();
      lgc_state other;
      other = new(segments);
      other.table_word = table_word;
      other.breakpoint = breakpoint;
      other.temp_bin = temp_bin;
      return other;
    endfunction

    function void pixel_reset();
      foreach (breakpoint[c, i])
        breakpoint[c][i] = 0;
      temp_bin = 0;
    endfunction

    function void write_entry(int table_index, int entry, logic [63:0] value);
      for (int lane = 0; lane < LANES; lane++)
        table_word[lane][table_index][entry] = value & table_mask(table_index);
    endfunction

    function logic [31:0] read_half(int lane, int table_index, int entry, int half);
      return table_word[lane][table_index][entry][32*half +: 32];
    endfunction

    function void write_breakpoint(int color, int index, logic [31:0] value);
      breakpoint[color][index] = value[13:0];
    endfunction

    function logic [47:0] lane_drive(int lane, logic [35:0] pixel, logic [3:0] bin);
      logic [11:0] component [3];
      logic [7:0] band_index;
      logic signed [11:0] k [9];
      logic [13:0] target;
      logic [3:0] seg;
      logic [63:0] entry;
      logic [47:0] result;
      for (int c = 0; c < 3; c++)
        component[c] = pixel[12*c +: 12];
      band_index = band(component[0], component[1], component[2]);
      for (int j = 0; j < 9; j++)
        k[j] = coefficient(table_word[lane][TABLE_BANK_A][band_index],
                           table_word[lane][TABLE_BANK_B][band_index], j);
      for (int o = 0; o < 3; o++) begin
        target = cross_target(k[3*o], k[3*o+1], k[3*o+2], component[0], component[1], component[2]);
        seg = segment(target, breakpoint[o], segments);
        entry = table_word[lane][TABLE_INTERP_RED + o][{bin, seg}];
        result[16*o +: 16] = drive_word(entry, interpolate(target, entry));
      end
      return result;
    endfunction

    function logic [95:0] pair_drive(logic [71:0] pixels, logic [3:0] bin);
      return {lane_drive(1, pixels[71:36], bin), lane_drive(0, pixels[35:0], bin)};
    endfunction

    function logic [13:0] lane_target(int lane, logic [35:0] pixel, int color);
      logic [7:0] band_index;
      logic signed [11:0] k [9];
      band_index = band(pixel[11:0], pixel[23:12], pixel[35:24]);
      for (int j = 0; j < 9; j++)
        k[j] = coefficient(table_word[lane][TABLE_BANK_A][band_index],
                           table_word[lane][TABLE_BANK_B][band_index], j);
      return cross_target(k[3*color], k[3*color+1], k[3*color+2], pixel[11:0], pixel[23:12], pixel[35:24]);
    endfunction
  endclass

  // SEARCH RULE SWEEP
  // Checks the search against the rule read from the top down, for every breakpoint
  // neighbourhood and both ends of the range. Returns the number of disagreements.
  function automatic int search_sweep(int segments, logic [13:0] breakpoints [MAX_SEGMENTS]);
    /* verilator no_inline_task */
    int errors;
    int probe;
    logic [3:0] found;
    int expected;
    errors = 0;
    for (int i = 0; i < segments; i++) begin
      for (int offset = -1; offset <= 1; offset++) begin
        if (i == 0)
          probe = (offset < 0) ? 0 : (offset == 0 ? 16383 : 8191);
        else
          probe = int'(breakpoints[i]) + offset;
        if (probe < 0 || probe > 16383)
          continue;
        found = segment(14'(probe), breakpoints, segments);
        expected = 0;
        for (int j = segments - 1; j >= 1; j--)
          if (int'(breakpoints[j]) <= probe) begin
            expected = j;
            break;
          end
        if (int'(found) != expected)
          errors++;
        if (found >= segments)
          errors++;
        for (int j = int'(found) + 1; j < segments; j++)
          if (int'(breakpoints[j]) <= probe)
            errors++;
        if (found != 0 && int'(breakpoints[found]) > probe)
          errors++;
      end
    end
    return errors;
  endfunction

endpackage
