module dpa_label_window
  import dpa_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        advance,
  input  logic [7:0]  row,
  input  logic [5:0]  beat,

  output logic        read_enable,
  output logic [5:0]  read_address,
  input  logic [63:0] read_data,

  input  logic [6:0]  label_parent [LABELS],
  input  logic [4:0]  label_count [LABELS],
  input  logic [2:0]  label_first [LABELS],
  input  logic        label_taint [LABELS],
  input  logic        label_dense [LABELS],
  input  logic        label_closed [LABELS],

  input  logic [1:0]  fate_move [5],
  input  logic        fate_shut [5],
  input  logic        fate_mark [5],
  input  logic [4:0]  member [2],
  input  logic        outcome_merged [2],
  input  logic        outcome_closed [2],
  input  logic        outcome_dense [2],
  input  logic        outcome_both,
  input  logic        outcome_rest,
  input  logic [6:0]  target_root [2],
  input  logic [4:0]  target_count [2],
  input  logic [2:0]  target_first [2],
  input  logic        target_taint [2],
  input  logic        target_dense [2],
  input  logic        left_labeled,
  input  logic        left_drop,
  input  logic        left_port,

  output logic        entry_valid [5],
  output logic [6:0]  entry_root [5],
  output logic [4:0]  entry_same [5],
  output logic [4:0]  entry_count [5],
  output logic [2:0]  entry_first [5],
  output logic        entry_taint [5],
  output logic        entry_dense [5],
  output logic        entry_live [5],
  output logic [5:0]  coming_labeled,
  output logic [5:0]  coming_dropped,
  output logic [5:0]  coming_entry_b,
  output logic        left_dropped
);

  // holders 0 to 4 are the entries seen by the beat, 5 is the second run of the
  // next word, and 6 and 7 are the runs of the word after it
  localparam int HOLDERS = 8;

  logic       holder_valid [HOLDERS];
  logic [6:0] holder_root [HOLDERS];
  logic [4:0] holder_count [HOLDERS];
  logic [2:0] holder_first [HOLDERS];
  logic       holder_taint [HOLDERS];
  logic       holder_dense [HOLDERS];
  logic       holder_closed [HOLDERS];

  // each word is read five beats ahead: read, register, parent lookup, state lookup
  logic above_exists;
  logic read_pending;

  assign above_exists = beat < 6'd59 ? row != 8'd0 : row != 8'd255;
  assign read_enable = advance && above_exists;
  assign read_address = beat + 6'd5;

  always_ff @(posedge clk) begin
    if (rst)
      read_pending <= 1'b0;
    else if (advance)
      read_pending <= read_enable;
  end

  // runs of the word read: first and last labeled pixel
  logic [3:0] read_labeled;
  logic [3:0] read_second;
  logic [6:0] read_label [4];
  logic [6:0] read_first;
  logic [6:0] read_last;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      read_labeled[i] = read_pending && read_data[16*i + 15];
      read_label[i] = read_data[16*i +: 7];
    end
    read_first = read_label[3];
    for (int i = 3; i >= 0; i--)
      if (read_labeled[i])
        read_first = read_label[i];
    read_last = read_label[0];
    for (int i = 0; i < 4; i++)
      if (read_labeled[i])
        read_last = read_label[i];
    for (int i = 0; i < 4; i++)
      read_second[i] = read_labeled[i] && read_label[i] != read_first;
  end

  logic [3:0] fetch_labeled;
  logic [3:0] fetch_dropped;
  logic [3:0] fetch_second;
  logic [6:0] fetch_first;
  logic [6:0] fetch_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_labeled <= 4'd0;
      fetch_dropped <= 4'd0;
      fetch_second <= 4'd0;
    end else if (advance) begin
      fetch_labeled <= read_labeled;
      fetch_second <= read_second;
      for (int i = 0; i < 4; i++)
        fetch_dropped[i] <= read_pending && read_data[16*i + 14];
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      fetch_first <= read_first;
      fetch_last <= read_last;
    end
  end

  // targets of the last beat, which its moves and the holders that moved point to
  logic [6:0] last_root [2];
  logic [4:0] last_count [2];
  logic [2:0] last_first [2];
  logic       last_taint [2];
  logic       last_dense [2];

  always_ff @(posedge clk) begin
    if (advance) begin
      for (int s = 0; s < 2; s++) begin
        last_root[s] <= target_root[s];
        last_count[s] <= target_count[s];
        last_first[s] <= target_first[s];
        last_taint[s] <= target_taint[s];
        last_dense[s] <= target_dense[s];
      end
    end
  end

  // The label state is read from registers that lag one beat, so the beat decided
  // last cycle is applied here from a copy of its outcome.
  logic       moves_valid [5];
  logic [6:0] moves_root [5];
  logic [1:0] moves_kind [5];
  logic       moves_shut [5];
  logic       moves_mark [5];

  // When the second segment closes or drops the droplet that the first one merged, only
  // the surviving root's entry carries that fate, so a holder that moved to the first
  // target takes it from these copies, whichever root it held.
  logic       moves_target_shut;
  logic       moves_target_mark;

  always_ff @(posedge clk) begin
    moves_target_shut <= outcome_both && outcome_closed[1];
    moves_target_mark <= outcome_both && outcome_dense[1];
    for (int e = 0; e < 5; e++) begin
      moves_valid[e] <= advance && holder_valid[e];
      moves_root[e] <= holder_root[e];
      moves_kind[e] <= fate_move[e];
      moves_shut[e] <= fate_shut[e];
      moves_mark[e] <= fate_mark[e];
    end
  end

  function automatic logic [LABELS-1:0] decode(input logic [6:0] label);
    logic [LABELS-1:0] result;
    for (int i = 0; i < LABELS; i++)
      result[i] = label == 7'(i);
    return result;
  endfunction

  // Label state is read through one-hot selects, which are about half the size of
  // multiplexers indexed by the label.
  logic [LABELS-1:0] fetch_select [2];
  logic [6:0]        fetch_parent [2];

  always_comb begin
    fetch_select[0] = decode(fetch_first);
    fetch_select[1] = decode(fetch_last);
    for (int r = 0; r < 2; r++) begin
      logic [6:0] found;
      found = 7'd0;
      for (int i = 0; i < LABELS; i++)
        found = found | ({7{fetch_select[r][i]}} & label_parent[i]);
      fetch_parent[r] = found;
      for (int e = 0; e < 5; e++)
        if (moves_valid[e] && moves_root[e] == found && moves_kind[e] != 2'd0)
          fetch_parent[r] = last_root[moves_kind[e] == 2'd2 ? 1 : 0];
    end
  end

  logic [3:0] ahead_labeled;
  logic [3:0] ahead_dropped;
  logic [3:0] ahead_second;
  logic       ahead_valid [2];
  logic [6:0] ahead_root [2];

  always_ff @(posedge clk) begin
    if (rst) begin
      ahead_labeled <= 4'd0;
      ahead_dropped <= 4'd0;
      ahead_valid[0] <= 1'b0;
      ahead_valid[1] <= 1'b0;
    end else if (advance) begin
      ahead_labeled <= fetch_labeled;
      ahead_dropped <= fetch_dropped;
      ahead_valid[0] <= |(fetch_labeled & ~fetch_second);
      ahead_valid[1] <= |fetch_second;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      ahead_second <= fetch_second;
      ahead_root[0] <= fetch_parent[0];
      ahead_root[1] <= fetch_parent[1];
    end
  end

  // droplet data of the word after next, forwarded from the last beat where it moved
  logic [LABELS-1:0] ahead_select [2];
  logic [4:0]        found_count [2];
  logic [2:0]        found_first [2];
  logic              found_taint [2];
  logic              found_dense [2];
  logic              found_closed [2];

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      ahead_select[r] = decode(ahead_root[r]);
      found_count[r] = 5'd0;
      found_first[r] = 3'd0;
      found_taint[r] = 1'b0;
      found_dense[r] = 1'b0;
      found_closed[r] = 1'b0;
      for (int i = 0; i < LABELS; i++) begin
        found_count[r] = found_count[r] | ({5{ahead_select[r][i]}} & label_count[i]);
        found_first[r] = found_first[r] | ({3{ahead_select[r][i]}} & label_first[i]);
        found_taint[r] = found_taint[r] | (ahead_select[r][i] & label_taint[i]);
        found_dense[r] = found_dense[r] | (ahead_select[r][i] & label_dense[i]);
        found_closed[r] = found_closed[r] | (ahead_select[r][i] & label_closed[i]);
      end
    end
  end

  logic ahead_moved [2];
  logic ahead_second_target [2];

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      logic [6:0] root;
      logic       to_first;
      logic       to_second;
      logic       shut;
      logic       mark;
      root = ahead_root[r];
      to_first = 1'b0;
      to_second = 1'b0;
      shut = 1'b0;
      mark = 1'b0;
      for (int e = 0; e < 5; e++) begin
        if (moves_valid[e] && moves_root[e] == root) begin
          to_first = to_first | moves_kind[e] == 2'd1;
          to_second = to_second | moves_kind[e] == 2'd2;
          shut = shut | moves_shut[e];
          mark = mark | moves_mark[e];
        end
      end
      ahead_moved[r] = to_first || to_second;
      ahead_second_target[r] = to_second;
      holder_valid[6 + r] = ahead_valid[r];
      if (to_first || to_second) begin
        holder_root[6 + r] = last_root[to_second ? 1 : 0];
        holder_count[6 + r] = last_count[to_second ? 1 : 0];
        holder_first[6 + r] = last_first[to_second ? 1 : 0];
        holder_taint[6 + r] = last_taint[to_second ? 1 : 0];
        holder_dense[6 + r] = last_dense[to_second ? 1 : 0] | mark | (!to_second && moves_target_mark);
        holder_closed[6 + r] = !to_second && moves_target_shut;
      end else begin
        holder_root[6 + r] = root;
        holder_count[6 + r] = found_count[r];
        holder_first[6 + r] = found_first[r];
        holder_taint[6 + r] = found_taint[r];
        holder_dense[6 + r] = found_dense[r] | mark;
        holder_closed[6 + r] = found_closed[r] | shut;
      end
    end
  end

  // words: pixel 3 of the previous one, the current one and the next one
  logic [5:0] slot_labeled;
  logic [5:0] slot_dropped;
  logic [5:0] slot_entry_b;
  logic       held_valid [6];
  logic [5:0] held_same [6];
  logic       held_live [6];
  logic [6:0] held_root [6];
  logic [4:0] held_count [6];
  logic [2:0] held_first [6];
  logic       held_taint [6];
  logic       held_dense [6];
  logic       held_closed [6];
  logic [1:0] held_kind [6];
  logic       held_shut [6];
  logic       held_mark [6];
  logic       corner_labeled;
  logic       corner_dropped;
  logic [3:0] current_labeled;
  logic [3:0] current_dropped;
  logic [3:0] current_second;
  logic [3:0] next_labeled;
  logic [3:0] next_dropped;
  logic [3:0] next_second;

  // The outcome of a beat reaches the holders one cycle later: each holder keeps its
  // old data, which target it moved to, and whether it closed or turned dense. This
  // keeps the wide target multiplexers off the end of the beat's decision.
  always_comb begin
    for (int h = 0; h < 6; h++) begin
      logic moved;
      logic second;
      moved = held_kind[h] != 2'd0;
      second = held_kind[h] == 2'd2;
      holder_valid[h] = held_valid[h];
      holder_root[h] = moved ? last_root[second] : held_root[h];
      holder_count[h] = moved ? last_count[second] : held_count[h];
      holder_first[h] = moved ? last_first[second] : held_first[h];
      holder_taint[h] = moved ? last_taint[second] : held_taint[h];
      holder_dense[h] = (moved ? last_dense[second] : held_dense[h]) || held_mark[h];
      holder_closed[h] = (!moved && held_closed[h]) || held_shut[h];
    end
  end

  // Equal roots among the holders, registered for 0 to 5. Holders 6 and 7 are
  // compared both as read and as moved by the last beat, in parallel with the match
  // that decides which of the two holds.
  logic [HOLDERS-1:0] same [HOLDERS];
  logic [5:0]         equal_read [2];
  logic [5:0]         equal_target [2];
  logic               equal_ahead [2][2];
  logic               equal_last;

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      for (int h = 0; h < 6; h++) begin
        equal_read[r][h] = holder_valid[h] && ahead_root[r] == holder_root[h];
        equal_target[r][h] = holder_valid[h] && last_root[r] == holder_root[h];
      end
      for (int t = 0; t < 2; t++)
        equal_ahead[r][t] = ahead_root[1 - r] == last_root[t];
    end
    equal_last = last_root[0] == last_root[1];
    for (int h = 0; h < HOLDERS; h++)
      for (int g = 0; g < HOLDERS; g++)
        same[h][g] = h < 6 && g < 6 ? held_same[h][g] : 1'b0;
    for (int r = 0; r < 2; r++) begin
      for (int h = 0; h < 6; h++) begin
        same[6 + r][h] = ahead_valid[r] && (ahead_moved[r] ? equal_target[ahead_second_target[r]][h] : equal_read[r][h]);
        same[h][6 + r] = same[6 + r][h];
      end
      same[6 + r][6 + r] = ahead_valid[r];
    end
    if (ahead_moved[0] && ahead_moved[1])
      same[6][7] = ahead_second_target[0] == ahead_second_target[1] || equal_last;
    else if (ahead_moved[0])
      same[6][7] = equal_ahead[0][ahead_second_target[0]];
    else if (ahead_moved[1])
      same[6][7] = equal_ahead[1][ahead_second_target[1]];
    else
      same[6][7] = ahead_root[0] == ahead_root[1];
    same[6][7] = same[6][7] && ahead_valid[0] && ahead_valid[1];
    same[7][6] = same[6][7];
  end

  // Every holder follows the merges, closes and drops of this beat. Membership of the
  // segments' droplets is known early, so only the segments' outcomes arrive late.
  logic [1:0] moved_kind [HOLDERS];
  logic       moved_shut [HOLDERS];
  logic       moved_mark [HOLDERS];

  always_comb begin
    for (int h = 0; h < HOLDERS; h++) begin
      logic in_first;
      logic in_second;
      logic to_first;
      logic to_second;
      in_first = |(same[h][4:0] & member[0]);
      in_second = |(same[h][4:0] & member[1]);
      if (outcome_both)
        in_second = in_second || in_first;
      else if (outcome_rest)
        in_second = in_second && !in_first;
      to_second = in_second && outcome_merged[1];
      to_first = in_first && outcome_merged[0] && !to_second;
      moved_kind[h] = to_second ? 2'd2 : to_first ? 2'd1 : 2'd0;
      moved_shut[h] = (in_first && outcome_closed[0]) || (in_second && outcome_closed[1]);
      moved_mark[h] = (in_first && outcome_dense[0]) || (in_second && outcome_dense[1]);
    end
  end

  // holders of the next beat and where they come from
  logic [2:0] source [6];
  logic       next_valid [6];
  logic [1:0] left_kind;

  always_comb begin
    source[0] = 3'd0;
    source[1] = current_second[3] ? 3'd3 : 3'd2;
    for (int h = 2; h < 6; h++)
      source[h] = 3'(h + 2);
    next_valid[0] = left_labeled && beat != 6'd63;
    next_valid[1] = current_labeled[3] && beat != 6'd63;
    for (int h = 2; h < 6; h++)
      next_valid[h] = holder_valid[h + 2];
    left_kind = outcome_merged[left_port] ? (left_port ? 2'd2 : 2'd1) : 2'd3;
  end

  // two holders share a root after the beat when they shared it before and neither
  // moved, or when both moved to the same target
  logic [5:0] same_next [6];

  always_comb begin
    for (int a = 0; a < 6; a++) begin
      for (int b = 0; b < 6; b++) begin
        logic [1:0] kind_a;
        logic [1:0] kind_b;
        logic       shared;
        kind_a = a == 0 ? left_kind : moved_kind[source[a]];
        kind_b = b == 0 ? left_kind : moved_kind[source[b]];
        shared = a != 0 && b != 0 && same[source[a]][source[b]];
        if (a == b)
          same_next[a][b] = next_valid[a];
        else
          same_next[a][b] = next_valid[a] && next_valid[b]
                            && (kind_a == 2'd0 && kind_b == 2'd0 ? shared : kind_a == kind_b);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      corner_labeled <= 1'b0;
      corner_dropped <= 1'b0;
      current_labeled <= 4'd0;
      current_dropped <= 4'd0;
      next_labeled <= 4'd0;
      next_dropped <= 4'd0;
      left_dropped <= 1'b0;
      for (int h = 0; h < 6; h++) begin
        held_valid[h] <= 1'b0;
        held_live[h] <= 1'b0;
        held_same[h] <= 6'd0;
        held_kind[h] <= 2'd0;
        held_shut[h] <= 1'b0;
        held_mark[h] <= 1'b0;
      end
    end else if (advance) begin
      corner_labeled <= current_labeled[3];
      corner_dropped <= current_dropped[3];
      current_labeled <= next_labeled;
      current_dropped <= next_dropped;
      next_labeled <= ahead_labeled;
      next_dropped <= ahead_dropped;
      left_dropped <= left_drop;
      held_live[0] <= next_valid[0];
      held_kind[0] <= left_port ? 2'd2 : 2'd1;
      held_shut[0] <= 1'b0;
      held_mark[0] <= 1'b0;
      for (int h = 1; h < 6; h++) begin
        held_live[h] <= next_valid[h] && !(moved_kind[source[h]] == 2'd0 && holder_closed[source[h]]) && !moved_shut[source[h]];
        held_kind[h] <= moved_kind[source[h]];
        held_shut[h] <= moved_shut[source[h]];
        held_mark[h] <= moved_mark[source[h]];
      end
      for (int h = 0; h < 6; h++) begin
        held_valid[h] <= next_valid[h];
        held_same[h] <= same_next[h];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      current_second <= next_second;
      next_second <= ahead_second;
      for (int h = 1; h < 6; h++) begin
        held_root[h] <= holder_root[source[h]];
        held_count[h] <= holder_count[source[h]];
        held_first[h] <= holder_first[source[h]];
        held_taint[h] <= holder_taint[source[h]];
        held_dense[h] <= holder_dense[source[h]];
        held_closed[h] <= holder_closed[source[h]];
      end
    end
  end

  always_comb begin
    for (int e = 0; e < 5; e++) begin
      entry_valid[e] = holder_valid[e];
      entry_root[e] = holder_root[e];
      entry_same[e] = held_same[e][4:0];
      entry_count[e] = holder_count[e];
      entry_first[e] = holder_first[e];
      entry_taint[e] = holder_taint[e];
      entry_dense[e] = holder_dense[e];
      entry_live[e] = held_live[e];
    end
    slot_labeled = {next_labeled[0], current_labeled, corner_labeled};
    slot_dropped = {next_dropped[0], current_dropped, corner_dropped};
    slot_entry_b = {1'b0, current_second, 1'b0};
  end

  // slots of the beat that follows, for the segment stage
  always_comb begin
    if (advance) begin
      coming_labeled = {ahead_labeled[0], next_labeled, current_labeled[3]};
      coming_dropped = {ahead_dropped[0], next_dropped, current_dropped[3]};
      coming_entry_b = {1'b0, next_second, 1'b0};
    end else begin
      coming_labeled = slot_labeled;
      coming_dropped = slot_dropped;
      coming_entry_b = slot_entry_b;
    end
  end

endmodule
