// Symbols in canonical order: written by rank during the sort pass, read by rank during the fill
module infl_builder_rank_table #(
  parameter int ENTRIES = 286,
  parameter int RANK_WIDTH = 9,
  parameter int SYMBOL_WIDTH = 9,
  // Entries in each group (a divisor of ENTRIES), or 0 for one group
  parameter int GROUP_SIZE = 0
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
  // The entries sit in groups of GROUP_SIZE, each a module that synthesis keeps whole (the top's
  // SYNTH_KEEP_MODULES), so that the read multiplexer is an OR over the groups of each group's own
  // OR. Flattened, the OR tree of each bit paired entries at random, a different pairing for every
  // bit, and the placer spread each entry's registers over the whole table. With GROUP_SIZE = 0 the
  // table is one group.
  localparam int GROUPS = GROUP_SIZE == 0 ? 1 : ENTRIES / GROUP_SIZE;
  localparam int PER_GROUP = GROUP_SIZE == 0 ? ENTRIES : GROUP_SIZE;

  if (GROUP_SIZE != 0 && ENTRIES % GROUP_SIZE != 0) begin : g_bad_group_size
    $error("infl_builder_rank_table: ENTRIES must be a multiple of GROUP_SIZE");
  end

  logic [GROUPS-1:0][SYMBOL_WIDTH-1:0] group_symbols;

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    infl_builder_rank_group #(
      .ENTRIES(PER_GROUP),
      .SYMBOL_WIDTH(SYMBOL_WIDTH)
    ) u_group (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .write(write_delayed),
      .write_symbol(write_symbol_delayed),
      .selected(selected[group * PER_GROUP +: PER_GROUP]),
      .read_symbol(group_symbols[group])
    );
  end

  // Ranks past the table read as zero
  always_comb begin
    read_symbol = '0;
    for (int group = 0; group < GROUPS; group++) begin
      read_symbol = read_symbol | group_symbols[group];
    end
  end

endmodule

// One group of rank table entries: each entry is written through its own clock gate when it is
// selected during a write, and the group reads as the OR of its selected entries.
module infl_builder_rank_group #(
  parameter int ENTRIES = 13,
  parameter int SYMBOL_WIDTH = 9
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    write,
  input  logic [SYMBOL_WIDTH-1:0] write_symbol,
  input  logic [ENTRIES-1:0]      selected,
  output logic [SYMBOL_WIDTH-1:0] read_symbol
);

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

  always_comb begin
    read_symbol = '0;
    for (int index = 0; index < ENTRIES; index++) begin
      if (selected[index]) begin
        read_symbol = read_symbol | symbols[index];
      end
    end
  end

endmodule
