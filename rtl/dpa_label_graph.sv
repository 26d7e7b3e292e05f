module dpa_label_graph
  import dpa_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_enable,

  input  logic        advance,
  input  logic [7:0]  row,
  input  logic [5:0]  beat,
  input  frame_tag_t  frame,

  input  logic        entry_valid [5],
  input  logic [6:0]  entry_root [5],
  input  logic        entry_single [5],

  input  logic        port_valid [2],
  input  logic        port_new [2],
  input  logic [6:0]  port_label [2],
  input  logic [4:0]  port_count [2],
  input  logic [2:0]  port_first [2],
  input  logic        port_taint [2],
  input  logic        port_dense [2],
  input  logic [1:0]  taken [2],
  input  logic        next_parity,
  input  logic        fate_shut [5],
  input  logic        fate_mark [5],
  input  logic [1:0]  fate_move [5],
  input  logic [4:0]  move_from,

  input  logic [1:0]  close_allow,
  input  logic [1:0]  move_calm,
  input  logic [1:0]  move_space,

  output logic        free_first [2],
  output logic        free_second [2],
  output logic [6:0]  free_first_label [2],
  output logic [6:0]  free_second_label [2],
  output logic        last_parity,

  output logic [6:0]  label_parent [LABELS],
  output logic [4:0]  label_count [LABELS],
  output logic [2:0]  label_first [LABELS],
  output logic        label_taint [LABELS],
  output logic        label_dense [LABELS],
  output logic        label_closed [LABELS],

  output logic        move_valid [2],
  output logic [6:0]  move_source [2],
  output logic [6:0]  move_target [2],

  output logic [1:0]  close_picks,
  output logic        close_urgent,
  output logic        close_late,
  output logic        close_valid [2],
  output logic [6:0]  close_label [2],
  output logic [19:0] close_meta [2],

  output logic [1:0]  overflow_closed
);

  function automatic logic [63:0] below(input logic [63:0] value);
    logic [63:0] result;
    result = value << 1;
    for (int step = 1; step < 64; step = step * 2)
      result = result | (result << step);
    return result;
  endfunction

  function automatic logic [5:0] encode(input logic [63:0] one_hot);
    logic [5:0] result;
    result = 6'd0;
    for (int i = 0; i < 64; i++)
      if (one_hot[i])
        result = result | 6'(i);
    return result;
  endfunction

  function automatic logic [LABELS-1:0] decode(input logic valid, input logic [6:0] label);
    logic [LABELS-1:0] result;
    for (int i = 0; i < LABELS; i++)
      result[i] = valid && label == 7'(i);
    return result;
  endfunction

  // the beat decided last cycle
  logic        decided_rst;
  logic        decided_advance;
  logic [7:0]  decided_row;
  logic [5:0]  decided_beat;
  logic        decided_entry_valid [5];
  logic [6:0]  decided_entry_root [5];
  logic        decided_fate_shut [5];
  logic        decided_fate_mark [5];
  logic        decided_port_valid [2];
  logic        decided_port_new [2];
  logic [6:0]  decided_port_label [2];
  logic [4:0]  decided_port_count [2];
  logic [2:0]  decided_port_first [2];
  logic        decided_port_taint [2];
  logic        decided_port_dense [2];
  logic [4:0]  decided_move_from;
  logic        decided_move_second [5];
  logic        decided_single [5];

  (* keep *)
  always_ff @(posedge clk) begin
    decided_rst <= rst;
    decided_advance <= advance;
    decided_row <= row;
    decided_beat <= beat;
    for (int e = 0; e < 5; e++) begin
      decided_entry_valid[e] <= entry_valid[e];
      decided_entry_root[e] <= entry_root[e];
      decided_fate_shut[e] <= fate_shut[e];
      decided_fate_mark[e] <= fate_mark[e];
      decided_move_second[e] <= fate_move[e] == 2'd2;
      decided_single[e] <= entry_single[e];
    end
    decided_move_from <= move_from;
    for (int s = 0; s < 2; s++) begin
      decided_port_valid[s] <= port_valid[s];
      decided_port_new[s] <= port_new[s];
      decided_port_label[s] <= port_label[s];
      decided_port_count[s] <= port_count[s];
      decided_port_first[s] <= port_first[s];
      decided_port_taint[s] <= port_taint[s];
      decided_port_dense[s] <= port_dense[s];
    end
  end

  // The position and frame written into every label have registers of their own, so
  // that their load of 128 labels stays off the close checker. Keep stops synthesis
  // from merging them with the decided copies.
  logic [7:0] stamp_row;
  logic [5:0] stamp_beat;
  frame_tag_t stamp_frame;

  (* keep *)
  always_ff @(posedge clk) begin
    stamp_row <= row;
    stamp_beat <= beat;
    stamp_frame <= frame;
  end

  // A beat meets at most three live droplets, so at most two are absorbed: each one's
  // first entry names its root, and its members move to the root of the target port.
  function automatic logic [4:0] first_of(input logic [4:0] set);
    return set & ~{set[3:0] | {set[2:0], 1'b0} | {set[1:0], 2'b00} | {set[0], 3'b000}, 1'b0};
  endfunction

  logic [4:0] absorb_first;
  logic [4:0] absorb_second;
  logic       absorb_valid [2];
  logic [6:0] absorb_root [2];
  logic [6:0] absorb_target [2];
  logic       absorb_single [2];
  logic       absorb_fast [2];

  always_comb begin
    absorb_first = first_of(decided_move_from);
    absorb_second = first_of(decided_move_from & ~absorb_first);
    absorb_valid[0] = decided_advance && absorb_first != 5'd0;
    absorb_valid[1] = decided_advance && absorb_second != 5'd0;
    for (int k = 0; k < 2; k++) begin
      absorb_root[k] = 7'd0;
      absorb_target[k] = 7'd0;
      absorb_single[k] = 1'b0;
    end
    for (int e = 0; e < 5; e++) begin
      absorb_single[0] = absorb_single[0] | (absorb_first[e] && decided_single[e]);
      absorb_single[1] = absorb_single[1] | (absorb_second[e] && decided_single[e]);
      if (absorb_first[e]) begin
        absorb_root[0] = absorb_root[0] | decided_entry_root[e];
        absorb_target[0] = absorb_target[0] | decided_port_label[decided_move_second[e] ? 1 : 0];
      end
      if (absorb_second[e]) begin
        absorb_root[1] = absorb_root[1] | decided_entry_root[e];
        absorb_target[1] = absorb_target[1] | decided_port_label[decided_move_second[e] ? 1 : 0];
      end
    end
  end

  // label state, one beat behind the decision; readers apply the last beat themselves
  logic       closed [LABELS];
  logic       overflow [LABELS];
  logic       pending [LABELS];
  logic [6:0] parent [LABELS];
  logic [4:0] count [LABELS];
  logic [7:0] latest_row [LABELS];
  logic [2:0] first [LABELS];
  logic       taint [LABELS];
  logic       dense [LABELS];
  frame_tag_t tag [LABELS];

  // absorbed roots whose moves wait, and the roots that absorbed them
  logic [LABELS-1:0] member;
  logic [LABELS-1:0] moving;
  logic [LABELS-1:0] merged;
  logic [LABELS-1:0] merged_next;
  logic [LABELS-1:0] moved;
  logic [LABELS-1:0] gathered;
  logic [LABELS-1:0] due;
  logic              gather_valid;
  logic              gather_ready;
  logic [6:0]        gather_root;
  logic              gather_done;
  logic              gather_marked;
  logic              gather_yield;

  always_comb begin
    for (int i = 0; i < LABELS; i++) begin
      label_parent[i] = parent[i];
      label_count[i] = count[i];
      label_first[i] = first[i];
      label_taint[i] = taint[i];
      label_dense[i] = dense[i];
      label_closed[i] = closed[i];
    end
  end

  // Up to three droplets are closed or marked dense by a beat, each named by the
  // first of its entries.
  logic [4:0] flagged;
  logic [4:0] flag_slot [3];
  logic       flag_valid [3];
  logic [6:0] flag_root [3];
  logic       flag_shut [3];
  logic       flag_mark [3];

  always_comb begin
    for (int e = 0; e < 5; e++)
      flagged[e] = decided_entry_valid[e] && (decided_fate_shut[e] || decided_fate_mark[e]);
    flag_slot[0] = first_of(flagged);
    flag_slot[1] = first_of(flagged & ~flag_slot[0]);
    flag_slot[2] = first_of(flagged & ~flag_slot[0] & ~flag_slot[1]);
    for (int k = 0; k < 3; k++) begin
      flag_valid[k] = flag_slot[k] != 5'd0;
      flag_root[k] = 7'd0;
      flag_shut[k] = 1'b0;
      flag_mark[k] = 1'b0;
      for (int e = 0; e < 5; e++) begin
        if (flag_slot[k][e]) begin
          flag_root[k] = flag_root[k] | decided_entry_root[e];
          flag_shut[k] = flag_shut[k] | decided_fate_shut[e];
          flag_mark[k] = flag_mark[k] | decided_fate_mark[e];
        end
      end
    end
  end

  // labels written by the beat, taken by it, and closed or marked dense by it
  logic [LABELS-1:0] written [2];
  logic [LABELS-1:0] fresh;
  logic [LABELS-1:0] shut;
  logic [LABELS-1:0] mark;

  always_comb begin
    for (int s = 0; s < 2; s++)
      written[s] = decode(decided_port_valid[s], decided_port_label[s]);
    fresh = (written[0] & {LABELS{decided_port_new[0]}}) | (written[1] & {LABELS{decided_port_new[1]}});
    shut = '0;
    mark = '0;
    for (int k = 0; k < 3; k++) begin
      logic [LABELS-1:0] named;
      named = decode(flag_valid[k], flag_root[k]);
      shut = shut | (named & {LABELS{flag_shut[k]}});
      mark = mark | (named & {LABELS{flag_mark[k]}});
    end
  end

  assign overflow_closed = 2'(flag_shut[0]) + 2'(flag_shut[1]) + 2'(flag_shut[2]);

  // labels held by the row being written and by the row being read
  logic [LABELS-1:0] referenced;
  logic [LABELS-1:0] referenced_before;
  logic [LABELS-1:0] referenced_next;
  logic [LABELS-1:0] referenced_before_next;
  logic              row_end;
  logic              frame_end;
  logic              release_before;
  logic              reference_clock;

  assign row_end = decided_advance && decided_beat == 6'd63;
  assign frame_end = row_end && decided_row == 8'd255;

  // The last word of the row above is looked up while beat 60 is decided, so its
  // labels are released three beats before the row ends, in time for the next row.
  assign release_before = decided_advance && decided_beat == 6'd60;

  // nothing reads row 255 again, so its labels are never held by the label buffer
  always_comb begin
    if (decided_rst || row_end)
      referenced_next = '0;
    else if (decided_row == 8'd255)
      referenced_next = referenced;
    else
      referenced_next = referenced | written[0] | written[1];
  end

  always_comb begin
    if (decided_rst || frame_end || release_before)
      referenced_before_next = '0;
    else
      referenced_before_next = referenced | written[0] | written[1];
  end

  dpa_clock_gate u_reference_gate (
    .clk         (clk),
    .enable      (decided_rst || row_end || release_before),
    .scan_enable (scan_enable),
    .gated_clk   (reference_clock)
  );

  always_ff @(posedge clk)
    referenced <= referenced_next;

  always_ff @(posedge reference_clock)
    referenced_before <= referenced_before_next;

  logic [LABELS-1:0] free;

  // Free labels of each parity wait in a pool of four registers. The beat takes up to
  // two from the front, and the pool drops them one cycle later, so that the refill
  // does not wait for the decision.
  logic       pool_valid [2][4];
  logic [5:0] pool_index [2][4];
  logic [1:0] consumed [2];
  logic       candidate_valid [2][2];
  logic [5:0] candidate_index [2][2];

  // lowest two open labels of each parity, from a prefix count that saturates at two
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      logic [63:0] open;
      logic [63:0] one_below;
      logic [63:0] two_below;
      logic [63:0] one;
      logic [63:0] two;
      for (int j = 0; j < 64; j++)
        open[j] = free[2*j + p];
      for (int k = 0; k < 4; k++)
        if (pool_valid[p][k])
          open[pool_index[p][k]] = 1'b0;
      one_below = open << 1;
      two_below = 64'd0;
      for (int step = 1; step < 64; step = step * 2) begin
        two_below = two_below | (two_below << step) | (one_below & (one_below << step));
        one_below = one_below | (one_below << step);
      end
      one = open & ~one_below;
      two = open & one_below & ~two_below;
      candidate_valid[p][0] = open != 64'd0;
      candidate_valid[p][1] = (open & one_below) != 64'd0;
      candidate_index[p][0] = encode(one);
      candidate_index[p][1] = encode(two);
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      logic       rest_valid [4];
      logic [5:0] rest_index [4];
      logic       fill_valid [6];
      logic [5:0] fill_index [6];
      for (int k = 0; k < 4; k++) begin
        rest_valid[k] = k + consumed[p] < 4 && pool_valid[p][k + consumed[p]];
        rest_index[k] = pool_index[p][(k + consumed[p]) % 4];
      end
      // the pool stays packed at the front, so the candidates follow the last valid entry
      for (int k = 0; k < 4; k++) begin
        fill_valid[k] = rest_valid[k];
        fill_index[k] = rest_index[k];
      end
      fill_valid[4] = 1'b0;
      fill_index[4] = 6'd0;
      fill_valid[5] = 1'b0;
      fill_index[5] = 6'd0;
      for (int k = 3; k >= 0; k--) begin
        if (!rest_valid[k] && (k == 0 || rest_valid[k - 1])) begin
          fill_valid[k] = candidate_valid[p][0];
          fill_index[k] = candidate_index[p][0];
          fill_valid[k + 1] = candidate_valid[p][1];
          fill_index[k + 1] = candidate_index[p][1];
        end
      end
      if (rst) begin
        consumed[p] <= 2'd0;
        for (int k = 0; k < 4; k++)
          pool_valid[p][k] <= 1'b0;
      end else begin
        consumed[p] <= taken[p];
        for (int k = 0; k < 4; k++)
          pool_valid[p][k] <= fill_valid[k];
      end
      for (int k = 0; k < 4; k++)
        pool_index[p][k] <= fill_index[k];
    end
  end

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      logic [1:0] front;
      front = consumed[p];
      free_first[p] = pool_valid[p][front];
      free_second[p] = front != 2'd3 && pool_valid[p][front + 2'd1];
      free_first_label[p] = {pool_index[p][front], 1'(p)};
      free_second_label[p] = {pool_index[p][front + 2'd1], 1'(p)};
    end
  end

  logic decided_next_parity;
  logic saved_last_parity;

  always_comb begin
    if (decided_rst)
      last_parity = 1'b1;
    else if (decided_advance)
      last_parity = decided_next_parity;
    else
      last_parity = saved_last_parity;
  end

  always_ff @(posedge clk) begin
    decided_next_parity <= next_parity;
    saved_last_parity <= last_parity;
  end

  // a droplet whose latest pixel lies 66 beats back can gain no more pixels and closes
  logic [13:0] coming;
  logic        check_valid_next;
  logic [6:0]  check_position_next;

  assign coming = {row, beat};

  // In row 255 a droplet can still be joined only through its own left pixel or its
  // pixels in row 254, which lie at most 15 columns right of its latest pixel because it
  // holds at most 16 pixels. It is therefore complete 5 beats after its latest pixel, and
  // a second check closes it then, so that its label comes back before a following frame
  // starts. Row 255 has no row below, so this check never waits for the next row.
  logic       last_valid_next;
  logic [5:0] last_position_next;

  // after the last row, beats 62 and 63 of row 254 and beats 59 to 63 of row 255
  logic       pass_active;
  logic [2:0] pass_step;
  logic       pass_active_next;
  logic [2:0] pass_step_next;

  always_comb begin
    pass_active_next = pass_active;
    pass_step_next = pass_step;
    if (frame_end) begin
      pass_active_next = 1'b1;
      pass_step_next = 3'd0;
    end else if (pass_active) begin
      pass_active_next = pass_step != 3'd4;
      pass_step_next = pass_step + 3'd1;
    end
    if (decided_rst)
      pass_active_next = 1'b0;
  end

  always_ff @(posedge clk) begin
    pass_active <= pass_active_next;
    pass_step <= pass_step_next;
  end

  // the checks of the next cycle, from the beat being decided now
  always_comb begin
    if (pass_active_next) begin
      check_valid_next = pass_step_next < 3'd2;
      check_position_next = {1'b0, 5'b11111, pass_step_next[0]};
      last_valid_next = 1'b1;
      last_position_next = 6'd59 + {3'd0, pass_step_next};
    end else begin
      check_valid_next = advance && coming >= 14'd66;
      check_position_next = 7'(coming - 14'd66);
      last_valid_next = advance && row == 8'd255 && beat >= 6'd5;
      last_position_next = beat - 6'd5;
    end
  end

  // Each group of 32 labels has its own copy of the checks, which cuts the load on
  // every bit from 128 compares to 32. Keep stops synthesis from merging the copies.
  localparam int GROUPS = 4;

  logic       check_valid [GROUPS];
  logic [6:0] check_position [GROUPS];
  logic       last_valid [GROUPS];
  logic [5:0] last_position [GROUPS];
  logic       pass_valid [GROUPS];
  logic [5:0] pass_position [GROUPS];

  // Every word that holds a label lies at or before its latest pixel, and the word of a
  // pixel is looked up three beats before the beat below it is decided. A label whose
  // latest pixel lies 64 beats back is therefore held by no word still to be read.
  logic       pass_valid_next;
  logic [5:0] pass_position_next;

  assign pass_valid_next = advance && coming >= 14'd64;
  assign pass_position_next = beat;

  for (genvar g = 0; g < GROUPS; g++) begin : g_check
    (* keep *)
    always_ff @(posedge clk) begin
      check_valid[g] <= check_valid_next;
      check_position[g] <= check_position_next;
      last_valid[g] <= last_valid_next;
      last_position[g] <= last_position_next;
      pass_valid[g] <= pass_valid_next;
      pass_position[g] <= pass_position_next;
    end
  end

  // A sweep every 32 cycles marks the closes that wait, merged roots among them, once every
  // close it marked before has been picked. Marked closes are picked and gathered first.
  // When a sweep finds one of them still waiting, closes keep only the beat's two places
  // in the queue, and when the next sweep still finds one, closes and moves take any free
  // place until all of them are picked. This bounds how long a close waits under steady
  // beats, while a beat of a sparse row keeps its places.
  localparam int SWEEP = 32;

  logic [LABELS-1:0] pending_next;
  logic [LABELS-1:0] marked;
  logic [LABELS-1:0] marked_next;
  logic              marked_left;
  logic              marked_merged;
  logic [4:0]        sweep_count;
  logic              sweep;

  assign sweep = sweep_count == 5'(SWEEP - 1);

  // marked closes are always pending, since a pick clears both
  logic marked_any [2];
  logic marked_any_next [2];
  logic pending_any_next [2];

  always_comb begin
    marked_left = marked_any[0] || marked_any[1] || marked_merged;
    marked_next = (sweep && !marked_left) ? pending_next : marked & pending_next;
  end

  // marked roots that wait for their gather
  always_comb
    marked_merged = (marked & merged) != '0;

  always_ff @(posedge clk) begin
    if (rst || decided_rst) begin
      sweep_count <= 5'd0;
      marked <= '0;
      close_urgent <= 1'b0;
      close_late <= 1'b0;
      marked_any[0] <= 1'b0;
      marked_any[1] <= 1'b0;
    end else begin
      sweep_count <= sweep_count + 5'd1;
      marked <= marked_next;
      close_urgent <= (close_urgent || sweep) && marked_left;
      close_late <= (close_late || (sweep && close_urgent)) && marked_left;
      for (int p = 0; p < 2; p++)
        marked_any[p] <= (sweep && !marked_left) ? pending_any_next[p] : marked_any_next[p];
    end
  end

  // Closes of an earlier frame are picked ahead of all others, and when the queue has
  // room for one close only, the bank with the older close takes it. Otherwise the closes
  // of row 255 wait behind those of a dense frame that follows and miss their read-out.
  logic [LABELS-1:0] stale;
  logic [LABELS-1:0] stale_next;
  logic              stale_any [2];
  logic              stale_any_next [2];

  // close scanner, one close per bank a cycle within the room that the queue allows
  logic [63:0] pending_set [2];
  logic [63:0] marked_set [2];
  logic [63:0] stale_set [2];
  logic [63:0] chosen_set [2];
  logic [63:0] pending_one [2];
  logic        pending_any [2];
  logic [1:0]  rank [2];
  logic        second_first;
  logic        pick [2];
  logic [5:0]  picked [2];
  logic [LABELS-1:0] dispatched;
  logic [1:0]  scan_allow;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      for (int j = 0; j < 64; j++) begin
        pending_set[p][j] = pending[2*j + p] && !merged[2*j + p];
        marked_set[p][j] = marked[2*j + p] && !merged[2*j + p];
        stale_set[p][j] = stale[2*j + p];
      end
      if (stale_any[p])
        chosen_set[p] = stale_set[p];
      else if (marked_any[p])
        chosen_set[p] = marked_set[p];
      else
        chosen_set[p] = pending_set[p];
      pending_one[p] = chosen_set[p] & ~below(chosen_set[p]);
      picked[p] = encode(pending_one[p]);
      rank[p] = {stale_any[p], marked_any[p]};
    end
    second_first = pending_any[1] && rank[1] > rank[0];
    pick[0] = pending_any[0] && (scan_allow == 2'd2 || (scan_allow == 2'd1 && !second_first));
    pick[1] = pending_any[1] && scan_allow > (pick[0] ? 2'd1 : 2'd0);
    for (int i = 0; i < LABELS; i++)
      dispatched[i] = pick[i % 2] && pending_one[i % 2][i / 2];
  end

  // Whether closes can be picked in the next cycle. The sets without this cycle's pick and
  // gather are formed from registers, so that both select in the last gates.
  logic [LABELS-1:0] arriving;
  logic [LABELS-1:0] absorbing;
  logic [LABELS-1:0] old_frame;
  logic              release_close [2];
  logic              release_stale [2];
  logic              release_marked [2];

  always_comb begin
    absorbing = decode(absorb_valid[0] && !absorb_fast[0], absorb_target[0]) | decode(absorb_valid[1] && !absorb_fast[1], absorb_target[1]);
    for (int i = 0; i < LABELS; i++) begin
      arriving[i] = (shut[i] || due[i]) && !fresh[i] && !merged[i] && !absorbing[i];
      old_frame[i] = tag[i] != stamp_frame;
    end
    for (int p = 0; p < 2; p++) begin
      release_close[p] = gather_valid && gather_root[0] == 1'(p) && merged[gather_root] && !absorbing[gather_root]
                         && (pending[gather_root] || shut[gather_root] || due[gather_root]);
      release_stale[p] = release_close[p] && old_frame[gather_root];
      release_marked[p] = release_close[p] && marked[gather_root];
    end
  end

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      logic waiting_after;
      logic stale_now;
      logic stale_after;
      logic marked_after;
      logic arrival;
      logic arrival_stale;
      waiting_after = (pending_set[p] & ~pending_one[p]) != 64'd0;
      stale_now = 1'b0;
      stale_after = 1'b0;
      for (int j = 0; j < 64; j++) begin
        stale_now = stale_now | (pending_set[p][j] && old_frame[2*j + p]);
        stale_after = stale_after | (pending_set[p][j] && !pending_one[p][j] && old_frame[2*j + p]);
      end
      marked_after = (marked_set[p] & ~pending_one[p]) != 64'd0;
      arrival = 1'b0;
      arrival_stale = 1'b0;
      for (int j = 0; j < 64; j++) begin
        arrival = arrival | arriving[2*j + p];
        arrival_stale = arrival_stale | (arriving[2*j + p] && old_frame[2*j + p]);
      end
      pending_any_next[p] = !decided_rst && ((pick[p] ? waiting_after : pending_any[p]) || arrival
                                             || (gather_done && release_close[p]));
      stale_any_next[p] = !decided_rst && ((pick[p] ? stale_after : stale_now) || arrival_stale
                                           || (gather_done && release_stale[p]));
      marked_any_next[p] = (pick[p] ? marked_after : marked_any[p]) || (gather_done && release_marked[p]);
    end
  end

  // a close is stale while its droplet belongs to a frame before the one being labeled
  always_comb begin
    for (int i = 0; i < LABELS; i++)
      stale_next[i] = pending_next[i] && !merged_next[i] && old_frame[i];
  end

  always_ff @(posedge clk) begin
    if (rst || decided_rst) begin
      stale <= '0;
      stale_any[0] <= 1'b0;
      stale_any[1] <= 1'b0;
    end else begin
      stale <= stale_next;
      stale_any[0] <= stale_any_next[0];
      stale_any[1] <= stale_any_next[1];
    end
  end

  // the span of rows is recovered from the first and latest rows, modulo 8
  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      logic [4:0] pixels;
      logic [7:0] last;
      logic [2:0] start;
      logic [2:0] span;
      logic [4:0] flags;
      if (rst || decided_rst)
        close_valid[p] <= 1'b0;
      else
        close_valid[p] <= pick[p];
      close_label[p] <= {picked[p], 1'(p)};
      pixels = 5'd0;
      last = 8'd0;
      start = 3'd0;
      flags = 5'd0;
      for (int j = 0; j < 64; j++) begin
        pixels = pixels | ({5{pending_one[p][j]}} & count[2*j + p]);
        last = last | ({8{pending_one[p][j]}} & latest_row[2*j + p]);
        start = start | ({3{pending_one[p][j]}} & first[2*j + p]);
        flags = flags | ({5{pending_one[p][j]}} & {tag[2*j + p], taint[2*j + p], dense[2*j + p], overflow[2*j + p]});
      end
      span = last[2:0] - start;
      close_meta[p] <= {pixels, last, span[1:0], flags};
    end
  end

  // pending closes of the next cycle, so that the scanner's picks come from registers
  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++)
      pending_any[p] <= pending_any_next[p];
  end

  // Moves of absorbed roots are pushed in the room that closes use, so that a merge
  // costs its beat no place in the queue. One merged root is gathered at a time, one
  // member of each bank a cycle, and its close waits until every member has moved.
  // The parent match is registered, so the gather waits a cycle after it takes a root and
  // after a merge of that root, when the match still names the root as a member of itself.
  // A merge into the root leaves the matched members in place, so moves go on, but the
  // gather does not end in the cycle after it, when the match misses the new members.
  logic [LABELS-1:0] gather_match;
  logic [63:0]       gather_set [2];
  logic [63:0]       gather_one [2];
  logic              gather_any [2];
  logic              gather_left [2];
  logic              gather_load;
  logic              gather_joined;
  logic              gather_taken;
  logic              joined_before;
  logic [1:0]        move_allow;
  logic [1:0]        move_cap;
  logic [1:0]        moves_offered;
  logic              plenty;
  logic              move_pick [2];
  logic [1:0]        move_count;
  logic [1:0]        closes_offered;

  always_ff @(posedge clk) begin
    for (int i = 0; i < LABELS; i++)
      gather_match[i] <= parent[i] == gather_root;
  end

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      for (int j = 0; j < 64; j++)
        gather_set[p][j] = gather_ready && moving[2*j + p] && gather_match[2*j + p];
      gather_one[p] = gather_set[p] & ~below(gather_set[p]);
      gather_any[p] = gather_set[p] != 64'd0;
    end
    gather_joined = 1'b0;
    gather_taken = 1'b0;
    for (int k = 0; k < 2; k++) begin
      gather_joined = gather_joined | (absorb_valid[k] && absorb_target[k] == gather_root);
      gather_taken = gather_taken | (absorb_valid[k] && absorb_root[k] == gather_root);
    end
  end

  // both pools full, from registers
  always_comb begin
    plenty = 1'b1;
    for (int p = 0; p < 2; p++)
      for (int k = 0; k < 4; k++)
        plenty = plenty && pool_valid[p][k];
  end

  // A root of a single pixel has no members, so while labels are short its move is pushed
  // in the cycle of its merge, ahead of the gather, and its label can be free three cycles
  // after the beat that absorbed it. A root that the other merge of the beat joins may have
  // gained members and is left to the gather. Fast moves are pushed only while the queue
  // offers two moves from registers, so they never wait for room.
  logic       fast_slot [2];
  logic [6:0] fast_source [2];
  logic [6:0] fast_target [2];
  logic [1:0] fast_count;
  logic [1:0] allow_rest;
  logic       gather_free [2];

  always_comb begin
    for (int k = 0; k < 2; k++)
      absorb_fast[k] = absorb_valid[k] && absorb_single[k] && !plenty && move_space == 2'd2
                       && !(absorb_valid[1 - k] && absorb_target[1 - k] == absorb_root[k]);
    if (absorb_fast[0] && absorb_root[0][0] == absorb_root[1][0])
      absorb_fast[1] = 1'b0;
    for (int p = 0; p < 2; p++) begin
      logic first_here;
      first_here = absorb_fast[0] && absorb_root[0][0] == 1'(p);
      fast_slot[p] = first_here || (absorb_fast[1] && absorb_root[1][0] == 1'(p));
      fast_source[p] = first_here ? absorb_root[0] : absorb_root[1];
      fast_target[p] = first_here ? absorb_target[0] : absorb_target[1];
      gather_free[p] = gather_any[p] && !fast_slot[p];
    end
    fast_count = 2'(absorb_fast[0]) + 2'(absorb_fast[1]);
    allow_rest = close_allow - fast_count;
  end

  // Moves go first, unless a marked close is overdue and the gathered root is not marked.
  // The fast moves of this cycle count against the queue's move limit.
  logic closes_first;
  logic [1:0] move_room;

  always_comb begin
    closes_offered = 2'(pending_any[0]) + 2'(pending_any[1]);
    closes_first = close_urgent && !gather_marked;
    move_cap = (plenty && !(close_urgent && gather_marked) ? move_calm : move_space) - fast_count;
    moves_offered = 2'(gather_free[0]) + 2'(gather_free[1]);
    if (moves_offered > move_cap)
      moves_offered = move_cap;
    if (closes_first)
      move_room = allow_rest > closes_offered ? allow_rest - closes_offered : 2'd0;
    else
      move_room = allow_rest;
    move_allow = move_room < move_cap ? move_room : move_cap;
    move_pick[0] = gather_free[0] && move_allow != 2'd0;
    move_pick[1] = gather_free[1] && move_allow > (move_pick[0] ? 2'd1 : 2'd0);
    move_count = 2'(move_pick[0]) + 2'(move_pick[1]);
    scan_allow = closes_first ? allow_rest : allow_rest - move_count;
    for (int p = 0; p < 2; p++)
      gather_left[p] = move_pick[p] ? (gather_set[p] & ~gather_one[p]) != 64'd0 : gather_any[p];
    gather_done = gather_ready && !joined_before && !gather_left[0] && !gather_left[1];
    gather_load = !gather_valid || gather_done || gather_yield;
    for (int i = 0; i < LABELS; i++) begin
      moved[i] = move_pick[i % 2] && gather_one[i % 2][i / 2];
      gathered[i] = gather_done && gather_root == 7'(i);
    end
  end

  // the number of pushes does not depend on how moves and closes share them
  logic [2:0] offered;

  assign offered = 3'(closes_offered) + 3'(moves_offered) + 3'(fast_count);
  assign close_picks = offered < 3'(close_allow) ? offered[1:0] : close_allow;

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (rst || decided_rst)
        move_valid[p] <= 1'b0;
      else
        move_valid[p] <= move_pick[p] || fast_slot[p];
      move_source[p] <= fast_slot[p] ? fast_source[p] : {encode(gather_one[p]), 1'(p)};
      move_target[p] <= fast_slot[p] ? fast_target[p] : gather_root;
    end
  end

  // The next root to gather: closed droplets of an earlier frame first, then marked ones,
  // then closed ones. A gather of an unmarked root gives way once a marked close is overdue,
  // and its members stay moving until its root is taken again.
  logic [LABELS-1:0] candidate;
  logic [LABELS-1:0] candidate_closed;
  logic [LABELS-1:0] candidate_stale;
  logic [LABELS-1:0] candidate_marked;
  logic              candidate_urgent;
  logic [LABELS-1:0] candidate_set;
  logic [LABELS-1:0] candidate_one;
  logic              candidate_any;
  logic [6:0]        candidate_root;

  function automatic logic [LABELS-1:0] below_all(input logic [LABELS-1:0] value);
    logic [LABELS-1:0] result;
    result = value << 1;
    for (int step = 1; step < LABELS; step = step * 2)
      result = result | (result << step);
    return result;
  endfunction

  always_comb begin
    for (int i = 0; i < LABELS; i++) begin
      candidate[i] = merged[i] && !member[i] && !(gather_valid && gather_root == 7'(i));
      candidate_closed[i] = candidate[i] && closed[i];
      candidate_stale[i] = candidate_closed[i] && tag[i] != stamp_frame;
      candidate_marked[i] = candidate_closed[i] && marked[i];
    end
    candidate_urgent = candidate_stale != '0 || candidate_marked != '0;
    if (candidate_stale != '0)
      candidate_set = candidate_stale;
    else if (candidate_marked != '0)
      candidate_set = candidate_marked;
    else if (candidate_closed != '0)
      candidate_set = candidate_closed;
    else
      candidate_set = candidate;
    candidate_one = candidate_set & ~below_all(candidate_set);
    candidate_any = candidate_set != '0;
    candidate_root = 7'd0;
    for (int i = 0; i < LABELS; i++)
      if (candidate_one[i])
        candidate_root = candidate_root | 7'(i);
  end

  always_ff @(posedge clk) begin
    if (rst || decided_rst) begin
      gather_valid <= 1'b0;
      gather_ready <= 1'b0;
      joined_before <= 1'b0;
      gather_root <= 7'd0;
      gather_marked <= 1'b0;
      gather_yield <= 1'b0;
    end else begin
      gather_ready <= gather_valid && !gather_load && !gather_taken;
      joined_before <= gather_joined;
      if (gather_load) begin
        gather_valid <= candidate_any;
        gather_root <= candidate_root;
        gather_marked <= candidate_urgent;
      end else begin
        gather_marked <= gather_marked || marked[gather_root];
      end
      gather_yield <= close_urgent && gather_valid && !gather_load && !gather_marked && !marked[gather_root] && candidate_urgent;
    end
  end

  // per-label state
  for (genvar i = 0; i < LABELS; i++) begin : g_node
    logic node_written [2];
    logic node_pending_next;
    logic node_free;

    assign node_written[0] = written[0][i];
    assign node_written[1] = written[1][i];
    assign pending_next[i] = node_pending_next;
    assign free[i] = node_free;

    dpa_label_node #(
      .INDEX (7'(i))
    ) u_node (
      .clk            (clk),
      .rst            (decided_rst),
      .scan_enable    (scan_enable),
      .written        (node_written),
      .fresh          (fresh[i]),
      .shut           (shut[i]),
      .mark           (mark[i]),
      .dispatched     (dispatched[i]),
      .moved          (moved[i]),
      .gathered       (gathered[i]),
      .referenced     (referenced[i] || referenced_before[i]),
      .port_count     (decided_port_count),
      .port_first     (decided_port_first),
      .port_taint     (decided_port_taint),
      .port_dense     (decided_port_dense),
      .row            (stamp_row),
      .beat           (stamp_beat),
      .frame          (stamp_frame),
      .absorb_valid   (absorb_valid),
      .absorb_root    (absorb_root),
      .absorb_target  (absorb_target),
      .absorb_fast    (absorb_fast),
      .check_valid    (check_valid[i / 32]),
      .check_position (check_position[i / 32]),
      .last_valid     (last_valid[i / 32]),
      .last_position  (last_position[i / 32]),
      .pass_valid     (pass_valid[i / 32]),
      .pass_position  (pass_position[i / 32]),
      .closed         (closed[i]),
      .pending        (pending[i]),
      .pending_next   (node_pending_next),
      .overflow       (overflow[i]),
      .free           (node_free),
      .due            (due[i]),
      .member         (member[i]),
      .moving         (moving[i]),
      .merged         (merged[i]),
      .merged_next    (merged_next[i]),
      .parent         (parent[i]),
      .count          (count[i]),
      .latest_row     (latest_row[i]),
      .first          (first[i]),
      .taint          (taint[i]),
      .dense          (dense[i]),
      .tag            (tag[i])
    );
  end

endmodule
