module dpa_label_segments
  import dpa_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        beat_valid,
  input  logic [7:0]  beat_row,
  input  logic [5:0]  beat_index,
  input  frame_tag_t  beat_frame,
  input  logic [63:0] beat_pixels,
  input  config_set_t frame_config [2],
  input  logic [5:0]  slot_labeled,
  input  logic [5:0]  slot_dropped,
  input  logic [5:0]  slot_entry_b,

  output logic        segment_beat_valid,
  output logic [7:0]  segment_row,
  output logic [5:0]  segment_beat,
  output frame_tag_t  segment_frame,
  output logic        segment_valid [2],
  output logic [3:0]  segment_pixels [2],
  output logic [2:0]  segment_size [2],
  output logic [4:1]  segment_touch [2],
  output logic        segment_dropped [2],
  output logic        segment_left,
  output logic [1:0]  segment_last,
  output logic [48:0] segment_record [2],
  output logic [48:0] beat_record
);

  logic [63:0] segment_charge;

  // threshold
  config_set_t setting;
  logic [15:0] threshold;
  logic        hit_valid;
  logic [7:0]  hit_row;
  logic [5:0]  hit_beat;
  frame_tag_t  hit_frame;
  logic [63:0] hit_pixels;
  logic [3:0]  hits;

  assign setting = frame_config[beat_frame[0]];
  assign threshold = setting.threshold;

  always_ff @(posedge clk) begin
    if (rst)
      hit_valid <= 1'b0;
    else
      hit_valid <= beat_valid;
  end

  always_ff @(posedge clk) begin
    hit_row <= beat_row;
    hit_beat <= beat_index;
    hit_frame <= beat_frame;
    hit_pixels <= beat_pixels;
    for (int i = 0; i < 4; i++)
      hits[i] <= beat_valid && beat_pixels[16*i +: 16] > threshold;
  end

  // runs of hits
  logic [3:0] run [2];

  always_comb begin
    run[0][0] = hits[0];
    run[0][1] = hits[1] && (run[0][0] || !hits[0]);
    run[0][2] = hits[2] && (run[0][1] || hits[1:0] == 2'b00);
    run[0][3] = hits[3] && (run[0][2] || hits[2:0] == 3'b000);
    run[1] = hits & ~run[0];
  end

  // per run: size and the entries above that it touches
  logic [2:0]  size [2];
  logic [5:0]  above [2];
  logic [4:1]  touch [2];
  logic        dropped [2];

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      size[s] = {2'b00, run[s][0]} + {2'b00, run[s][1]} + {2'b00, run[s][2]} + {2'b00, run[s][3]};

      // slot j of the row above is column 4 x beat - 1 + j
      above[s] = {2'b00, run[s]} | {1'b0, run[s], 1'b0} | {run[s], 2'b00};
      if (hit_beat == 6'd0)
        above[s][0] = 1'b0;
      if (hit_beat == 6'd63)
        above[s][5] = 1'b0;
      if (hit_row == 8'd0)
        above[s] = 6'd0;

      // entries of the row above that the segment touches: 1 the corner to the left,
      // 2 and 3 the two runs of its word, 4 the corner to the right
      touch[s][1] = above[s][0] && slot_labeled[0];
      touch[s][2] = |(above[s][4:1] & slot_labeled[4:1] & ~slot_entry_b[4:1]);
      touch[s][3] = |(above[s][4:1] & slot_labeled[4:1] & slot_entry_b[4:1]);
      touch[s][4] = above[s][5] && slot_labeled[5];
      dropped[s] = |(above[s] & slot_dropped);
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      segment_beat_valid <= 1'b0;
    else
      segment_beat_valid <= hit_valid;
  end

  always_ff @(posedge clk) begin
    segment_row <= hit_row;
    segment_charge <= hit_pixels;
    segment_beat <= hit_beat;
    segment_frame <= hit_frame;
    segment_left <= hits[0] && hit_beat != 6'd0;
    segment_last <= !hits[3] ? 2'd0 : run[1] != 4'd0 ? 2'd2 : 2'd1;
    for (int s = 0; s < 2; s++) begin
      segment_valid[s] <= hit_valid && run[s] != 4'd0;
      segment_pixels[s] <= run[s];
      segment_size[s] <= size[s];
      segment_touch[s] <= touch[s];
      segment_dropped[s] <= dropped[s];
    end
  end

  // Sum, peak and extent of each run are formed in the decision cycle, since the
  // table operation that carries them is pushed one cycle after the decision.
  logic [15:0] charge [4];
  logic [15:0] masked [2][4];
  logic [17:0] sum [2];
  logic [1:0]  pair_low [2];
  logic [1:0]  pair_high [2];
  logic [1:0]  peak [2];
  logic [1:0]  first [2];
  logic [1:0]  last [2];
  logic [3:0]  both;
  logic [15:0] both_masked [4];
  logic [17:0] both_sum;
  logic [1:0]  both_low;
  logic [1:0]  both_high;
  logic [1:0]  both_peak;
  logic [1:0]  both_first;
  logic [1:0]  both_last;

  always_comb begin
    for (int i = 0; i < 4; i++)
      charge[i] = segment_charge[16*i +: 16];
    for (int s = 0; s < 2; s++) begin
      for (int i = 0; i < 4; i++)
        masked[s][i] = segment_pixels[s][i] ? charge[i] : 16'd0;
      sum[s] = ({2'b00, masked[s][0]} + {2'b00, masked[s][1]}) + ({2'b00, masked[s][2]} + {2'b00, masked[s][3]});

      // a tie goes to the lower column
      pair_low[s] = masked[s][1] > masked[s][0] ? 2'd1 : 2'd0;
      pair_high[s] = masked[s][3] > masked[s][2] ? 2'd3 : 2'd2;
      peak[s] = masked[s][pair_high[s]] > masked[s][pair_low[s]] ? pair_high[s] : pair_low[s];

      first[s] = 2'd3;
      for (int i = 3; i >= 0; i--)
        if (segment_pixels[s][i])
          first[s] = 2'(i);
      last[s] = 2'd0;
      for (int i = 0; i < 4; i++)
        if (segment_pixels[s][i])
          last[s] = 2'(i);

      segment_record[s] = {sum[s], charge[peak[s]], segment_row[2:0], segment_beat, peak[s], first[s], last[s]};
    end

    // both runs as one record, for two segments that join one droplet
    both = segment_pixels[0] | segment_pixels[1];
    for (int i = 0; i < 4; i++)
      both_masked[i] = both[i] ? charge[i] : 16'd0;
    both_sum = ({2'b00, both_masked[0]} + {2'b00, both_masked[1]}) + ({2'b00, both_masked[2]} + {2'b00, both_masked[3]});
    both_low = both_masked[1] > both_masked[0] ? 2'd1 : 2'd0;
    both_high = both_masked[3] > both_masked[2] ? 2'd3 : 2'd2;
    both_peak = both_masked[both_high] > both_masked[both_low] ? both_high : both_low;
    both_first = first[0];
    both_last = segment_pixels[1] != 4'd0 ? last[1] : last[0];
    beat_record = {both_sum, charge[both_peak], segment_row[2:0], segment_beat, both_peak, both_first, both_last};
  end

endmodule
