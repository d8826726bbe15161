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

  // Writes land a cycle late, from registers, so that the rank arithmetic of
  // the sort pass does not run into the decoder and the read multiplexer. The
  // table is written only in the sort pass and read only after it, and the
  // fill's first read comes at least two cycles after the last write, so one
  // decoder serves both, steered by the delayed write.
  logic                    write_delayed;
  logic [RANK_WIDTH-1:0]   write_rank_delayed;
  logic [SYMBOL_WIDTH-1:0] write_symbol_delayed;
  logic [RANK_WIDTH-1:0]   rank;
  logic [ENTRIES-1:0]      selected;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_delayed <= 1'b0;
    end else begin
      write_delayed <= write && sorting;
    end
  end

  always_ff @(posedge clk) begin
    write_rank_delayed <= write_rank;
    write_symbol_delayed <= write_symbol;
  end

  assign rank = write_delayed ? write_rank_delayed : read_rank;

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
      .enable(write_delayed && selected[index]),
      .reset(!rst_n),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= write_symbol_delayed;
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
