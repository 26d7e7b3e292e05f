module dpa_label_node
  import dpa_pkg::*;
#(
  parameter logic [6:0] INDEX = 7'd0
) (
  input  logic       clk,
  input  logic       rst,
  input  logic       scan_enable,

  input  logic       written [2],
  input  logic       fresh,
  input  logic       shut,
  input  logic       mark,
  input  logic       dispatched,
  input  logic       moved,
  input  logic       gathered,
  input  logic       referenced,

  input  logic [4:0] port_count [2],
  input  logic [2:0] port_first [2],
  input  logic       port_taint [2],
  input  logic       port_dense [2],
  input  logic [7:0] row,
  input  logic [5:0] beat,
  input  frame_tag_t frame,

  input  logic       absorb_valid [2],
  input  logic [6:0] absorb_root [2],
  input  logic [6:0] absorb_target [2],
  input  logic       absorb_fast [2],

  input  logic       check_valid,
  input  logic [6:0] check_position,
  input  logic       last_valid,
  input  logic [5:0] last_position,
  input  logic       pass_valid,
  input  logic [5:0] pass_position,

  output logic       closed,
  output logic       pending,
  output logic       pending_next,
  output logic       overflow,
  output logic       free,
  output logic       due,
  output logic       member,
  output logic       moving,
  output logic       merged,
  output logic       merged_next,
  output logic [6:0] parent,
  output logic [4:0] count,
  output logic [7:0] latest_row,
  output logic [2:0] first,
  output logic       taint,
  output logic       dense,
  output frame_tag_t tag
);

  logic       allocated;
  logic [5:0] latest_beat;

  // members move with their root; a fresh label points at itself
  logic       absorb;
  logic [6:0] target;

  logic       absorbing;
  logic       slow;

  // a single pixel's root whose move the graph pushes at once never waits as moving
  always_comb begin
    absorb = 1'b0;
    absorbing = 1'b0;
    slow = 1'b0;
    target = absorb_target[0];
    for (int k = 0; k < 2; k++) begin
      if (absorb_valid[k] && parent == absorb_root[k]) begin
        absorb = 1'b1;
        slow = !absorb_fast[k];
        target = absorb_target[k];
      end
      if (absorb_valid[k] && !absorb_fast[k] && absorb_target[k] == INDEX)
        absorbing = 1'b1;
    end
  end

  // An absorbed root keeps its table entry until its move is pushed, and the root that
  // absorbed it stays merged, which holds back its close, until no such member is left.
  assign merged_next = !rst && !fresh && ((merged && !gathered) || absorbing);

  always_ff @(posedge clk) begin
    moving <= !rst && !fresh && ((moving && !moved) || (absorb && slow && !member && allocated));
    merged <= merged_next;
  end

  // A root closes when the checker passes its latest pixel. The row parity keeps the
  // check of beats 62 and 63 of row 254, made after the last row, off the roots of row 255,
  // and the second check matches row 255 only.
  logic passed;

  assign due = allocated && !member && !closed
               && ((check_valid && {latest_row[0], latest_beat} == check_position)
                   || (last_valid && latest_row == 8'd255 && latest_beat == last_position));

  // A label whose latest pixel lies 64 beats back is held by no word still to be read.
  // The check that follows a write first meets the beat of the latest pixel one row on,
  // so the beat alone is compared.
  always_ff @(posedge clk)
    passed <= !rst && !fresh && !written[0] && !written[1]
              && (passed || (pass_valid && latest_beat == pass_position));

  // Retired once no label buffer word still to be read holds it, and a root also waits
  // until its close is queued. Every word that holds a label whose latest pixel lies 64
  // beats back has been looked up, so such a label does not wait for the row's release.
  logic retire;
  logic unreferenced;

  assign unreferenced = !referenced || passed;
  assign retire = allocated && ((member && !moving && unreferenced) || (closed && !pending && (!overflow || unreferenced)));
  assign free = (!allocated || retire) && !written[0] && !written[1];
  assign pending_next = !rst && !fresh && ((pending && !dispatched) || shut || due);

  always_ff @(posedge clk) begin
    if (rst) begin
      allocated <= 1'b0;
      closed <= 1'b0;
    end else if (fresh) begin
      allocated <= 1'b1;
      closed <= 1'b0;
    end else begin
      allocated <= allocated && !retire;
      closed <= closed || shut || due;
    end
    pending <= pending_next;
    overflow <= !fresh && (overflow || shut);
    dense <= written[1] ? port_dense[1] || mark : written[0] ? port_dense[0] || mark : dense || mark;
  end

  // Each group of fields has its own clock gate, since a label's fields change only
  // in the few cycles in which a segment writes it or a merge moves it.
  logic written_clock;
  logic moved_clock;

  dpa_clock_gate u_written_gate (
    .clk         (clk),
    .enable      (written[0] || written[1]),
    .scan_enable (scan_enable),
    .gated_clk   (written_clock)
  );

  dpa_clock_gate u_moved_gate (
    .clk         (clk),
    .enable      (fresh || absorb),
    .scan_enable (scan_enable),
    .gated_clk   (moved_clock)
  );

  always_ff @(posedge written_clock) begin
    count <= written[1] ? port_count[1] : port_count[0];
    first <= written[1] ? port_first[1] : port_first[0];
    taint <= written[1] ? port_taint[1] : port_taint[0];
    latest_row <= row;
    latest_beat <= beat;
  end

  always_ff @(posedge moved_clock) begin
    member <= !fresh;
    parent <= fresh ? INDEX : target;
    tag <= frame;
  end

endmodule
