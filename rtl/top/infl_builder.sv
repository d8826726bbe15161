// Table builder shared by the four streams
//
// One block header at a time: the parser reads it from the stream's input
// buffer and counts the code lengths, the counts are walked into canonical
// limits and checked, and a second pass sorts the symbols by rank. The fill
// units then write the lane's literal/length table, distance table and
// long-code registers, one write per cycle, before the result is given.
module infl_builder
  import infl_pkg::*;
(
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         req_valid,
  output logic         req_ready,
  input  logic [1:0]   req_stream,
  input  logic [7:0]   req_word,
  input  logic [6:0]   req_offset,
  input  logic         req_last_valid,
  input  logic [7:0]   req_last_word,
  input  logic         req_first_block,

  output logic         rd_valid,
  output logic [1:0]   rd_stream,
  output logic [7:0]   rd_address,
  input  logic         rd_grant,
  input  logic         rd_data_valid,
  input  logic [127:0] rd_data,

  output logic         fill_valid,
  output logic [1:0]   fill_lane,
  output logic [1:0]   fill_table,
  output logic [7:0]   fill_addr,
  output logic [63:0]  fill_data,

  output logic         res_valid,
  output logic [1:0]   res_stream,
  output logic [3:0]   res_status,
  output logic         res_final,
  output logic         res_stored,
  output logic [15:0]  res_stored_len,
  output logic         res_first_block,
  output logic [7:0]   res_word,
  output logic [6:0]   res_offset
);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_PARSE,
    STATE_WALK,
    STATE_SORT,
    STATE_FILL,
    STATE_RESULT
  } state_t;

  state_t     state;
  logic       launch;
  logic [1:0] request_stream;
  logic [7:0] request_word;
  logic [6:0] request_offset;
  logic       request_last_valid;
  logic [7:0] request_last_word;
  logic       request_first_block;
  logic [3:0] result_status;

  // Parser and reader
  logic        reader_start;
  logic [7:0]  reader_word;
  logic [6:0]  reader_offset;
  logic        reader_stop;
  logic        consume;
  logic [4:0]  consume_bits;
  logic [15:0] window;
  logic        window_valid;
  logic [4:0]  bits_left;
  logic [7:0]  position_word;
  logic [6:0]  position_offset;

  logic        lengths_clear;
  logic        lengths_push;
  logic [2:0]  lengths_push_length;
  logic        lengths_build;
  logic        lengths_ready;
  logic        lengths_complete;
  logic [3:0]  lengths_value;
  logic [2:0]  lengths_code_length;
  logic [3:0]  lengths_step_length;
  logic [2:0]  lengths_repeat_match;
  logic [8:0]  lengths_repeat_lengths;

  logic        count_clear;
  logic [3:0]  count_length;
  logic        count_add;
  logic [8:0]  count_litlen;
  logic [5:0]  count_distance;
  logic        count_advance;
  logic        count_advance_litlen;
  logic [8:0]  litlen_pointer;
  logic [4:0]  distance_pointer;

  logic        litlen_write;
  logic [8:0]  litlen_write_rank;
  logic [8:0]  litlen_write_symbol;
  logic        distance_write;
  logic [4:0]  distance_write_rank;
  logic [4:0]  distance_write_symbol;

  logic        parse_done;
  logic [3:0]  parse_status;
  logic        final_block;
  logic [1:0]  block_type;
  logic [15:0] stored_length;
  logic        end_symbol_seen;
  logic [7:0]  end_word;
  logic [6:0]  end_offset;
  logic        sort_done;
  logic        walk_accepted;
  logic        dynamic;
  logic        sort_start;

  assign sort_start = state == STATE_WALK && walk_accepted && dynamic;

  infl_builder_reader u_reader (
    .clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .stream(request_stream),
    .last_valid(request_last_valid),
    .last_word(request_last_word),
    .start(reader_start),
    .start_word(reader_word),
    .start_offset(reader_offset),
    .stop(reader_stop),
    .consume(consume),
    .consume_bits(consume_bits),
    .window(window),
    .window_valid(window_valid),
    .bits_left(bits_left),
    .position_word(position_word),
    .position_offset(position_offset),
    .rd_valid(rd_valid),
    .rd_stream(rd_stream),
    .rd_address(rd_address),
    .rd_grant(rd_grant),
    .rd_data_valid(rd_data_valid),
    .rd_data(rd_data)
  );

  infl_builder_cl_code u_cl_code (
    .clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .clear(lengths_clear),
    .push(lengths_push),
    .push_length(lengths_push_length),
    .build(lengths_build),
    .ready(lengths_ready),
    .complete(lengths_complete),
    .window(window[6:0]),
    .length_value(lengths_value),
    .code_length(lengths_code_length),
    .step_length(lengths_step_length),
    .repeat_match(lengths_repeat_match),
    .repeat_lengths(lengths_repeat_lengths)
  );

  infl_builder_parser u_parser (
    .clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .start(launch),
    .sort(sort_start),
    .block_word(request_word),
    .block_offset(request_offset),
    .reader_start(reader_start),
    .reader_word(reader_word),
    .reader_offset(reader_offset),
    .reader_stop(reader_stop),
    .consume(consume),
    .consume_bits(consume_bits),
    .window(window),
    .window_valid(window_valid),
    .bits_left(bits_left),
    .position_word(position_word),
    .position_offset(position_offset),
    .lengths_clear(lengths_clear),
    .lengths_push(lengths_push),
    .lengths_push_length(lengths_push_length),
    .lengths_build(lengths_build),
    .lengths_ready(lengths_ready),
    .lengths_complete(lengths_complete),
    .lengths_value(lengths_value),
    .lengths_code_length(lengths_code_length),
    .lengths_step_length(lengths_step_length),
    .lengths_repeat_match(lengths_repeat_match),
    .lengths_repeat_lengths(lengths_repeat_lengths),
    .count_clear(count_clear),
    .count_length(count_length),
    .count_add(count_add),
    .count_litlen(count_litlen),
    .count_distance(count_distance),
    .count_advance(count_advance),
    .count_advance_litlen(count_advance_litlen),
    .litlen_pointer(litlen_pointer),
    .distance_pointer(distance_pointer),
    .litlen_write(litlen_write),
    .litlen_write_rank(litlen_write_rank),
    .litlen_write_symbol(litlen_write_symbol),
    .distance_write(distance_write),
    .distance_write_rank(distance_write_rank),
    .distance_write_symbol(distance_write_symbol),
    .done(parse_done),
    .status(parse_status),
    .final_block(final_block),
    .block_type(block_type),
    .stored_length(stored_length),
    .end_symbol_seen(end_symbol_seen),
    .end_word(end_word),
    .end_offset(end_offset),
    .sort_done(sort_done)
  );

  // Counts and rank tables
  logic              fixed;
  logic              walk_ready;
  logic              litlen_complete;
  logic              litlen_acceptable;
  logic              distance_complete;
  logic              distance_acceptable;
  logic [10:1][10:0] litlen_limits;
  logic [15:1][8:0]  litlen_ends;
  logic [8:1][8:0]   distance_limits;
  logic [15:1][5:0]  distance_ends;

  logic walk_start;

  assign fixed = block_type == 2'd1;
  assign dynamic = block_type == 2'd2;
  assign walk_start = state == STATE_PARSE && parse_done && parse_status == STATUS_OK && block_type != 2'd0;

  infl_builder_counts u_counts (
    .clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .clear(count_clear),
    .length(count_length),
    .add(count_add),
    .add_litlen(count_litlen),
    .add_distance(count_distance),
    .advance(count_advance),
    .advance_litlen(count_advance_litlen),
    .litlen_pointer(litlen_pointer),
    .distance_pointer(distance_pointer),
    .walk(walk_start),
    .fixed(fixed),
    .ready(walk_ready),
    .litlen_complete(litlen_complete),
    .litlen_acceptable(litlen_acceptable),
    .distance_complete(distance_complete),
    .distance_acceptable(distance_acceptable),
    .litlen_limits(litlen_limits),
    .litlen_ends(litlen_ends),
    .distance_limits(distance_limits),
    .distance_ends(distance_ends)
  );

  // A dynamic header also needs symbol 256 and acceptable codes.
  assign walk_accepted = walk_ready && (!dynamic || (end_symbol_seen && litlen_acceptable && distance_acceptable));

  logic [8:0] litlen_read_rank;
  logic [8:0] litlen_read_symbol;
  logic [4:0] distance_read_rank;
  logic [4:0] distance_read_symbol;

  infl_builder_rank_table #(
    .ENTRIES(286),
    .RANK_WIDTH(9),
    .SYMBOL_WIDTH(9),
    .GROUP_SIZE(13)
  ) u_litlen_ranks (
    .clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .sorting(state == STATE_SORT),
    .write(litlen_write),
    .write_rank(litlen_write_rank),
    .write_symbol(litlen_write_symbol),
    .read_rank(litlen_read_rank),
    .read_symbol(litlen_read_symbol)
  );

  infl_builder_rank_table #(
    .ENTRIES(30),
    .RANK_WIDTH(5),
    .SYMBOL_WIDTH(5)
  ) u_distance_ranks (
    .clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .sorting(state == STATE_SORT),
    .write(distance_write),
    .write_rank(distance_write_rank),
    .write_symbol(distance_write_symbol),
    .read_rank(distance_read_rank),
    .read_symbol(distance_read_symbol)
  );

  // Fill units
  logic        fill_start;
  logic        litlen_valid;
  logic [7:0]  litlen_address;
  logic [63:0] litlen_data;
  logic        litlen_done;
  logic        item_valid;
  logic [1:0]  item_table;
  logic [7:0]  item_address;
  logic [32:0] item_data;
  logic        item_take;
  logic        distance_done;

  assign fill_start = (state == STATE_WALK && walk_accepted && fixed)
                   || (state == STATE_SORT && sort_done);

  infl_builder_litlen u_litlen (
    .clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .start(fill_start),
    .fixed(fixed),
    .complete(litlen_complete),
    .limits(litlen_limits),
    .ends(litlen_ends),
    .read_rank(litlen_read_rank),
    .read_symbol(litlen_read_symbol),
    .entry_valid(litlen_valid),
    .entry_address(litlen_address),
    .entry_data(litlen_data),
    .done(litlen_done)
  );

  infl_builder_distance u_distance (
    .clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .start(fill_start),
    .fixed(fixed),
    .complete(distance_complete),
    .limits(distance_limits),
    .ends(distance_ends),
    .litlen_limit(litlen_limits[10]),
    .litlen_ends(litlen_ends),
    .read_rank(distance_read_rank),
    .read_symbol(distance_read_symbol),
    .take(item_take),
    .item_valid(item_valid),
    .item_table(item_table),
    .item_address(item_address),
    .item_data(item_data),
    .done(distance_done)
  );

  localparam logic [7:0] OFFSETS_ADDRESS = 8'd16;

  logic        offsets_valid;
  logic [29:0] offsets_data;
  logic        offsets_take;
  logic        offsets_done;

  infl_builder_offsets u_offsets (
    .clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .start(fill_start),
    .litlen_valid(litlen_valid),
    .litlen_address(litlen_address),
    .litlen_type(litlen_data[1:0]),
    .litlen_symbol(litlen_data[10:2]),
    .litlen_single_total(litlen_data[18:15]),
    .litlen_pair_total(litlen_data[24:21]),
    .distance_valid(item_take && item_table == TABLE_DISTANCE),
    .distance_address(item_address),
    .distance_type(item_data[1:0]),
    .distance_single_total(item_data[15:11]),
    .take(offsets_take),
    .item_valid(offsets_valid),
    .item_data(offsets_data),
    .done(offsets_done)
  );

  // Fill bus: literal/length entries first, the rest in the free cycles
  assign item_take = item_valid && !litlen_valid;
  assign offsets_take = offsets_valid && !litlen_valid && !item_valid;
  assign fill_valid = litlen_valid || item_valid || offsets_valid;
  assign fill_lane = request_stream;

  always_comb begin
    if (litlen_valid) begin
      fill_table = TABLE_LITLEN;
      fill_addr = litlen_address;
      fill_data = litlen_data;
    end else if (item_valid) begin
      fill_table = item_table;
      fill_addr = item_address;
      fill_data = {31'd0, item_data};
    end else begin
      fill_table = TABLE_LONG;
      fill_addr = OFFSETS_ADDRESS;
      fill_data = {34'd0, offsets_data};
    end
  end

  // Request sequencing
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      launch <= 1'b0;
      request_stream <= '0;
      request_word <= '0;
      request_offset <= '0;
      request_last_valid <= 1'b0;
      request_last_word <= '0;
      request_first_block <= 1'b0;
      result_status <= STATUS_OK;
    end else begin
      launch <= 1'b0;
      case (state)
        STATE_IDLE: begin
          if (req_valid) begin
            state <= STATE_PARSE;
            launch <= 1'b1;
            request_stream <= req_stream;
            request_word <= req_word;
            request_offset <= req_offset;
            request_last_valid <= req_last_valid;
            request_last_word <= req_last_word;
            request_first_block <= req_first_block;
          end
        end
        STATE_PARSE: begin
          if (parse_done) begin
            result_status <= parse_status;
            if (parse_status != STATUS_OK || block_type == 2'd0) begin
              state <= STATE_RESULT;
            end else begin
              state <= STATE_WALK;
            end
          end
        end
        STATE_WALK: begin
          if (walk_ready) begin
            if (!walk_accepted) begin
              result_status <= STATUS_BAD_CODE_LENGTHS;
              state <= STATE_RESULT;
            end else if (dynamic) begin
              state <= STATE_SORT;
            end else begin
              state <= STATE_FILL;
            end
          end
        end
        STATE_SORT: begin
          if (sort_done) begin
            state <= STATE_FILL;
          end
        end
        STATE_FILL: begin
          if (litlen_done && distance_done && offsets_done) begin
            state <= STATE_RESULT;
          end
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  assign req_ready = state == STATE_IDLE;

  // Result
  assign res_valid = state == STATE_RESULT;
  assign res_stream = request_stream;
  assign res_status = result_status;
  assign res_final = final_block;
  assign res_stored = block_type == 2'd0 && result_status == STATUS_OK;
  assign res_stored_len = stored_length;
  assign res_first_block = request_first_block;
  assign res_word = end_word;
  assign res_offset = end_offset;

endmodule
