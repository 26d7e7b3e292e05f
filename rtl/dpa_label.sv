module dpa_label
  import dpa_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_enable,

  input  logic               beat_valid,
  input  logic [7:0]         beat_row,
  input  logic [5:0]         beat_index,
  input  frame_tag_t         beat_frame,
  input  logic [63:0]        beat_pixels,
  input  config_set_t        frame_config [2],

  output logic               close_valid [2],
  output close_record_t      close_record [2],

  output logic               drop_valid,
  output dense_box_t         drop_box,

  output logic [1:0]         overflow_closed
);

  // threshold and runs
  logic        advance;
  logic [7:0]  row;
  logic [5:0]  beat;
  frame_tag_t  frame;
  logic        segment_valid [2];
  logic [3:0]  segment_pixels [2];
  logic [2:0]  segment_size [2];
  logic [4:1]  segment_touch [2];
  logic        segment_dropped [2];
  logic [5:0]  coming_labeled;
  logic [5:0]  coming_dropped;
  logic [5:0]  coming_entry_b;
  logic        segment_left;
  logic [1:0]  segment_last;
  logic [48:0] segment_record [2];
  logic [48:0] beat_record;

  dpa_label_segments u_segments (
    .clk                (clk),
    .rst                (rst),
    .beat_valid         (beat_valid),
    .beat_row           (beat_row),
    .beat_index         (beat_index),
    .beat_frame         (beat_frame),
    .beat_pixels        (beat_pixels),
    .frame_config       (frame_config),
    .slot_labeled       (coming_labeled),
    .slot_dropped       (coming_dropped),
    .slot_entry_b       (coming_entry_b),
    .segment_beat_valid (advance),
    .segment_row        (row),
    .segment_beat       (beat),
    .segment_frame      (frame),
    .segment_valid      (segment_valid),
    .segment_pixels     (segment_pixels),
    .segment_size       (segment_size),
    .segment_touch      (segment_touch),
    .segment_dropped    (segment_dropped),
    .segment_left       (segment_left),
    .segment_last       (segment_last),
    .segment_record     (segment_record),
    .beat_record        (beat_record)
  );

  // row above
  logic        lbuf_read_enable;
  logic [5:0]  lbuf_read_address;
  logic [63:0] lbuf_read_data;
  logic        lbuf_write_enable;
  logic [5:0]  lbuf_write_address;
  logic [63:0] lbuf_write_data;

  dpa_regfile_64x64 u_lbuf_mem (
    .clk           (clk),
    .read_enable   (lbuf_read_enable),
    .read_address  (lbuf_read_address),
    .read_data     (lbuf_read_data),
    .write_enable  (lbuf_write_enable),
    .write_address (lbuf_write_address),
    .write_data    (lbuf_write_data),
    .write_mask    ({64{1'b1}})
  );

  logic [6:0]  label_parent [LABELS];
  logic [4:0]  label_count [LABELS];
  logic [2:0]  label_first [LABELS];
  logic        label_taint [LABELS];
  logic        label_dense [LABELS];
  logic        label_closed [LABELS];

  logic [1:0]  fate_move [5];
  logic        fate_shut [5];
  logic        fate_mark [5];
  logic [4:0]  member [2];
  logic        outcome_merged [2];
  logic        outcome_closed [2];
  logic        outcome_dense [2];
  logic        outcome_both;
  logic        outcome_rest;
  logic [6:0]  target_root [2];
  logic [4:0]  target_count [2];
  logic [2:0]  target_first [2];
  logic        target_taint [2];
  logic        target_dense [2];
  logic        left_labeled;
  logic        left_drop;
  logic        left_port;

  logic        entry_valid [5];
  logic [6:0]  entry_root [5];
  logic [4:0]  entry_same [5];
  logic [4:0]  entry_count [5];
  logic [2:0]  entry_first [5];
  logic        entry_taint [5];
  logic        entry_dense [5];
  logic        entry_live [5];
  logic        left_dropped;

  dpa_label_window u_window (
    .clk            (clk),
    .rst            (rst),
    .advance        (advance),
    .row            (row),
    .beat           (beat),
    .read_enable    (lbuf_read_enable),
    .read_address   (lbuf_read_address),
    .read_data      (lbuf_read_data),
    .label_parent   (label_parent),
    .label_count    (label_count),
    .label_first    (label_first),
    .label_taint    (label_taint),
    .label_dense    (label_dense),
    .label_closed   (label_closed),
    .fate_move      (fate_move),
    .fate_shut      (fate_shut),
    .fate_mark      (fate_mark),
    .member         (member),
    .outcome_merged (outcome_merged),
    .outcome_closed (outcome_closed),
    .outcome_dense  (outcome_dense),
    .outcome_both   (outcome_both),
    .outcome_rest   (outcome_rest),
    .target_root    (target_root),
    .target_count   (target_count),
    .target_first   (target_first),
    .target_taint   (target_taint),
    .target_dense   (target_dense),
    .left_labeled   (left_labeled),
    .left_drop      (left_drop),
    .left_port      (left_port),
    .entry_valid    (entry_valid),
    .entry_root     (entry_root),
    .entry_same     (entry_same),
    .entry_count    (entry_count),
    .entry_first    (entry_first),
    .entry_taint    (entry_taint),
    .entry_dense    (entry_dense),
    .entry_live     (entry_live),
    .coming_labeled (coming_labeled),
    .coming_dropped (coming_dropped),
    .coming_entry_b (coming_entry_b),
    .left_dropped   (left_dropped)
  );

  // decision for the beat
  logic        free_first [2];
  logic        free_second [2];
  logic [6:0]  free_first_label [2];
  logic [6:0]  free_second_label [2];
  logic        last_parity;
  logic [4:0]  room;
  logic [1:0]  pops;
  logic        segment_drop [2];
  logic        segment_new [2];
  logic [1:0]  taken [2];
  logic        next_parity;
  logic [4:0]  move_from;

  dpa_label_decide u_decide (
    .beat_valid        (advance),
    .row               (row),
    .segment_valid     (segment_valid),
    .segment_size      (segment_size),
    .segment_touch     (segment_touch),
    .segment_dropped   (segment_dropped),
    .segment_left      (segment_left),
    .segment_last      (segment_last),
    .entry_valid       (entry_valid),
    .entry_root        (entry_root),
    .entry_same        (entry_same),
    .entry_count       (entry_count),
    .entry_first       (entry_first),
    .entry_taint       (entry_taint),
    .entry_dense       (entry_dense),
    .entry_live        (entry_live),
    .left_dropped      (left_dropped),
    .free_first        (free_first),
    .free_second       (free_second),
    .free_first_label  (free_first_label),
    .free_second_label (free_second_label),
    .last_parity       (last_parity),
    .room              (room),
    .pops              (pops),
    .segment_drop      (segment_drop),
    .segment_new       (segment_new),
    .target_root       (target_root),
    .target_count      (target_count),
    .target_first      (target_first),
    .target_taint      (target_taint),
    .target_dense      (target_dense),
    .taken             (taken),
    .next_parity       (next_parity),
    .member            (member),
    .outcome_merged    (outcome_merged),
    .outcome_closed    (outcome_closed),
    .outcome_dense     (outcome_dense),
    .outcome_both      (outcome_both),
    .outcome_rest      (outcome_rest),
    .fate_move         (fate_move),
    .fate_shut         (fate_shut),
    .fate_mark         (fate_mark),
    .move_from         (move_from),
    .left_labeled      (left_labeled),
    .left_drop         (left_drop),
    .left_port         (left_port)
  );

  logic       port_valid [2];

  always_comb begin
    for (int s = 0; s < 2; s++)
      port_valid[s] = segment_valid[s] && !segment_drop[s];
  end

  // label buffer write and drops, one cycle after the decision
  logic        written_valid;
  logic [7:0]  written_row;
  logic [5:0]  written_beat;
  frame_tag_t  written_frame;
  logic [63:0] written_word;
  logic        written_drop;
  logic [63:0] word;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      word[16*i +: 16] = 16'd0;
      for (int s = 0; s < 2; s++)
        if (segment_pixels[s][i])
          word[16*i +: 16] = segment_drop[s] ? 16'h4000 : {9'h100, target_root[s]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      written_valid <= 1'b0;
      written_drop <= 1'b0;
      drop_valid <= 1'b0;
    end else begin
      written_valid <= advance;
      written_drop <= advance && (segment_drop[0] || segment_drop[1]);
      drop_valid <= written_drop;
    end
  end

  always_ff @(posedge clk) begin
    written_row <= row;
    written_beat <= beat;
    written_frame <= frame;
    written_word <= word;
    drop_box.first_row.frame <= written_frame;
    drop_box.first_row.row <= written_row;
    drop_box.extra_rows <= 2'd0;
    drop_box.first_word <= written_beat[5:2];
    drop_box.last_word <= written_beat[5:2];
  end

  assign lbuf_write_enable = written_valid;
  assign lbuf_write_address = written_beat;
  assign lbuf_write_data = written_word;

  // label graph
  logic [1:0]  close_allow;
  logic [1:0]  move_calm;
  logic [1:0]  move_space;
  logic [1:0]  close_picks;
  logic        close_urgent;
  logic        close_late;
  logic        move_valid [2];
  logic [6:0]  move_source [2];
  logic [6:0]  move_target [2];
  logic        graph_close_valid [2];
  logic [6:0]  graph_close_label [2];
  logic [19:0] graph_close_meta [2];

  logic        entry_single [5];

  always_comb
    for (int e = 0; e < 5; e++)
      entry_single[e] = entry_count[e] == 5'd1;

  dpa_label_graph u_graph (
    .clk               (clk),
    .rst               (rst),
    .scan_enable       (scan_enable),
    .advance           (advance),
    .row               (row),
    .beat              (beat),
    .frame             (frame),
    .entry_valid       (entry_valid),
    .entry_root        (entry_root),
    .entry_single      (entry_single),
    .port_valid        (port_valid),
    .port_new          (segment_new),
    .port_label        (target_root),
    .port_count        (target_count),
    .port_first        (target_first),
    .port_taint        (target_taint),
    .port_dense        (target_dense),
    .taken             (taken),
    .next_parity       (next_parity),
    .fate_shut         (fate_shut),
    .fate_mark         (fate_mark),
    .fate_move         (fate_move),
    .move_from         (move_from),
    .close_allow       (close_allow),
    .move_calm         (move_calm),
    .move_space        (move_space),
    .free_first        (free_first),
    .free_second       (free_second),
    .free_first_label  (free_first_label),
    .free_second_label (free_second_label),
    .last_parity       (last_parity),
    .label_parent      (label_parent),
    .label_count       (label_count),
    .label_first       (label_first),
    .label_taint       (label_taint),
    .label_dense       (label_dense),
    .label_closed      (label_closed),
    .move_valid        (move_valid),
    .move_source       (move_source),
    .move_target       (move_target),
    .close_picks       (close_picks),
    .close_urgent      (close_urgent),
    .close_late        (close_late),
    .close_valid       (graph_close_valid),
    .close_label       (graph_close_label),
    .close_meta        (graph_close_meta),
    .overflow_closed   (overflow_closed)
  );

  // droplet table operations
  logic        issue_valid [2];
  logic        issue_read [2];
  logic        issue_write [2];
  logic        issue_fresh [2];
  logic [1:0]  issue_other [2];
  logic        issue_capture [2];
  logic        issue_close [2];
  logic [6:0]  issue_label [2];
  logic [63:0] issue_aux [2];
  logic        previous_write [2];
  logic [6:0]  previous_label [2];
  logic        earlier_write [2];
  logic [6:0]  earlier_label [2];
  logic        side_valid [2];
  logic [6:0]  side_label [2];
  logic [19:0] side_meta [2];

  dpa_label_queue u_queue (
    .clk           (clk),
    .rst           (rst),
    .add_valid     (port_valid),
    .add_fresh     (segment_new),
    .add_label     (target_root),
    .add_record    (segment_record),
    .add_both      (beat_record),
    .move_valid    (move_valid),
    .move_source   (move_source),
    .move_target   (move_target),
    .close_valid   (graph_close_valid),
    .close_label   (graph_close_label),
    .close_meta    (graph_close_meta),
    .close_picks   (close_picks),
    .close_urgent  (close_urgent),
    .close_late    (close_late),
    .close_allow   (close_allow),
    .move_calm     (move_calm),
    .move_space    (move_space),
    .room          (room),
    .pops          (pops),
    .issue_valid   (issue_valid),
    .issue_read    (issue_read),
    .issue_write   (issue_write),
    .issue_fresh   (issue_fresh),
    .issue_other   (issue_other),
    .issue_capture (issue_capture),
    .issue_close   (issue_close),
    .issue_label   (issue_label),
    .issue_aux     (issue_aux),
    .previous_write (previous_write),
    .previous_label (previous_label),
    .earlier_write (earlier_write),
    .earlier_label (earlier_label),
    .side_valid    (side_valid),
    .side_label    (side_label),
    .side_meta     (side_meta)
  );

  logic        table_read_enable [2];
  logic [6:0]  table_read_label [2];
  logic [63:0] table_read_data [2];
  logic        table_write_enable [2];
  logic [6:0]  table_write_label [2];
  logic [63:0] table_write_data [2];

  dpa_label_table u_table (
    .clk           (clk),
    .rst           (rst),
    .issue_valid   (issue_valid),
    .issue_read    (issue_read),
    .issue_write   (issue_write),
    .issue_fresh   (issue_fresh),
    .issue_other   (issue_other),
    .issue_capture (issue_capture),
    .issue_close   (issue_close),
    .issue_label   (issue_label),
    .issue_aux     (issue_aux),
    .read_enable   (table_read_enable),
    .read_address  (table_read_label),
    .read_data     (table_read_data),
    .write_enable  (table_write_enable),
    .write_address (table_write_label),
    .write_data    (table_write_data),
    .side_valid    (side_valid),
    .side_label    (side_label),
    .side_meta     (side_meta),
    .previous_write (previous_write),
    .previous_label (previous_label),
    .earlier_write (earlier_write),
    .earlier_label (earlier_label),
    .close_valid   (close_valid),
    .close_record  (close_record)
  );

  // banks by label parity, with the upper half of each macro unused
  dpa_regfile_128x64 u_ltab_mem0 (
    .clk           (clk),
    .read_enable   (table_read_enable[0]),
    .read_address  ({1'b0, table_read_label[0][6:1]}),
    .read_data     (table_read_data[0]),
    .write_enable  (table_write_enable[0]),
    .write_address ({1'b0, table_write_label[0][6:1]}),
    .write_data    (table_write_data[0]),
    .write_mask    ({64{1'b1}})
  );

  dpa_regfile_128x64 u_ltab_mem1 (
    .clk           (clk),
    .read_enable   (table_read_enable[1]),
    .read_address  ({1'b0, table_read_label[1][6:1]}),
    .read_data     (table_read_data[1]),
    .write_enable  (table_write_enable[1]),
    .write_address ({1'b0, table_write_label[1][6:1]}),
    .write_data    (table_write_data[1]),
    .write_mask    ({64{1'b1}})
  );

endmodule
