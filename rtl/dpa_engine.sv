module dpa_engine
  import dpa_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_enable,

  input  logic               job_valid,
  input  engine_job_t        job,
  output logic               job_ready,

  input  config_set_t        frame_config [2],
  input  logic [11:0]        now,

  output logic               ring_request,
  output logic [2:0]         ring_row,
  output logic [5:0]         ring_beat,
  input  logic               ring_grant,
  input  logic               ring_data_valid,
  input  logic [63:0]        ring_data,

  output logic               write_valid,
  output cmap_write_t        write,
  input  logic               write_ready,

  output logic               dense_valid,
  output dense_box_t         dense_box,

  output logic               photon_placed,
  output logic               deadline_cut
);

  logic        engine_clk;
  logic        active;
  logic        photon_step;
  logic        load_busy;
  logic [7:0]  place_left;
  logic        place_holding;
  logic [11:0] time_stamp;
  logic        place_busy;
  logic        write_busy;

  // local copy of the time stamp, on the free-running clock
  // keep stops flat synthesis from merging the copies of all engines into one register,
  // which would then drive every engine's deadline compares across the floorplan
  (* keep *)
  always_ff @(posedge clk) begin
    time_stamp <= now;
  end

  // the clock stops when no job is held and no output is pending
  assign active = rst || job_valid || load_busy || place_busy || write_busy || photon_step || dense_valid;

  dpa_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (active),
    .scan_enable (scan_enable),
    .gated_clk   (engine_clk)
  );

  // load slot
  logic        loaded_valid;
  logic        loaded_ready;
  engine_job_t loaded_job;
  logic [15:0] loaded_energy;
  logic        loaded_listed [16];
  logic [15:0] loaded_charge [16];
  logic [5:0]  loaded_position [16];
  logic        dump_valid;
  cmap_write_t dump_write;
  logic        dump_offer;
  logic        dump_ready;

  dpa_engine_fetch u_fetch (
    .clk             (engine_clk),
    .slot_clk        (clk),
    .scan_enable     (scan_enable),
    .rst             (rst),
    .now             (time_stamp),
    .job_valid       (job_valid),
    .job             (job),
    .job_ready       (job_ready),
    .frame_config    (frame_config),
    .place_left      (place_left),
    .place_holding   (place_holding),
    .load_busy       (load_busy),
    .ring_request    (ring_request),
    .ring_row        (ring_row),
    .ring_beat       (ring_beat),
    .ring_grant      (ring_grant),
    .ring_data_valid (ring_data_valid),
    .ring_data       (ring_data),
    .loaded_valid    (loaded_valid),
    .loaded_ready    (loaded_ready),
    .loaded_job      (loaded_job),
    .loaded_energy   (loaded_energy),
    .loaded_listed   (loaded_listed),
    .loaded_charge   (loaded_charge),
    .loaded_position (loaded_position),
    .dump_valid      (dump_valid),
    .dump_write      (dump_write),
    .dump_ready      (dump_ready)
  );

  // placement slot
  logic        placed_valid;
  logic        placed_ready;
  engine_job_t placed_job;
  logic        cut_mark;
  logic [3:0]  placed_count [16];
  logic [5:0]  placed_position [16];

  dpa_engine_place u_place (
    .clk             (engine_clk),
    .slot_clk        (clk),
    .scan_enable     (scan_enable),
    .rst             (rst),
    .now             (time_stamp),
    .loaded_valid    (loaded_valid),
    .loaded_ready    (loaded_ready),
    .loaded_job      (loaded_job),
    .loaded_energy   (loaded_energy),
    .loaded_listed   (loaded_listed),
    .loaded_charge   (loaded_charge),
    .loaded_position (loaded_position),
    .placed_valid    (placed_valid),
    .placed_ready    (placed_ready),
    .placed_job      (placed_job),
    .placed_count    (placed_count),
    .placed_position (placed_position),
    .busy            (place_busy),
    .left            (place_left),
    .holding         (place_holding),
    .photon_placed   (photon_step),
    .cut_mark        (cut_mark)
  );

  // write slot
  dpa_engine_write u_write (
    .clk             (engine_clk),
    .slot_clk        (clk),
    .scan_enable     (scan_enable),
    .rst             (rst),
    .placed_valid    (placed_valid),
    .placed_ready    (placed_ready),
    .placed_job      (placed_job),
    .placed_count    (placed_count),
    .placed_position (placed_position),
    .dump_valid      (dump_offer),
    .dump_write      (dump_write),
    .dump_ready      (dump_ready),
    .write_valid     (write_valid),
    .write           (write),
    .write_ready     (write_ready),
    .busy            (write_busy)
  );

  // dense marks of cut droplets, one a cycle
  // a cut in placement goes first, and the load slot offers its dump again next cycle
  assign dump_offer = dump_valid && !cut_mark;

  always_ff @(posedge clk) begin
    if (rst) begin
      dense_valid <= 1'b0;
    end else begin
      dense_valid <= cut_mark || dump_ready;
    end
  end

  assign deadline_cut = dense_valid;

  // photons that close and dispatch wrote for one-photon droplets are counted in the
  // cycles that placement leaves free, which is every other cycle at least
  logic [3:0] written_count;
  logic       written_step;

  assign written_step = written_count != '0 && !photon_step;
  assign photon_placed = photon_step || written_step;

  always_ff @(posedge clk) begin
    if (rst) begin
      written_count <= '0;
    end else if (job.photon_written && !written_step && written_count != 4'hF) begin
      written_count <= written_count + 4'd1;
    end else if (!job.photon_written && written_step) begin
      written_count <= written_count - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (cut_mark) begin
      dense_box <= {placed_job.frame, placed_job.first_row, placed_job.extra_rows, placed_job.min_col[7:4], placed_job.max_col[7:4]};
    end else if (dump_ready) begin
      dense_box <= {loaded_job.frame, loaded_job.first_row, loaded_job.extra_rows, loaded_job.min_col[7:4], loaded_job.max_col[7:4]};
    end
  end

endmodule
