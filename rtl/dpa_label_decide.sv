module dpa_label_decide (
  input  logic       beat_valid,
  input  logic [7:0] row,

  input  logic       segment_valid [2],
  input  logic [2:0] segment_size [2],
  input  logic [4:1] segment_touch [2],
  input  logic       segment_dropped [2],
  input  logic       segment_left,
  input  logic [1:0] segment_last,

  input  logic       entry_valid [5],
  input  logic [6:0] entry_root [5],
  input  logic [4:0] entry_same [5],
  input  logic [4:0] entry_count [5],
  input  logic [2:0] entry_first [5],
  input  logic       entry_taint [5],
  input  logic       entry_dense [5],
  input  logic       entry_live [5],
  input  logic       left_dropped,

  input  logic       free_first [2],
  input  logic       free_second [2],
  input  logic [6:0] free_first_label [2],
  input  logic [6:0] free_second_label [2],
  input  logic       last_parity,
  input  logic [4:0] room,
  input  logic [1:0] pops,

  output logic       segment_drop [2],
  output logic       segment_new [2],
  output logic [6:0] target_root [2],
  output logic [4:0] target_count [2],
  output logic [2:0] target_first [2],
  output logic       target_taint [2],
  output logic       target_dense [2],
  output logic [1:0] taken [2],
  output logic       next_parity,

  output logic [4:0] member [2],
  output logic       outcome_merged [2],
  output logic       outcome_closed [2],
  output logic       outcome_dense [2],
  output logic       outcome_both,
  output logic       outcome_rest,

  output logic [1:0] fate_move [5],
  output logic       fate_shut [5],
  output logic       fate_mark [5],

  output logic [4:0] move_from,

  output logic       left_labeled,
  output logic       left_drop,
  output logic       left_port
);

  // entries: 0 left pixel, 1 above-left corner, 2 and 3 the two runs above, 4 above-right corner
  logic [24:0] same;

  // entry_same is registered and already gated by both entries being valid
  always_comb begin
    for (int e = 0; e < 5; e++)
      for (int f = 0; f < 5; f++)
        same[5*e + f] = entry_same[e][f];
  end

  function automatic logic [4:0] distinct(input logic [4:0] set, input logic [24:0] equal);
    logic [4:0] result;
    result = set;
    for (int e = 1; e < 5; e++)
      for (int f = 0; f < 4; f++)
        if (f < e && set[f] && equal[5*e + f])
          result[e] = 1'b0;
    return result;
  endfunction

  function automatic logic [4:0] first_of(input logic [4:0] set);
    logic [4:0] result;
    result = set & ~{set[3:0] | {set[2:0], 1'b0} | {set[1:0], 2'b00} | {set[0], 3'b000}, 1'b0};
    return result;
  endfunction

  // touched entries and neighbour states
  logic [4:0] touched [2];
  logic [4:0] live;
  logic [4:0] alive [2];
  logic       closed_neighbour [2];
  logic       dropped_neighbour [2];
  logic       dense_neighbour [2];
  logic [4:0] dense_bits;
  logic [4:0] taint_bits;
  logic [4:0] parity_bits;
  logic [4:0] old;
  logic [4:0] age_one;
  logic [4:0] age_two;
  logic [4:0] age_three;
  logic [2:0] age [5];

  // a run's touched entries and dropped neighbours are empty unless the run exists
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      touched[s][0] = s == 0 && segment_left && entry_valid[0];
      touched[s][4:1] = segment_touch[s];
      dropped_neighbour[s] = segment_dropped[s] || (s == 0 && segment_left && left_dropped);
    end
    for (int e = 0; e < 5; e++) begin
      dense_bits[e] = entry_dense[e];
      taint_bits[e] = entry_taint[e];
      parity_bits[e] = entry_root[e][0];
    end
    for (int e = 0; e < 5; e++) begin
      live[e] = entry_live[e];
      age[e] = row[2:0] - entry_first[e];
      old[e] = age[e][2];
      age_one[e] = age[e] != 3'd0;
      age_two[e] = age[e][1] || age[e][2];
      age_three[e] = age[e] == 3'd3 || age[e][2];
    end
    // a droplet closed on the strength of a cut-short neighbour is cut short too
    for (int s = 0; s < 2; s++) begin
      alive[s] = touched[s] & live;
      closed_neighbour[s] = |(touched[s] & ~live);
      dense_neighbour[s] = dropped_neighbour[s] || |(touched[s] & ~live & dense_bits);
    end
  end

  // entries whose droplet is in the set
  function automatic logic [4:0] members(input logic [4:0] set, input logic [4:0] live_bits, input logic [24:0] equal);
    logic [4:0] result;
    for (int e = 0; e < 5; e++)
      result[e] = live_bits[e] && |(set & equal[5*e +: 5]);
    return result;
  endfunction

  function automatic logic [6:0] total(input logic [4:0] set, input logic [24:0] counts, input logic [3:0] size);
    logic [6:0] pixels [5];
    for (int e = 0; e < 5; e++)
      pixels[e] = set[e] ? {2'b00, counts[5*e +: 5]} : 7'd0;
    return ((pixels[0] + pixels[1]) + (pixels[2] + pixels[3])) + (pixels[4] + {3'b000, size});
  endfunction

  function automatic logic [1:0] oldest(input logic [4:0] set, input logic [4:0] one, input logic [4:0] two, input logic [4:0] three);
    logic [1:0] result;
    if (|(set & three))
      result = 2'd3;
    else if (|(set & two))
      result = 2'd2;
    else if (|(set & one))
      result = 2'd1;
    else
      result = 2'd0;
    return result;
  endfunction

  logic [24:0] counts;

  always_comb begin
    for (int e = 0; e < 5; e++)
      counts[5*e +: 5] = entry_count[e];
  end

  // first segment
  logic [4:0] unique1;
  logic [4:0] member1;
  logic [6:0] pixels1;
  logic       any1;
  logic       fits1;
  logic       join1;
  logic       cut1;
  logic       fresh1;

  assign unique1 = distinct(alive[0], same);
  assign member1 = members(alive[0], live, same);
  assign pixels1 = total(unique1, counts, {1'b0, segment_size[0]});
  assign any1 = |alive[0];
  assign fits1 = pixels1 <= 7'd16 && !(|(alive[0] & old));
  assign join1 = segment_valid[0] && any1 && fits1;
  assign cut1 = segment_valid[0] && any1 && !fits1;
  assign fresh1 = segment_valid[0] && !any1;

  // second segment, for each outcome of the first
  logic [4:0] unique2;
  logic [4:0] member2;
  logic [4:0] alive_rest;
  logic [4:0] unique_rest;
  logic [4:0] alive_both;
  logic [4:0] unique_both;
  logic [6:0] pixels2;
  logic [6:0] pixels_rest;
  logic [6:0] pixels_both;
  logic       overlap;
  logic       fits2;
  logic       fits_rest;
  logic       fits_both;

  assign unique2 = distinct(alive[1], same);
  assign member2 = members(alive[1], live, same);
  assign overlap = |(alive[1] & member1);
  assign alive_rest = alive[1] & ~member1;
  assign unique_rest = unique2 & ~member1;
  assign alive_both = alive[0] | alive[1];
  assign unique_both = distinct(alive_both, same);
  assign pixels2 = total(unique2, counts, {1'b0, segment_size[1]});
  assign pixels_rest = total(unique_rest, counts, {1'b0, segment_size[1]});
  assign pixels_both = total(unique_both, counts, {1'b0, segment_size[0]} + {1'b0, segment_size[1]});
  assign fits2 = pixels2 <= 7'd16 && !(|(alive[1] & old));
  assign fits_rest = pixels_rest <= 7'd16 && !(|(alive_rest & old));
  assign fits_both = pixels_both <= 7'd16 && !(|(alive_both & old));

  // one operation per segment, since the moves of absorbed droplets wait in the graph
  logic [2:0] need;
  logic       admit;

  assign need = {2'b00, segment_valid[0]} + {2'b00, segment_valid[1]};

  // the queue's issues of this cycle arrive late, so each count is tested apart
  assign admit = beat_valid && ({2'b00, need} <= room
                                || (pops != 2'd0 && {2'b00, need} <= room + 5'd1)
                                || (pops == 2'd2 && {2'b00, need} <= room + 5'd2));

  // A new label takes the other parity than the root used last along the row, new or
  // joined, so that neighbouring droplets sit in different table banks and a later
  // merge of two of them reads both banks at once.
  logic have_label;
  logic joined_parity1;
  logic after1;
  logic parity1;
  logic take1;
  logic drop1;
  logic merged1;
  logic closed1;

  assign have_label = free_first[0] || free_first[1];
  assign parity1 = free_first[!last_parity] ? !last_parity : last_parity;
  assign joined_parity1 = |(first_of(alive[0]) & parity_bits);
  assign after1 = (segment_valid[0] && any1) ? !joined_parity1 : !last_parity;
  assign take1 = (fresh1 || cut1) && admit && have_label;
  assign drop1 = segment_valid[0] && !(admit && (join1 || have_label));
  assign merged1 = join1 && admit;
  assign closed1 = cut1 && admit && have_label;

  logic use_both;
  logic use_rest;
  logic any2;
  logic fits_second;
  logic join2;
  logic cut2;
  logic fresh2;
  logic have2;
  logic parity2;
  logic second2;
  logic take2;
  logic drop2;
  logic merged2;
  logic closed2;

  assign use_both = merged1 && overlap;
  assign use_rest = closed1 && overlap;
  assign any2 = use_both || (use_rest ? |alive_rest : |alive[1]);
  assign fits_second = use_both ? fits_both : use_rest ? fits_rest : fits2;
  assign join2 = segment_valid[1] && any2 && fits_second;
  assign cut2 = segment_valid[1] && any2 && !fits_second;
  assign fresh2 = segment_valid[1] && !any2;

  always_comb begin
    if (take1) begin
      have2 = free_first[!parity1] || free_second[parity1];
      parity2 = free_first[!parity1] ? !parity1 : parity1;
      second2 = !free_first[!parity1];
    end else begin
      have2 = have_label;
      parity2 = free_first[after1] ? after1 : !after1;
      second2 = 1'b0;
    end
  end

  assign take2 = (fresh2 || cut2) && admit && have2;
  assign drop2 = segment_valid[1] && !(admit && (join2 || have2));
  assign merged2 = join2 && admit;
  assign closed2 = cut2 && admit && have2;

  // labels taken from each parity's free pair
  always_comb begin
    for (int p = 0; p < 2; p++)
      taken[p] = {1'b0, take1 && parity1 == 1'(p)} + {1'b0, take2 && parity2 == 1'(p)};
  end

  // survivors
  logic [4:0] keep1;
  logic [4:0] keep2;
  logic [6:0] root1;
  logic [6:0] root2;

  always_comb begin
    keep1 = first_of(alive[0]);
    keep2 = use_both ? keep1 : first_of(use_rest ? alive_rest : alive[1]);
    root1 = 7'd0;
    root2 = 7'd0;
    for (int e = 0; e < 5; e++) begin
      root1 = root1 | (keep1[e] ? entry_root[e] : 7'd0);
      root2 = root2 | (keep2[e] ? entry_root[e] : 7'd0);
    end
  end

  // droplet data of each target
  logic taint1_merged;
  logic dense1_merged;
  logic [1:0] span1;
  logic [1:0] span2;

  assign taint1_merged = closed_neighbour[0] || |(alive[0] & taint_bits);
  assign dense1_merged = dense_neighbour[0] || |(alive[0] & dense_bits);

  // droplets closed together for overflow share a dense mark
  logic cut_dense1;
  logic cut_dense2;

  assign cut_dense1 = |(alive[0] & dense_bits);
  assign cut_dense2 = use_both ? dense1_merged || |(alive_rest & dense_bits) : use_rest ? |(alive_rest & dense_bits) : |(alive[1] & dense_bits) || (drop1 && overlap);

  always_comb begin
    segment_drop[0] = drop1;
    segment_new[0] = take1;
    target_root[0] = merged1 ? root1 : free_first_label[parity1];
    span1 = merged1 ? oldest(alive[0], age_one, age_two, age_three) : 2'd0;
    target_first[0] = row[2:0] - {1'b0, span1};
    target_count[0] = merged1 ? pixels1[4:0] : {2'b00, segment_size[0]};
    target_taint[0] = merged1 ? taint1_merged : closed1 || closed_neighbour[0];
    target_dense[0] = merged1 ? dense1_merged : dense_neighbour[0] || (closed1 && cut_dense1);


    segment_drop[1] = drop2;
    segment_new[1] = take2;
    target_root[1] = merged2 ? root2 : second2 ? free_second_label[parity2] : free_first_label[parity2];
    if (!merged2)
      span2 = 2'd0;
    else if (use_both)
      span2 = oldest(alive_both, age_one, age_two, age_three);
    else if (use_rest)
      span2 = oldest(alive_rest, age_one, age_two, age_three);
    else
      span2 = oldest(alive[1], age_one, age_two, age_three);
    target_first[1] = row[2:0] - {1'b0, span2};
    if (!merged2) begin
      target_count[1] = {2'b00, segment_size[1]};
      target_taint[1] = closed2 || closed_neighbour[1] || use_rest;
      target_dense[1] = dense_neighbour[1] || (use_rest && cut_dense1) || (closed2 && cut_dense2);
    end else if (use_both) begin
      target_count[1] = pixels_both[4:0];
      target_taint[1] = taint1_merged || closed_neighbour[1] || |(alive_rest & taint_bits);
      target_dense[1] = dense1_merged || dense_neighbour[1] || |(alive_rest & dense_bits);
    end else if (use_rest) begin
      target_count[1] = pixels_rest[4:0];
      target_taint[1] = 1'b1;
      target_dense[1] = dense_neighbour[1] || cut_dense1 || |(alive_rest & dense_bits);
    end else begin
      target_count[1] = pixels2[4:0];
      target_taint[1] = closed_neighbour[1] || |(alive[1] & taint_bits);
      target_dense[1] = dense_neighbour[1] || |(alive[1] & dense_bits) || (drop1 && overlap);
    end

    if (take2)
      next_parity = parity2;
    else if (merged2)
      next_parity = root2[0];
    else if (take1)
      next_parity = parity1;
    else if (merged1)
      next_parity = root1[0];
    else
      next_parity = last_parity;
  end

  // outcome of each segment for the droplets that it touches
  always_comb begin
    member[0] = member1;
    member[1] = member2;
    outcome_merged[0] = merged1;
    outcome_merged[1] = merged2;
    outcome_closed[0] = closed1;
    outcome_closed[1] = closed2;
    outcome_dense[0] = drop1 || (closed1 && cut_dense1);
    outcome_dense[1] = drop2 || (closed2 && cut_dense2);
    outcome_both = use_both;
    outcome_rest = use_rest;
  end

  // what happens to each entry's droplet
  logic       fate_close [5];
  logic       fate_dense [5];
  logic [4:0] in1;
  logic [4:0] in2;
  logic [4:0] absorbed;
  logic [4:0] moved_from;

  // the first entry of each droplet names it to the label graph
  logic [4:0] class_first;

  always_comb begin
    for (int e = 0; e < 5; e++) begin
      class_first[e] = entry_valid[e];
      for (int f = 0; f < 4; f++)
        if (f < e && same[5*e + f])
          class_first[e] = 1'b0;
    end
  end

  always_comb begin
    in1 = member1;
    if (use_both)
      in2 = member1 | member2;
    else if (use_rest)
      in2 = member2 & ~member1;
    else
      in2 = member2;
    for (int e = 0; e < 5; e++) begin
      if (in2[e] && merged2)
        fate_move[e] = 2'd2;
      else if (in1[e] && merged1)
        fate_move[e] = 2'd1;
      else
        fate_move[e] = 2'd0;
      absorbed[e] = (in2[e] && merged2 && !(|(same[5*e +: 5] & keep2))) || (in1[e] && merged1 && !(in2[e] && merged2) && !(|(same[5*e +: 5] & keep1)));
      fate_close[e] = (in1[e] && closed1) || (in2[e] && closed2);
      fate_dense[e] = (in1[e] && (drop1 || (closed1 && cut_dense1))) || (in2[e] && (drop2 || (closed2 && cut_dense2)));
      fate_shut[e] = class_first[e] && !absorbed[e] && fate_close[e];
      fate_mark[e] = class_first[e] && !absorbed[e] && fate_dense[e];
    end

    // one move per absorbed droplet, from its first entry; the left entry always survives
    moved_from[0] = 1'b0;
    for (int e = 1; e < 5; e++) begin
      moved_from[e] = absorbed[e];
      for (int f = 1; f < 4; f++)
        if (f < e && same[5*e + f])
          moved_from[e] = 1'b0;
    end
  end

  assign move_from = moved_from;

  // the droplet of pixel 3 is the left neighbour of the next beat
  always_comb begin
    left_labeled = 1'b0;
    left_drop = 1'b0;
    left_port = 1'b0;
    if (segment_last == 2'd2) begin
      left_labeled = !drop2;
      left_drop = drop2;
      left_port = 1'b1;
    end else if (segment_last == 2'd1) begin
      left_labeled = !drop1;
      left_drop = drop1;
    end
  end

endmodule
