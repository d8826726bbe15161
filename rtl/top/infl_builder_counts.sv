// Per-length code counts of both codes, their canonical limits, and the rank pointers of the sort pass
//
// The first header pass adds code lengths into the counts. A 15-step walk then
// turns each count into the canonical position of the length's first code and
// records the code limits, and from them the completeness checks. In the second
// pass each symbol takes its length's pointer as its position in the sorted
// table, so afterwards every pointer holds the position just after its length.
module infl_builder_counts (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              clear,
  input  logic [3:0]        length,
  input  logic              add,
  input  logic [8:0]        add_litlen,
  input  logic [5:0]        add_distance,
  input  logic              advance,
  input  logic              advance_litlen,
  output logic [8:0]        litlen_pointer,
  output logic [4:0]        distance_pointer,

  input  logic              walk,
  input  logic              fixed,
  output logic              ready,
  output logic              litlen_complete,
  output logic              litlen_acceptable,
  output logic              distance_complete,
  output logic              distance_acceptable,

  output logic [10:1][10:0] litlen_limits,
  output logic [15:1][8:0]  litlen_ends,
  output logic [8:1][8:0]   distance_limits,
  output logic [15:1][5:0]  distance_ends
);

  logic        walking;
  logic [3:0]  step;
  logic [16:0] litlen_first;
  logic        litlen_over;
  logic [8:0]  litlen_total;
  logic        litlen_one_short;
  logic [16:0] distance_first;
  logic        distance_over;
  logic [5:0]  distance_total;
  logic        distance_one_short;
  logic [15:1][8:0] litlen_counts;
  logic [15:1][5:0] distance_counts;

  assign litlen_ends = litlen_counts;
  assign distance_ends = distance_counts;

  // One register pair at a time. The walk reads the next length's counts a
  // cycle ahead, so its adders start from registers.
  logic [3:0] read_index;
  logic [3:0] write_index;
  logic [8:0] litlen_count;
  logic [5:0] distance_count;
  logic [8:0] litlen_walk_count;
  logic [5:0] distance_walk_count;

  always_comb begin
    if (!walking) begin
      read_index = length == 4'd0 ? 4'd1 : length;
    end else if (step == 4'd15) begin
      read_index = 4'd15;
    end else begin
      read_index = step + 4'd1;
    end
  end

  assign write_index = walking ? step : read_index;
  assign litlen_count = litlen_counts[read_index];
  assign distance_count = distance_counts[read_index];
  assign litlen_pointer = litlen_count;
  assign distance_pointer = distance_count[4:0];

  // One step of the walk
  logic        walk_step;
  logic [17:0] litlen_limit;
  logic [8:0]  litlen_next_total;
  logic [17:0] distance_limit;
  logic [5:0]  distance_next_total;

  assign walk_step = walking && step != 4'd0;
  assign litlen_limit = {1'b0, litlen_first} + {9'd0, litlen_walk_count};
  assign litlen_next_total = litlen_total + litlen_walk_count;
  assign distance_limit = {1'b0, distance_first} + {12'd0, distance_walk_count};
  assign distance_next_total = distance_total + distance_walk_count;

  // Next value of the selected counts
  logic [8:0] litlen_next;
  logic [5:0] distance_next;

  always_comb begin
    if (clear) begin
      litlen_next = '0;
      distance_next = '0;
    end else if (walk_step) begin
      litlen_next = fixed ? litlen_next_total : litlen_total;
      distance_next = fixed ? distance_next_total : distance_total;
    end else if (add) begin
      litlen_next = litlen_count + add_litlen;
      distance_next = distance_count + add_distance;
    end else begin
      litlen_next = litlen_count + {8'd0, advance_litlen};
      distance_next = distance_count + {5'd0, !advance_litlen};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walking <= 1'b0;
      ready <= 1'b0;
      step <= 4'd1;
      litlen_first <= '0;
      litlen_over <= 1'b0;
      litlen_total <= '0;
      litlen_one_short <= 1'b0;
      distance_first <= '0;
      distance_over <= 1'b0;
      distance_total <= '0;
      distance_one_short <= 1'b0;
      litlen_walk_count <= '0;
      distance_walk_count <= '0;
    end else if (clear) begin
      walking <= 1'b0;
      ready <= 1'b0;
    end else if (walk) begin
      walking <= 1'b1;
      ready <= 1'b0;
      step <= 4'd0;
      litlen_first <= '0;
      litlen_over <= 1'b0;
      litlen_total <= '0;
      distance_first <= '0;
      distance_over <= 1'b0;
      distance_total <= '0;
    end else if (walking) begin
      litlen_walk_count <= litlen_count;
      distance_walk_count <= distance_count;
      if (walk_step) begin
        litlen_first <= {litlen_limit[15:0], 1'b0};
        litlen_over <= litlen_over || litlen_limit[17:16] != 2'd0;
        litlen_total <= litlen_next_total;
        distance_first <= {distance_limit[15:0], 1'b0};
        distance_over <= distance_over || distance_limit[17:16] != 2'd0;
        distance_total <= distance_next_total;
      end
      if (step == 4'd1) begin
        litlen_one_short <= litlen_walk_count == 9'd1;
        distance_one_short <= distance_walk_count == 6'd1;
      end
      step <= step + 4'd1;
      if (step == 4'd15) begin
        walking <= 1'b0;
        ready <= 1'b1;
        step <= 4'd1;
      end
    end
  end

  // Completeness: the limit of length 15 fills the code space exactly
  logic litlen_single;
  logic distance_single;

  assign litlen_complete = !litlen_over && litlen_first == 17'h10000;
  assign distance_complete = !distance_over && distance_first == 17'h10000;
  assign litlen_single = litlen_one_short && litlen_total == 9'd1;
  assign distance_single = distance_one_short && distance_total == 6'd1;
  assign litlen_acceptable = litlen_complete || litlen_single;
  assign distance_acceptable = distance_complete || distance_single || distance_total == 6'd0;

  // Counts, later the rank pointers
  for (genvar index = 1; index <= 15; index++) begin : g_length
    logic       count_clk;
    logic [8:0] litlen_value;
    logic [5:0] distance_value;

    infl_clock_gate u_count_gate (
      .clk(clk),
      .enable(clear || (write_index == 4'(index) && (walk_step || add || advance))),
      .reset(!rst_n),
      .test_enable(scan_en),
      .gated_clk(count_clk)
    );

    always_ff @(posedge count_clk) begin
      litlen_value <= litlen_next;
      distance_value <= distance_next;
    end

    assign litlen_counts[index] = litlen_value;
    assign distance_counts[index] = distance_value;
  end

  // Limits of the lengths the table decoders compare against
  for (genvar index = 1; index <= 10; index++) begin : g_litlen_limit
    logic           limit_clk;
    logic [index:0] limit_value;

    infl_clock_gate u_limit_gate (
      .clk(clk),
      .enable(walk_step && step == 4'(index)),
      .reset(!rst_n),
      .test_enable(scan_en),
      .gated_clk(limit_clk)
    );

    always_ff @(posedge limit_clk) begin
      limit_value <= litlen_limit[index:0];
    end

    assign litlen_limits[index] = 11'(limit_value);
  end

  for (genvar index = 1; index <= 8; index++) begin : g_distance_limit
    logic           limit_clk;
    logic [index:0] limit_value;

    infl_clock_gate u_limit_gate (
      .clk(clk),
      .enable(walk_step && step == 4'(index)),
      .reset(!rst_n),
      .test_enable(scan_en),
      .gated_clk(limit_clk)
    );

    always_ff @(posedge limit_clk) begin
      limit_value <= distance_limit[index:0];
    end

    assign distance_limits[index] = 9'(limit_value);
  end

endmodule
