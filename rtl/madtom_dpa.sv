module madtom_dpa #(
  parameter int ENGINES = 3
) (
  input  logic        core_clk,
  input  logic        reg_clk,
  input  logic        scan_clk,
  input  logic        core_rst_n,
  input  logic        reg_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,

  input  logic [63:0] pix_data,
  input  logic        pix_valid,
  input  logic        pix_sof,
  input  logic        pix_sor,

  output logic [15:0] cnt_data,
  output logic        cnt_valid,
  output logic        cnt_sof,
  output logic        cnt_sor,
  output logic        cnt_dense,

  input  logic        csr_req,
  input  logic        csr_we,
  input  logic [7:0]  csr_addr,
  input  logic [31:0] csr_wdata,
  output logic [31:0] csr_rdata,
  output logic        csr_ack
);

  import dpa_pkg::*;

  localparam int WRITERS = 2 + ENGINES;
  localparam int MARKERS = 4 + ENGINES;

  // clocks and resets
  logic core_clk_root;
  logic reg_clk_root;
  logic core_rst;
  logic reg_rst;

  dpa_clock u_clock (
    .core_clk      (core_clk),
    .reg_clk       (reg_clk),
    .scan_clk      (scan_clk),
    .test_mode     (test_mode),
    .core_clk_root (core_clk_root),
    .reg_clk_root  (reg_clk_root)
  );

  dpa_reset u_reset (
    .core_clk_root (core_clk_root),
    .reg_clk_root  (reg_clk_root),
    .core_rst_n    (core_rst_n),
    .reg_rst_n     (reg_rst_n),
    .test_mode     (test_mode),
    .core_rst      (core_rst),
    .reg_rst       (reg_rst)
  );

  // chains are stitched after placement
  assign scan_out = '0;

  // register port and crossings
  logic        commit;
  config_set_t committed_set;
  logic        config_pending;
  logic        core_has_config;
  logic        status_request;
  logic [7:0]  status_address;
  logic        status_clear;
  logic        status_done;
  logic [31:0] status_data;
  logic        config_valid;
  config_set_t config_latest;

  dpa_csr #(
    .ENGINES (ENGINES)
  ) u_csr (
    .clk             (reg_clk_root),
    .rst             (reg_rst),
    .scan_enable     (scan_en),
    .csr_req         (csr_req),
    .csr_we          (csr_we),
    .csr_addr        (csr_addr),
    .csr_wdata       (csr_wdata),
    .csr_rdata       (csr_rdata),
    .csr_ack         (csr_ack),
    .commit          (commit),
    .committed_set   (committed_set),
    .config_pending  (config_pending),
    .core_has_config (core_has_config),
    .status_request  (status_request),
    .status_address  (status_address),
    .status_clear    (status_clear),
    .status_done     (status_done),
    .status_data     (status_data)
  );

  // input stage
  logic        label_valid;
  logic [7:0]  label_row;
  logic [5:0]  label_beat;
  frame_tag_t  label_frame;
  logic [63:0] label_pixels;
  logic        ring_valid;
  logic [2:0]  ring_row;
  logic [5:0]  ring_beat;
  logic [63:0] ring_pixels;
  logic        frame_start;
  frame_tag_t  frame_start_tag;
  config_set_t frame_config [2];
  logic [11:0] frame_t0 [2];
  logic [11:0] now;
  logic        frame_active;
  logic        framing_error;
  logic        frame_skipped;
  logic        frame_taken;

  dpa_input u_input (
    .clk             (core_clk_root),
    .rst             (core_rst),
    .pix_data        (pix_data),
    .pix_valid       (pix_valid),
    .pix_sof         (pix_sof),
    .pix_sor         (pix_sor),
    .config_valid    (config_valid),
    .config_latest   (config_latest),
    .label_valid     (label_valid),
    .label_row       (label_row),
    .label_beat      (label_beat),
    .label_frame     (label_frame),
    .label_pixels    (label_pixels),
    .ring_valid      (ring_valid),
    .ring_row        (ring_row),
    .ring_beat       (ring_beat),
    .ring_pixels     (ring_pixels),
    .frame_start     (frame_start),
    .frame_start_tag (frame_start_tag),
    .frame_config    (frame_config),
    .frame_t0        (frame_t0),
    .now             (now),
    .frame_active    (frame_active),
    .framing_error   (framing_error),
    .frame_skipped   (frame_skipped),
    .frame_taken     (frame_taken)
  );

  // labeler
  logic          close_valid [2];
  close_record_t close_record [2];
  logic          drop_valid;
  dense_box_t    drop_box;
  logic [1:0]    overflow_closed;

  dpa_label u_label (
    .clk             (core_clk_root),
    .rst             (core_rst),
    .scan_enable     (scan_en),
    .beat_valid      (label_valid),
    .beat_row        (label_row),
    .beat_index      (label_beat),
    .beat_frame      (label_frame),
    .beat_pixels     (label_pixels),
    .frame_config    (frame_config),
    .close_valid     (close_valid),
    .close_record    (close_record),
    .drop_valid      (drop_valid),
    .drop_box        (drop_box),
    .overflow_closed (overflow_closed)
  );

  // close and dispatch
  logic        job_valid [ENGINES];
  engine_job_t job [ENGINES];
  logic        job_ready [ENGINES];
  logic        write_valid [WRITERS];
  cmap_write_t write [WRITERS];
  logic        write_ready [WRITERS];
  logic        dense_valid [MARKERS];
  dense_box_t  dense_box [MARKERS];
  logic        close_deadline_cut;
  logic        close_write_valid [2];
  cmap_write_t close_write [2];
  logic        close_write_ready [2];
  logic        close_dense_valid [3];
  dense_box_t  close_dense_box [3];

  dpa_close #(
    .ENGINES (ENGINES)
  ) u_close (
    .clk          (core_clk_root),
    .rst          (core_rst),
    .close_valid  (close_valid),
    .close_record (close_record),
    .frame_config (frame_config),
    .frame_t0     (frame_t0),
    .now          (now),
    .job_valid    (job_valid),
    .job          (job),
    .job_ready    (job_ready),
    .write_valid  (close_write_valid),
    .write        (close_write),
    .write_ready  (close_write_ready),
    .dense_valid  (close_dense_valid),
    .dense_box    (close_dense_box),
    .deadline_cut (close_deadline_cut)
  );

  for (genvar lane = 0; lane < 2; lane++) begin : u_close_write
    assign write_valid[lane] = close_write_valid[lane];
    assign write[lane] = close_write[lane];
    assign close_write_ready[lane] = write_ready[lane];
  end

  for (genvar p = 0; p < 3; p++) begin : u_close_mark
    assign dense_valid[p] = close_dense_valid[p];
    assign dense_box[p] = close_dense_box[p];
  end

  assign dense_valid[3] = drop_valid;
  assign dense_box[3] = drop_box;

  // placement engines and pixel ring
  logic               ring_request [ENGINES];
  logic [2:0]         ring_read_row [ENGINES];
  logic [5:0]         ring_read_beat [ENGINES];
  logic               ring_grant [ENGINES];
  logic               ring_data_valid [ENGINES];
  logic [63:0]        ring_data [ENGINES];
  logic [ENGINES-1:0] photon_placed;
  logic [ENGINES:0]   deadline_cut;

  for (genvar i = 0; i < ENGINES; i++) begin : u_engine
    dpa_engine u_unit (
      .clk             (core_clk_root),
      .rst             (core_rst),
      .scan_enable     (scan_en),
      .job_valid       (job_valid[i]),
      .job             (job[i]),
      .job_ready       (job_ready[i]),
      .frame_config    (frame_config),
      .now             (now),
      .ring_request    (ring_request[i]),
      .ring_row        (ring_read_row[i]),
      .ring_beat       (ring_read_beat[i]),
      .ring_grant      (ring_grant[i]),
      .ring_data_valid (ring_data_valid[i]),
      .ring_data       (ring_data[i]),
      .write_valid     (write_valid[2 + i]),
      .write           (write[2 + i]),
      .write_ready     (write_ready[2 + i]),
      .dense_valid     (dense_valid[4 + i]),
      .dense_box       (dense_box[4 + i]),
      .photon_placed   (photon_placed[i]),
      .deadline_cut    (deadline_cut[i])
    );
  end

  assign deadline_cut[ENGINES] = close_deadline_cut;

  dpa_ring #(
    .ENGINES (ENGINES)
  ) u_ring (
    .clk          (core_clk_root),
    .rst          (core_rst),
    .write_valid  (ring_valid),
    .write_row    (ring_row),
    .write_beat   (ring_beat),
    .write_pixels (ring_pixels),
    .read_request (ring_request),
    .read_row     (ring_read_row),
    .read_beat    (ring_read_beat),
    .read_grant   (ring_grant),
    .read_valid   (ring_data_valid),
    .read_data    (ring_data)
  );

  // count map and output
  logic        cmap_read_request;
  row_tag_t    cmap_read_row;
  logic [3:0]  cmap_read_word;
  logic        cmap_read_valid;
  logic [63:0] cmap_read_data;
  logic        cmap_read_dense;
  logic        late_write;
  logic        output_active;
  logic        dense_word;

  dpa_cmap #(
    .WRITERS (WRITERS),
    .MARKERS (MARKERS)
  ) u_cmap (
    .clk          (core_clk_root),
    .rst          (core_rst),
    .scan_enable  (scan_en),
    .write_valid  (write_valid),
    .write        (write),
    .write_ready  (write_ready),
    .dense_valid  (dense_valid),
    .dense_box    (dense_box),
    .read_request (cmap_read_request),
    .read_row     (cmap_read_row),
    .read_word    (cmap_read_word),
    .read_valid   (cmap_read_valid),
    .read_data    (cmap_read_data),
    .read_dense   (cmap_read_dense),
    .late_write   (late_write)
  );

  dpa_output u_output (
    .clk             (core_clk_root),
    .rst             (core_rst),
    .frame_start     (frame_start),
    .frame_start_tag (frame_start_tag),
    .read_request    (cmap_read_request),
    .read_row        (cmap_read_row),
    .read_word       (cmap_read_word),
    .read_valid      (cmap_read_valid),
    .read_data       (cmap_read_data),
    .read_dense      (cmap_read_dense),
    .cnt_data        (cnt_data),
    .cnt_valid       (cnt_valid),
    .cnt_sof         (cnt_sof),
    .cnt_sor         (cnt_sor),
    .cnt_dense       (cnt_dense),
    .output_active   (output_active),
    .dense_word      (dense_word)
  );

  // crossings and core status
  dpa_cdc #(
    .ENGINES (ENGINES)
  ) u_cdc (
    .reg_clk         (reg_clk_root),
    .reg_rst         (reg_rst),
    .core_clk        (core_clk_root),
    .core_rst        (core_rst),
    .scan_enable     (scan_en),
    .commit          (commit),
    .committed_set   (committed_set),
    .config_pending  (config_pending),
    .core_has_config (core_has_config),
    .status_request  (status_request),
    .status_address  (status_address),
    .status_clear    (status_clear),
    .status_done     (status_done),
    .status_data     (status_data),
    .config_valid    (config_valid),
    .config_latest   (config_latest),
    .frame_active    (frame_active),
    .output_active   (output_active),
    .framing_error   (framing_error),
    .frame_skipped   (frame_skipped),
    .frame_taken     (frame_taken),
    .dense_word      (dense_word),
    .dropped_run     (drop_valid),
    .late_write      (late_write),
    .deadline_cut    (deadline_cut),
    .photon_placed   (photon_placed),
    .overflow_closed (overflow_closed)
  );

endmodule
