package dpa_pkg;

  localparam int PIXEL_BITS = 16;
  localparam int BEATS_PER_ROW = 64;
  localparam int ROWS_PER_FRAME = 256;
  localparam int LATENCY = 512;
  localparam int LABELS = 128;

  // the core's schedule starts in the west port register, a cycle after the pins
  localparam int INPUT_DELAY = 1;

  // count-map read leads the output beat on the east pins by this many cycles
  localparam int READ_LEAD = 7;

  // a droplet must be placed this many cycles before its first word is read
  localparam int DEADLINE_MARGIN = 48;

  // frame tag: frame count modulo 4; bit 0 selects the configuration set
  typedef logic [1:0] frame_tag_t;

  // frame tag and row within the frame
  typedef struct packed {
    frame_tag_t frame;
    logic [7:0] row;
  } row_tag_t;

  typedef struct packed {
    logic [15:0] threshold;
    logic [15:0] energy;
    logic [23:0] recip;
    logic        enable;
  } config_set_t;

  // one closed droplet, from the labeler to close and dispatch
  typedef struct packed {
    frame_tag_t  frame;
    logic [19:0] charge;
    logic [4:0]  pixels;
    logic [7:0]  first_row;
    logic [7:0]  last_row;
    logic [7:0]  min_col;
    logic [7:0]  max_col;
    logic [7:0]  peak_row;
    logic [7:0]  peak_col;
    logic        overflow;
    logic        taint;
    logic        dense;
  } close_record_t;

  // one droplet for a placement engine
  // photon_written is valid in every cycle, with or without a job: it asks the engine to
  // count the photon of a one-photon droplet that close and dispatch wrote itself
  typedef struct packed {
    frame_tag_t  frame;
    logic [7:0]  photons;
    logic [7:0]  first_row;
    logic [1:0]  extra_rows;
    logic [7:0]  min_col;
    logic [7:0]  max_col;
    logic [7:0]  peak_row;
    logic [7:0]  peak_col;
    logic [11:0] deadline;
    logic        dense;
    logic        photon_written;
  } engine_job_t;

  // masked write of one count-map word (16 counts of 4 bits)
  typedef struct packed {
    row_tag_t    row;
    logic [3:0]  word;
    logic [63:0] data;
    logic [15:0] mask;
  } cmap_write_t;

  // words to flag dense: rows first_row to first_row + extra_rows, words first_word to last_word
  typedef struct packed {
    row_tag_t    first_row;
    logic [1:0]  extra_rows;
    logic [3:0]  first_word;
    logic [3:0]  last_word;
  } dense_box_t;

  // prefix adder and comparators keep the combine at a few levels
  function automatic logic [19:0] entry_add(input logic [19:0] left, input logic [19:0] right);
    logic [19:0] generate_bits;
    logic [19:0] propagate_bits;
    generate_bits = left & right;
    propagate_bits = left ^ right;
    for (int step = 1; step < 20; step = step * 2) begin
      generate_bits = generate_bits | (propagate_bits & (generate_bits << step));
      propagate_bits = propagate_bits & (propagate_bits << step);
    end
    return (left ^ right) ^ {generate_bits[18:0], 1'b0};
  endfunction

  function automatic logic entry_greater(input logic [15:0] left, input logic [15:0] right);
    logic [15:0] above;
    logic [15:0] same;
    above = left & ~right;
    same = ~(left ^ right);
    for (int step = 1; step < 16; step = step * 2) begin
      for (int i = 15; i >= 0; i--) begin
        if (i % (2 * step) == 2 * step - 1) begin
          above[i] = above[i] | (same[i] & above[i - step]);
          same[i] = same[i] & same[i - step];
        end
      end
    end
    return above[15];
  endfunction

  // entry: sum 20, peak charge 16, peak row mod 8, peak column, first column, last column, spare
  function automatic logic [63:0] entry_combine(input logic [63:0] own, input logic [63:0] other);
    logic [2:0]  row_gap;
    logic        other_first;
    logic        other_peak;
    logic [63:0] result;
    row_gap = own[27:25] - other[27:25];
    other_first = row_gap == 3'd0 ? entry_greater({8'd0, own[24:17]}, {8'd0, other[24:17]}) : !row_gap[2];
    other_peak = entry_greater(other[43:28], own[43:28]) || (other[43:28] == own[43:28] && other_first);
    // a droplet holds at most 16 pixels of 16 bits, so its sum never passes 20 bits
    result[63:44] = entry_add(own[63:44], other[63:44]);
    result[43:17] = other_peak ? other[43:17] : own[43:17];
    result[16:9] = entry_greater({8'd0, own[16:9]}, {8'd0, other[16:9]}) ? other[16:9] : own[16:9];
    result[8:1] = entry_greater({8'd0, other[8:1]}, {8'd0, own[8:1]}) ? other[8:1] : own[8:1];
    result[0] = 1'b0;
    return result;
  endfunction

  // a segment's record as a table entry
  function automatic logic [63:0] entry_expand(input logic [48:0] record);
    return {2'b00, record[48:31], record[30:15], record[14:12], record[11:6], record[5:4], record[11:6], record[3:2], record[11:6], record[1:0], 1'b0};
  endfunction

endpackage
