// Candidate offsets for long-code register 16
//
// We count the literal/length entries by total length as they go out on the
// fill bus, literals and pairs in one set of bins and length symbols in
// another, because a length's total only becomes known once distance entry 0
// has given the shortest distance code. After the last entry a scan over the
// totals finds the two most frequent ones, and six steps then build the
// offset list from them. The register waits for a free fill cycle.
module infl_builder_offsets
  import infl_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        start,
  input  logic        litlen_valid,
  input  logic [7:0]  litlen_address,
  input  logic [1:0]  litlen_type,
  input  logic [8:0]  litlen_symbol,
  input  logic [3:0]  litlen_single_total,
  input  logic [3:0]  litlen_pair_total,
  input  logic        distance_valid,
  input  logic [7:0]  distance_address,
  input  logic [1:0]  distance_type,
  input  logic [4:0]  distance_single_total,

  input  logic        take,
  output logic        item_valid,
  output logic [29:0] item_data,
  output logic        done
);

  // A literal or pair entry totals at most 8 bits and a length entry at most
  // 13, so the scan can stop at the last length bin.
  localparam int LITERAL_BINS = 8;
  localparam int LENGTH_BINS = 13;
  localparam logic [6:0] MAX_OFFSET = 7'd56;

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_COUNT,
    PHASE_SCAN,
    PHASE_LIST,
    PHASE_WRITE
  } phase_t;

  phase_t phase;

  // Entry stage
  logic       counted_valid;
  logic       counted_length;
  logic [3:0] counted_total;
  logic       counted_last;
  logic       entry_counts;
  logic       entry_length;
  logic [3:0] entry_total;

  always_comb begin
    entry_counts = 1'b0;
    entry_length = 1'b0;
    entry_total = litlen_single_total;
    if (litlen_type == ENTRY_SINGLE) begin
      entry_counts = 1'b1;
      entry_length = litlen_symbol > 9'd256;
    end else if (litlen_type == ENTRY_PAIR) begin
      entry_counts = 1'b1;
      entry_total = litlen_pair_total;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counted_valid <= 1'b0;
      counted_last <= 1'b0;
    end else begin
      counted_valid <= litlen_valid && entry_counts;
      counted_last <= litlen_valid && litlen_address == 8'd255;
    end
  end

  always_ff @(posedge clk) begin
    counted_length <= entry_length;
    counted_total <= entry_total;
  end

  // Bins by total length. The bins share one adder and one read port: while
  // counting, the port reads the entry's bin and the other set reads zero, and
  // while scanning it reads literal bin t and length bin t - D.
  logic [LITERAL_BINS:1][8:0] literal_bins;
  logic [LENGTH_BINS:1][8:0]  length_bins;
  logic [5:0]                 literal_index;
  logic [5:0]                 length_index;
  logic [8:0]                 literal_count;
  logic [8:0]                 length_count;
  logic [8:0]                 sum;
  logic [8:0]                 bin_next;
  logic                       counting;
  logic                       clear;

  // Scan state
  logic [5:0] total;
  logic [5:0] length_total;
  logic [4:0] distance_total;

  assign counting = phase == PHASE_COUNT;
  assign clear = !rst_n || start;
  assign length_total = total - {1'b0, distance_total};

  always_comb begin
    if (counting) begin
      literal_index = counted_length ? 6'd0 : {2'd0, counted_total};
      length_index = counted_length ? {2'd0, counted_total} : 6'd0;
    end else begin
      literal_index = total;
      length_index = length_total;
    end
    literal_count = '0;
    length_count = '0;
    for (int bin = 1; bin <= LITERAL_BINS; bin++) begin
      if (literal_index == 6'(bin)) begin
        literal_count = literal_bins[bin];
      end
    end
    for (int bin = 1; bin <= LENGTH_BINS; bin++) begin
      if (length_index == 6'(bin)) begin
        length_count = length_bins[bin];
      end
    end
  end

  // Both sets of bins together hold at most 256 entries.
  assign sum = literal_count + length_count + {8'd0, counting};
  assign bin_next = clear ? 9'd0 : sum;

  for (genvar bin = 1; bin <= LITERAL_BINS; bin++) begin : g_literal_bin
    logic       bin_clk;
    logic [8:0] value;

    infl_clock_gate u_bin_gate (
      .clk(clk),
      .enable(start || (counting && counted_valid && literal_index == 6'(bin))),
      .reset(!rst_n),
      .test_enable(scan_en),
      .gated_clk(bin_clk)
    );

    always_ff @(posedge bin_clk) begin
      value <= bin_next;
    end

    assign literal_bins[bin] = value;
  end

  for (genvar bin = 1; bin <= LENGTH_BINS; bin++) begin : g_length_bin
    logic       bin_clk;
    logic [8:0] value;

    infl_clock_gate u_bin_gate (
      .clk(clk),
      .enable(start || (counting && counted_valid && length_index == 6'(bin))),
      .reset(!rst_n),
      .test_enable(scan_en),
      .gated_clk(bin_clk)
    );

    always_ff @(posedge bin_clk) begin
      value <= bin_next;
    end

    assign length_bins[bin] = value;
  end

  // Shortest distance code
  logic entries_done;
  logic distance_known;

  always_ff @(posedge clk) begin
    if (clear) begin
      entries_done <= 1'b0;
      distance_known <= 1'b0;
    end else begin
      if (counted_last) begin
        entries_done <= 1'b1;
      end
      if (distance_valid && distance_address == 8'd0) begin
        distance_known <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (distance_valid && distance_address == 8'd0) begin
      distance_total <= distance_type == ENTRY_SINGLE ? distance_single_total : 5'd0;
    end
  end

  // Two most frequent totals
  logic [8:0] first_hits;
  logic [5:0] first_total;
  logic [8:0] second_hits;
  logic [5:0] second_total;
  logic       second_valid;

  assign second_valid = second_hits != 9'd0;

  // Offset list: T1, 2 T1, T2, 3 T1, T1 + T2, 2 T2, each term from one adder
  logic [2:0]      term_step;
  logic [5:0]      term_left;
  logic [6:0]      term_right;
  logic [6:0]      term;
  logic            term_valid;
  logic            term_repeated;
  logic            term_taken;
  logic [4:0][5:0] offsets;
  logic [2:0]      offset_count;

  always_comb begin
    term_left = first_total;
    term_right = '0;
    term_valid = first_hits != 9'd0;
    case (term_step)
      3'd0: begin
        term_right = '0;
      end
      3'd1: begin
        term_right = {1'b0, first_total};
      end
      3'd2: begin
        term_left = '0;
        term_right = {1'b0, second_total};
        term_valid = second_valid;
      end
      3'd3: begin
        term_right = {first_total, 1'b0};
      end
      3'd4: begin
        term_right = {1'b0, second_total};
        term_valid = second_valid;
      end
      default: begin
        term_left = second_total;
        term_right = {1'b0, second_total};
        term_valid = second_valid;
      end
    endcase
  end

  assign term = {1'b0, term_left} + term_right;

  // A term is never zero, so an empty slot never matches it.
  always_comb begin
    term_repeated = 1'b0;
    for (int slot = 0; slot < 5; slot++) begin
      if ({1'b0, offsets[slot]} == term) begin
        term_repeated = 1'b1;
      end
    end
  end

  assign term_taken = term_valid && term <= MAX_OFFSET && !term_repeated && offset_count != 3'd5;

  // Sequencing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
      term_step <= '0;
      offset_count <= '0;
    end else begin
      case (phase)
        PHASE_IDLE: begin
          if (start) begin
            phase <= PHASE_COUNT;
          end
        end
        PHASE_COUNT: begin
          if (entries_done && distance_known) begin
            phase <= PHASE_SCAN;
          end
        end
        PHASE_SCAN: begin
          term_step <= '0;
          offset_count <= '0;
          if (length_total == 6'(LENGTH_BINS)) begin
            phase <= PHASE_LIST;
          end
        end
        PHASE_LIST: begin
          term_step <= term_step + 3'd1;
          if (term_taken) begin
            offset_count <= offset_count + 3'd1;
          end
          if (term_step == 3'd5) begin
            phase <= PHASE_WRITE;
          end
        end
        PHASE_WRITE: begin
          if (take) begin
            phase <= PHASE_IDLE;
          end
        end
        default: begin
          phase <= PHASE_IDLE;
        end
      endcase
    end
  end

  // Scan and list data
  always_ff @(posedge clk) begin
    if (counting) begin
      total <= 6'd1;
      first_hits <= '0;
      first_total <= '0;
      second_hits <= '0;
      second_total <= '0;
    end else if (phase == PHASE_SCAN) begin
      total <= total + 6'd1;
      if (sum > first_hits) begin
        first_hits <= sum;
        first_total <= total;
        second_hits <= first_hits;
        second_total <= first_total;
      end else if (sum > second_hits) begin
        second_hits <= sum;
        second_total <= total;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (phase == PHASE_SCAN) begin
      offsets <= '0;
    end else if (phase == PHASE_LIST && term_taken) begin
      offsets[offset_count] <= term[5:0];
    end
  end

  assign item_valid = phase == PHASE_WRITE;
  assign item_data = offsets;
  assign done = phase == PHASE_IDLE;

endmodule
