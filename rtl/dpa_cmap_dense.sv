module dpa_cmap_dense
  import dpa_pkg::*;
#(
  parameter int MARKERS = 7
) (
  input  logic               clk,
  input  logic               rst,

  input  logic               dense_valid [MARKERS],
  input  dense_box_t         dense_box [MARKERS],

  input  logic               read_request,
  input  logic [6:0]         read_slot,
  input  logic               read_seen,
  input  row_tag_t           last_row,
  input  logic [3:0]         last_word,

  output logic               read_dense
);

  // marks
  // a box without its valid bit is held at zero, because the netlist shares mark
  // logic between ports and an idle port's box is unknown after reset
  logic       mark_valid [MARKERS];
  dense_box_t mark_box [MARKERS];

  always_ff @(posedge clk) begin
    for (int p = 0; p < MARKERS; p++) begin
      if (rst)
        mark_valid[p] <= 1'b0;
      else
        mark_valid[p] <= dense_valid[p];
      mark_box[p] <= dense_valid[p] ? dense_box[p] : '0;
    end
  end

  // Rows of a box that were read already are skipped, and in the row being read only the
  // words after the last one read are marked. A box is ahead only within one frame after
  // the last row read, so that a mark up to three frames late is never laid on later rows.
  logic [15:0]  after_last;
  logic [127:0] mark_bits;

  always_comb begin
    for (int w = 0; w < 16; w++)
      after_last[w] = 4'(w) > last_word;
    mark_bits = '0;
    for (int p = 0; p < MARKERS; p++) begin
      logic [9:0]  distance;
      logic        ahead;
      logic [7:0]  full_rows;
      logic        partial_row;
      logic [15:0] words;
      logic [7:0]  row;
      dense_box_t  box;
      box = mark_box[p];
      distance = last_row - box.first_row;
      ahead = !read_seen || distance[9:8] == 2'b11;
      full_rows = '0;
      partial_row = 1'b0;
      for (int k = 0; k < 4; k++) begin
        row = box.first_row.row + 8'(k);
        if (mark_valid[p] && 2'(k) <= box.extra_rows) begin
          if (ahead || distance < 10'(k))
            full_rows[row[2:0]] = 1'b1;
          else if (distance == 10'(k))
            partial_row = 1'b1;
        end
      end
      for (int w = 0; w < 16; w++)
        words[w] = 4'(w) >= box.first_word && 4'(w) <= box.last_word;
      for (int s = 0; s < 8; s++) begin
        if (full_rows[s])
          mark_bits[16*s +: 16] = mark_bits[16*s +: 16] | words;
        if (partial_row && last_row.row[2:0] == 3'(s))
          mark_bits[16*s +: 16] = mark_bits[16*s +: 16] | (words & after_last);
      end
    end
  end

  // dense bit per word, cleared as the word is read
  logic [127:0] dense;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 128; i++) begin
      if (rst)
        dense[i] <= 1'b0;
      else if (read_request && read_slot == 7'(i))
        dense[i] <= 1'b0;
      else if (mark_bits[i])
        dense[i] <= 1'b1;
    end
  end

  assign read_dense = dense[read_slot];

endmodule
