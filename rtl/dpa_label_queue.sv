module dpa_label_queue
  import dpa_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        add_valid [2],
  input  logic        add_fresh [2],
  input  logic [6:0]  add_label [2],
  input  logic [48:0] add_record [2],
  input  logic [48:0] add_both,
  input  logic        move_valid [2],
  input  logic [6:0]  move_source [2],
  input  logic [6:0]  move_target [2],

  input  logic        close_valid [2],
  input  logic [6:0]  close_label [2],
  input  logic [19:0] close_meta [2],
  input  logic [1:0]  close_picks,
  input  logic        close_urgent,
  input  logic        close_late,

  output logic [1:0]  close_allow,
  output logic [1:0]  move_calm,
  output logic [1:0]  move_space,
  output logic [4:0]  room,
  output logic [1:0]  pops,

  output logic        issue_valid [2],
  output logic        issue_read [2],
  output logic        issue_write [2],
  output logic        issue_fresh [2],
  output logic [1:0]  issue_other [2],
  output logic        issue_capture [2],
  output logic        issue_close [2],
  output logic [6:0]  issue_label [2],
  output logic [63:0] issue_aux [2],

  input  logic        previous_write [2],
  input  logic [6:0]  previous_label [2],
  input  logic        earlier_write [2],
  input  logic [6:0]  earlier_label [2],
  output logic        side_valid [2],
  output logic [6:0]  side_label [2],
  output logic [19:0] side_meta [2]
);

  localparam int DEPTH = 16;
  localparam int SLOTS = 6;
  localparam int WIDTH = 74;

  localparam logic [1:0] KIND_ADD = 2'd0;
  localparam logic [1:0] KIND_MOVE = 2'd1;
  localparam logic [1:0] KIND_CLOSE = 2'd2;

  localparam logic [1:0] OTHER_RECORD = 2'd0;
  localparam logic [1:0] OTHER_BANK = 2'd1;
  localparam logic [1:0] OTHER_HELD = 2'd2;

  // operations of the last beat, pushed together with the closes picked meanwhile
  logic             push_valid [SLOTS];
  logic [WIDTH-1:0] push_entry [SLOTS];
  logic             add_live [2];
  logic [56:0]      add_held [2];
  logic [48:0]      both_held;
  logic             add_joined;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s < 2; s++)
        add_live[s] <= 1'b0;
    end else begin
      for (int s = 0; s < 2; s++)
        add_live[s] <= add_valid[s];
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++)
      add_held[s] <= {add_fresh[s], add_label[s], add_record[s]};
    both_held <= add_both;
  end

  // two segments of one beat that join one droplet make a single addition
  assign add_joined = add_live[0] && add_live[1] && add_held[0][55:49] == add_held[1][55:49];

  // moves and closes come from registers of the label graph
  always_comb begin
    push_valid[0] = add_live[0];
    push_valid[1] = add_live[1] && !add_joined;
    push_entry[0] = {KIND_ADD, add_held[0][56:49], entry_expand(add_joined ? both_held : add_held[0][48:0])};
    push_entry[1] = {KIND_ADD, add_held[1][56:49], entry_expand(add_held[1][48:0])};
    for (int s = 0; s < 2; s++) begin
      push_valid[2 + s] = move_valid[s];
      push_entry[2 + s] = {KIND_MOVE, 1'b0, move_target[s], 57'd0, move_source[s]};
    end
    for (int p = 0; p < 2; p++) begin
      push_valid[4 + p] = close_valid[p];
      push_entry[4 + p] = {KIND_CLOSE, 1'b0, close_label[p], 44'd0, close_meta[p]};
    end
  end

  // in-order ring of operations, with one-hot pointers
  logic [WIDTH-1:0] entry [DEPTH];
  logic [DEPTH-1:0] head;
  logic [DEPTH-1:0] tail;
  logic [4:0]       used;
  logic [DEPTH-1:0] second_head;
  logic [DEPTH-1:0] third_head;
  logic [DEPTH-1:0] fourth_head;
  logic [DEPTH-1:0] last_tail;
  logic [2:0]       issued;
  logic [DEPTH-1:0] slot_at [SLOTS];

  // An addition is folded into the last addition pushed when that one adds to the same
  // label and cannot issue this cycle, which two queued operations ahead of it ensure.
  // A fresh addition never folds, so a label taken again after its close or move starts
  // a new chain.
  logic        last_add;
  logic [6:0]  last_label;
  logic [63:0] last_data;
  logic [DEPTH-1:0] last_place;
  logic [3:0]  last_behind;
  logic        fold_slot;
  logic        fold;
  logic [63:0] folded;
  logic        kept [SLOTS];

  always_comb begin
    fold_slot = !push_valid[0];
    fold = push_valid[fold_slot] && !push_entry[fold_slot][71] && last_add
           && push_entry[fold_slot][70:64] == last_label && used >= 5'd3 + {1'b0, last_behind};
    folded = entry_combine(last_data, push_entry[fold_slot][63:0]);
    for (int j = 0; j < SLOTS; j++)
      kept[j] = push_valid[j] && !(fold && j == int'(fold_slot));
  end

  logic [3:0] place [SLOTS];
  logic [3:0] pushes;

  always_comb begin
    pushes = 4'd0;
    for (int j = 0; j < SLOTS; j++) begin
      place[j] = pushes;
      pushes = pushes + {3'd0, kept[j]};
    end
  end

  function automatic logic [DEPTH-1:0] rotate(input logic [DEPTH-1:0] value, input logic [3:0] step);
    return (value << step) | (value >> (5'd16 - {1'b0, step}));
  endfunction

  always_comb begin
    second_head = rotate(head, 4'd1);
    third_head = rotate(head, 4'd2);
    fourth_head = rotate(head, 4'd3);
    last_tail = rotate(tail, 4'd15);
    for (int j = 0; j < SLOTS; j++)
      slot_at[j] = kept[j] ? rotate(tail, place[j]) : '0;
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      logic [WIDTH-1:0] value;
      logic             load;
      value = '0;
      load = 1'b0;
      for (int j = 0; j < SLOTS; j++) begin
        value = value | ({WIDTH{slot_at[j][i]}} & push_entry[j]);
        load = load | slot_at[j][i];
      end
      if (load)
        entry[i] <= value;
      else if (fold && last_place[i])
        entry[i][63:0] <= folded;
    end
  end

  always_ff @(posedge clk) begin
    if (fold)
      last_data <= folded;
    for (int j = 0; j < SLOTS; j++) begin
      if (kept[j] && push_entry[j][73:72] == KIND_ADD) begin
        last_label <= push_entry[j][70:64];
        last_data <= push_entry[j][63:0];
        last_place <= slot_at[j];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      last_add <= 1'b0;
      last_behind <= 4'd0;
    end else begin
      logic       valid;
      logic [4:0] behind;
      valid = last_add;
      behind = {1'b0, last_behind};
      for (int j = 0; j < SLOTS; j++) begin
        if (kept[j]) begin
          if (push_entry[j][73:72] == KIND_ADD) begin
            valid = 1'b1;
            behind = 5'd0;
          end else begin
            behind = behind + 5'd1;
          end
        end
      end
      last_add <= valid && behind <= 5'd13;
      last_behind <= behind[3:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head <= 16'd1;
      tail <= 16'd1;
      used <= 5'd0;
    end else begin
      head <= rotate(head, {1'b0, issued});
      tail <= rotate(tail, pushes);
      used <= used + {1'b0, pushes} - {2'b00, issued};
    end
  end

  // Room is counted from registers, and the operations that issue this cycle from the head
  // and the second entry are added at the end of the admission test. Operations of the
  // beat decided now and closes picked now are pushed next cycle. Closes leave four places
  // for the beat, two while a marked close is overdue, since a beat needs at most two, and
  // none once it is still waiting at the sweep after that.
  // The closes are allowed from the pushes before the fold, which keeps the fold's label
  // compare off the scanner's pick, at the cost of one place in the cycle of a fold.
  logic [4:0] space;
  logic [4:0] offered;
  logic [5:0] unfolded;
  logic [4:0] space_unfolded;
  logic [4:0] reserve;

  always_comb begin
    offered = 5'd0;
    for (int j = 0; j < SLOTS; j++)
      offered = offered + {4'd0, push_valid[j]};
    space = 5'd16 - used - {1'b0, pushes};
    unfolded = 6'd16 - {1'b0, used} - {1'b0, offered};
    space_unfolded = unfolded[5] ? 5'd0 : unfolded[4:0];
    reserve = close_late ? 5'd0 : close_urgent ? 5'd2 : 5'd4;
    if (space_unfolded >= reserve + 5'd2)
      close_allow = 2'd2;
    else if (space_unfolded == reserve + 5'd1)
      close_allow = 2'd1;
    else
      close_allow = 2'd0;
    room = space - {3'b000, close_picks};
  end

  // issue the head, with the next entry when it uses the other bank
  logic [WIDTH-1:0] first;
  logic [WIDTH-1:0] second;
  logic [1:0]  first_kind;
  logic [1:0]  second_kind;
  logic [6:0]  first_label;
  logic [6:0]  first_source;
  logic        first_fresh;
  logic        move_phase;
  logic        move_phase_next;
  logic [1:0]  busy;

  always_comb begin
    first = '0;
    second = '0;
    for (int i = 0; i < DEPTH; i++) begin
      first = first | ({WIDTH{head[i]}} & entry[i]);
      second = second | ({WIDTH{second_head[i]}} & entry[i]);
    end
  end
  assign first_kind = first[73:72];
  assign second_kind = second[73:72];
  assign first_fresh = first[71];
  assign first_label = first[70:64];
  assign first_source = first[6:0];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      issue_valid[b] = 1'b0;
      issue_read[b] = 1'b0;
      issue_write[b] = 1'b0;
      issue_fresh[b] = 1'b0;
      issue_other[b] = OTHER_RECORD;
      issue_capture[b] = 1'b0;
      issue_close[b] = 1'b0;
      issue_label[b] = first_label;
      issue_aux[b] = first[63:0];
    end
    pops = 2'd0;
    busy = 2'b00;
    move_phase_next = move_phase;

    if (used != 5'd0) begin
      case (first_kind)
        KIND_ADD: begin
          issue_valid[first_label[0]] = 1'b1;
          issue_read[first_label[0]] = !first_fresh;
          issue_write[first_label[0]] = 1'b1;
          issue_fresh[first_label[0]] = first_fresh;
          busy[first_label[0]] = 1'b1;
          pops = 2'd1;
        end
        KIND_CLOSE: begin
          issue_valid[first_label[0]] = 1'b1;
          issue_read[first_label[0]] = 1'b1;
          issue_close[first_label[0]] = 1'b1;
          busy[first_label[0]] = 1'b1;
          pops = 2'd1;
        end
        default: begin
          // a move within one bank reads its source first, and takes a second cycle
          if (first_source[0] == first_label[0]) begin
            issue_valid[first_label[0]] = 1'b1;
            issue_read[first_label[0]] = 1'b1;
            busy[first_label[0]] = 1'b1;
            if (!move_phase) begin
              issue_capture[first_label[0]] = 1'b1;
              issue_label[first_label[0]] = first_source;
              move_phase_next = 1'b1;
              busy = 2'b11;
            end else begin
              issue_write[first_label[0]] = 1'b1;
              issue_other[first_label[0]] = OTHER_HELD;
              move_phase_next = 1'b0;
              pops = 2'd1;
            end
          end else begin
            issue_valid[0] = 1'b1;
            issue_valid[1] = 1'b1;
            issue_read[0] = 1'b1;
            issue_read[1] = 1'b1;
            issue_label[first_source[0]] = first_source;
            issue_write[first_label[0]] = 1'b1;
            issue_other[first_label[0]] = OTHER_BANK;
            busy = 2'b11;
            pops = 2'd1;
          end
        end
      endcase

      if (used >= 5'd2 && second_kind != KIND_MOVE && !busy[second[64]]) begin
        issue_valid[second[64]] = 1'b1;
        issue_read[second[64]] = second_kind == KIND_CLOSE || !second[71];
        issue_write[second[64]] = second_kind == KIND_ADD;
        issue_fresh[second[64]] = second_kind == KIND_ADD && second[71];
        issue_close[second[64]] = second_kind == KIND_CLOSE;
        issue_label[second[64]] = second[70:64];
        issue_aux[second[64]] = second[63:0];
        pops = 2'd2;
      end
    end
  end

  // A close only reads and a fresh addition only writes, so while the head and the second
  // entry are fresh additions in the two banks, the third and fourth entries may issue as
  // side reads when they are closes. The test uses the entries alone and not the main issue
  // decision. Only the main lane forwards the combine's result, so a side read waits while
  // its label has a write issued in this cycle or the two before.
  logic [29:0] candidate [2];
  logic        fresh_pair;
  logic        side_ready [2];

  always_comb begin
    candidate[0] = '0;
    candidate[1] = '0;
    for (int i = 0; i < DEPTH; i++) begin
      candidate[0] = candidate[0] | ({30{third_head[i]}} & {entry[i][73:64], entry[i][19:0]});
      candidate[1] = candidate[1] | ({30{fourth_head[i]}} & {entry[i][73:64], entry[i][19:0]});
    end
    fresh_pair = used >= 5'd3 && first_kind == KIND_ADD && first_fresh
                 && second_kind == KIND_ADD && second[71] && first_label[0] != second[64];
    for (int k = 0; k < 2; k++) begin
      logic [6:0] label;
      logic       bank;
      label = candidate[k][26:20];
      bank = label[0];
      side_ready[k] = candidate[k][29:28] == KIND_CLOSE
                      && label != first_label && label != second[70:64]
                      && !(previous_write[bank] && previous_label[bank] == label)
                      && !(earlier_write[bank] && earlier_label[bank] == label);
    end
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      side_valid[b] = 1'b0;
      side_label[b] = candidate[0][26:20];
      side_meta[b] = candidate[0][19:0];
    end
    issued = {1'b0, pops};
    if (fresh_pair && side_ready[0]) begin
      side_valid[candidate[0][20]] = 1'b1;
      side_label[candidate[0][20]] = candidate[0][26:20];
      side_meta[candidate[0][20]] = candidate[0][19:0];
      issued = 3'd3;
      if (used >= 5'd4 && side_ready[1] && candidate[1][20] != candidate[0][20]) begin
        side_valid[candidate[1][20]] = 1'b1;
        side_label[candidate[1][20]] = candidate[1][26:20];
        side_meta[candidate[1][20]] = candidate[1][19:0];
        issued = 3'd4;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      move_phase <= 1'b0;
    else
      move_phase <= move_phase_next;
  end

  // A move at the head issues alone, and one within a bank takes two cycles, so while
  // beats push two operations a cycle, each queued move can cost them up to three places
  // before it issues. A move is pushed only while, beyond its own place, two places stay
  // free for the beat and three for every move queued, this one included. While labels are
  // plentiful, moves can wait, and they are also held to three moves and six entries, limits
  // set by simulation of chains that absorb singles of both banks.
  localparam int CALM_MOVES = 3;
  localparam int CALM_LENGTH = 6;

  logic [4:0] moves_used;
  logic [1:0] moves_pushed;
  logic       move_issued;
  logic [4:0] moves_ahead;
  logic [4:0] length_ahead;
  logic [6:0] move_reserve;

  assign moves_pushed = 2'(move_valid[0]) + 2'(move_valid[1]);
  assign move_issued = used != 5'd0 && first_kind == KIND_MOVE && pops != 2'd0;

  always_ff @(posedge clk) begin
    if (rst)
      moves_used <= 5'd0;
    else
      moves_used <= moves_used + {3'd0, moves_pushed} - {4'd0, move_issued};
  end

  always_comb begin
    moves_ahead = moves_used + {3'd0, moves_pushed};
    length_ahead = used + {1'b0, offered[3:0]};
    if (moves_ahead >= 5'(CALM_MOVES) || length_ahead >= 5'(CALM_LENGTH))
      move_calm = 2'd0;
    else if (moves_ahead == 5'(CALM_MOVES - 1) || length_ahead == 5'(CALM_LENGTH - 1))
      move_calm = 2'd1;
    else
      move_calm = 2'd2;
    move_reserve = close_late ? 7'd0 : 7'd5 + 7'd3 * {2'b00, moves_ahead};
    if ({2'b00, space_unfolded} >= move_reserve + (close_late ? 7'd2 : 7'd5))
      move_space = 2'd2;
    else if ({2'b00, space_unfolded} >= move_reserve + 7'd1)
      move_space = 2'd1;
    else
      move_space = 2'd0;
  end

endmodule
