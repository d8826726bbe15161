// Table copies: one literal/length copy per candidate and two distance copies
module infl_lane_tables
  import infl_pkg::*;
(
  input  logic core_clk,
  input  logic fill_write,
  input  logic [1:0] fill_table,
  input  logic [7:0] fill_address,
  input  logic [63:0] fill_data,
  input  logic read,
  input  logic [CANDIDATES-1:0][7:0] litlen_address,
  output logic [CANDIDATES-1:0][63:0] litlen_entry,
  input  logic [1:0][7:0] distance_address,
  output logic [1:0][31:0] distance_entry
);

  logic litlen_write;
  logic distance_write;

  assign litlen_write = fill_write && fill_table == TABLE_LITLEN;
  assign distance_write = fill_write && fill_table == TABLE_DISTANCE;

  // Fills come only while no block runs, so they take the port outright
  for (genvar k = 0; k < CANDIDATES; k++) begin : g_litlen
    infl_sram_256x64 u_copy (
      .clk(core_clk),
      .enable(read || litlen_write),
      .write(litlen_write),
      .address(litlen_write ? fill_address : litlen_address[k]),
      .write_data(fill_data),
      .read_data(litlen_entry[k])
    );
  end

  for (genvar n = 0; n < 2; n++) begin : g_distance
    infl_sram_256x32 u_copy (
      .clk(core_clk),
      .enable(read || distance_write),
      .write(distance_write),
      .address(distance_write ? fill_address : distance_address[n]),
      .write_data(fill_data[31:0]),
      .read_data(distance_entry[n])
    );
  end

endmodule
