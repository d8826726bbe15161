// Top level of catalina-infl, a four-stream Deflate decoder with one shared
// table builder and four lane partitions. Fetch words cross into the core
// domain and are written into the input buffer of their stream, or taken as
// configuration. Stream control sends each block header to the builder, which
// fills the lane's tables, and then feeds the lane over the data link.
module catalina_infl (
  input  logic core_clk,
  input  logic fabric_clk,
  input  logic core_rst_n,
  input  logic fabric_rst_n,

  // fetch unit
  input  logic fetch_valid,
  output logic fetch_ready,
  input  logic [127:0] fetch_data,
  input  logic [1:0] fetch_stream,
  input  logic fetch_config,
  input  logic fetch_last,

  // copy engines
  output logic tok0_valid,
  output logic [2:0] tok0_count,
  output logic [127:0] tok0_data,
  input  logic tok0_credit,
  output logic tok1_valid,
  output logic [2:0] tok1_count,
  output logic [127:0] tok1_data,
  input  logic tok1_credit,
  output logic tok2_valid,
  output logic [2:0] tok2_count,
  output logic [127:0] tok2_data,
  input  logic tok2_credit,
  output logic tok3_valid,
  output logic [2:0] tok3_count,
  output logic [127:0] tok3_data,
  input  logic tok3_credit,

  // scan
  input  logic scan_en,
  input  logic scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  // Chains 16 to 19 run through the top's own flops, stitched by the flow
  input  logic [19:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [19:0] scan_out
);

  import infl_pkg::*;

  // Token bits that can be set: the kind and bits 24:0 in the low SLOTS slots. The end-of-stream
  // token travels alone in slot 0, so the upper kind bit of every other slot stays low.
  function automatic logic [127:0] beat_fields();
    logic [127:0] fields;
    fields = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      fields[32 * slot +: 25] = '1;
      fields[32 * slot + 30] = 1'b1;
    end
    fields[31] = 1'b1;
    return fields;
  endfunction

  localparam logic [127:0] BEAT_FIELDS = beat_fields();

  // Resets
  logic core_reset_n;
  logic core_fabric_rst_n;
  logic core_fifo_run;
  logic fabric_accept;
  logic fabric_fifo_run;
  logic fabric_cut;
  logic core_reset;

  // Crossing FIFO head
  logic head_valid;
  logic [131:0] head_word;
  logic [127:0] head_data;
  logic [1:0] head_stream;
  logic head_config;
  logic head_last;
  logic head_pop;
  logic [3:0] head_here;
  logic [3:0] head_take;
  logic write_blocked;

  // Input buffers
  logic [3:0] write_enable;
  logic [3:0][7:0] write_address;
  logic [3:0][7:0] lane_address;
  logic [3:0][7:0] retire_address;
  logic [3:0][127:0] buffer_data;
  logic [3:0] side_buffer_read;
  logic [7:0] side_address;
  logic [3:0] port_read;

  // Data link
  logic [3:0] data_ready;
  logic [3:0] data_last;
  logic [3:0] data_grant;
  logic [3:0] command_valid;
  logic [3:0][2:0] command_code;
  logic [3:0][3:0] command_value;
  logic [3:0] command_grant;
  logic [3:0] start_launch;

  // Builder requests and results
  logic [3:0] request_ready;
  logic [3:0][6:0] request_offset;
  logic [3:0] request_first;
  logic [3:0] last_valid;
  logic [3:0][7:0] last_word;
  logic [3:0] request_grant;
  logic [3:0] result_here;
  logic [3:0] result_status;
  logic result_final;
  logic result_stored;
  logic [15:0] result_length;
  logic result_first;
  logic [7:0] result_word;
  logic [6:0] result_offset;

  // Wrapper unit
  logic [3:0] wrapper_active;
  logic [3:0] wrapper_begin;
  logic [3:0] wrapper_gzip;
  logic [3:0] word_available;
  logic [3:0] at_end;
  logic [3:0] wrapper_retire;
  logic [3:0] wrapper_done;
  logic [3:0] wrapper_error;
  logic [3:0] wrapper_status;
  logic [6:0] wrapper_offset;
  logic wrapper_read_valid;
  logic [1:0] wrapper_read_stream;
  logic [7:0] wrapper_read_address;
  logic wrapper_read_grant;
  logic [127:0] side_data;

  // Builder
  logic req_valid;
  logic req_ready;
  logic [1:0] req_stream;
  logic [7:0] req_word;
  logic [6:0] req_offset;
  logic req_last_valid;
  logic [7:0] req_last_word;
  logic req_first_block;
  logic rd_valid;
  logic [1:0] rd_stream;
  logic [7:0] rd_address;
  logic rd_grant;
  logic rd_data_valid;
  logic fill_valid;
  logic [1:0] fill_lane;
  logic [1:0] fill_table;
  logic [7:0] fill_addr;
  logic [63:0] fill_data;
  logic res_valid;
  logic [1:0] res_stream;
  logic [3:0] res_status;
  logic res_final;
  logic res_stored;
  logic [15:0] res_stored_len;
  logic res_first_block;
  logic [7:0] res_word;
  logic [6:0] res_offset;

  // Lane row
  logic [3:0] link_valid;
  logic [3:0][1:0] link_lane;
  logic [3:0] link_ctrl;
  logic [3:0] link_last;
  logic [3:0][127:0] link_data;
  logic [3:0] fill_bus_valid;
  logic [3:0][1:0] fill_bus_lane;
  logic [3:0][1:0] fill_bus_table;
  logic [3:0][7:0] fill_bus_addr;
  logic [3:0][63:0] fill_bus_data;
  /* verilator lint_off UNUSEDSIGNAL */
  // Both buses end at the east edge of lane 3
  logic east_link_valid;
  logic [1:0] east_link_lane;
  logic east_link_ctrl;
  logic east_link_last;
  logic [127:0] east_link_data;
  logic east_fill_valid;
  logic [1:0] east_fill_lane;
  logic [1:0] east_fill_table;
  logic [7:0] east_fill_addr;
  logic [63:0] east_fill_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0] lane_retire;
  logic [3:0] lane_done;
  logic [3:0][3:0] lane_error;
  logic [3:0][6:0] lane_offset;
  logic [3:0] lane_tok_valid;
  logic [3:0][2:0] lane_tok_count;
  logic [3:0][127:0] lane_tok_data;
  logic [3:0] lane_tok_credit;
  logic [3:0] stat_retire;
  logic [3:0] stat_done;
  logic [3:0][3:0] stat_error;
  logic [3:0][6:0] stat_offset;
  logic [3:0] end_token;

  // Resets
  infl_reset_control u_reset (
    .core_clk(core_clk),
    .fabric_clk(fabric_clk),
    .core_rst_n(core_rst_n),
    .fabric_rst_n(fabric_rst_n),
    .core_reset_n(core_reset_n),
    .core_fabric_rst_n(core_fabric_rst_n),
    .core_fifo_run(core_fifo_run),
    .fabric_accept(fabric_accept),
    .fabric_fifo_run(fabric_fifo_run)
  );

  assign fabric_cut = !core_fabric_rst_n;
  assign core_reset = !core_reset_n;

  // Fetch register and crossing FIFO
  infl_fetch_fifo u_fifo (
    .fabric_clk(fabric_clk),
    .fabric_rst_n(fabric_rst_n),
    .fabric_fifo_run(fabric_fifo_run),
    .fabric_accept(fabric_accept),
    .fetch_valid(fetch_valid),
    .fetch_ready(fetch_ready),
    .fetch_data(fetch_data),
    .fetch_stream(fetch_stream),
    .fetch_config(fetch_config),
    .fetch_last(fetch_last),
    .scan_en(scan_en),
    .core_clk(core_clk),
    .core_fifo_run(core_fifo_run),
    .head_valid(head_valid),
    .head_word(head_word),
    .head_pop(head_pop)
  );

  assign head_data = head_word[127:0];
  assign head_stream = head_word[129:128];
  assign head_config = head_word[130];
  assign head_last = head_word[131];
  assign head_pop = |head_take;

  // Stream control and input buffers
  for (genvar s = 0; s < STREAMS; s++) begin : g_stream
    assign head_here[s] = head_valid && head_stream == 2'(s);
    assign port_read[s] = data_grant[s] | side_buffer_read[s];

    infl_stream u_stream (
      .clk(core_clk),
      .rst_n(core_reset_n),
      .fabric_cut(fabric_cut),
      .head_here(head_here[s]),
      .head_config(head_config),
      .head_last(head_last),
      .head_enable(head_data[0]),
      .head_format(head_data[2:1]),
      .head_credit(head_data[11:8]),
      .head_take(head_take[s]),
      .port_read(port_read[s]),
      .write_enable(write_enable[s]),
      .write_address(write_address[s]),
      .lane_address(lane_address[s]),
      .retire_address(retire_address[s]),
      .data_ready(data_ready[s]),
      .data_last(data_last[s]),
      .data_grant(data_grant[s]),
      .command_valid(command_valid[s]),
      .command_code(command_code[s]),
      .command_value(command_value[s]),
      .command_grant(command_grant[s]),
      .start_launch(start_launch[s]),
      .request_ready(request_ready[s]),
      .request_offset(request_offset[s]),
      .request_first(request_first[s]),
      .last_valid(last_valid[s]),
      .last_word(last_word[s]),
      .request_grant(request_grant[s]),
      .result_valid(result_here[s]),
      .result_status(result_status),
      .result_final(result_final),
      .result_stored(result_stored),
      .result_empty(result_length == 16'd0),
      .result_word(result_word),
      .early_result_here(res_valid && res_stream == 2'(s)),
      .early_result_word(res_word),
      .stat_retire(stat_retire[s]),
      .stat_done(stat_done[s]),
      .stat_error(stat_error[s]),
      .stat_offset(stat_offset[s]),
      .end_token(end_token[s]),
      .wrapper_active(wrapper_active[s]),
      .wrapper_begin(wrapper_begin[s]),
      .wrapper_gzip(wrapper_gzip[s]),
      .word_available(word_available[s]),
      .at_end(at_end[s]),
      .wrapper_retire(wrapper_retire[s]),
      .wrapper_done(wrapper_done[s]),
      .wrapper_error(wrapper_error[s]),
      .wrapper_status(wrapper_status),
      .wrapper_offset(wrapper_offset)
    );

    infl_buffer u_buffer (
      .clk(core_clk),
      .write_enable(write_enable[s]),
      .write_address(write_address[s]),
      .write_data(head_data),
      .link_read(data_grant[s]),
      .link_address(lane_address[s]),
      .side_read(side_buffer_read[s]),
      .side_address(side_address),
      .read_data(buffer_data[s])
    );
  end

  assign write_blocked = |(head_here & side_buffer_read) && !head_config;

  // Builder and wrapper reads
  infl_side_read u_side (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .rd_valid(rd_valid),
    .rd_stream(rd_stream),
    .rd_address(rd_address),
    .rd_grant(rd_grant),
    .rd_data_valid(rd_data_valid),
    .wrapper_valid(wrapper_read_valid),
    .wrapper_stream(wrapper_read_stream),
    .wrapper_address(wrapper_read_address),
    .wrapper_grant(wrapper_read_grant),
    .write_blocked(write_blocked),
    .buffer_read(side_buffer_read),
    .buffer_address(side_address),
    .buffer_data(buffer_data),
    .read_data(side_data)
  );

  infl_wrapper u_wrapper (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .active(wrapper_active),
    .begin_stream(wrapper_begin),
    .gzip(wrapper_gzip),
    .word_available(word_available),
    .at_end(at_end),
    .retire_address(retire_address),
    .retire(wrapper_retire),
    .done(wrapper_done),
    .error(wrapper_error),
    .status(wrapper_status),
    .offset(wrapper_offset),
    .read_valid(wrapper_read_valid),
    .read_stream(wrapper_read_stream),
    .read_address(wrapper_read_address),
    .read_grant(wrapper_read_grant),
    .read_data(side_data)
  );

  infl_request u_request (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .request_ready(request_ready),
    .request_word(retire_address),
    .request_offset(request_offset),
    .request_first(request_first),
    .last_valid(last_valid),
    .last_word(last_word),
    .request_grant(request_grant),
    .result_here(result_here),
    .result_status(result_status),
    .result_final(result_final),
    .result_stored(result_stored),
    .result_length(result_length),
    .result_first(result_first),
    .result_word(result_word),
    .result_offset(result_offset),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_stream(req_stream),
    .req_word(req_word),
    .req_offset(req_offset),
    .req_last_valid(req_last_valid),
    .req_last_word(req_last_word),
    .req_first_block(req_first_block),
    .res_valid(res_valid),
    .res_stream(res_stream),
    .res_status(res_status),
    .res_final(res_final),
    .res_stored(res_stored),
    .res_stored_len(res_stored_len),
    .res_first_block(res_first_block),
    .res_word(res_word),
    .res_offset(res_offset)
  );

  infl_builder u_builder (
    .core_clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_stream(req_stream),
    .req_word(req_word),
    .req_offset(req_offset),
    .req_last_valid(req_last_valid),
    .req_last_word(req_last_word),
    .req_first_block(req_first_block),
    .rd_valid(rd_valid),
    .rd_stream(rd_stream),
    .rd_address(rd_address),
    .rd_grant(rd_grant),
    .rd_data_valid(rd_data_valid),
    .rd_data(side_data),
    .fill_valid(fill_valid),
    .fill_lane(fill_lane),
    .fill_table(fill_table),
    .fill_addr(fill_addr),
    .fill_data(fill_data),
    .res_valid(res_valid),
    .res_stream(res_stream),
    .res_status(res_status),
    .res_final(res_final),
    .res_stored(res_stored),
    .res_stored_len(res_stored_len),
    .res_first_block(res_first_block),
    .res_word(res_word),
    .res_offset(res_offset)
  );

  // Data link and fill bus launch
  infl_link u_link (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .data_ready(data_ready),
    .data_last(data_last),
    .data_grant(data_grant),
    .command_valid(command_valid),
    .command_code(command_code),
    .command_value(command_value),
    .command_grant(command_grant),
    .start_launch(start_launch),
    .start_offset(result_offset),
    .start_stored(result_stored),
    .start_first(result_first),
    .start_length(result_length),
    .buffer_data(buffer_data),
    .fill_valid(fill_valid),
    .fill_lane(fill_lane),
    .fill_table(fill_table),
    .fill_addr(fill_addr),
    .fill_data(fill_data),
    .link_valid(link_valid[0]),
    .link_lane(link_lane[0]),
    .link_ctrl(link_ctrl[0]),
    .link_last(link_last[0]),
    .link_data(link_data[0]),
    .fill_out_valid(fill_bus_valid[0]),
    .fill_out_lane(fill_bus_lane[0]),
    .fill_out_table(fill_bus_table[0]),
    .fill_out_addr(fill_bus_addr[0]),
    .fill_out_data(fill_bus_data[0])
  );

  // Lane status, registered once
  for (genvar n = 0; n < STREAMS; n++) begin : g_status
    always_ff @(posedge core_clk) begin
      if (core_reset) begin
        stat_retire[n] <= 1'b0;
        stat_done[n] <= 1'b0;
        end_token[n] <= 1'b0;
      end else begin
        stat_retire[n] <= lane_retire[n];
        stat_done[n] <= lane_done[n];
        end_token[n] <= lane_tok_valid[n] && lane_tok_data[n][31:30] == KIND_END;
      end
    end

    // A lane reports statuses up to 7; the fabric reset's status 8 comes from the top alone
    always_ff @(posedge core_clk) begin
      stat_error[n] <= {1'b0, lane_error[n][2:0]};
      stat_offset[n] <= lane_offset[n];
    end
  end

  // Lanes, west to east
  infl_lane u_lane0 (
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .lane_id(2'd0),
    .link_in_valid(link_valid[0]),
    .link_in_lane(link_lane[0]),
    .link_in_ctrl(link_ctrl[0]),
    .link_in_last(link_last[0]),
    .link_in_data(link_data[0]),
    .link_out_valid(link_valid[1]),
    .link_out_lane(link_lane[1]),
    .link_out_ctrl(link_ctrl[1]),
    .link_out_last(link_last[1]),
    .link_out_data(link_data[1]),
    .fill_in_valid(fill_bus_valid[0]),
    .fill_in_lane(fill_bus_lane[0]),
    .fill_in_table(fill_bus_table[0]),
    .fill_in_addr(fill_bus_addr[0]),
    .fill_in_data(fill_bus_data[0]),
    .fill_out_valid(fill_bus_valid[1]),
    .fill_out_lane(fill_bus_lane[1]),
    .fill_out_table(fill_bus_table[1]),
    .fill_out_addr(fill_bus_addr[1]),
    .fill_out_data(fill_bus_data[1]),
    .stat_retire(lane_retire[0]),
    .stat_done(lane_done[0]),
    .stat_error(lane_error[0]),
    .stat_offset(lane_offset[0]),
    .tok_valid(lane_tok_valid[0]),
    .tok_count(lane_tok_count[0]),
    .tok_data(lane_tok_data[0]),
    .tok_credit(lane_tok_credit[0]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[3:0]),
    .scan_out(scan_out[3:0])
  );

  infl_lane u_lane1 (
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .lane_id(2'd1),
    .link_in_valid(link_valid[1]),
    .link_in_lane(link_lane[1]),
    .link_in_ctrl(link_ctrl[1]),
    .link_in_last(link_last[1]),
    .link_in_data(link_data[1]),
    .link_out_valid(link_valid[2]),
    .link_out_lane(link_lane[2]),
    .link_out_ctrl(link_ctrl[2]),
    .link_out_last(link_last[2]),
    .link_out_data(link_data[2]),
    .fill_in_valid(fill_bus_valid[1]),
    .fill_in_lane(fill_bus_lane[1]),
    .fill_in_table(fill_bus_table[1]),
    .fill_in_addr(fill_bus_addr[1]),
    .fill_in_data(fill_bus_data[1]),
    .fill_out_valid(fill_bus_valid[2]),
    .fill_out_lane(fill_bus_lane[2]),
    .fill_out_table(fill_bus_table[2]),
    .fill_out_addr(fill_bus_addr[2]),
    .fill_out_data(fill_bus_data[2]),
    .stat_retire(lane_retire[1]),
    .stat_done(lane_done[1]),
    .stat_error(lane_error[1]),
    .stat_offset(lane_offset[1]),
    .tok_valid(lane_tok_valid[1]),
    .tok_count(lane_tok_count[1]),
    .tok_data(lane_tok_data[1]),
    .tok_credit(lane_tok_credit[1]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4])
  );

  infl_lane u_lane2 (
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .lane_id(2'd2),
    .link_in_valid(link_valid[2]),
    .link_in_lane(link_lane[2]),
    .link_in_ctrl(link_ctrl[2]),
    .link_in_last(link_last[2]),
    .link_in_data(link_data[2]),
    .link_out_valid(link_valid[3]),
    .link_out_lane(link_lane[3]),
    .link_out_ctrl(link_ctrl[3]),
    .link_out_last(link_last[3]),
    .link_out_data(link_data[3]),
    .fill_in_valid(fill_bus_valid[2]),
    .fill_in_lane(fill_bus_lane[2]),
    .fill_in_table(fill_bus_table[2]),
    .fill_in_addr(fill_bus_addr[2]),
    .fill_in_data(fill_bus_data[2]),
    .fill_out_valid(fill_bus_valid[3]),
    .fill_out_lane(fill_bus_lane[3]),
    .fill_out_table(fill_bus_table[3]),
    .fill_out_addr(fill_bus_addr[3]),
    .fill_out_data(fill_bus_data[3]),
    .stat_retire(lane_retire[2]),
    .stat_done(lane_done[2]),
    .stat_error(lane_error[2]),
    .stat_offset(lane_offset[2]),
    .tok_valid(lane_tok_valid[2]),
    .tok_count(lane_tok_count[2]),
    .tok_data(lane_tok_data[2]),
    .tok_credit(lane_tok_credit[2]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8])
  );

  infl_lane u_lane3 (
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .lane_id(2'd3),
    .link_in_valid(link_valid[3]),
    .link_in_lane(link_lane[3]),
    .link_in_ctrl(link_ctrl[3]),
    .link_in_last(link_last[3]),
    .link_in_data(link_data[3]),
    .link_out_valid(east_link_valid),
    .link_out_lane(east_link_lane),
    .link_out_ctrl(east_link_ctrl),
    .link_out_last(east_link_last),
    .link_out_data(east_link_data),
    .fill_in_valid(fill_bus_valid[3]),
    .fill_in_lane(fill_bus_lane[3]),
    .fill_in_table(fill_bus_table[3]),
    .fill_in_addr(fill_bus_addr[3]),
    .fill_in_data(fill_bus_data[3]),
    .fill_out_valid(east_fill_valid),
    .fill_out_lane(east_fill_lane),
    .fill_out_table(east_fill_table),
    .fill_out_addr(east_fill_addr),
    .fill_out_data(east_fill_data),
    .stat_retire(lane_retire[3]),
    .stat_done(lane_done[3]),
    .stat_error(lane_error[3]),
    .stat_offset(lane_offset[3]),
    .tok_valid(lane_tok_valid[3]),
    .tok_count(lane_tok_count[3]),
    .tok_data(lane_tok_data[3]),
    .tok_credit(lane_tok_credit[3]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12])
  );

  assign scan_out[19:16] = 4'd0;

  // Token ports, held low from the start of a core reset
  // The outputs are gated by the raw reset input itself. It asserts as asynchronously as a
  // synchronizer would, and the lanes behind stay in reset for the release handshake after it ends,
  // so nothing passes early. Count and data are gated with valid, since they must be zero whenever
  // valid is low, also in the cycles before the lanes' own reset acts. Bits that the token format
  // keeps at zero are tied here rather than taken from the lane, whose timing views have no arc for
  // a constant pin.
  assign tok0_valid = lane_tok_valid[0] & core_rst_n;
  assign tok0_count = lane_tok_count[0] & {3{core_rst_n}};
  assign tok0_data = lane_tok_data[0] & BEAT_FIELDS & {128{core_rst_n}};
  assign lane_tok_credit[0] = tok0_credit;
  assign tok1_valid = lane_tok_valid[1] & core_rst_n;
  assign tok1_count = lane_tok_count[1] & {3{core_rst_n}};
  assign tok1_data = lane_tok_data[1] & BEAT_FIELDS & {128{core_rst_n}};
  assign lane_tok_credit[1] = tok1_credit;
  assign tok2_valid = lane_tok_valid[2] & core_rst_n;
  assign tok2_count = lane_tok_count[2] & {3{core_rst_n}};
  assign tok2_data = lane_tok_data[2] & BEAT_FIELDS & {128{core_rst_n}};
  assign lane_tok_credit[2] = tok2_credit;
  assign tok3_valid = lane_tok_valid[3] & core_rst_n;
  assign tok3_count = lane_tok_count[3] & {3{core_rst_n}};
  assign tok3_data = lane_tok_data[3] & BEAT_FIELDS & {128{core_rst_n}};
  assign lane_tok_credit[3] = tok3_credit;

endmodule
