// Fetch register and the 8-entry crossing FIFO from fabric_clk to core_clk.
// A taken word waits in the fetch register and goes into the entry under the
// write pointer at the next fabric edge. The core side sees the Gray pointers
// through two-flop synchronizers and reads the head entry in place, so a word
// can be written into its input buffer as soon as the pointer shows it.
module infl_fetch_fifo (
  // fabric side
  input  logic fabric_clk,
  input  logic fabric_rst_n,
  input  logic fabric_fifo_run,
  input  logic fabric_accept,
  input  logic fetch_valid,
  output logic fetch_ready,
  input  logic [127:0] fetch_data,
  input  logic [1:0] fetch_stream,
  input  logic fetch_config,
  input  logic fetch_last,
  input  logic scan_en,

  // core side
  input  logic core_clk,
  input  logic core_fifo_run,
  output logic head_valid,
  output logic [131:0] head_word,
  input  logic head_pop
);

  localparam int WIDTH = 132;
  localparam int DEPTH = 8;

  logic ready;
  logic take;
  logic fetch_held;
  logic fetch_held_next;
  logic [WIDTH-1:0] fetch_word;
  logic fetch_clk;
  logic write_entry;
  logic [3:0] write_pointer;
  logic [3:0] write_pointer_next;
  logic [3:0] write_gray;
  logic [3:0] read_gray_sync;
  logic [3:0] read_pointer_sync;
  logic fabric_full;
  logic fabric_full_next;
  logic [DEPTH-1:0][WIDTH-1:0] entry;
  logic [DEPTH-1:0] entry_clk;
  logic [DEPTH-1:0] entry_enable;
  logic [3:0] read_pointer;
  logic [3:0] read_pointer_next;
  logic [3:0] read_gray_next;
  logic [3:0] read_gray;
  logic [3:0] write_gray_sync;
  logic core_reset;
  logic fabric_reset;

  assign fabric_reset = !fabric_fifo_run;
  assign core_reset = !core_fifo_run;

  // Fetch port, closed at once by the raw fabric reset
  assign fetch_ready = ready & fabric_rst_n;
  assign take = fetch_valid & fetch_ready;

  infl_clock_gate u_fetch_gate (
    .clk(fabric_clk),
    .enable(take),
    .reset(1'b0),
    .test_enable(scan_en),
    .gated_clk(fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    fetch_word <= {fetch_last, fetch_config, fetch_stream, fetch_data};
  end

  // Write side
  assign fabric_full = (write_pointer ^ read_pointer_sync) == 4'b1000;
  assign write_entry = fetch_held & !fabric_full;
  assign write_pointer_next = write_pointer + {3'b000, write_entry};
  assign fetch_held_next = take | (fetch_held & !write_entry);
  assign fabric_full_next = (write_pointer_next ^ read_pointer_sync) == 4'b1000;

  always_ff @(posedge fabric_clk) begin
    if (fabric_reset) begin
      fetch_held <= 1'b0;
      write_pointer <= 4'd0;
      write_gray <= 4'd0;
      ready <= 1'b0;
    end else begin
      fetch_held <= fetch_held_next;
      write_pointer <= write_pointer_next;
      write_gray <= write_pointer_next ^ {1'b0, write_pointer_next[3:1]};
      ready <= fabric_accept & (!fetch_held_next | !fabric_full_next);
    end
  end

  // Entries
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    assign entry_enable[i] = write_entry && write_pointer[2:0] == 3'(i);

    infl_clock_gate u_entry_gate (
      .clk(fabric_clk),
      .enable(entry_enable[i]),
      .reset(1'b0),
      .test_enable(scan_en),
      .gated_clk(entry_clk[i])
    );

    logic [WIDTH-1:0] value;

    always_ff @(posedge entry_clk[i]) begin
      value <= fetch_word;
    end

    assign entry[i] = value;
  end

  // Read pointer into the fabric domain
  for (genvar i = 0; i < 4; i++) begin : g_read_sync
    infl_sync u_sync (
      .clk(fabric_clk),
      .rst_n(fabric_fifo_run),
      .async_in(read_gray[i]),
      .sync_out(read_gray_sync[i])
    );
  end

  assign read_pointer_sync[3] = read_gray_sync[3];
  assign read_pointer_sync[2] = read_pointer_sync[3] ^ read_gray_sync[2];
  assign read_pointer_sync[1] = read_pointer_sync[2] ^ read_gray_sync[1];
  assign read_pointer_sync[0] = read_pointer_sync[1] ^ read_gray_sync[0];

  // Write pointer into the core domain
  for (genvar i = 0; i < 4; i++) begin : g_write_sync
    infl_sync u_sync (
      .clk(core_clk),
      .rst_n(core_fifo_run),
      .async_in(write_gray[i]),
      .sync_out(write_gray_sync[i])
    );
  end

  // Read side
  assign head_valid = core_fifo_run && read_gray != write_gray_sync;
  assign head_word = entry[read_pointer[2:0]];

  // Both next values are formed ahead of the pop, which decides last
  assign read_pointer_next = read_pointer + 4'd1;
  assign read_gray_next = read_pointer_next ^ {1'b0, read_pointer_next[3:1]};

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      read_pointer <= 4'd0;
      read_gray <= 4'd0;
    end else if (head_pop) begin
      read_pointer <= read_pointer_next;
      read_gray <= read_gray_next;
    end
  end

endmodule
