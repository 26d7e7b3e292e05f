module dpa_cmap_buffer
  import dpa_pkg::*;
#(
  parameter int ENTRIES = 8,
  parameter int AGE_LIMIT = 8,
  parameter int BUSY_LEVEL = 4,
  parameter int SETTLE_AGE = 4
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_enable,

  input  logic               slot_valid [3],
  input  cmap_write_t        slot_write [3],

  input  logic               read_request,
  input  logic [13:0]        read_position,
  input  logic               read_seen,
  input  logic [13:0]        last_read,

  output logic [3:0]         free_next,
  output logic               draining,
  output logic               late,

  output logic               drain_valid,
  output logic [13:0]        drain_position,
  output logic [63:0]        drain_data,
  output logic [15:0]        drain_mask,

  output logic [63:0]        overlay_data,
  output logic [15:0]        overlay_mask
);

  // a position is {frame tag, row, word}, which orders words as they are read
  logic              entry_valid [ENTRIES];
  logic [13:0]       entry_position [ENTRIES];
  logic [63:0]       entry_data [ENTRIES];
  logic [15:0]       entry_mask [ENTRIES];
  logic [3:0]        entry_age [ENTRIES];

  function automatic logic [63:0] nibble_mask(logic [15:0] mask);
    logic [63:0] bits;
    for (int n = 0; n < 16; n++)
      bits[4*n +: 4] = {4{mask[n]}};
    return bits;
  endfunction

  logic [3:0] occupancy;

  always_comb begin
    occupancy = '0;
    for (int e = 0; e < ENTRIES; e++)
      occupancy = occupancy + 4'(entry_valid[e]);
  end

  // Late writes, at or before the last word read. A write is ahead only within one frame
  // after the last word read, so that one up to three frames late is never taken for a
  // word still to be read, although the frame tag wraps after four.
  logic [13:0] position [3];
  logic [13:0] ahead [3];
  logic        late_write [3];
  logic        live [3];

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      cmap_write_t slot;
      slot = slot_write[k];
      position[k] = {slot.row, slot.word};
      ahead[k] = position[k] - last_read;
      late_write[k] = slot_valid[k] && read_seen && (ahead[k] == '0 || ahead[k][13:12] != 2'b00);
      live[k] = slot_valid[k] && !late_write[k];
    end
    late = late_write[0] || late_write[1] || late_write[2];
  end

  // buffered words and same-word writes
  logic [ENTRIES-1:0] hit [3];
  logic               miss [3];
  logic               same_1_0;
  logic               same_2_0;
  logic               same_2_1;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      for (int e = 0; e < ENTRIES; e++)
        hit[k][e] = entry_valid[e] && entry_position[e] == position[k];
      miss[k] = hit[k] == '0;
    end
    same_1_0 = live[0] && position[1] == position[0];
    same_2_0 = live[0] && position[2] == position[0];
    same_2_1 = live[1] && position[2] == position[1];
  end

  // written entries and new words
  // a late write is counted as a new word, which only lowers the bound on free entries
  logic [ENTRIES-1:0] written;
  logic               fresh [3];

  always_comb begin
    written = (slot_valid[0] ? hit[0] : '0) | (slot_valid[1] ? hit[1] : '0) | (slot_valid[2] ? hit[2] : '0);
    fresh[0] = slot_valid[0] && miss[0];
    fresh[1] = slot_valid[1] && miss[1] && !(slot_valid[0] && position[1] == position[0]);
    fresh[2] = slot_valid[2] && miss[2] && !(slot_valid[0] && position[2] == position[0])
            && !(slot_valid[1] && position[2] == position[1]);
  end

  // the first free entry is set aside for the engine write and the next two for the
  // two lane writes, whether or not they need one, and the ready rule keeps them free
  logic [ENTRIES-1:0] free;
  logic [ENTRIES-1:0] spare [3];
  logic [ENTRIES-1:0] remaining;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++)
      free[e] = !entry_valid[e];
    remaining = free;
    for (int k = 0; k < 3; k++) begin
      spare[k] = remaining & (~remaining + 1'b1);
      remaining = remaining & ~spare[k];
    end
  end

  logic [ENTRIES-1:0] target [3];

  always_comb begin
    target[0] = miss[0] ? spare[1] : hit[0];
    if (!miss[1])
      target[1] = hit[1];
    else if (same_1_0)
      target[1] = spare[1];
    else
      target[1] = spare[2];
    if (!miss[2])
      target[2] = hit[2];
    else if (same_2_0)
      target[2] = spare[1];
    else if (same_2_1)
      target[2] = spare[2];
    else
      target[2] = spare[0];
  end

  // drain entries past the age limit first, then settled and then any entries once the
  // buffer is busy, never an entry that a slot writes this cycle
  // A lane word gets its writes within 4 cycles, so settled entries (SETTLE_AGE) drain
  // before words that are still filling, which would take a second entry.
  // the entry being read is merged into the read instead, so a drain that picks it is
  // dropped after the pick, which keeps the read address off the pick
  logic [ENTRIES-1:0] read_match;
  logic [ENTRIES-1:0] due;
  logic [ENTRIES-1:0] settled;
  logic [ENTRIES-1:0] candidate;
  logic [ENTRIES-1:0] drain_pick;
  logic [ENTRIES-1:0] drain_pointer;
  logic               busy;

  always_comb begin
    busy = occupancy >= 4'(BUSY_LEVEL);
    for (int e = 0; e < ENTRIES; e++) begin
      read_match[e] = read_request && entry_valid[e] && entry_position[e] == read_position;
      due[e] = entry_valid[e] && entry_age[e] >= 4'(AGE_LIMIT) && !written[e];
    end
    for (int e = 0; e < ENTRIES; e++)
      settled[e] = busy && entry_valid[e] && entry_age[e] >= 4'(SETTLE_AGE) && !written[e];

    candidate = due;
    if (candidate == '0)
      candidate = settled;
    if (candidate == '0) begin
      for (int e = 0; e < ENTRIES; e++)
        candidate[e] = busy && entry_valid[e] && !written[e];
    end
  end

  // a busy buffer frees the picked entry in every cycle, by a drain or by the read, and
  // the ready rule counts on it
  // The pick skips written entries so that a write cannot keep it, and BUSY_LEVEL must
  // exceed the 3 slots so that a busy buffer always has an entry to pick.
  assign draining = busy;

  // round robin
  logic [ENTRIES-1:0] upper;

  always_comb begin
    upper = candidate & ~(drain_pointer - 1'b1);
    if (upper != '0)
      drain_pick = upper & (~upper + 1'b1);
    else
      drain_pick = candidate & (~candidate + 1'b1);
  end

  always_ff @(posedge clk) begin
    if (rst)
      drain_pointer <= ENTRIES'(1);
    else if (drain_pick != '0)
      drain_pointer <= {drain_pick[ENTRIES-2:0], drain_pick[ENTRIES-1]};
  end

  // a write to an entry that drains in the same cycle starts the entry afresh
  // with the new counts only
  logic              updated [ENTRIES];
  logic              keep [ENTRIES];
  logic [63:0]       next_data [ENTRIES];
  logic [15:0]       next_mask [ENTRIES];
  logic [13:0]       next_position [ENTRIES];

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      logic [63:0] data;
      updated[e] = (live[0] && target[0][e]) || (live[1] && target[1][e]) || (live[2] && target[2][e]);
      keep[e] = entry_valid[e] && !drain_pick[e] && !read_match[e];
      next_mask[e] = keep[e] ? entry_mask[e] : '0;
      data = entry_data[e];
      next_position[e] = entry_position[e];
      for (int k = 0; k < 3; k++) begin
        cmap_write_t slot;
        logic [63:0] slot_data;
        logic [15:0] slot_mask;
        slot = slot_write[k];
        slot_data = slot.data;
        slot_mask = slot.mask;
        if (live[k] && target[k][e]) begin
          next_mask[e] = next_mask[e] | slot_mask;
          next_position[e] = position[k];
          for (int n = 0; n < 16; n++) begin
            if (slot_mask[n])
              data[4*n +: 4] = slot_data[4*n +: 4];
          end
        end
      end
      next_data[e] = data;
    end
  end

  // lower bound on the entries free in the next cycle, for the ready rule
  // only slot writes to words not held take an entry, and drains and read-outs are left
  // out, so that ready waits for no drain choice
  assign free_next = 4'(ENTRIES) - occupancy - 4'(fresh[0]) - 4'(fresh[1]) - 4'(fresh[2]);

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (rst)
        entry_valid[e] <= 1'b0;
      else
        entry_valid[e] <= keep[e] || updated[e];
      if (updated[e] && !keep[e])
        entry_age[e] <= '0;
      else if (entry_age[e] != 4'hF)
        entry_age[e] <= entry_age[e] + 4'd1;
    end
  end

  // entry contents change only when written, so each entry has its own gate
  for (genvar e = 0; e < ENTRIES; e++) begin : entry
    logic        gated_clk;
    logic [63:0] data;
    logic [15:0] mask;
    logic [13:0] word_position;

    dpa_clock_gate u_gate (
      .clk         (clk),
      .enable      (updated[e]),
      .scan_enable (scan_enable),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      data <= next_data[e];
      mask <= next_mask[e];
      word_position <= next_position[e];
    end

    assign entry_data[e] = data;
    assign entry_mask[e] = mask;
    assign entry_position[e] = word_position;
  end

  // drain register, with counts outside the mask cleared because the first write
  // after a read-out is a full write
  logic [63:0] pick_data;
  logic [15:0] pick_mask;
  logic [13:0] pick_position;

  always_comb begin
    pick_data = '0;
    pick_mask = '0;
    pick_position = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (drain_pick[e]) begin
        pick_data = pick_data | entry_data[e];
        pick_mask = pick_mask | entry_mask[e];
        pick_position = pick_position | entry_position[e];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      drain_valid <= 1'b0;
    else
      drain_valid <= drain_pick != '0 && (drain_pick & read_match) == '0;
  end

  always_ff @(posedge clk) begin
    drain_data <= pick_data & nibble_mask(pick_mask);
    drain_mask <= pick_mask;
    drain_position <= pick_position;
  end

  // counts of the word being read that the memory does not hold yet, from its
  // entry laid over the drain register
  logic [63:0] match_data;
  logic [15:0] match_mask;
  logic        drain_match;

  always_comb begin
    match_data = '0;
    match_mask = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (read_match[e]) begin
        match_data = match_data | entry_data[e];
        match_mask = match_mask | entry_mask[e];
      end
    end
    drain_match = read_request && drain_valid && drain_position == read_position;
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < 16; n++) begin
      if (match_mask[n])
        overlay_data[4*n +: 4] <= match_data[4*n +: 4];
      else
        overlay_data[4*n +: 4] <= drain_data[4*n +: 4];
    end
    overlay_mask <= match_mask | (drain_match ? drain_mask : '0);
  end

endmodule
