module dpa_label_table
  import dpa_pkg::*;
(
  input  logic          clk,
  input  logic          rst,

  input  logic          issue_valid [2],
  input  logic          issue_read [2],
  input  logic          issue_write [2],
  input  logic          issue_fresh [2],
  input  logic [1:0]    issue_other [2],
  input  logic          issue_capture [2],
  input  logic          issue_close [2],
  input  logic [6:0]    issue_label [2],
  input  logic [63:0]   issue_aux [2],

  output logic          read_enable [2],
  output logic [6:0]    read_address [2],
  input  logic [63:0]   read_data [2],
  output logic          write_enable [2],
  output logic [6:0]    write_address [2],
  output logic [63:0]   write_data [2],

  input  logic          side_valid [2],
  input  logic [6:0]    side_label [2],
  input  logic [19:0]   side_meta [2],
  output logic          previous_write [2],
  output logic [6:0]    previous_label [2],
  output logic          earlier_write [2],
  output logic [6:0]    earlier_label [2],

  output logic          close_valid [2],
  output close_record_t close_record [2]
);

  // Pipeline: issue, read, combine, write. The read data is registered before the
  // combine, so the only loop is the combine's own result forwarded to the next
  // operation on the same label. A read issued one to three cycles after a write to
  // its label takes the newer value, with selects computed at issue.
  logic        read_write [2];
  logic        read_fresh [2];
  logic [1:0]  read_other [2];
  logic        read_capture [2];
  logic        read_close [2];
  logic [6:0]  read_label [2];
  logic [63:0] read_aux [2];
  logic        read_from_result [2];
  logic        read_from_written [2];
  logic        read_after [2];

  logic        stage_write [2];
  logic        stage_fresh [2];
  logic [1:0]  stage_other [2];
  logic        stage_capture [2];
  logic        stage_close [2];
  logic [6:0]  stage_label [2];
  logic [63:0] stage_aux [2];
  logic        stage_after [2];
  logic [63:0] stage_data [2];

  logic        result_valid [2];
  logic [6:0]  result_label [2];
  logic [63:0] result_data [2];
  logic [63:0] written_data [2];
  logic [63:0] held_data [2];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      read_enable[b] = (issue_valid[b] && issue_read[b]) || side_valid[b];
      read_address[b] = side_valid[b] ? side_label[b] : issue_label[b];
    end
  end

  // writes issued one and two cycles ago, which a side read cannot forward
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      previous_write[b] = read_write[b];
      previous_label[b] = read_label[b];
      earlier_write[b] = stage_write[b];
      earlier_label[b] = stage_label[b];
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (rst) begin
        read_write[b] <= 1'b0;
        read_close[b] <= 1'b0;
        read_capture[b] <= 1'b0;
        stage_write[b] <= 1'b0;
        stage_close[b] <= 1'b0;
        stage_capture[b] <= 1'b0;
      end else begin
        read_write[b] <= issue_valid[b] && issue_write[b];
        read_close[b] <= issue_valid[b] && issue_close[b];
        read_capture[b] <= issue_valid[b] && issue_capture[b];
        stage_write[b] <= read_write[b];
        stage_close[b] <= read_close[b];
        stage_capture[b] <= read_capture[b];
      end
      read_fresh[b] <= issue_fresh[b];
      read_other[b] <= issue_other[b];
      read_label[b] <= issue_label[b];
      read_aux[b] <= issue_aux[b];
      read_after[b] <= read_write[b] && read_label[b] == issue_label[b];
      read_from_result[b] <= stage_write[b] && stage_label[b] == issue_label[b];
      read_from_written[b] <= result_valid[b] && result_label[b] == issue_label[b];

      stage_fresh[b] <= read_fresh[b];
      stage_other[b] <= read_other[b];
      stage_label[b] <= read_label[b];
      stage_aux[b] <= read_aux[b];
      stage_after[b] <= read_after[b];
      if (read_from_result[b])
        stage_data[b] <= result_data[b];
      else if (read_from_written[b])
        stage_data[b] <= written_data[b];
      else
        stage_data[b] <= read_data[b];
    end
  end

  logic [63:0] current [2];
  logic [63:0] other [2];

  always_comb begin
    for (int b = 0; b < 2; b++)
      current[b] = stage_after[b] ? result_data[b] : stage_data[b];
    for (int b = 0; b < 2; b++) begin
      case (stage_other[b])
        2'd1: other[b] = current[1 - b];
        2'd2: other[b] = held_data[b];
        default: other[b] = stage_aux[b];
      endcase
    end
  end

  // combine stage, whose result register drives the macro write port
  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (rst)
        result_valid[b] <= 1'b0;
      else
        result_valid[b] <= stage_write[b];
      result_label[b] <= stage_label[b];
      result_data[b] <= stage_fresh[b] ? other[b] : entry_combine(current[b], other[b]);
      written_data[b] <= result_data[b];
      if (stage_capture[b])
        held_data[b] <= current[b];
    end
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      write_enable[b] = result_valid[b];
      write_address[b] = result_label[b];
      write_data[b] = result_data[b];
    end
  end

  // side reads of closes, forwarded only from the write of three cycles before
  logic        side_read_valid [2];
  logic [19:0] side_read_meta [2];
  logic        side_from_written [2];
  logic        side_stage_valid [2];
  logic [19:0] side_stage_meta [2];
  logic [63:0] side_stage_data [2];

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (rst) begin
        side_read_valid[b] <= 1'b0;
        side_stage_valid[b] <= 1'b0;
      end else begin
        side_read_valid[b] <= side_valid[b];
        side_stage_valid[b] <= side_read_valid[b];
      end
      side_read_meta[b] <= side_meta[b];
      side_from_written[b] <= result_valid[b] && result_label[b] == side_label[b];
      side_stage_meta[b] <= side_read_meta[b];
      side_stage_data[b] <= side_from_written[b] ? written_data[b] : read_data[b];
    end
  end

  // close records from the table data and the graph fields
  function automatic close_record_t record(input logic [63:0] data, input logic [19:0] meta);
    close_record_t result;
    logic [7:0]    first_row;
    logic [2:0]    peak_offset;
    first_row = meta[14:7] - {6'd0, meta[6:5]};
    peak_offset = data[27:25] - first_row[2:0];
    result.frame = meta[4:3];
    result.charge = data[63:44];
    result.pixels = meta[19:15];
    result.first_row = first_row;
    result.last_row = meta[14:7];
    result.min_col = data[16:9];
    result.max_col = data[8:1];
    result.peak_row = first_row + {6'd0, peak_offset[1:0]};
    result.peak_col = data[24:17];
    result.overflow = meta[0];
    result.taint = meta[2];
    result.dense = meta[1];
    return result;
  endfunction

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (rst)
        close_valid[b] <= 1'b0;
      else
        close_valid[b] <= stage_close[b] || side_stage_valid[b];
      if (stage_close[b])
        close_record[b] <= record(current[b], stage_aux[b][19:0]);
      else
        close_record[b] <= record(side_stage_data[b], side_stage_meta[b]);
    end
  end

endmodule
