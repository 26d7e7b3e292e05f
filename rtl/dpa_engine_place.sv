module dpa_engine_place
  import dpa_pkg::*;
(
  input  logic               clk,
  input  logic               slot_clk,
  input  logic               scan_enable,
  input  logic               rst,
  input  logic [11:0]        now,

  input  logic               loaded_valid,
  output logic               loaded_ready,
  input  engine_job_t        loaded_job,
  input  logic [15:0]        loaded_energy,
  input  logic               loaded_listed [16],
  input  logic [15:0]        loaded_charge [16],
  input  logic [5:0]         loaded_position [16],

  output logic               placed_valid,
  input  logic               placed_ready,
  output engine_job_t        placed_job,
  output logic [3:0]         placed_count [16],
  output logic [5:0]         placed_position [16],

  output logic               busy,
  output logic [7:0]         left,
  output logic               holding,
  output logic               photon_placed,
  output logic               cut_mark
);

  typedef enum logic [1:0] {
    IDLE,
    SELECT,
    UPDATE,
    HOLD
  } state_t;

  state_t      state;
  engine_job_t job;
  logic [15:0] energy;
  logic        cut;
  logic [7:0]  remaining;

  logic        valid [16];
  logic [19:0] residual [16];
  logic [3:0]  count [16];
  logic [5:0]  position [16];

  logic [20:0] group_key [4];
  logic [1:0]  group_index [4];
  logic [3:0]  group_count [4];

  // deadline
  logic [11:0] lateness;
  logic        expired;
  logic        cut_now;

  assign lateness = now - job.deadline;
  assign expired = (state == SELECT || state == UPDATE) && !lateness[11];
  assign cut_now = cut || expired;

  // the box is flagged in the cycle of the cut, ahead of the writes
  assign cut_mark = expired && !cut;

  // handshakes
  logic last;
  logic take;

  assign last = remaining == 8'd1 || cut_now;
  assign placed_valid = (state == UPDATE && last) || state == HOLD;
  assign loaded_ready = state == IDLE || (placed_valid && placed_ready);
  assign take = loaded_valid && loaded_ready;
  assign busy = state != IDLE;
  assign left = (state == SELECT || state == UPDATE) ? remaining : '0;
  assign holding = state == HOLD;

  // maximum of four keys, the lower index winning a tie
  function automatic logic [1:0] strongest(input logic [3:0][20:0] key);
    logic [3:1] wins;
    logic       ge01;
    logic       ge02;
    logic       ge03;
    logic       ge12;
    logic       ge13;
    logic       ge23;
    ge01 = key[0] >= key[1];
    ge02 = key[0] >= key[2];
    ge03 = key[0] >= key[3];
    ge12 = key[1] >= key[2];
    ge13 = key[1] >= key[3];
    ge23 = key[2] >= key[3];
    wins[1] = !ge01 && ge12 && ge13;
    wins[2] = !ge02 && !ge12 && ge23;
    wins[3] = !ge03 && !ge13 && !ge23;
    return {wins[2] | wins[3], wins[1] | wins[3]};
  endfunction

  // residual less one photon energy, held at the floor of -2^19
  function automatic logic [19:0] lowered(input logic [19:0] value, input logic [15:0] step);
    logic [20:0] difference;
    difference = {value[19], value} - {5'b0, step};
    if (difference[20] && !difference[19]) begin
      return 20'h80000;
    end
    return difference[19:0];
  endfunction

  // first stage: the strongest entry of each group of four
  logic [3:0][20:0] entry_key [4];
  logic [1:0]       entry_best [4];

  always_comb begin
    for (int group = 0; group < 4; group++) begin
      for (int lane = 0; lane < 4; lane++) begin
        entry_key[group][lane] = {valid[4 * group + lane], !residual[4 * group + lane][19], residual[4 * group + lane][18:0]};
      end
      entry_best[group] = strongest(entry_key[group]);
    end
  end

  // the group registers and the job are reset, because gate models cannot mask
  // their unknown power-up value in the entry and write-slot logic before the first job
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int group = 0; group < 4; group++) begin
        group_key[group] <= '0;
        group_index[group] <= '0;
        group_count[group] <= '0;
      end
    end else if (state == SELECT) begin
      for (int group = 0; group < 4; group++) begin
        group_key[group] <= entry_key[group][entry_best[group]];
        group_index[group] <= entry_best[group];
        group_count[group] <= count[4 * group + 32'(entry_best[group])];
      end
    end
  end

  // second stage: the strongest group takes the photon
  logic [3:0][20:0] final_key;
  logic [1:0]       best_group;
  logic [19:0]      group_lowered [4];
  logic [3:0]       group_raised [4];
  logic [8:0]       group_dumped [4];
  logic             chosen [16];
  logic [3:0]       count_next [16];

  always_comb begin
    for (int group = 0; group < 4; group++) begin
      final_key[group] = group_key[group];
      group_lowered[group] = lowered({!group_key[group][19], group_key[group][18:0]}, energy);
      group_dumped[group] = 9'(group_count[group]) + 9'(remaining);
      if (cut_now) begin
        group_raised[group] = group_dumped[group] > 9'd15 ? 4'd15 : group_dumped[group][3:0];
      end else if (group_count[group] == 4'd15) begin
        group_raised[group] = 4'd15;
      end else begin
        group_raised[group] = group_count[group] + 4'd1;
      end
    end
    best_group = strongest(final_key);
  end

  always_comb begin
    for (int index = 0; index < 16; index++) begin
      chosen[index] = state == UPDATE && best_group == 2'(index / 4) && group_index[index / 4] == 2'(index % 4);
      count_next[index] = chosen[index] ? group_raised[index / 4] : count[index];
    end
  end

  // entries
  for (genvar index = 0; index < 16; index++) begin : u_entry
    logic        entry_clk;
    logic        entry_valid;
    logic [19:0] entry_residual;
    logic [3:0]  entry_count;
    logic [5:0]  entry_position;

    dpa_clock_gate u_clock_gate (
      .clk         (slot_clk),
      .enable      (take || chosen[index]),
      .scan_enable (scan_enable),
      .gated_clk   (entry_clk)
    );

    // an unlisted entry starts at zero, because the fetch loads listed entries only
    // and one not loaded since reset would leave the netlist's maximum unknown
    always_ff @(posedge entry_clk) begin
      if (take) begin
        entry_valid <= loaded_listed[index];
        entry_residual <= loaded_listed[index] ? {4'b0, loaded_charge[index]} : '0;
        entry_position <= loaded_position[index];
        entry_count <= '0;
      end else begin
        entry_residual <= group_lowered[index / 4];
        entry_count <= count_next[index];
      end
    end

    assign valid[index] = entry_valid;
    assign residual[index] = entry_residual;
    assign count[index] = entry_count;
    assign position[index] = entry_position;
  end

  // job
  always_ff @(posedge clk) begin
    if (rst) begin
      job <= '0;
      energy <= '0;
      remaining <= '0;
    end else if (take) begin
      job <= loaded_job;
      energy <= loaded_energy;
      remaining <= loaded_job.photons;
    end else if (state == UPDATE) begin
      remaining <= remaining - 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      cut <= 1'b0;
    end else if (expired) begin
      cut <= 1'b1;
    end
  end

  // sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (take) begin
            state <= SELECT;
          end
        end
        SELECT: begin
          state <= UPDATE;
        end
        UPDATE: begin
          if (!last) begin
            state <= SELECT;
          end else if (!placed_ready) begin
            state <= HOLD;
          end else if (take) begin
            state <= SELECT;
          end else begin
            state <= IDLE;
          end
        end
        HOLD: begin
          if (!placed_ready) begin
            state <= HOLD;
          end else if (take) begin
            state <= SELECT;
          end else begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      photon_placed <= 1'b0;
    end else begin
      photon_placed <= state == UPDATE && !cut_now;
    end
  end

  // result
  assign placed_job = job;
  assign placed_count = count_next;
  assign placed_position = position;

endmodule
