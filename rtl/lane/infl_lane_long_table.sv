// Long-code registers written from the fill bus
module infl_lane_long_table (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic scan_en,
  input  logic write,
  input  logic [7:0] address,
  input  logic [32:0] data,
  output logic [4:0][14:0] litlen_first_code,
  output logic [4:0][8:0] litlen_code_count,
  output logic [4:0][8:0] litlen_list_position,
  output logic [6:0][14:0] distance_first_code,
  output logic [6:0][4:0] distance_code_count,
  output logic [6:0][4:0] distance_list_position,
  output logic [29:0][4:0] distance_symbol_list
);

  logic gated_clk;

  infl_clock_gate u_gate (
    .clk(core_clk),
    .enable(write),
    .reset(!core_rst_n),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    for (int l = 0; l < 5; l++) begin
      if (write && address == 8'(l)) begin
        litlen_first_code[l] <= data[14:0];
        litlen_code_count[l] <= data[23:15];
        litlen_list_position[l] <= data[32:24];
      end
    end
    for (int l = 0; l < 7; l++) begin
      if (write && address == 8'(8 + l)) begin
        distance_first_code[l] <= data[14:0];
        distance_code_count[l] <= data[19:15];
        distance_list_position[l] <= data[24:20];
      end
    end
    for (int p = 0; p < 30; p++) begin
      if (write && address == 8'(32 + p)) begin
        distance_symbol_list[p] <= data[4:0];
      end
    end
  end

endmodule
