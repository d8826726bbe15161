`timescale 1ns / 1ps

// Power-up reset bench of catalina_infl's control outputs
module reset_tb;

  // Minimum reset length (core and fabric cycles) and the edges the reset may take to act, from the
  // interface specification's Resets section
  int core_hold = 16;
  int fabric_hold = 8;
  localparam real CORE_PERIOD = 1.0;
  localparam real FABRIC_PERIOD = 1.25;
  localparam int CORE_ACT_EDGES = 12;
  localparam int FABRIC_ACT_EDGES = 3;
  int run_after = 200;

  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n;
  logic fabric_rst_n;

  logic fetch_ready;
  logic [3:0] token_valid;
  logic [2:0] token_count [4];
  logic [127:0] token_data [4];
  logic [19:0] scan_out;

  catalina_infl dut (
    .core_clk(core_clk),
    .fabric_clk(fabric_clk),
    .core_rst_n(core_rst_n),
    .fabric_rst_n(fabric_rst_n),
    .fetch_valid(1'b0),
    .fetch_ready(fetch_ready),
    .fetch_data(128'd0),
    .fetch_stream(2'd0),
    .fetch_config(1'b0),
    .fetch_last(1'b0),
    .tok0_valid(token_valid[0]),
    .tok0_count(token_count[0]),
    .tok0_data(token_data[0]),
    .tok0_credit(1'b0),
    .tok1_valid(token_valid[1]),
    .tok1_count(token_count[1]),
    .tok1_data(token_data[1]),
    .tok1_credit(1'b0),
    .tok2_valid(token_valid[2]),
    .tok2_count(token_count[2]),
    .tok2_data(token_data[2]),
    .tok2_credit(1'b0),
    .tok3_valid(token_valid[3]),
    .tok3_count(token_count[3]),
    .tok3_data(token_data[3]),
    .tok3_credit(1'b0),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(20'd0),
    .scan_out(scan_out)
  );

  // Edge counts from the assertion of both resets
  int core_edges = 0;
  int fabric_edges = 0;
  int release_edge = -1;
  int ready_edge = -1;
  bit asserted = 0;

  // Per output: unknown edges seen in the checked window, the first of them, and the edge from which it stays known
  localparam int OUTPUTS = 9;
  string names [OUTPUTS] = '{"fetch_ready", "tok0_valid", "tok0_count", "tok1_valid", "tok1_count",
                             "tok2_valid", "tok2_count", "tok3_valid", "tok3_count"};
  int unknown [OUTPUTS];
  int first_unknown [OUTPUTS];
  int known_from [OUTPUTS];
  int data_unknown = 0;
  int fabric_unknown = 0;
  int fabric_first_unknown = 0;

  function automatic logic [2:0] output_value(int index);
    case (index)
      0: return {2'b00, fetch_ready};
      1: return {2'b00, token_valid[0]};
      2: return token_count[0];
      3: return {2'b00, token_valid[1]};
      4: return token_count[1];
      5: return {2'b00, token_valid[2]};
      6: return token_count[2];
      7: return {2'b00, token_valid[3]};
      default: return token_count[3];
    endcase
  endfunction

  // Just before each core edge, numbered from the assertion
  task automatic check_core();
    int edge_number = core_edges + 1;
    for (int index = 0; index < OUTPUTS; index++) begin
      logic [2:0] value;
      value = output_value(index);
      if (^value === 1'bx) begin
        known_from[index] = -1;
        if (edge_number > CORE_ACT_EDGES) begin
          if (unknown[index] == 0) first_unknown[index] = edge_number;
          unknown[index]++;
        end
      end else if (known_from[index] < 0) begin
        known_from[index] = edge_number;
      end
    end
    if (edge_number > CORE_ACT_EDGES) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (^token_data[lane] === 1'bx) data_unknown++;
      end
    end
    if (release_edge >= 0 && ready_edge < 0 && fetch_ready === 1'b1) ready_edge = edge_number - release_edge;
  endtask

  // Just before each fabric edge
  task automatic check_fabric();
    int edge_number = fabric_edges + 1;
    if (edge_number > FABRIC_ACT_EDGES && ^fetch_ready === 1'bx) begin
      if (fabric_unknown == 0) fabric_first_unknown = edge_number;
      fabric_unknown++;
    end
  endtask

  // Clocks: edges of the two never coincide
  initial begin
    #0.5;
    forever begin
      if (asserted) check_core();
      core_clk = 1'b1;
      if (asserted) core_edges++;
      #(CORE_PERIOD / 2) core_clk = 1'b0;
      #(CORE_PERIOD / 2);
    end
  end

  initial begin
    #0.3;
    forever begin
      if (asserted) check_fabric();
      fabric_clk = 1'b1;
      if (asserted) fabric_edges++;
      #(FABRIC_PERIOD / 2) fabric_clk = 1'b0;
      #(FABRIC_PERIOD / 2);
    end
  end

  initial begin
    void'($value$plusargs("core_hold=%d", core_hold));
    void'($value$plusargs("fabric_hold=%d", fabric_hold));
    void'($value$plusargs("run_after=%d", run_after));
    for (int index = 0; index < OUTPUTS; index++) begin
      unknown[index] = 0;
      first_unknown[index] = 0;
      known_from[index] = -1;
    end

    // Power-up: both resets unknown, then asserted together before the first edge
    core_rst_n = 1'bx;
    fabric_rst_n = 1'bx;
    #0.1;
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    asserted = 1;

    // Exactly the minimum length in time, which ends between clock edges here
    #(core_hold * CORE_PERIOD > fabric_hold * FABRIC_PERIOD ? core_hold * CORE_PERIOD : fabric_hold * FABRIC_PERIOD);
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    release_edge = core_edges;
    $display("RESET held for %0d core and %0d fabric edges, %.2f ns", release_edge, fabric_edges, $realtime - 0.1);

    repeat (run_after) @(posedge core_clk);
    #0.1;
    for (int index = 0; index < OUTPUTS; index++) begin
      $display("OUTPUT %s unknown=%0d first=%0d known_from=%0d", names[index], unknown[index], first_unknown[index],
               known_from[index]);
    end
    $display("FABRIC fetch_ready unknown=%0d first=%0d", fabric_unknown, fabric_first_unknown);
    $display("DATA unknown=%0d", data_unknown);
    $display("READY after_release=%0d", ready_edge);
    $display("CHECKED core_edges=%0d from=%0d fabric_from=%0d", core_edges, CORE_ACT_EDGES + 1,
             FABRIC_ACT_EDGES + 1);
    $finish;
  end

endmodule
