module dpa_cdc
  import dpa_pkg::*;
#(
  parameter int ENGINES = 3
) (
  input  logic               reg_clk,
  input  logic               reg_rst,
  input  logic               core_clk,
  input  logic               core_rst,
  input  logic               scan_enable,

  input  logic               commit,
  input  config_set_t        committed_set,
  output logic               config_pending,
  output logic               core_has_config,

  input  logic               status_request,
  input  logic [7:0]         status_address,
  input  logic               status_clear,
  output logic               status_done,
  output logic [31:0]        status_data,

  output logic               config_valid,
  output config_set_t        config_latest,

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

  dpa_cdc_config u_config (
    .reg_clk         (reg_clk),
    .reg_rst         (reg_rst),
    .core_clk        (core_clk),
    .core_rst        (core_rst),
    .scan_enable     (scan_enable),
    .commit          (commit),
    .committed_set   (committed_set),
    .config_pending  (config_pending),
    .core_has_config (core_has_config),
    .config_valid    (config_valid),
    .config_latest   (config_latest)
  );

  logic [5:0]  read_word;
  logic        read_clear;
  logic [31:0] read_value;

  dpa_cdc_status u_snapshot (
    .reg_clk        (reg_clk),
    .reg_rst        (reg_rst),
    .core_clk       (core_clk),
    .core_rst       (core_rst),
    .scan_enable    (scan_enable),
    .status_request (status_request),
    .status_address (status_address),
    .status_clear   (status_clear),
    .status_done    (status_done),
    .status_data    (status_data),
    .read_word      (read_word),
    .read_clear     (read_clear),
    .read_value     (read_value)
  );

  dpa_status #(
    .ENGINES (ENGINES)
  ) u_status (
    .clk             (core_clk),
    .rst             (core_rst),
    .scan_enable     (scan_enable),
    .read_word       (read_word),
    .read_clear      (read_clear),
    .read_value      (read_value),
    .config_valid    (config_valid),
    .config_enable   (config_latest.enable),
    .frame_active    (frame_active),
    .output_active   (output_active),
    .framing_error   (framing_error),
    .frame_skipped   (frame_skipped),
    .frame_taken     (frame_taken),
    .dense_word      (dense_word),
    .dropped_run     (dropped_run),
    .late_write      (late_write),
    .deadline_cut    (deadline_cut),
    .photon_placed   (photon_placed),
    .overflow_closed (overflow_closed)
  );

endmodule
