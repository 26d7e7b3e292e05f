module dpa_status #(
  parameter int ENGINES = 3
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_enable,

  input  logic [5:0]         read_word,
  input  logic               read_clear,
  output logic [31:0]        read_value,

  input  logic               config_valid,
  input  logic               config_enable,
  input  logic               frame_active,
  input  logic               output_active,
  input  logic               framing_error,
  input  logic               frame_skipped,
  input  logic               frame_taken,
  input  logic               dense_word,
  input  logic               dropped_run,
  input  logic               late_write,
  input  logic [ENGINES:0]   deadline_cut,
  input  logic [ENGINES-1:0] photon_placed,
  input  logic [1:0]         overflow_closed
);

  localparam int CUT_WIDTH = $clog2(ENGINES + 2);
  localparam int PHOTON_WIDTH = $clog2(ENGINES + 1);

  // event registers
  logic               taken_event;
  logic               skipped_event;
  logic               dense_event;
  logic               dropped_event;
  logic               late_event;
  logic               framing_event;
  logic [ENGINES:0]   cut_events;
  logic [ENGINES-1:0] photon_events;
  logic [1:0]         overflow_events;

  always_ff @(posedge clk) begin
    taken_event <= frame_taken;
    skipped_event <= frame_skipped;
    dense_event <= dense_word;
    dropped_event <= dropped_run;
    late_event <= late_write;
    framing_event <= framing_error;
    cut_events <= deadline_cut;
    photon_events <= photon_placed;
    overflow_events <= overflow_closed;
  end

  // event sums
  logic [CUT_WIDTH-1:0]    cuts;
  logic [PHOTON_WIDTH-1:0] photons;

  always_comb begin
    cuts = '0;
    for (int i = 0; i <= ENGINES; i++)
      cuts = cuts + CUT_WIDTH'(cut_events[i]);
  end

  always_comb begin
    photons = '0;
    for (int i = 0; i < ENGINES; i++)
      photons = photons + PHOTON_WIDTH'(photon_events[i]);
  end

  // counters
  logic [15:0] frames_done;
  logic [15:0] dense_words;
  logic [15:0] dropped_runs;
  logic [15:0] deadline_cuts;
  logic [15:0] late_writes;
  logic [15:0] framing_errors;
  logic [31:0] photons_placed;
  logic [15:0] skipped_frames;
  logic [15:0] overflow_closes;

  dpa_status_counter #(
    .WIDTH    (16),
    .SATURATE (1'b0)
  ) u_frames_done (
    .clk         (clk),
    .rst         (rst),
    .scan_enable (scan_enable),
    .clear       (read_clear),
    .step        (taken_event),
    .count       (frames_done)
  );

  dpa_status_counter u_dense_words (
    .clk         (clk),
    .rst         (rst),
    .scan_enable (scan_enable),
    .clear       (read_clear),
    .step        (dense_event),
    .count       (dense_words)
  );

  dpa_status_counter u_dropped_runs (
    .clk         (clk),
    .rst         (rst),
    .scan_enable (scan_enable),
    .clear       (read_clear),
    .step        (dropped_event),
    .count       (dropped_runs)
  );

  dpa_status_counter #(
    .STEP_WIDTH (CUT_WIDTH)
  ) u_deadline_cuts (
    .clk         (clk),
    .rst         (rst),
    .scan_enable (scan_enable),
    .clear       (read_clear),
    .step        (cuts),
    .count       (deadline_cuts)
  );

  dpa_status_counter u_late_writes (
    .clk         (clk),
    .rst         (rst),
    .scan_enable (scan_enable),
    .clear       (read_clear),
    .step        (late_event),
    .count       (late_writes)
  );

  dpa_status_counter u_framing_errors (
    .clk         (clk),
    .rst         (rst),
    .scan_enable (scan_enable),
    .clear       (read_clear),
    .step        (framing_event),
    .count       (framing_errors)
  );

  dpa_status_counter #(
    .WIDTH      (32),
    .STEP_WIDTH (PHOTON_WIDTH),
    .SATURATE   (1'b0)
  ) u_photons_placed (
    .clk         (clk),
    .rst         (rst),
    .scan_enable (scan_enable),
    .clear       (read_clear),
    .step        (photons),
    .count       (photons_placed)
  );

  dpa_status_counter u_skipped_frames (
    .clk         (clk),
    .rst         (rst),
    .scan_enable (scan_enable),
    .clear       (read_clear),
    .step        (skipped_event),
    .count       (skipped_frames)
  );

  dpa_status_counter #(
    .STEP_WIDTH (2)
  ) u_overflow_closes (
    .clk         (clk),
    .rst         (rst),
    .scan_enable (scan_enable),
    .clear       (read_clear),
    .step        (overflow_events),
    .count       (overflow_closes)
  );

  // sticky bits
  logic dense_seen;
  logic framing_error_seen;
  logic late_write_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      dense_seen <= 1'b0;
      framing_error_seen <= 1'b0;
      late_write_seen <= 1'b0;
    end else if (read_clear) begin
      dense_seen <= dense_event;
      framing_error_seen <= framing_event;
      late_write_seen <= late_event;
    end else begin
      dense_seen <= dense_seen | dense_event;
      framing_error_seen <= framing_error_seen | framing_event;
      late_write_seen <= late_write_seen | late_event;
    end
  end

  // read select
  logic [31:0] status_word;

  assign status_word = {25'd0, config_enable, config_valid, late_write_seen, framing_error_seen,
                        dense_seen, output_active, frame_active};

  always_comb begin
    case (read_word)
      6'h08:   read_value = status_word;
      6'h09:   read_value = {16'd0, frames_done};
      6'h0A:   read_value = {16'd0, dense_words};
      6'h0B:   read_value = {16'd0, dropped_runs};
      6'h0C:   read_value = {16'd0, deadline_cuts};
      6'h0D:   read_value = {16'd0, late_writes};
      6'h0E:   read_value = {16'd0, framing_errors};
      6'h0F:   read_value = photons_placed;
      6'h10:   read_value = {16'd0, skipped_frames};
      6'h12:   read_value = {16'd0, overflow_closes};
      default: read_value = '0;
    endcase
  end

endmodule
