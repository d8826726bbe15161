// Control of one stream ID: its input buffer pointers, its configuration in
// stream order and the decode sequence of its streams. The buffer may hold
// several streams back to back, and while the oldest is decoded the end
// pointers of the others wait in a small queue. A configuration word is held
// as pending until the stream before its target has ended. Each stream goes
// through its CREDIT, wrapper, block headers, blocks, trailer and FINISH.
module infl_stream (
  input  logic clk,
  input  logic rst_n,
  input  logic fabric_cut,

  // crossing FIFO head
  input  logic head_here,
  input  logic head_config,
  input  logic head_last,
  input  logic head_enable,
  input  logic [1:0] head_format,
  input  logic [3:0] head_credit,
  output logic head_take,

  // input buffer port
  input  logic port_read,
  output logic write_enable,
  output logic [7:0] write_address,
  output logic [7:0] lane_address,
  output logic [7:0] retire_address,

  // data link
  output logic data_ready,
  output logic data_last,
  input  logic data_grant,
  output logic command_valid,
  output logic [2:0] command_code,
  output logic [3:0] command_value,
  input  logic command_grant,
  output logic start_launch,

  // builder request and result
  output logic request_ready,
  output logic [6:0] request_offset,
  output logic request_first,
  output logic last_valid,
  output logic [7:0] last_word,
  input  logic request_grant,
  input  logic result_valid,
  input  logic [3:0] result_status,
  input  logic result_final,
  input  logic result_stored,
  input  logic result_empty,
  input  logic [7:0] result_word,
  input  logic early_result_here,
  input  logic [7:0] early_result_word,

  // lane status
  input  logic stat_retire,
  input  logic stat_done,
  input  logic [3:0] stat_error,
  input  logic [6:0] stat_offset,
  input  logic end_token,

  // wrapper unit
  output logic wrapper_active,
  output logic wrapper_begin,
  output logic wrapper_gzip,
  output logic word_available,
  output logic at_end,
  input  logic wrapper_retire,
  input  logic wrapper_done,
  input  logic wrapper_error,
  input  logic [3:0] wrapper_status,
  input  logic [6:0] wrapper_offset
);

  import infl_pkg::*;

  localparam logic [3:0] STATE_IDLE = 4'd0;
  localparam logic [3:0] STATE_CREDIT = 4'd1;
  localparam logic [3:0] STATE_WRAPPER = 4'd2;
  localparam logic [3:0] STATE_HEADER = 4'd3;
  localparam logic [3:0] STATE_BUILD = 4'd4;
  localparam logic [3:0] STATE_BLOCK = 4'd5;
  localparam logic [3:0] STATE_TRAILER = 4'd6;
  localparam logic [3:0] STATE_FINISH = 4'd7;
  localparam logic [3:0] STATE_CLOSE = 4'd8;

  // Most streams with data in the buffer
  localparam logic [2:0] OPEN_LIMIT = 3'd4;

  // A worst-case dynamic header of 2,440 bits spans 20 words, or 21 when it starts past bit 120
  localparam logic [8:0] HEADER_WORDS = 9'd20;
  localparam logic [6:0] HEADER_OFFSET_LIMIT = 7'd120;

  logic [3:0] state;
  logic [3:0] state_next;
  logic [8:0] write_pointer;
  logic [8:0] write_pointer_next;
  logic [8:0] retire_pointer;
  logic [8:0] retire_pointer_next;
  logic [8:0] lane_pointer;
  logic [8:0] lane_pointer_next;
  logic [2:0] open_count;
  logic [2:0] open_count_next;
  logic arriving;
  logic arriving_next;
  logic [8:0] end_queue [4];
  logic [3:0] end_load;
  logic push_end;
  logic [2:0] queue_count;
  logic end_known;
  logic [8:0] end_pointer;
  logic config_enable;
  logic [1:0] config_format;
  logic [3:0] config_credit;
  logic config_enable_next;
  logic [1:0] config_format_next;
  logic [3:0] config_credit_next;
  logic pending_valid;
  logic pending_enable;
  logic [1:0] pending_format;
  logic [3:0] pending_credit;
  logic [2:0] pending_countdown;
  logic pending_valid_next;
  logic pending_enable_next;
  logic [1:0] pending_format_next;
  logic [3:0] pending_credit_next;
  logic [2:0] pending_countdown_next;
  logic [2:0] cut_count;
  logic [2:0] cut_count_next;
  logic cut;
  logic [6:0] offset;
  logic [6:0] offset_next;
  logic first_block;
  logic first_block_next;
  logic final_block;
  logic final_block_next;
  logic [3:0] finish_status;
  logic [3:0] finish_status_next;
  logic finish_outstanding;
  logic finish_outstanding_next;
  logic end_seen;
  logic end_seen_next;
  logic [8:0] stored_words;
  logic [8:0] lane_words;
  logic [8:0] header_words;
  logic admitted;
  logic lane_word_ready;
  logic decode_end;
  logic config_wait;
  logic [2:0] open_after_end;
  logic pending_applies;
  logic take_config;
  logic opens;
  logic [8:0] discard_pointer;
  logic [7:0] result_distance;
  logic [8:0] result_pointer;
  logic [7:0] early_distance;
  logic [8:0] end_distance;
  logic result_past_end;
  logic wrapper_format;

  // Buffer occupancy
  assign queue_count = open_count - {2'b00, arriving};
  assign end_known = queue_count != 3'd0;
  assign end_pointer = end_queue[0];
  assign cut = cut_count != 3'd0;
  assign at_end = end_known && retire_pointer == end_pointer;
  assign stored_words = write_pointer - retire_pointer;
  assign lane_words = lane_pointer - retire_pointer;
  assign word_available = write_pointer != retire_pointer;
  assign discard_pointer = end_known ? end_pointer : write_pointer;

  assign write_address = write_pointer[7:0];
  assign lane_address = lane_pointer[7:0];
  assign retire_address = retire_pointer[7:0];
  assign last_valid = end_known;
  assign last_word = end_pointer[7:0] - 8'd1;

  // Data words to the lane, as many ahead of the retire pointer as its word FIFO holds
  assign lane_word_ready = lane_pointer != write_pointer && !(end_known && lane_pointer == end_pointer);
  assign data_ready = state == STATE_BLOCK && lane_words < 9'(LANE_WORDS) && lane_word_ready;
  assign data_last = end_known && lane_pointer + 9'd1 == end_pointer;

  // Builder admission, registered. While a stream waits for the builder its
  // retire pointer and offset stay put and its words only grow, so the
  // condition found a cycle earlier still holds.
  assign header_words = HEADER_WORDS + {8'd0, offset > HEADER_OFFSET_LIMIT};
  assign request_ready = state == STATE_HEADER && admitted && !cut;
  assign request_offset = offset;
  assign request_first = first_block;

  // Commands
  assign command_valid = state == STATE_CREDIT || state == STATE_FINISH;
  assign command_code = state == STATE_CREDIT ? COMMAND_CREDIT : COMMAND_FINISH;

  always_comb begin
    if (state == STATE_CREDIT) begin
      command_value = config_credit;
    end else if (cut) begin
      command_value = STATUS_FABRIC_RESET;
    end else begin
      command_value = finish_status;
    end
  end

  // Wrapper unit
  assign wrapper_format = config_format == FORMAT_ZLIB || config_format == FORMAT_GZIP;
  assign wrapper_gzip = config_format == FORMAT_GZIP;
  assign wrapper_active = state == STATE_WRAPPER;
  assign wrapper_begin = state == STATE_CREDIT && command_grant && !cut && wrapper_format;

  // Builder result, relative to the retire pointer. Whether the header ended
  // with the last word is found in the cycle the result arrives, to keep the
  // comparison off the START path.
  assign result_distance = result_word - retire_pointer[7:0];
  assign result_pointer = retire_pointer + {1'b0, result_distance};
  assign early_distance = early_result_word - retire_pointer[7:0];
  assign end_distance = end_pointer - retire_pointer;
  assign start_launch = state == STATE_BUILD && result_valid && !cut && result_status == STATUS_OK && !result_past_end;

  // The stream ends once its FINISH is done and its words are gone
  assign decode_end = state == STATE_CLOSE && !finish_outstanding && at_end;

  // Crossing FIFO head. A stream that ends in this cycle is counted out first.
  assign open_after_end = open_count - {2'b00, decode_end};
  assign pending_applies = decode_end && pending_valid && pending_countdown == 3'd1;
  assign config_wait = pending_valid && !pending_applies && pending_countdown != open_count;
  assign take_config = head_here && head_config && !config_wait;
  assign opens = !arriving;
  assign write_enable = head_here && !head_config && !stored_words[8] && !(opens && open_count == OPEN_LIMIT) && !port_read;
  assign head_take = take_config || write_enable;

  // Arrivals and end pointers
  always_comb begin
    write_pointer_next = write_pointer + {8'd0, write_enable};
    open_count_next = open_count;
    arriving_next = arriving;
    push_end = 1'b0;

    if (write_enable && opens) begin
      open_count_next = open_count + 3'd1;
      arriving_next = 1'b1;
    end

    if (write_enable && head_last) begin
      push_end = 1'b1;
      arriving_next = 1'b0;
    end

    // A fabric reset ends the arriving stream at the last word written
    if (fabric_cut && arriving_next) begin
      push_end = 1'b1;
      arriving_next = 1'b0;
    end

    if (decode_end) begin
      open_count_next = open_count_next - 3'd1;
    end
  end

  // Configuration in stream order
  always_comb begin
    config_enable_next = config_enable;
    config_format_next = config_format;
    config_credit_next = config_credit;
    pending_valid_next = pending_valid;
    pending_enable_next = pending_enable;
    pending_format_next = pending_format;
    pending_credit_next = pending_credit;
    pending_countdown_next = pending_countdown;

    if (decode_end && pending_valid) begin
      pending_countdown_next = pending_countdown - 3'd1;
    end

    if (pending_applies) begin
      config_enable_next = pending_enable;
      config_format_next = pending_format;
      config_credit_next = pending_credit;
      pending_valid_next = 1'b0;
    end

    // Applied at once with no stream open, otherwise held for the next stream to open
    if (take_config) begin
      if (open_after_end == 3'd0) begin
        config_enable_next = head_enable;
        config_format_next = head_format;
        config_credit_next = head_credit;
      end else begin
        pending_valid_next = 1'b1;
        pending_enable_next = head_enable;
        pending_format_next = head_format;
        pending_credit_next = head_credit;
        pending_countdown_next = open_after_end;
      end
    end
  end

  // Streams cut by a fabric reset
  always_comb begin
    cut_count_next = cut_count;
    if (decode_end && cut) begin
      cut_count_next = cut_count - 3'd1;
    end
    if (fabric_cut) begin
      cut_count_next = open_count_next;
    end
  end

  // Decode sequence
  always_comb begin
    state_next = state;
    retire_pointer_next = retire_pointer;
    offset_next = offset;
    first_block_next = first_block;
    final_block_next = final_block;
    finish_status_next = finish_status;
    finish_outstanding_next = finish_outstanding;
    end_seen_next = end_seen;

    // A FINISH is done at the first stat_done that comes with or after its
    // end token. A block's stat_done still on its way when a fabric reset
    // sends FINISH is dropped by this, whether or not the lane raised it.
    if (finish_outstanding && end_token) begin
      end_seen_next = 1'b1;
    end
    if (finish_outstanding && stat_done && (end_seen || end_token)) begin
      finish_outstanding_next = 1'b0;
      end_seen_next = 1'b0;
    end

    case (state)
      STATE_IDLE: begin
        if (open_count != 3'd0) begin
          offset_next = 7'd0;
          first_block_next = 1'b1;
          final_block_next = 1'b0;
          state_next = config_enable ? STATE_CREDIT : STATE_CLOSE;
        end
      end

      STATE_CREDIT: begin
        if (command_grant) begin
          if (cut) begin
            finish_status_next = STATUS_FABRIC_RESET;
            state_next = STATE_FINISH;
          end else if (wrapper_format) begin
            state_next = STATE_WRAPPER;
          end else begin
            state_next = STATE_HEADER;
          end
        end
      end

      STATE_WRAPPER: begin
        if (wrapper_retire) begin
          retire_pointer_next = retire_pointer + 9'd1;
        end
        if (cut) begin
          finish_status_next = STATUS_FABRIC_RESET;
          state_next = STATE_FINISH;
        end else if (wrapper_error) begin
          finish_status_next = wrapper_status;
          state_next = STATE_FINISH;
        end else if (wrapper_done) begin
          offset_next = wrapper_offset;
          state_next = STATE_HEADER;
        end
      end

      STATE_HEADER: begin
        if (cut) begin
          finish_status_next = STATUS_FABRIC_RESET;
          state_next = STATE_FINISH;
        end else if (at_end) begin
          finish_status_next = STATUS_TRUNCATED;
          state_next = STATE_FINISH;
        end else if (request_grant) begin
          state_next = STATE_BUILD;
        end
      end

      // A header that ends with the last word leaves no bits for the block
      STATE_BUILD: begin
        if (result_valid) begin
          first_block_next = 1'b0;
          final_block_next = result_final;
          if (cut) begin
            finish_status_next = STATUS_FABRIC_RESET;
            state_next = STATE_FINISH;
          end else if (result_status != STATUS_OK) begin
            finish_status_next = result_status;
            state_next = STATE_FINISH;
          end else if (result_past_end && !(result_stored && result_empty)) begin
            finish_status_next = STATUS_TRUNCATED;
            state_next = STATE_FINISH;
          end else if (result_past_end) begin
            retire_pointer_next = result_pointer;
            state_next = result_final ? STATE_TRAILER : STATE_HEADER;
          end else begin
            retire_pointer_next = result_pointer;
            state_next = STATE_BLOCK;
          end
        end
      end

      // A fabric reset stops the running block with a FINISH
      STATE_BLOCK: begin
        if (stat_retire) begin
          retire_pointer_next = retire_pointer + 9'd1;
        end
        if (cut) begin
          finish_status_next = STATUS_FABRIC_RESET;
          state_next = STATE_FINISH;
        end else if (stat_done) begin
          if (stat_error != STATUS_OK) begin
            finish_status_next = stat_error;
            state_next = STATE_FINISH;
          end else begin
            offset_next = stat_offset;
            state_next = final_block ? STATE_TRAILER : STATE_HEADER;
          end
        end
      end

      STATE_TRAILER: begin
        if (cut) begin
          finish_status_next = STATUS_FABRIC_RESET;
          state_next = STATE_FINISH;
        end else if (at_end) begin
          finish_status_next = STATUS_OK;
          state_next = STATE_FINISH;
        end else begin
          retire_pointer_next = discard_pointer;
        end
      end

      STATE_FINISH: begin
        if (cut) begin
          finish_status_next = STATUS_FABRIC_RESET;
        end
        if (command_grant) begin
          finish_outstanding_next = 1'b1;
          state_next = STATE_CLOSE;
        end
      end

      STATE_CLOSE: begin
        retire_pointer_next = discard_pointer;
        if (decode_end) begin
          state_next = STATE_IDLE;
        end
      end

      default: begin
        state_next = STATE_IDLE;
      end
    endcase

    // The lane pointer rewinds to the retire pointer whenever no block runs
    if (state == STATE_BLOCK && state_next == STATE_BLOCK) begin
      lane_pointer_next = lane_pointer + {8'd0, data_grant};
    end else begin
      lane_pointer_next = retire_pointer_next;
    end
  end

  // Registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      write_pointer <= 9'd0;
      retire_pointer <= 9'd0;
      lane_pointer <= 9'd0;
      open_count <= 3'd0;
      arriving <= 1'b0;
      result_past_end <= 1'b0;
      admitted <= 1'b0;
      config_enable <= 1'b0;
      config_format <= FORMAT_RAW;
      config_credit <= 4'd0;
      pending_valid <= 1'b0;
      pending_enable <= 1'b0;
      pending_format <= FORMAT_RAW;
      pending_credit <= 4'd0;
      pending_countdown <= 3'd0;
      cut_count <= 3'd0;
      offset <= 7'd0;
      first_block <= 1'b0;
      final_block <= 1'b0;
      finish_status <= STATUS_OK;
      finish_outstanding <= 1'b0;
      end_seen <= 1'b0;
    end else begin
      state <= state_next;
      write_pointer <= write_pointer_next;
      retire_pointer <= retire_pointer_next;
      lane_pointer <= lane_pointer_next;
      open_count <= open_count_next;
      arriving <= arriving_next;
      result_past_end <= early_result_here && end_known && {1'b0, early_distance} == end_distance;
      admitted <= state == STATE_HEADER && !at_end && (stored_words >= header_words || end_known);
      config_enable <= config_enable_next;
      config_format <= config_format_next;
      config_credit <= config_credit_next;
      pending_valid <= pending_valid_next;
      pending_enable <= pending_enable_next;
      pending_format <= pending_format_next;
      pending_credit <= pending_credit_next;
      pending_countdown <= pending_countdown_next;
      cut_count <= cut_count_next;
      offset <= offset_next;
      first_block <= first_block_next;
      final_block <= final_block_next;
      finish_status <= finish_status_next;
      finish_outstanding <= finish_outstanding_next;
      end_seen <= end_seen_next;
    end
  end

  // End pointers, oldest stream first. They need no reset because an entry is
  // read only after it is pushed.
  for (genvar i = 0; i < 4; i++) begin : g_end
    assign end_load[i] = push_end && (decode_end ? queue_count == 3'(i + 1) : queue_count == 3'(i));

    always_ff @(posedge clk) begin
      if (end_load[i]) begin
        end_queue[i] <= write_pointer_next;
      end else if (decode_end && i < 3) begin
        end_queue[i] <= end_queue[(i + 1) % 4];
      end
    end
  end

endmodule
