module dpa_engine_fetch
  import dpa_pkg::*;
(
  input  logic               clk,
  input  logic               slot_clk,
  input  logic               scan_enable,
  input  logic               rst,
  input  logic [11:0]        now,

  input  logic               job_valid,
  input  engine_job_t        job,
  output logic               job_ready,
  input  config_set_t        frame_config [2],
  input  logic [7:0]         place_left,
  input  logic               place_holding,
  output logic               load_busy,

  output logic               ring_request,
  output logic [2:0]         ring_row,
  output logic [5:0]         ring_beat,
  input  logic               ring_grant,
  input  logic               ring_data_valid,
  input  logic [63:0]        ring_data,

  output logic               loaded_valid,
  input  logic               loaded_ready,
  output engine_job_t        loaded_job,
  output logic [15:0]        loaded_energy,
  output logic               loaded_listed [16],
  output logic [15:0]        loaded_charge [16],
  output logic [5:0]         loaded_position [16],

  output logic               dump_valid,
  output cmap_write_t        dump_write,
  input  logic               dump_ready
);

  logic        busy;
  logic        accept;
  logic        restart;
  engine_job_t current;
  config_set_t job_config;
  logic [15:0] threshold;
  logic [15:0] energy;
  logic        cut;
  logic        expired;
  logic        arrives_expired;
  logic [11:0] lateness;
  logic [11:0] arrival_lateness;

  // next job, so that a load starts in the cycle of the previous hand-over
  // a job is taken only when every word of the current box has been asked for and at
  // most 8 photons are ahead of it, in placement and in the load slot together. A job
  // taken behind a longer droplet would wait here while another engine is free. No job
  // is taken while placement holds a droplet for the write slot, which bounds the dumps
  // that can come between that droplet and its writes.
  logic        next_valid;
  engine_job_t next_job;
  engine_job_t incoming;
  logic        arriving;
  logic        free;
  logic        load_short;
  logic [3:0]  load_spare;
  logic        near_start;

  assign near_start = busy ? load_short && place_left <= 8'(load_spare) : place_left <= 8'd8;
  assign job_ready = !next_valid && !place_holding && !ring_request && near_start;
  assign arriving = job_valid && job_ready;
  assign load_busy = busy || next_valid;
  assign free = !busy || (loaded_valid && loaded_ready);
  assign accept = free && (next_valid || arriving);
  assign incoming = next_valid ? next_job : job;

  always_ff @(posedge clk) begin
    if (rst) begin
      next_valid <= 1'b0;
    end else if (next_valid) begin
      next_valid <= !free;
    end else begin
      next_valid <= arriving && !free;
    end
  end

  always_ff @(posedge clk) begin
    if (arriving) begin
      next_job <= job;
    end
  end

  // deadline
  assign lateness = now - current.deadline;
  assign expired = busy && !lateness[11];
  assign arrival_lateness = now - incoming.deadline;
  assign arrives_expired = !arrival_lateness[11];

  // job slot
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
    end else if (accept) begin
      busy <= 1'b1;
    end else if ((loaded_valid && loaded_ready) || dump_ready) begin
      busy <= 1'b0;
    end
  end

  assign job_config = frame_config[incoming.frame[0]];

  always_ff @(posedge clk) begin
    if (accept) begin
      current <= incoming;
      threshold <= job_config.threshold;
      energy <= job_config.energy;
      cut <= arrives_expired;
      load_short <= incoming.photons <= 8'd8;
      load_spare <= 4'd8 - incoming.photons[3:0];
    end else if (expired) begin
      cut <= 1'b1;
    end
  end

  // ring requests, row by row over the beats of the box
  logic [1:0] request_row;
  logic       last_request;

  assign last_request = request_row == current.extra_rows && ring_beat == current.max_col[7:2];

  always_ff @(posedge clk) begin
    if (rst) begin
      ring_request <= 1'b0;
    end else if (accept) begin
      ring_request <= !arrives_expired;
    end else if (restart) begin
      ring_request <= 1'b1;
    end else if (expired || (ring_grant && last_request)) begin
      ring_request <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      ring_row <= incoming.first_row[2:0];
      ring_beat <= incoming.min_col[7:2];
      request_row <= '0;
    end else if (restart) begin
      ring_row <= current.first_row[2:0];
      ring_beat <= current.min_col[7:2];
      request_row <= '0;
    end else if (ring_grant) begin
      if (ring_beat == current.max_col[7:2]) begin
        ring_row <= ring_row + 3'd1;
        ring_beat <= current.min_col[7:2];
        request_row <= request_row + 2'd1;
      end else begin
        ring_beat <= ring_beat + 6'd1;
      end
    end
  end

  // returned words, in request order
  logic [2:0] outstanding;
  logic [1:0] receive_row;
  logic [2:0] receive_word;
  logic [2:0] last_word;
  logic       quiet;

  assign last_word = 3'(current.max_col[7:2] - current.min_col[7:2]);
  assign quiet = !ring_request && outstanding == '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      outstanding <= '0;
    end else if (ring_grant && !ring_data_valid) begin
      outstanding <= outstanding + 3'd1;
    end else if (!ring_grant && ring_data_valid) begin
      outstanding <= outstanding - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (accept || restart) begin
      receive_row <= '0;
      receive_word <= '0;
    end else if (ring_data_valid) begin
      if (receive_word == last_word) begin
        receive_row <= receive_row + 2'd1;
        receive_word <= '0;
      end else begin
        receive_word <= receive_word + 3'd1;
      end
    end
  end

  // lanes of the returned word that fall inside the box
  // the five words of a box hold box columns up to 19, so the whole box column is compared
  logic [3:0]  width;
  logic [1:0]  offset;
  logic [3:0]  lane_hit;
  logic [3:0]  lane_inside;
  logic [3:0]  lane_filled;
  logic [5:0]  lane_position [4];
  logic [63:0] filled;

  assign width = current.max_col[3:0] - current.min_col[3:0];
  assign offset = current.min_col[1:0];

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      logic [4:0] column;
      logic [4:0] box_column;
      column = {receive_word, 2'(lane)};
      box_column = column - 5'(offset);
      lane_hit[lane] = ring_data[16 * lane +: 16] > threshold;
      lane_inside[lane] = box_column <= 5'(width);
      lane_position[lane] = {receive_row, box_column[3:0]};
    end
  end

  // hit map of the box for the fill
  logic [63:0] hits;
  logic [63:0] lane_stored [4];

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_filled[lane] = |(lane_stored[lane] & filled);
    end
  end

  for (genvar row = 0; row < 4; row++) begin : u_row
    for (genvar column = 0; column < 16; column++) begin : u_column
      logic [4:0] window_column;
      logic       store;

      assign window_column = 5'(column) + 5'(offset);
      assign store = ring_data_valid && receive_row == 2'(row) && receive_word == window_column[4:2];

      for (genvar lane = 0; lane < 4; lane++) begin : u_lane
        assign lane_stored[lane][16 * row + column] = store && window_column[1:0] == 2'(lane);
      end

      always_ff @(posedge clk) begin
        if (accept) begin
          hits[16 * row + column] <= 1'b0;
        end else if (store) begin
          hits[16 * row + column] <= lane_hit[window_column[1:0]] && (4'(column) <= width);
        end
      end
    end
  end

  // hit list in raster order
  logic        second_pass;
  logic        overflow;
  logic [15:0] charge [16];
  logic [5:0]  position [16];
  logic [4:0]  length;
  logic [3:0]  take;
  logic [1:0]  bank_of_lane [4];
  logic [2:0]  taken;
  logic [5:0]  appended;
  logic [15:0] bank_charge [4];
  logic [5:0]  bank_position [4];

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      take[lane] = ring_data_valid && lane_inside[lane] && lane_hit[lane] && (!second_pass || lane_filled[lane]);
    end
    taken = '0;
    for (int lane = 0; lane < 4; lane++) begin
      bank_of_lane[lane] = length[1:0] + taken[1:0];
      taken = taken + 3'(take[lane]);
    end
    appended = 6'(length) + 6'(taken);
  end

  // entry n sits in bank n mod 4, so each bank needs one word from the taken lanes
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_charge[bank] = '0;
      bank_position[bank] = '0;
      for (int lane = 0; lane < 4; lane++) begin
        if (take[lane] && bank_of_lane[lane] == 2'(bank)) begin
          bank_charge[bank] = ring_data[16 * lane +: 16];
          bank_position[bank] = lane_position[lane];
        end
      end
    end
  end

  for (genvar index = 0; index < 16; index++) begin : u_entry
    logic [5:0]  distance;
    logic        load;
    logic        entry_clk;
    logic [15:0] entry_charge;
    logic [5:0]  entry_position;

    assign distance = 6'(index) - 6'(length);
    assign load = 5'(index) >= length && distance < 6'(taken);

    dpa_clock_gate u_clock_gate (
      .clk         (slot_clk),
      .enable      (load),
      .scan_enable (scan_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_charge <= bank_charge[index % 4];
      entry_position <= bank_position[index % 4];
    end

    assign charge[index] = entry_charge;
    assign position[index] = entry_position;
  end

  always_ff @(posedge clk) begin
    if (accept || restart) begin
      length <= '0;
    end else if (appended > 6'd16) begin
      length <= 5'd16;
    end else begin
      length <= appended[4:0];
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      overflow <= 1'b0;
      second_pass <= 1'b0;
    end else if (restart) begin
      second_pass <= 1'b1;
    end else if (appended > 6'd16) begin
      overflow <= 1'b1;
    end
  end

  // flood fill from the peak, two steps a cycle
  logic [63:0] grown_once;
  logic [63:0] grown_twice;
  logic [63:0] seed;
  logic [1:0]  seed_row;
  logic [3:0]  seed_column;
  logic        stable;
  logic        exact;

  function automatic logic [63:0] grow(input logic [63:0] region, input logic [63:0] allowed);
    logic [63:0] spread;
    logic [63:0] reach;
    for (int row = 0; row < 4; row++) begin
      spread[16 * row +: 16] = region[16 * row +: 16] | (region[16 * row +: 16] << 1) | (region[16 * row +: 16] >> 1);
    end
    for (int row = 0; row < 4; row++) begin
      reach[16 * row +: 16] = spread[16 * row +: 16];
      if (row > 0) begin
        reach[16 * row +: 16] = reach[16 * row +: 16] | spread[16 * (row - 1) +: 16];
      end
      if (row < 3) begin
        reach[16 * row +: 16] = reach[16 * row +: 16] | spread[16 * (row + 1) +: 16];
      end
    end
    return region | (reach & allowed);
  endfunction

  assign seed_row = 2'(incoming.peak_row - incoming.first_row);
  assign seed_column = 4'(incoming.peak_col - incoming.min_col);
  assign seed = 64'(1) << {seed_row, seed_column};
  assign grown_once = grow(filled, hits);
  assign grown_twice = grow(grown_once, hits);
  assign stable = grown_twice == grown_once;

  always_ff @(posedge clk) begin
    if (accept) begin
      filled <= seed;
    end else begin
      filled <= grown_twice;
    end
  end

  // a box with more than 16 hits, or with hits outside the fill, is read a second time
  // and only filled pixels are listed, so the list never needs a compaction network
  assign exact = !overflow && (hits & ~grown_twice) == '0;
  assign restart = busy && quiet && !cut && !expired && stable && !exact && !second_pass;

  // hand over once every word is in and the fill no longer grows
  assign loaded_valid = busy && quiet && !cut && !expired && stable && (exact || second_pass);
  assign loaded_job = current;
  assign loaded_energy = energy;
  assign loaded_charge = charge;
  assign loaded_position = position;

  // a droplet cut here never reaches placement. Its photons go to its peak at once,
  // which is the pixel with the largest residual before any photon is placed.
  logic [3:0] dump_count;

  assign dump_valid = busy && quiet && (cut || expired);
  assign dump_count = (current.photons > 8'd15) ? 4'd15 : current.photons[3:0];
  assign dump_write.row = {current.frame, current.peak_row};
  assign dump_write.word = current.peak_col[7:4];
  assign dump_write.data = 64'(dump_count) << {current.peak_col[3:0], 2'b00};
  assign dump_write.mask = 16'd1 << current.peak_col[3:0];

  always_comb begin
    for (int index = 0; index < 16; index++) begin
      loaded_listed[index] = 5'(index) < length;
    end
  end

endmodule
