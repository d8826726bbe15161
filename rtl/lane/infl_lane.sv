// Lane partition of catalina-infl: decodes one stream's blocks into tokens
module infl_lane
  import infl_pkg::*;
(
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic [1:0] lane_id,
  input  logic link_in_valid,
  input  logic [1:0] link_in_lane,
  input  logic link_in_ctrl,
  input  logic link_in_last,
  input  logic [127:0] link_in_data,
  output logic link_out_valid,
  output logic [1:0] link_out_lane,
  output logic link_out_ctrl,
  output logic link_out_last,
  output logic [127:0] link_out_data,
  input  logic fill_in_valid,
  input  logic [1:0] fill_in_lane,
  input  logic [1:0] fill_in_table,
  input  logic [7:0] fill_in_addr,
  input  logic [63:0] fill_in_data,
  output logic fill_out_valid,
  output logic [1:0] fill_out_lane,
  output logic [1:0] fill_out_table,
  output logic [7:0] fill_out_addr,
  output logic [63:0] fill_out_data,
  output logic stat_retire,
  output logic stat_done,
  output logic [3:0] stat_error,
  output logic [6:0] stat_offset,
  output logic tok_valid,
  output logic [2:0] tok_count,
  output logic [127:0] tok_data,
  input  logic tok_credit,
  input  logic scan_en,
  // Scan chains are inserted and stitched by the flow
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic scan_mode,
  input  logic [3:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0] scan_out
);

  // Long-code register that holds the candidate offsets
  localparam logic [7:0] OFFSET_ADDRESS = 8'd16;

  logic link_valid;
  logic link_ctrl;
  logic link_last;
  logic [127:0] link_data;
  logic link_hit;
  logic fill_valid;
  logic [1:0] fill_table;
  logic [7:0] fill_address;
  logic [63:0] fill_data;
  logic fill_hit;
  logic long_write;
  logic offset_write;
  logic likely_write;
  logic [CANDIDATES-1:0][CANDIDATES-1:0][4:0] link_delta;
  logic [CANDIDATES-1:0][CANDIDATES-1:0] link_near;
  logic [CANDIDATES-1:0][CANDIDATES-1:0] link_far;
  logic [CANDIDATES-1:0][CANDIDATES-1:0][4:0] likely_delta;
  logic [CANDIDATES-1:0][CANDIDATES-1:0] likely_near;
  logic [CANDIDATES-1:0][6:0] predict_offset;
  logic [CANDIDATES-1:0] predict_enable;

  logic command;
  logic start;
  logic finish;
  logic credit_set;
  logic word_write;

  logic active;
  logic halt;
  logic retire;
  logic [2:0] word_count;
  logic words_last;
  logic [383:0] words;
  logic table_read;
  logic [CANDIDATES-1:0][7:0] litlen_address;
  logic [CANDIDATES-1:0][63:0] litlen_entry;
  logic [1:0][7:0] distance_address;
  logic [1:0][31:0] distance_entry;
  logic [4:0][14:0] litlen_first_code;
  logic [4:0][8:0] litlen_code_count;
  logic [4:0][8:0] litlen_list_position;
  logic [6:0][14:0] distance_first_code;
  logic [6:0][4:0] distance_code_count;
  logic [6:0][4:0] distance_list_position;
  logic [29:0][4:0] distance_symbol_list;
  logic beat_ready;
  logic beat_write;
  logic [2:0] beat_count;
  logic [SLOTS-1:0][31:0] beat_tokens;
  logic [SLOTS-1:0][16:0] beat_reach;
  logic [SLOTS-1:0][10:0] beat_bytes;
  logic beat_final;
  logic [3:0] beat_status;
  logic [6:0] beat_offset;

  // Feed-throughs to the next lane
  assign link_out_valid = link_in_valid;
  assign link_out_lane = link_in_lane;
  assign link_out_ctrl = link_in_ctrl;
  assign link_out_last = link_in_last;
  assign link_out_data = link_in_data;
  assign fill_out_valid = fill_in_valid;
  assign fill_out_lane = fill_in_lane;
  assign fill_out_table = fill_in_table;
  assign fill_out_addr = fill_in_addr;
  assign fill_out_data = fill_in_data;

  assign scan_out = 4'd0;

  // Link register
  // The data loads at every edge and counts only with link_valid. A clock gate here would take its
  // enable from the far end of the feed-through, after the gate's early clock edge.
  assign link_hit = link_in_valid && link_in_lane == lane_id;

  always_ff @(posedge core_clk) begin
    link_data <= link_in_data;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      link_valid <= 1'b0;
      link_ctrl <= 1'b0;
      link_last <= 1'b0;
    end else begin
      link_valid <= link_hit;
      link_ctrl <= link_in_ctrl;
      link_last <= link_in_last;
    end
  end

  // Fill register, loaded at every edge like the link register
  assign fill_hit = fill_in_valid && fill_in_lane == lane_id;

  always_ff @(posedge core_clk) begin
    fill_table <= fill_in_table;
    fill_address <= fill_in_addr;
    fill_data <= fill_in_data;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      fill_valid <= 1'b0;
    end else begin
      fill_valid <= fill_hit;
    end
  end

  // Commands
  assign command = link_valid && link_ctrl;
  assign start = command && link_data[2:0] == COMMAND_START;
  assign finish = command && link_data[2:0] == COMMAND_FINISH;
  assign credit_set = command && link_data[2:0] == COMMAND_CREDIT;
  assign word_write = link_valid && !link_ctrl && active;

  infl_lane_fifo u_fifo (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .clear(start || finish),
    .write(word_write),
    .write_last(link_last),
    .write_data(link_data),
    .retire(retire),
    .count(word_count),
    .last_in(words_last),
    .words(words)
  );

  assign long_write = fill_valid && fill_table == TABLE_LONG;
  assign offset_write = long_write && fill_address == OFFSET_ADDRESS;
  assign likely_write = fill_valid && fill_table == TABLE_DISTANCE && fill_address == 8'd0;

  infl_lane_long_table u_long_table (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .write(long_write),
    .address(fill_address),
    .data(fill_data[32:0]),
    .litlen_first_code(litlen_first_code),
    .litlen_code_count(litlen_code_count),
    .litlen_list_position(litlen_list_position),
    .distance_first_code(distance_first_code),
    .distance_code_count(distance_code_count),
    .distance_list_position(distance_list_position),
    .distance_symbol_list(distance_symbol_list)
  );

  infl_lane_predict u_predict (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .offset_write(offset_write),
    .offset_data(fill_data[6*(CANDIDATES-1)-1:0]),
    .likely_write(likely_write),
    .likely_type(fill_data[1:0]),
    .likely_field(fill_data[15:11]),
    .offset(predict_offset),
    .enable(predict_enable),
    .link_delta(link_delta),
    .link_near(link_near),
    .link_far(link_far),
    .likely_delta(likely_delta),
    .likely_near(likely_near)
  );

  infl_lane_tables u_tables (
    .core_clk(core_clk),
    .fill_write(fill_valid),
    .fill_table(fill_table),
    .fill_address(fill_address),
    .fill_data(fill_data),
    .read(table_read),
    .litlen_address(litlen_address),
    .litlen_entry(litlen_entry),
    .distance_address(distance_address),
    .distance_entry(distance_entry)
  );

  infl_lane_decoder u_decoder (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .start(start),
    .start_offset(link_data[9:3]),
    .start_stored(link_data[10]),
    .start_length(link_data[27:12]),
    .stop(finish || halt),
    .words(words),
    .word_count(word_count),
    .words_last(words_last),
    .active(active),
    .retire(retire),
    .table_read(table_read),
    .litlen_address(litlen_address),
    .litlen_entry(litlen_entry),
    .distance_address(distance_address),
    .distance_entry(distance_entry),
    .litlen_first_code(litlen_first_code),
    .litlen_code_count(litlen_code_count),
    .litlen_list_position(litlen_list_position),
    .distance_first_code(distance_first_code),
    .distance_code_count(distance_code_count),
    .distance_list_position(distance_list_position),
    .distance_symbol_list(distance_symbol_list),
    .predict_offset(predict_offset),
    .predict_enable(predict_enable),
    .link_delta(link_delta),
    .link_near(link_near),
    .link_far(link_far),
    .likely_delta(likely_delta),
    .likely_near(likely_near),
    .beat_ready(beat_ready),
    .beat_write(beat_write),
    .beat_count(beat_count),
    .beat_tokens(beat_tokens),
    .beat_reach(beat_reach),
    .beat_bytes(beat_bytes),
    .beat_final(beat_final),
    .beat_status(beat_status),
    .beat_offset(beat_offset)
  );

  infl_lane_output u_output (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .start(start),
    .start_first(start && link_data[11]),
    .finish(finish),
    .finish_status(link_data[6:3]),
    .credit_set(credit_set),
    .credit_value(link_data[6:3]),
    .decoder_idle(!active),
    .beat_write(beat_write),
    .beat_count(beat_count),
    .beat_tokens(beat_tokens),
    .beat_reach(beat_reach),
    .beat_bytes(beat_bytes),
    .beat_final(beat_final),
    .beat_status(beat_status),
    .beat_offset(beat_offset),
    .beat_ready(beat_ready),
    .halt(halt),
    .tok_credit(tok_credit),
    .tok_valid(tok_valid),
    .tok_count(tok_count),
    .tok_data(tok_data),
    .stat_done(stat_done),
    .stat_error(stat_error),
    .stat_offset(stat_offset)
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      stat_retire <= 1'b0;
    end else begin
      stat_retire <= retire;
    end
  end

endmodule
