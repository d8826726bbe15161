// Block header requests to the builder, round robin over admitted streams, and the registered result
module infl_request (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // streams
  input  logic [3:0] request_ready,
  input  logic [3:0][7:0] request_word,
  input  logic [3:0][6:0] request_offset,
  input  logic [3:0] request_first,
  input  logic [3:0] last_valid,
  input  logic [3:0][7:0] last_word,
  output logic [3:0] request_grant,
  output logic [3:0] result_here,
  output logic [3:0] result_status,
  output logic result_final,
  output logic result_stored,
  output logic [15:0] result_length,
  output logic result_first,
  output logic [7:0] result_word,
  output logic [6:0] result_offset,

  // builder
  output logic req_valid,
  input  logic req_ready,
  output logic [1:0] req_stream,
  output logic [7:0] req_word,
  output logic [6:0] req_offset,
  output logic req_last_valid,
  output logic [7:0] req_last_word,
  output logic req_first_block,
  input  logic res_valid,
  input  logic [1:0] res_stream,
  input  logic [3:0] res_status,
  input  logic res_final,
  input  logic res_stored,
  input  logic [15:0] res_stored_len,
  input  logic res_first_block,
  input  logic [7:0] res_word,
  input  logic [6:0] res_offset
);

  logic pick_valid;
  logic [1:0] pick;
  logic [1:0] pick_index;
  logic [1:0] turn;
  logic load;
  logic request_clk;
  logic result_valid;
  logic [1:0] result_stream;
  logic result_clk;

  always_comb begin
    pick_valid = 1'b0;
    pick = 2'd0;
    for (int i = 3; i >= 0; i--) begin
      pick_index = turn + 2'(i);
      if (request_ready[pick_index]) begin
        pick_valid = 1'b1;
        pick = pick_index;
      end
    end
  end

  assign load = pick_valid && !req_valid;

  for (genvar i = 0; i < 4; i++) begin : g_stream
    assign request_grant[i] = load && pick == 2'(i);
    assign result_here[i] = result_valid && result_stream == 2'(i);
  end

  // Request register, held until the builder takes it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
      turn <= 2'd0;
    end else begin
      if (load) begin
        req_valid <= 1'b1;
        turn <= pick + 2'd1;
      end else if (req_ready) begin
        req_valid <= 1'b0;
      end
    end
  end

  infl_clock_gate u_request_gate (
    .clk(clk),
    .enable(load),
    .reset(1'b0),
    .test_enable(scan_en),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk) begin
    req_stream <= pick;
    req_word <= request_word[pick];
    req_offset <= request_offset[pick];
    req_first_block <= request_first[pick];
    req_last_valid <= last_valid[pick];
    req_last_word <= last_word[pick];
  end

  // Result register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= res_valid;
    end
  end

  infl_clock_gate u_result_gate (
    .clk(clk),
    .enable(res_valid),
    .reset(1'b0),
    .test_enable(scan_en),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_stream <= res_stream;
    result_status <= res_status;
    result_final <= res_final;
    result_stored <= res_stored;
    result_length <= res_stored_len;
    result_first <= res_first_block;
    result_word <= res_word;
    result_offset <= res_offset;
  end

endmodule
