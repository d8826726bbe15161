// Block header parser of the table builder
//
// A request runs the header once from the block start: BFINAL and BTYPE, then
// the stored length, the fixed code lengths or the dynamic header. The code
// lengths leave through an emit register as runs (length, first symbol, count),
// which this first pass adds into the per-length counts while the header rules
// are checked. After the counts are walked, a second pass decodes the same
// code-length symbols again from the saved position and writes every used
// symbol into its rank table, one symbol per cycle.
module infl_builder_parser
  import infl_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        start,
  input  logic        sort,
  input  logic [7:0]  block_word,
  input  logic [6:0]  block_offset,

  output logic        reader_start,
  output logic [7:0]  reader_word,
  output logic [6:0]  reader_offset,
  output logic        reader_stop,
  output logic        consume,
  output logic [4:0]  consume_bits,
  input  logic [15:0] window,
  input  logic        window_valid,
  input  logic [4:0]  bits_left,
  input  logic [7:0]  position_word,
  input  logic [6:0]  position_offset,

  output logic        lengths_clear,
  output logic        lengths_push,
  output logic [2:0]  lengths_push_length,
  output logic        lengths_build,
  input  logic        lengths_ready,
  input  logic        lengths_complete,
  input  logic [3:0]  lengths_value,
  input  logic [2:0]  lengths_code_length,
  input  logic [3:0]  lengths_step_length,
  input  logic [2:0]  lengths_repeat_match,
  input  logic [8:0]  lengths_repeat_lengths,

  output logic        count_clear,
  output logic [3:0]  count_length,
  output logic        count_add,
  output logic [8:0]  count_litlen,
  output logic [5:0]  count_distance,
  output logic        count_advance,
  output logic        count_advance_litlen,
  input  logic [8:0]  litlen_pointer,
  input  logic [4:0]  distance_pointer,

  output logic        litlen_write,
  output logic [8:0]  litlen_write_rank,
  output logic [8:0]  litlen_write_symbol,
  output logic        distance_write,
  output logic [4:0]  distance_write_rank,
  output logic [4:0]  distance_write_symbol,

  output logic        done,
  output logic [3:0]  status,
  output logic        final_block,
  output logic [1:0]  block_type,
  output logic [15:0] stored_length,
  output logic        end_symbol_seen,
  output logic [7:0]  end_word,
  output logic [6:0]  end_offset,
  output logic        sort_done
);

  typedef enum logic [3:0] {
    STATE_IDLE,
    STATE_HEADER,
    STATE_ALIGN,
    STATE_LENGTH,
    STATE_COMPLEMENT,
    STATE_LITLEN_COUNT,
    STATE_DISTANCE_COUNT,
    STATE_LENGTH_COUNT,
    STATE_LENGTHS,
    STATE_LENGTH_CODE,
    STATE_SYMBOL,
    STATE_FIXED,
    STATE_FINISH
  } state_t;

  state_t      state;
  logic        sorting;
  logic [4:0]  lengths_index;
  logic [4:0]  lengths_count;
  logic [8:0]  litlen_count;
  logic [8:0]  symbol_total;
  logic        run_started;
  logic [3:0]  previous_length;
  logic [2:0]  fixed_run;
  logic [7:0]  resume_word;
  logic [6:0]  resume_offset;

  // Emit register: a run of one code length over consecutive symbols
  logic        emit_valid;
  logic [3:0]  emit_length;
  logic [8:0]  emit_index;
  logic [7:0]  emit_count;
  logic        emit_last;
  logic        emit_ready;
  logic        emit_load;
  logic [3:0]  emit_load_length;
  logic [7:0]  emit_load_count;
  logic        count_pending;

  assign emit_last = !sorting || emit_length == 4'd0 || emit_count == 8'd1;
  assign emit_ready = !emit_valid || emit_last;

  // The next symbol index is where the last run ends. Draining a run moves its
  // start and count together, so the sum holds until the next run is loaded.
  logic [8:0] symbol_index;

  assign symbol_index = run_started ? emit_index + {1'b0, emit_count} : 9'd0;

  // Field checks for the current state. A failing field is still consumed,
  // which is harmless because the request ends with the error.
  logic truncated;

  assign truncated = consume_bits > bits_left;

  // Code-length symbol with its repeat bits, taken in one step. Each repeat
  // code's extra bits are read at that code's own length, in parallel with the
  // decode, and the match picks one.
  logic       symbol_step;
  logic       repeat_symbol;
  logic [7:0] repeat_count;
  logic [4:0] symbol_bits;
  logic [3:0] symbol_value;
  logic [7:0] symbol_count;
  logic       code_truncated;
  logic       missing_previous;
  logic       field_truncated;
  logic       overrun;

  assign symbol_step = state == STATE_SYMBOL && symbol_index < symbol_total && window_valid && emit_ready;
  assign repeat_symbol = |lengths_repeat_match;

  always_comb begin
    logic [1:0] field_previous;
    logic [2:0] field_short_zeros;
    logic [6:0] field_long_zeros;
    field_previous = 2'(window >> lengths_repeat_lengths[2:0]);
    field_short_zeros = 3'(window >> lengths_repeat_lengths[5:3]);
    field_long_zeros = 7'(window >> lengths_repeat_lengths[8:6]);
    repeat_count = ({8{lengths_repeat_match[0]}} & (8'd3 + {6'd0, field_previous[1:0]}))
                 | ({8{lengths_repeat_match[1]}} & (8'd3 + {5'd0, field_short_zeros}))
                 | ({8{lengths_repeat_match[2]}} & (8'd11 + {1'b0, field_long_zeros}))
                 | {7'd0, !repeat_symbol};
  end

  assign symbol_bits = {1'b0, lengths_step_length};
  assign symbol_value = !repeat_symbol ? lengths_value
                      : lengths_repeat_match[0] ? previous_length
                      : 4'd0;
  assign symbol_count = repeat_count;

  assign code_truncated = {2'd0, lengths_code_length} > bits_left;
  assign missing_previous = lengths_repeat_match[0] && symbol_index == 9'd0;
  assign field_truncated = symbol_bits > bits_left;
  // A run past HLIT + HDIST lengths is seen once it sits in the emit register.
  assign overrun = state == STATE_SYMBOL && symbol_index > symbol_total;

  // Fixed code as five runs
  logic [3:0] fixed_length;
  logic [7:0] fixed_count;

  always_comb begin
    case (fixed_run)
      3'd0: begin
        fixed_length = 4'd8;
        fixed_count = 8'd144;
      end
      3'd1: begin
        fixed_length = 4'd9;
        fixed_count = 8'd112;
      end
      3'd2: begin
        fixed_length = 4'd7;
        fixed_count = 8'd24;
      end
      3'd3: begin
        fixed_length = 4'd8;
        fixed_count = 8'd8;
      end
      default: begin
        fixed_length = 4'd5;
        fixed_count = 8'd32;
      end
    endcase
  end

  // Control
  always_comb begin
    reader_start = 1'b0;
    reader_word = block_word;
    reader_offset = block_offset;
    consume = 1'b0;
    consume_bits = '0;
    lengths_push = 1'b0;
    lengths_push_length = window[2:0];
    emit_load = 1'b0;
    emit_load_length = '0;
    emit_load_count = 8'd1;
    case (state)
      STATE_IDLE: begin
        reader_start = start || sort;
        if (sort) begin
          reader_word = resume_word;
          reader_offset = resume_offset;
        end
      end
      STATE_HEADER: begin
        consume_bits = 5'd3;
        consume = window_valid;
      end
      STATE_ALIGN: begin
        consume_bits = {2'd0, 3'd0 - position_offset[2:0]};
        consume = window_valid;
      end
      STATE_LENGTH,
      STATE_COMPLEMENT: begin
        consume_bits = 5'd16;
        consume = window_valid;
      end
      STATE_LITLEN_COUNT,
      STATE_DISTANCE_COUNT: begin
        consume_bits = 5'd5;
        consume = window_valid;
      end
      STATE_LENGTH_COUNT: begin
        consume_bits = 5'd4;
        consume = window_valid;
      end
      STATE_LENGTHS: begin
        if (lengths_index < lengths_count) begin
          consume_bits = 5'd3;
          consume = window_valid;
          lengths_push = consume;
        end else begin
          lengths_push = 1'b1;
          lengths_push_length = '0;
        end
      end
      STATE_SYMBOL: begin
        consume_bits = symbol_bits;
        consume = symbol_step;
        emit_load = symbol_step;
        emit_load_length = symbol_value;
        emit_load_count = symbol_count;
      end
      STATE_FIXED: begin
        emit_load = emit_ready;
        emit_load_length = fixed_length;
        emit_load_count = fixed_count;
      end
      default: begin
      end
    endcase
  end

  assign lengths_clear = start;
  assign lengths_build = state == STATE_LENGTHS && lengths_push && lengths_index == 5'd18;
  assign count_clear = start;

  // Header checks
  logic [3:0] error_status;
  logic       error;

  always_comb begin
    error = 1'b0;
    error_status = STATUS_TRUNCATED;
    case (state)
      STATE_HEADER: begin
        error = window_valid && (truncated || window[2:1] == 2'd3);
        error_status = truncated ? STATUS_TRUNCATED : STATUS_BAD_BLOCK_TYPE;
      end
      STATE_LENGTH: begin
        error = window_valid && truncated;
      end
      STATE_COMPLEMENT: begin
        error = window_valid && (truncated || window[15:0] != ~stored_length);
        error_status = truncated ? STATUS_TRUNCATED : STATUS_STORED_LENGTH;
      end
      STATE_LITLEN_COUNT,
      STATE_DISTANCE_COUNT: begin
        error = window_valid && (truncated || window[4:0] > 5'd29);
        error_status = truncated ? STATUS_TRUNCATED : STATUS_BAD_CODE_LENGTHS;
      end
      STATE_LENGTH_COUNT: begin
        error = window_valid && truncated;
      end
      STATE_LENGTHS: begin
        error = lengths_index < lengths_count && window_valid && truncated;
      end
      STATE_LENGTH_CODE: begin
        error = lengths_ready && !lengths_complete;
        error_status = STATUS_BAD_CODE_LENGTHS;
      end
      STATE_SYMBOL: begin
        // A repeat of the previous length with none before it fails before its extra bits are read.
        error = overrun || (symbol_step && (code_truncated || missing_previous || field_truncated));
        if (overrun) begin
          error_status = STATUS_BAD_CODE_LENGTHS;
        end else if (code_truncated) begin
          error_status = STATUS_TRUNCATED;
        end else if (missing_previous) begin
          error_status = STATUS_BAD_CODE_LENGTHS;
        end else if (field_truncated) begin
          error_status = STATUS_TRUNCATED;
        end else begin
          error_status = STATUS_BAD_CODE_LENGTHS;
        end
      end
      default: begin
      end
    endcase
  end

  // A failing step is acted on in the next cycle, which keeps the checks out of
  // the register enables. The step in between only touches state that the
  // failed request no longer uses.
  logic       failed;
  logic [3:0] failed_status;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      failed <= 1'b0;
      failed_status <= STATUS_OK;
    end else begin
      failed <= error && !failed;
      failed_status <= error_status;
    end
  end

  // Sequencing
  logic finish_ready;

  assign finish_ready = (!emit_valid || (emit_last && !emit_load)) && !count_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      sorting <= 1'b0;
      done <= 1'b0;
      sort_done <= 1'b0;
      status <= STATUS_OK;
      final_block <= 1'b0;
      block_type <= '0;
      stored_length <= '0;
      lengths_index <= '0;
      lengths_count <= '0;
      litlen_count <= '0;
      symbol_total <= '0;
      run_started <= 1'b0;
      previous_length <= '0;
      fixed_run <= '0;
      resume_word <= '0;
      resume_offset <= '0;
      end_word <= '0;
      end_offset <= '0;
    end else begin
      done <= 1'b0;
      sort_done <= 1'b0;
      // BFINAL is reported with a bad block type too.
      if (state == STATE_HEADER && window_valid && !truncated) begin
        final_block <= window[0];
        block_type <= window[2:1];
      end
      if (consume && state == STATE_SYMBOL) begin
        previous_length <= symbol_value;
      end
      if (emit_load) begin
        run_started <= 1'b1;
      end
      if (failed) begin
        state <= STATE_IDLE;
        done <= 1'b1;
        status <= failed_status;
      end else begin
        case (state)
          STATE_IDLE: begin
            if (start) begin
              state <= STATE_HEADER;
              sorting <= 1'b0;
              status <= STATUS_OK;
            end
            if (start || sort) begin
              run_started <= 1'b0;
            end
            if (sort) begin
              state <= STATE_SYMBOL;
              sorting <= 1'b1;
              previous_length <= '0;
            end
          end
          STATE_HEADER: begin
            if (consume) begin
              fixed_run <= '0;
              litlen_count <= 9'd288;
              symbol_total <= 9'd320;
              case (window[2:1])
                2'd0: state <= STATE_ALIGN;
                2'd1: state <= STATE_FIXED;
                default: state <= STATE_LITLEN_COUNT;
              endcase
            end
          end
          STATE_ALIGN: begin
            if (consume) begin
              state <= STATE_LENGTH;
            end
          end
          STATE_LENGTH: begin
            if (consume) begin
              stored_length <= window;
              state <= STATE_COMPLEMENT;
            end
          end
          STATE_COMPLEMENT: begin
            if (consume) begin
              state <= STATE_FINISH;
            end
          end
          STATE_LITLEN_COUNT: begin
            if (consume) begin
              litlen_count <= 9'd257 + {4'd0, window[4:0]};
              state <= STATE_DISTANCE_COUNT;
            end
          end
          STATE_DISTANCE_COUNT: begin
            if (consume) begin
              symbol_total <= litlen_count + 9'd1 + {4'd0, window[4:0]};
              state <= STATE_LENGTH_COUNT;
            end
          end
          STATE_LENGTH_COUNT: begin
            if (consume) begin
              lengths_count <= 5'd4 + {1'b0, window[3:0]};
              lengths_index <= '0;
              state <= STATE_LENGTHS;
            end
          end
          STATE_LENGTHS: begin
            if (lengths_push) begin
              lengths_index <= lengths_index + 5'd1;
              if (lengths_index == 5'd18) begin
                state <= STATE_LENGTH_CODE;
              end
            end
          end
          STATE_LENGTH_CODE: begin
            if (lengths_ready) begin
              resume_word <= position_word;
              resume_offset <= position_offset;
              previous_length <= '0;
              state <= STATE_SYMBOL;
            end
          end
          STATE_SYMBOL: begin
            if (symbol_index == symbol_total) begin
              state <= STATE_FINISH;
            end
          end
          STATE_FIXED: begin
            if (emit_load) begin
              fixed_run <= fixed_run + 3'd1;
              if (fixed_run == 3'd4) begin
                state <= STATE_FINISH;
              end
            end
          end
          STATE_FINISH: begin
            if (finish_ready) begin
              state <= STATE_IDLE;
              done <= !sorting;
              sort_done <= sorting;
              if (!sorting) begin
                end_word <= position_word;
                end_offset <= position_offset;
              end
            end
          end
          default: begin
            state <= STATE_IDLE;
          end
        endcase
      end
    end
  end

  assign reader_stop = done || sort_done;

  // Emit register
  logic emit_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      emit_valid <= 1'b0;
    end else if (emit_load) begin
      emit_valid <= 1'b1;
    end else if (emit_last) begin
      emit_valid <= 1'b0;
    end
  end

  infl_clock_gate u_emit_gate (
    .clk(clk),
    .enable(emit_load || emit_valid),
    .reset(!rst_n),
    .test_enable(scan_en),
    .gated_clk(emit_clk)
  );

  always_ff @(posedge emit_clk) begin
    if (emit_load) begin
      emit_length <= emit_load_length;
      emit_index <= symbol_index;
      emit_count <= emit_load_count;
    end else begin
      emit_index <= emit_index + 9'd1;
      emit_count <= emit_count - 8'd1;
    end
  end

  // Counting pass: split the run at the end of the literal/length lengths
  logic       emit_in_litlen;
  logic [8:0] litlen_room;
  logic [8:0] litlen_share;
  logic [9:0] litlen_share_end;

  assign emit_in_litlen = emit_index < litlen_count;
  assign litlen_room = litlen_count - emit_index;
  assign litlen_share = !emit_in_litlen ? 9'd0
                      : litlen_room < {1'b0, emit_count} ? litlen_room
                      : {1'b0, emit_count};
  assign litlen_share_end = {1'b0, emit_index} + {1'b0, litlen_share};

  // The split run is added into the counts a cycle later.
  logic [3:0] count_pending_length;
  logic [8:0] count_pending_litlen;
  logic [5:0] count_pending_distance;
  logic       count_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_pending <= 1'b0;
    end else begin
      count_pending <= emit_valid && !sorting && emit_length != 4'd0;
    end
  end

  infl_clock_gate u_count_gate (
    .clk(clk),
    .enable(emit_valid && !sorting),
    .reset(!rst_n),
    .test_enable(scan_en),
    .gated_clk(count_clk)
  );

  always_ff @(posedge count_clk) begin
    count_pending_length <= emit_length;
    count_pending_litlen <= litlen_share;
    count_pending_distance <= 6'(emit_count - litlen_share[7:0]);
  end

  assign count_length = sorting ? emit_length : count_pending_length;
  assign count_add = count_pending;
  assign count_litlen = count_pending_litlen;
  assign count_distance = count_pending_distance;

  // Symbol 256 needs a length
  logic end_symbol_covered;

  assign end_symbol_covered = emit_index <= 9'd256 && litlen_share_end > 10'd256;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      end_symbol_seen <= 1'b0;
    end else if (start) begin
      end_symbol_seen <= 1'b0;
    end else if (emit_valid && !sorting && emit_length != 4'd0 && end_symbol_covered) begin
      end_symbol_seen <= 1'b1;
    end
  end

  // Sorting pass: one symbol per cycle into its rank table
  assign count_advance = emit_valid && sorting && emit_length != 4'd0;
  assign count_advance_litlen = emit_in_litlen;
  assign litlen_write = count_advance && emit_in_litlen;
  assign litlen_write_rank = litlen_pointer;
  assign litlen_write_symbol = emit_index;
  assign distance_write = count_advance && !emit_in_litlen;
  assign distance_write_rank = distance_pointer;
  assign distance_write_symbol = 5'(emit_index - litlen_count);

endmodule
