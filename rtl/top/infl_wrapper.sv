// Shared parser of the zlib and gzip wrapper headers. Each stream keeps its
// own parse state, so the unit serves one stream at a time, lets it go as soon
// as its next word has not arrived and resumes it later. Counted fields are
// skipped a word per cycle without a buffer read, and the other fields take one
// step per read of the word under the retire pointer. Every word that the
// parse leaves is retired at once.
module infl_wrapper (
  input  logic clk,
  input  logic rst_n,

  // streams
  input  logic [3:0] active,
  input  logic [3:0] begin_stream,
  input  logic [3:0] gzip,
  input  logic [3:0] word_available,
  input  logic [3:0] at_end,
  input  logic [3:0][7:0] retire_address,
  output logic [3:0] retire,
  output logic [3:0] done,
  output logic [3:0] error,
  output logic [3:0] status,
  output logic [6:0] offset,

  // buffer reads, data two cycles after the grant
  output logic read_valid,
  output logic [1:0] read_stream,
  output logic [7:0] read_address,
  input  logic read_grant,
  input  logic [127:0] read_data
);

  import infl_pkg::*;

  localparam logic [1:0] FIELD_ZLIB = 2'd0;
  localparam logic [1:0] FIELD_GZIP = 2'd1;
  localparam logic [1:0] FIELD_COUNT = 2'd2;
  localparam logic [1:0] FIELD_ZERO = 2'd3;

  localparam logic [1:0] PHASE_IDLE = 2'd0;
  localparam logic [1:0] PHASE_RUN = 2'd1;
  localparam logic [1:0] PHASE_WAIT = 2'd2;
  localparam logic [1:0] PHASE_DATA = 2'd3;

  logic [1:0] field [4];
  logic [3:0] position [4];
  logic [15:0] count [4];
  logic [3:0] name_pending;
  logic [3:0] comment_pending;
  logic [3:0] crc_pending;
  logic [1:0] phase;
  logic [1:0] phase_next;
  logic [1:0] current;
  logic [1:0] turn;
  logic pick_valid;
  logic [1:0] pick;
  logic [1:0] pick_index;

  logic [1:0] step_field;
  logic [3:0] step_position;
  logic [15:0] step_count;
  logic step_name;
  logic step_comment;
  logic step_crc;
  logic [1:0] field_next;
  logic [3:0] position_next;
  logic [15:0] count_next;
  logic name_next;
  logic comment_next;
  logic crc_next;
  logic step;
  logic step_retire;
  logic step_done;
  logic step_error;
  logic [3:0] step_status;
  logic field_end;
  logic [4:0] end_position;
  logic [3:0] end_low;
  logic end_wrap;
  logic [4:0] count_low;
  logic flag_crc;
  logic flag_extra;
  logic flag_name;
  logic flag_comment;
  logic [15:0] extra_length;
  logic [4:0] word_left;
  logic [7:0] data_byte [16];
  logic [15:0] zero_byte;
  logic [15:0] position_mask;
  logic zero_found;
  logic [3:0] zero_index;
  logic zlib_ok;
  logic gzip_ok;
  logic [6:0] check_sum;
  logic [5:0] check_fold;
  logic [4:0] check_residue;

  assign position_mask = 16'hffff << step_position;

  for (genvar i = 0; i < 16; i++) begin : g_byte
    assign data_byte[i] = read_data[8 * i +: 8];
    assign zero_byte[i] = data_byte[i] == 8'd0 && position_mask[i];
  end

  // First zero byte at or after the position
  always_comb begin
    zero_found = 1'b0;
    zero_index = 4'd0;
    for (int i = 15; i >= 0; i--) begin
      if (zero_byte[i]) begin
        zero_found = 1'b1;
        zero_index = 4'(i);
      end
    end
  end

  // zlib check bits, summed in 5-bit digits since 32 is 1 modulo 31
  assign check_sum = {2'b00, data_byte[1][4:0]} + {2'b00, data_byte[0][1:0], data_byte[1][7:5]} + {2'b00, data_byte[0][6:2]} + {6'd0, data_byte[0][7]};
  assign check_fold = {1'b0, check_sum[4:0]} + {4'd0, check_sum[6:5]};
  assign check_residue = check_fold[4:0] + {4'd0, check_fold[5]};
  assign zlib_ok = data_byte[0][3:0] == 4'd8 && !data_byte[0][7] && !data_byte[1][5] && (check_residue == 5'd0 || check_residue == 5'd31);
  assign gzip_ok = data_byte[0] == 8'h1f && data_byte[1] == 8'h8b && data_byte[2] == 8'd8 && data_byte[3][7:5] == 3'd0;

  // Next stream, round robin over those with a word to look at
  always_comb begin
    pick_valid = 1'b0;
    pick = 2'd0;
    for (int i = 3; i >= 0; i--) begin
      pick_index = turn + 2'(i);
      if (active[pick_index] && (word_available[pick_index] || at_end[pick_index])) begin
        pick_valid = 1'b1;
        pick = pick_index;
      end
    end
  end

  assign step_field = field[current];
  assign step_position = position[current];
  assign step_count = count[current];
  assign step_name = name_pending[current];
  assign step_comment = comment_pending[current];
  assign step_crc = crc_pending[current];
  assign word_left = 5'd16 - {1'b0, step_position};
  assign count_low = step_count[4:0];
  assign flag_crc = data_byte[3][1];
  assign flag_extra = data_byte[3][2];
  assign flag_name = data_byte[3][3];
  assign flag_comment = data_byte[3][4];
  assign extra_length = {data_byte[11], data_byte[10]};

  // Byte position after the field that ends in this step
  always_comb begin
    if (phase == PHASE_RUN) begin
      end_position = {1'b0, step_position} + count_low;
    end else if (step_field == FIELD_ZLIB) begin
      end_position = 5'd2;
    end else if (step_field == FIELD_GZIP) begin
      end_position = 5'd10;
    end else begin
      end_position = {1'b0, zero_index} + 5'd1;
    end
  end

  assign end_low = end_position[3:0];
  assign end_wrap = end_position[4];

  // Buffer reads
  // word_available also counts the next stream's words, so the stream's own end comes first
  assign read_valid = phase == PHASE_RUN && active[current] && !at_end[current] && word_available[current] && step_field != FIELD_COUNT;
  assign read_stream = current;
  assign read_address = retire_address[current];

  // One field step
  always_comb begin
    phase_next = phase;
    step = 1'b0;
    field_end = 1'b0;
    step_retire = 1'b0;
    step_done = 1'b0;
    step_error = 1'b0;
    step_status = STATUS_BAD_WRAPPER;
    field_next = step_field;
    position_next = step_position;
    count_next = step_count;
    name_next = step_name;
    comment_next = step_comment;
    crc_next = step_crc;

    case (phase)
      PHASE_IDLE: begin
        if (pick_valid) begin
          phase_next = PHASE_RUN;
        end
      end

      PHASE_RUN: begin
        if (!active[current]) begin
          phase_next = PHASE_IDLE;
        end else if (at_end[current]) begin
          step_error = 1'b1;
          step_status = STATUS_TRUNCATED;
        end else if (!word_available[current]) begin
          phase_next = PHASE_IDLE;
        end else if (step_field == FIELD_COUNT) begin
          step = 1'b1;
          if ({1'b0, step_count} > {12'd0, word_left}) begin
            count_next = step_count - {11'd0, word_left};
            step_retire = 1'b1;
            position_next = 4'd0;
          end else begin
            field_end = 1'b1;
          end
        end else if (read_grant) begin
          phase_next = PHASE_WAIT;
        end
      end

      PHASE_WAIT: begin
        phase_next = PHASE_DATA;
      end

      PHASE_DATA: begin
        phase_next = PHASE_RUN;
        if (active[current]) begin
          step = 1'b1;
          case (step_field)
            FIELD_ZLIB: begin
              if (zlib_ok) begin
                field_end = 1'b1;
              end else begin
                step_error = 1'b1;
              end
            end

            FIELD_GZIP: begin
              name_next = flag_name;
              comment_next = flag_comment;
              crc_next = flag_crc;
              if (!gzip_ok) begin
                step_error = 1'b1;
              end else if (flag_extra) begin
                field_next = FIELD_COUNT;
                count_next = extra_length;
                position_next = 4'd12;
              end else begin
                field_end = 1'b1;
              end
            end

            default: begin
              if (zero_found) begin
                field_end = 1'b1;
              end else begin
                step_retire = 1'b1;
                position_next = 4'd0;
              end
            end
          endcase
        end
      end

      default: begin
        phase_next = PHASE_IDLE;
      end
    endcase

    // The next optional field, or the end of the header
    if (field_end) begin
      position_next = end_low;
      step_retire = end_wrap;
      if (name_next) begin
        field_next = FIELD_ZERO;
        name_next = 1'b0;
      end else if (comment_next) begin
        field_next = FIELD_ZERO;
        comment_next = 1'b0;
      end else if (crc_next) begin
        field_next = FIELD_COUNT;
        count_next = 16'd2;
        crc_next = 1'b0;
      end else begin
        step_done = 1'b1;
      end
    end

    if (step_done || step_error) begin
      phase_next = PHASE_IDLE;
    end
  end

  assign status = step_status;
  assign offset = {position_next, 3'b000};

  for (genvar i = 0; i < 4; i++) begin : g_event
    assign retire[i] = step && step_retire && current == 2'(i);
    assign done[i] = step && step_done && current == 2'(i);
    assign error[i] = step_error && current == 2'(i);
  end

  // Shared control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
      current <= 2'd0;
      turn <= 2'd0;
    end else begin
      phase <= phase_next;
      if (phase == PHASE_IDLE && pick_valid) begin
        current <= pick;
        turn <= pick + 2'd1;
      end
    end
  end

  // Parse state of each stream
  for (genvar i = 0; i < 4; i++) begin : g_stream
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        field[i] <= FIELD_ZLIB;
        position[i] <= 4'd0;
        count[i] <= 16'd0;
        name_pending[i] <= 1'b0;
        comment_pending[i] <= 1'b0;
        crc_pending[i] <= 1'b0;
      end else if (begin_stream[i]) begin
        field[i] <= gzip[i] ? FIELD_GZIP : FIELD_ZLIB;
        position[i] <= 4'd0;
        count[i] <= 16'd0;
        name_pending[i] <= 1'b0;
        comment_pending[i] <= 1'b0;
        crc_pending[i] <= 1'b0;
      end else if (step && current == 2'(i)) begin
        field[i] <= field_next;
        position[i] <= position_next;
        count[i] <= count_next;
        name_pending[i] <= name_next;
        comment_pending[i] <= comment_next;
        crc_pending[i] <= crc_next;
      end
    end
  end

endmodule
