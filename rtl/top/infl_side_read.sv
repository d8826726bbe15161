// Buffer reads of the builder and the wrapper unit, one per cycle, with the word registered after the macro
module infl_side_read (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // builder
  input  logic rd_valid,
  input  logic [1:0] rd_stream,
  input  logic [7:0] rd_address,
  output logic rd_grant,
  output logic rd_data_valid,

  // wrapper unit
  input  logic wrapper_valid,
  input  logic [1:0] wrapper_stream,
  input  logic [7:0] wrapper_address,
  output logic wrapper_grant,

  // input buffers
  input  logic write_blocked,
  output logic [3:0] buffer_read,
  output logic [7:0] buffer_address,
  input  logic [3:0][127:0] buffer_data,
  output logic [127:0] read_data
);

  logic hold;
  logic read;
  logic [1:0] read_stream;
  logic stage_valid;
  logic stage_builder;
  logic [1:0] stage_stream;
  logic data_clk;

  // A write that lost its port to a side read gets the next cycle
  assign rd_grant = rd_valid && !hold;
  assign wrapper_grant = wrapper_valid && !rd_valid && !hold;
  assign read = rd_grant || wrapper_grant;
  assign read_stream = rd_grant ? rd_stream : wrapper_stream;
  assign buffer_address = rd_grant ? rd_address : wrapper_address;

  for (genvar i = 0; i < 4; i++) begin : g_read
    assign buffer_read[i] = read && read_stream == 2'(i);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold <= 1'b0;
      stage_valid <= 1'b0;
      stage_builder <= 1'b0;
      stage_stream <= 2'd0;
      rd_data_valid <= 1'b0;
    end else begin
      hold <= write_blocked;
      stage_valid <= read;
      stage_builder <= rd_grant;
      stage_stream <= read_stream;
      rd_data_valid <= stage_valid && stage_builder;
    end
  end

  infl_clock_gate u_data_gate (
    .clk(clk),
    .enable(stage_valid),
    .reset(1'b0),
    .test_enable(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    read_data <= buffer_data[stage_stream];
  end

endmodule
