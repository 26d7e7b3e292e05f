module dpa_csr
  import dpa_pkg::*;
#(
  parameter int ENGINES = 3
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_enable,

  input  logic               csr_req,
  input  logic               csr_we,
  input  logic [7:0]         csr_addr,
  input  logic [31:0]        csr_wdata,
  output logic [31:0]        csr_rdata,
  output logic               csr_ack,

  output logic               commit,
  output config_set_t        committed_set,
  input  logic               config_pending,
  input  logic               core_has_config,

  output logic               status_request,
  output logic [7:0]         status_address,
  output logic               status_clear,
  input  logic               status_done,
  input  logic [31:0]        status_data
);

  localparam logic [31:0] ID_VALUE = 32'h4D44_5041;
  localparam logic [31:0] PARAMS_VALUE = {16'd0, 8'd2, 8'(ENGINES)};

  // word addresses (byte address bits 7 to 2)
  localparam logic [5:0] WORD_ID = 6'h00;
  localparam logic [5:0] WORD_PARAMS = 6'h01;
  localparam logic [5:0] WORD_CONTROL = 6'h02;
  localparam logic [5:0] WORD_THRESHOLD = 6'h03;
  localparam logic [5:0] WORD_ENERGY = 6'h04;
  localparam logic [5:0] WORD_RECIP = 6'h05;
  localparam logic [5:0] WORD_COMMIT = 6'h06;
  localparam logic [5:0] WORD_CONFIG_STATUS = 6'h07;
  localparam logic [5:0] WORD_STATUS = 6'h08;
  localparam logic [5:0] WORD_SKIPPED_FRAMES = 6'h10;
  localparam logic [5:0] WORD_STATUS_CLEAR = 6'h11;
  localparam logic [5:0] WORD_OVERFLOW_CLOSES = 6'h12;

  // port registers
  logic        request;
  logic        write;
  logic [5:0]  word;
  logic [23:0] write_data;

  always_ff @(posedge clk) begin
    if (rst)
      request <= 1'b0;
    else
      request <= csr_req;
  end

  always_ff @(posedge clk) begin
    write <= csr_we;
    word <= csr_addr[7:2];
    write_data <= csr_wdata[23:0];
  end

  // access decode
  logic idle;
  logic start;
  logic status_access;
  logic local_access;
  logic local_write;
  logic status_finish;

  assign idle = ~csr_ack & ~status_request;
  assign start = idle & request;
  assign status_access = write ? (word == WORD_STATUS_CLEAR)
                               : (word >= WORD_STATUS && word <= WORD_SKIPPED_FRAMES)
                                 || word == WORD_OVERFLOW_CLOSES;
  assign local_access = start & ~status_access;
  assign local_write = local_access & write;
  assign status_finish = status_request & status_done;

  // handshake
  always_ff @(posedge clk) begin
    if (rst) begin
      csr_ack <= 1'b0;
      status_request <= 1'b0;
    end else begin
      if (start & status_access)
        status_request <= 1'b1;
      else if (status_done)
        status_request <= 1'b0;

      if (local_access | status_finish)
        csr_ack <= 1'b1;
      else if (~request)
        csr_ack <= 1'b0;
    end
  end

  assign status_address = {word, 2'b00};
  assign status_clear = write & write_data[0];

  // staging registers
  logic        enable;
  logic [15:0] threshold;
  logic [15:0] energy;
  logic [23:0] recip;
  logic        threshold_write;
  logic        energy_write;
  logic        recip_write;
  logic        threshold_clk;
  logic        energy_clk;
  logic        recip_clk;

  assign threshold_write = local_write && word == WORD_THRESHOLD;
  assign energy_write = local_write && word == WORD_ENERGY;
  assign recip_write = local_write && word == WORD_RECIP;

  always_ff @(posedge clk) begin
    if (rst)
      enable <= 1'b0;
    else if (local_write && word == WORD_CONTROL)
      enable <= write_data[0];
  end

  dpa_clock_gate u_threshold_gate (
    .clk         (clk),
    .enable      (rst | threshold_write),
    .scan_enable (scan_enable),
    .gated_clk   (threshold_clk)
  );

  always_ff @(posedge threshold_clk) begin
    if (rst)
      threshold <= '0;
    else
      threshold <= write_data[15:0];
  end

  dpa_clock_gate u_energy_gate (
    .clk         (clk),
    .enable      (rst | energy_write),
    .scan_enable (scan_enable),
    .gated_clk   (energy_clk)
  );

  always_ff @(posedge energy_clk) begin
    if (rst)
      energy <= '0;
    else
      energy <= write_data[15:0];
  end

  dpa_clock_gate u_recip_gate (
    .clk         (clk),
    .enable      (rst | recip_write),
    .scan_enable (scan_enable),
    .gated_clk   (recip_clk)
  );

  always_ff @(posedge recip_clk) begin
    if (rst)
      recip <= '0;
    else
      recip <= write_data[23:0];
  end

  // committed set
  logic commit_write;
  logic committed_clk;

  assign commit_write = local_write && word == WORD_COMMIT && write_data[0];

  dpa_clock_gate u_committed_gate (
    .clk         (clk),
    .enable      (rst | commit_write),
    .scan_enable (scan_enable),
    .gated_clk   (committed_clk)
  );

  always_ff @(posedge committed_clk) begin
    if (rst) begin
      committed_set <= '0;
    end else begin
      committed_set.threshold <= threshold;
      committed_set.energy <= energy;
      committed_set.recip <= recip;
      committed_set.enable <= enable;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      commit <= 1'b0;
    else
      commit <= commit_write;
  end

  // read data
  logic [31:0] local_data;

  always_comb begin
    local_data = '0;
    case (word)
      WORD_ID:            local_data = ID_VALUE;
      WORD_PARAMS:        local_data = PARAMS_VALUE;
      WORD_CONTROL:       local_data[0] = enable;
      WORD_THRESHOLD:     local_data[15:0] = threshold;
      WORD_ENERGY:        local_data[15:0] = energy;
      WORD_RECIP:         local_data[23:0] = recip;
      WORD_CONFIG_STATUS: local_data[1:0] = {core_has_config, config_pending};
      default:            local_data = '0;
    endcase
  end

  // status_data is core-domain data, held still by the snapshot handshake until status_done
  always_ff @(posedge clk) begin
    if (rst)
      csr_rdata <= '0;
    else if (local_access)
      csr_rdata <= write ? '0 : local_data;
    else if (status_finish)
      csr_rdata <= write ? '0 : status_data;
    else if (~request)
      csr_rdata <= '0;
  end

endmodule
