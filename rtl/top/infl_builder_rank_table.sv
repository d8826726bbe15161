// Symbols in canonical order: written by rank during the sort pass, read by rank during the fill
module infl_builder_rank_table #(
  parameter int ENTRIES = 286,
  parameter int RANK_WIDTH = 9,
  parameter int SYMBOL_WIDTH = 9
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    sorting,
  input  logic                    write,
  input  logic [RANK_WIDTH-1:0]   write_rank,
  input  logic [SYMBOL_WIDTH-1:0] write_symbol,

  input  logic [RANK_WIDTH-1:0]   read_rank,
  output logic [SYMBOL_WIDTH-1:0] read_symbol
);

  // The table is written only in the sort pass and read only after it, so one
  // decoder serves both, steered by the pass rather than by the write itself.
  logic [RANK_WIDTH-1:0] rank;
  logic [ENTRIES-1:0]    selected;

  assign rank = sorting ? write_rank : read_rank;

  always_comb begin
    for (int index = 0; index < ENTRIES; index++) begin
      selected[index] = rank == RANK_WIDTH'(index);
    end
  end

  // Entries
  logic [ENTRIES-1:0][SYMBOL_WIDTH-1:0] symbols;

  for (genvar index = 0; index < ENTRIES; index++) begin : g_entry
    logic                    entry_clk;
    logic [SYMBOL_WIDTH-1:0] value;

    infl_clock_gate u_entry_gate (
      .clk(clk),
      .enable(write && selected[index]),
      .reset(!rst_n),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= write_symbol;
    end

    assign symbols[index] = value;
  end

  // Ranks past the table read as zero
  always_comb begin
    read_symbol = '0;
    for (int index = 0; index < ENTRIES; index++) begin
      if (selected[index]) begin
        read_symbol = read_symbol | symbols[index];
      end
    end
  end

endmodule
