// Reset synchronization and the release handshake of the crossing FIFO.
// Both resets are synchronized into both clock domains. Each side of the FIFO
// runs only after it has seen both resets end and the other side has seen the
// same, and a core reset enters the core domain only once the fabric side has
// dropped its ready register and acknowledged.
module infl_reset_control (
  input  logic core_clk,
  input  logic fabric_clk,
  input  logic core_rst_n,
  input  logic fabric_rst_n,
  output logic core_reset_n,
  output logic core_fabric_rst_n,
  output logic core_fifo_run,
  output logic fabric_accept,
  output logic fabric_fifo_run
);

  logic core_request_n;
  logic core_request_level_n;
  logic core_fabric_n;
  logic fabric_core_n;
  logic fabric_fabric_n;
  logic core_clear;
  logic fabric_clear;
  logic fabric_seen;
  logic core_seen;
  logic acknowledge;
  logic acknowledge_sync;
  logic acknowledge_rst_n;

  // Synchronizers, one per reset and domain
  infl_reset_sync u_core_core (
    .clk(core_clk),
    .raw_rst_n(core_rst_n),
    .sync_rst_n(core_request_n)
  );

  // The core domain takes both resets as data, so its copies assert on a clock edge too. The fabric
  // side clears its write pointer two fabric edges after its reset, and that change needs two more core
  // edges to cross, so the core side stops reading before it sees the jump.
  infl_sync u_core_request (
    .clk(core_clk),
    .rst_n(1'b1),
    .async_in(core_rst_n),
    .sync_out(core_request_level_n)
  );

  infl_sync u_core_fabric (
    .clk(core_clk),
    .rst_n(1'b1),
    .async_in(fabric_rst_n),
    .sync_out(core_fabric_n)
  );

  infl_reset_sync u_fabric_core (
    .clk(fabric_clk),
    .raw_rst_n(core_rst_n),
    .sync_rst_n(fabric_core_n)
  );

  infl_reset_sync u_fabric_fabric (
    .clk(fabric_clk),
    .raw_rst_n(fabric_rst_n),
    .sync_rst_n(fabric_fabric_n)
  );

  assign core_clear = core_request_level_n & core_fabric_n;
  assign fabric_clear = fabric_core_n & fabric_fabric_n;
  assign core_fabric_rst_n = core_fabric_n;
  assign fabric_accept = fabric_clear;

  // Release handshake
  infl_sync u_fabric_seen (
    .clk(core_clk),
    .rst_n(core_clear),
    .async_in(fabric_clear),
    .sync_out(fabric_seen)
  );

  infl_sync u_core_seen (
    .clk(fabric_clk),
    .rst_n(fabric_clear),
    .async_in(core_clear),
    .sync_out(core_seen)
  );

  assign core_fifo_run = fabric_seen;
  assign fabric_fifo_run = core_seen;

  // Core reset acknowledge
  always_ff @(posedge fabric_clk) begin
    acknowledge <= !fabric_core_n;
  end

  // The synchronizer is held clear while no core reset is requested, so an
  // acknowledge left over from the previous reset is never taken for a new one.
  assign acknowledge_rst_n = !core_request_n;

  infl_sync u_acknowledge (
    .clk(core_clk),
    .rst_n(acknowledge_rst_n),
    .async_in(acknowledge),
    .sync_out(acknowledge_sync)
  );

  // Internal core reset
  always_ff @(posedge core_clk) begin
    if (core_request_n) begin
      core_reset_n <= 1'b1;
    end else if (acknowledge_sync || !core_fabric_n) begin
      core_reset_n <= 1'b0;
    end
  end

endmodule
