// Literal/length table images, one 8-bit index after another
//
// A decode step turns the index into a plan: the canonical code under its
// bit-reversed prefix (a short code, up to four 9- or 10-bit completions, or
// nothing), found by comparing the prefixes with the per-length limits. The
// plan then issues one rank-table read per cycle: the short symbol and the
// second code after it, or each completion's symbol, then the long-code list
// entries that live in this index. Each symbol is registered and placed in the
// entry a cycle later, so a plain entry still costs one cycle.
module infl_builder_litlen
  import infl_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              start,
  input  logic              fixed,
  input  logic              complete,
  input  logic [10:1][10:0] limits,
  input  logic [15:1][8:0]  ends,

  output logic [8:0]        read_rank,
  input  logic [8:0]        read_symbol,

  output logic              entry_valid,
  output logic [7:0]        entry_address,
  output logic [63:0]       entry_data,
  output logic              done
);

  typedef enum logic [1:0] {
    CLASS_SHORT,
    CLASS_OVERFLOW,
    CLASS_INVALID
  } class_t;

  typedef enum logic [2:0] {
    STEP_FIRST,
    STEP_SECOND,
    STEP_SLOT,
    STEP_LONG,
    STEP_LONG_HIGH
  } step_t;

  typedef enum logic [1:0] {
    UNIT_NINE,
    UNIT_TEN,
    UNIT_LONG,
    UNIT_INVALID
  } unit_t;

  // First code and first rank of each length. Ranks wrap at 512, so only the
  // low 9 bits of a first code are kept.
  logic [10:1][8:0] first_code;
  logic [10:1][8:0] first_rank;

  always_comb begin
    first_code[1] = '0;
    first_rank[1] = '0;
    for (int length = 2; length <= 10; length++) begin
      logic [10:0] limit_below;
      limit_below = limits[length - 1];
      first_code[length] = 9'({limit_below, 1'b0});
      first_rank[length] = ends[length - 1];
    end
  end

  // Symbols of a fixed block, from their canonical rank
  logic [8:0] symbol;

  always_comb begin
    if (!fixed) begin
      symbol = read_symbol;
    end else if (read_rank < 9'd24) begin
      symbol = read_rank + 9'd256;
    end else if (read_rank < 9'd168) begin
      symbol = read_rank - 9'd24;
    end else if (read_rank < 9'd176) begin
      symbol = read_rank + 9'd112;
    end else begin
      symbol = read_rank - 9'd32;
    end
  end

  // Index counter and the plan decoded one index ahead
  logic       running;
  logic [7:0] address;
  logic       busy;
  logic       finish;
  logic       ahead_valid;
  logic       load;
  logic       decode;

  assign load = ahead_valid && (!busy || finish);
  assign decode = running && (!ahead_valid || load);

  // Plan of the next index
  logic [7:0]       reversed;
  logic             short_hit;
  logic [3:0]       short_length;
  logic [1:0]       nine_hit;
  logic [3:0]       ten_hit;
  logic [3:0][1:0]  unit_kind;
  logic [3:0][1:0]  unit_code;
  logic [2:0]       code_count;
  class_t           plan_class;

  always_comb begin
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      reversed[bit_index] = address[7 - bit_index];
    end
  end

  always_comb begin
    short_hit = 1'b0;
    short_length = '0;
    for (int length = 8; length >= 1; length--) begin
      if ({3'd0, reversed >> (8 - length)} < limits[length]) begin
        short_hit = 1'b1;
        short_length = 4'(length);
      end
    end
  end

  always_comb begin
    logic [2:0] codes;
    for (int half = 0; half < 2; half++) begin
      nine_hit[half] = {2'd0, reversed, 1'(half)} < limits[9];
    end
    for (int unit = 0; unit < 4; unit++) begin
      ten_hit[unit] = {1'b0, reversed, 2'(unit)} < limits[10];
    end
    codes = '0;
    for (int unit = 0; unit < 4; unit++) begin
      if (nine_hit[unit / 2]) begin
        unit_kind[unit] = UNIT_NINE;
      end else if (ten_hit[unit]) begin
        unit_kind[unit] = UNIT_TEN;
      end else if (complete) begin
        unit_kind[unit] = UNIT_LONG;
      end else begin
        unit_kind[unit] = UNIT_INVALID;
      end
      // Units are in code order, and a 9-bit code covers an even unit and the next.
      if (unit_kind[unit] == UNIT_NINE && unit % 2 == 1) begin
        unit_code[unit] = 2'(codes - 3'd1);
      end else begin
        unit_code[unit] = codes[1:0];
      end
      if (unit_kind[unit] == UNIT_TEN || (unit_kind[unit] == UNIT_NINE && unit % 2 == 0)) begin
        codes = codes + 3'd1;
      end
    end
    code_count = codes;
  end

  always_comb begin
    if (short_hit) begin
      plan_class = CLASS_SHORT;
    end else if (complete) begin
      plan_class = CLASS_OVERFLOW;
    end else begin
      plan_class = CLASS_INVALID;
    end
  end

  // Ahead registers
  class_t          ahead_class;
  logic [7:0]      ahead_index;
  logic [3:0]      ahead_length;
  logic            ahead_nine;
  logic [3:0][1:0] ahead_unit_kind;
  logic [3:0][1:0] ahead_unit_code;
  logic [2:0]      ahead_code_count;
  logic            ahead_clk;

  infl_clock_gate u_ahead_gate (
    .clk(clk),
    .enable(decode),
    .reset(!rst_n),
    .test_enable(scan_en),
    .gated_clk(ahead_clk)
  );

  always_ff @(posedge ahead_clk) begin
    ahead_class <= plan_class;
    ahead_index <= address;
    ahead_length <= short_length;
    ahead_nine <= nine_hit[0];
    ahead_unit_kind <= unit_kind;
    ahead_unit_code <= unit_code;
    ahead_code_count <= code_count;
  end

  // Rank of the plan's first code: the short code, or the first completion
  logic [7:0] ahead_reversed;
  logic [3:0] rank_length;
  logic [8:0] rank_code;
  logic [8:0] first_read_rank;

  always_comb begin
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      ahead_reversed[bit_index] = ahead_index[7 - bit_index];
    end
    if (ahead_class == CLASS_SHORT) begin
      rank_length = ahead_length;
      rank_code = {1'b0, ahead_reversed >> (4'd8 - ahead_length)};
    end else if (ahead_nine) begin
      rank_length = 4'd9;
      rank_code = {ahead_reversed, 1'b0};
    end else begin
      rank_length = 4'd10;
      rank_code = {ahead_reversed[6:0], 2'd0};
    end
    if (rank_length == 4'd0) begin
      rank_length = 4'd1;
    end
  end

  assign first_read_rank = rank_code - first_code[rank_length] + first_rank[rank_length];

  // Plan registers
  step_t           step;
  class_t          entry_class;
  logic [7:0]      entry_index;
  logic [3:0]      entry_length;
  logic [3:0][1:0] entry_unit_kind;
  logic [3:0][1:0] entry_unit_code;
  logic [2:0]      entry_code_count;
  logic            entry_second_hit;
  logic [2:0]      entry_second_length;
  logic [1:0]      slot;

  // Long-code list positions held by this index. The list length stays fixed
  // for the whole fill, so it is taken once at the start.
  logic [8:0] long_count;
  logic       long_needed;
  logic       long_high_needed;
  logic [8:0] long_rank;
  logic [8:0] long_high_rank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      long_count <= '0;
    end else if (start) begin
      long_count <= ends[15] - ends[10];
    end
  end

  assign long_needed = {1'b0, entry_index} < long_count;
  assign long_high_needed = entry_index[2:0] == 3'd0 && {4'b1000, entry_index[7:3]} < long_count;
  assign long_rank = ends[10] + {1'b0, entry_index};
  assign long_high_rank = ends[10] + {4'b1000, entry_index[7:3]};

  // Second code, from the bits after the first code. Its length is found while
  // the plan waits in the ahead registers, and its rank once the plan is loaded.
  logic [7:0] rest_ahead;
  logic       second_hit;
  logic [2:0] second_found;

  assign rest_ahead = ahead_reversed << ahead_length;

  always_comb begin
    second_hit = 1'b0;
    second_found = '0;
    for (int length = 7; length >= 1; length--) begin
      if (length + int'(ahead_length) <= 8 && {3'd0, rest_ahead >> (8 - length)} < limits[length]) begin
        second_hit = 1'b1;
        second_found = 3'(length);
      end
    end
  end

  logic [7:0] entry_reversed;
  logic [7:0] rest;
  logic [8:0] second_rank;

  always_comb begin
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      entry_reversed[bit_index] = entry_index[7 - bit_index];
    end
  end

  assign rest = entry_reversed << entry_length;
  assign second_rank = {1'b0, rest >> (4'd8 - {1'b0, entry_second_length})}
                     - first_code[{1'b0, entry_second_length}]
                     + first_rank[{1'b0, entry_second_length}];

  // Reads of the current plan, one per cycle. The second code is read whenever
  // it fits, and only becomes a pair if both symbols turn out to be literals.
  step_t      step_next;
  logic [8:0] rank_next;
  logic [1:0] slot_next;

  always_comb begin
    logic tail;
    step_next = step;
    rank_next = read_rank;
    slot_next = slot;
    finish = 1'b0;
    tail = 1'b0;
    case (step)
      STEP_FIRST: begin
        if (entry_class == CLASS_SHORT && entry_second_hit) begin
          step_next = STEP_SECOND;
          rank_next = second_rank;
        end else if (entry_class == CLASS_OVERFLOW && entry_code_count > 3'd1) begin
          step_next = STEP_SLOT;
          slot_next = 2'd1;
          rank_next = read_rank + 9'd1;
        end else begin
          tail = 1'b1;
        end
      end
      STEP_SLOT: begin
        if ({1'b0, slot} + 3'd1 < entry_code_count) begin
          slot_next = slot + 2'd1;
          rank_next = read_rank + 9'd1;
        end else begin
          tail = 1'b1;
        end
      end
      STEP_LONG: begin
        if (long_high_needed) begin
          step_next = STEP_LONG_HIGH;
          rank_next = long_high_rank;
        end else begin
          finish = 1'b1;
        end
      end
      STEP_LONG_HIGH: begin
        finish = 1'b1;
      end
      default: begin
        tail = 1'b1;
      end
    endcase
    if (tail) begin
      if (long_needed) begin
        step_next = STEP_LONG;
        rank_next = long_rank;
      end else begin
        finish = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      address <= '0;
      ahead_valid <= 1'b0;
      busy <= 1'b0;
      step <= STEP_FIRST;
      slot <= '0;
      read_rank <= '0;
    end else begin
      if (start) begin
        running <= 1'b1;
        address <= '0;
      end else if (decode) begin
        address <= address + 8'd1;
        running <= address != 8'd255;
      end
      if (decode) begin
        ahead_valid <= 1'b1;
      end else if (load) begin
        ahead_valid <= 1'b0;
      end
      if (load) begin
        busy <= 1'b1;
        step <= STEP_FIRST;
        slot <= '0;
        read_rank <= first_read_rank;
      end else if (busy) begin
        busy <= !finish;
        step <= step_next;
        slot <= slot_next;
        read_rank <= rank_next;
      end
    end
  end

  // Capture stage: the symbol read last cycle and what it is for
  logic            capture_valid;
  logic            capture_last;
  step_t           capture_step;
  logic [1:0]      capture_slot;
  logic [8:0]      capture_symbol;
  class_t          capture_class;
  logic [7:0]      capture_index;
  logic [3:0]      capture_length;
  logic [2:0]      capture_second_length;
  logic [3:0][1:0] capture_unit_kind;
  logic [3:0][1:0] capture_unit_code;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
      capture_last <= 1'b0;
      entry_valid <= 1'b0;
      entry_address <= '0;
    end else begin
      capture_valid <= busy;
      capture_last <= busy && finish;
      entry_valid <= capture_valid && capture_last;
      if (capture_valid && capture_last) begin
        entry_address <= capture_index;
      end
    end
  end

  assign done = !running && !ahead_valid && !busy && !capture_valid && !entry_valid;

  // Fields of a symbol
  function automatic logic [2:0] length_extra(input logic [8:0] value);
    if (value >= 9'd265 && value <= 9'd284) begin
      length_extra = 3'((value - 9'd261) >> 2);
    end else begin
      length_extra = 3'd0;
    end
  endfunction

  // Slot s holds the 9th code bit in s bit 0, so its unit is s with the bits swapped.
  function automatic int unit_of(input int slot_index);
    unit_of = 2 * (slot_index % 2) + slot_index / 2;
  endfunction

  function automatic logic [12:0] slot_value(input logic [8:0] value, input logic ten);
    logic [2:0] total;
    total = (ten ? 3'd2 : 3'd1) + length_extra(value);
    slot_value = {total, ten, value};
  endfunction

  // Entry assembly
  logic [63:0] data_next;

  always_comb begin
    data_next = entry_data;
    case (capture_step)
      STEP_FIRST: begin
        data_next = '0;
        case (capture_class)
          CLASS_SHORT: begin
            if (capture_symbol >= 9'd286) begin
              data_next[1:0] = ENTRY_INVALID;
            end else begin
              data_next[1:0] = ENTRY_SINGLE;
              data_next[10:2] = capture_symbol;
              data_next[14:11] = capture_length;
              data_next[18:15] = capture_length + {1'b0, length_extra(capture_symbol)};
            end
          end
          CLASS_OVERFLOW: begin
            data_next[1:0] = ENTRY_OVERFLOW;
            for (int slot_index = 0; slot_index < 4; slot_index++) begin
              case (capture_unit_kind[unit_of(slot_index)])
                UNIT_INVALID: data_next[2 + 13 * slot_index +: 13] = 13'd511;
                UNIT_LONG: data_next[2 + 13 * slot_index +: 13] = 13'd0;
                default: begin
                  if (capture_unit_code[unit_of(slot_index)] == 2'd0) begin
                    data_next[2 + 13 * slot_index +: 13] =
                      slot_value(capture_symbol, capture_unit_kind[unit_of(slot_index)] == UNIT_TEN);
                  end
                end
              endcase
            end
          end
          default: begin
            data_next[1:0] = ENTRY_INVALID;
          end
        endcase
      end
      STEP_SECOND: begin
        if (entry_data[1:0] == ENTRY_SINGLE && !entry_data[10] && !capture_symbol[8]) begin
          data_next[24:0] = {
            capture_length + {1'b0, capture_second_length},
            capture_length[2:0],
            capture_symbol[7:0],
            entry_data[9:2],
            ENTRY_PAIR
          };
        end
      end
      STEP_SLOT: begin
        for (int slot_index = 0; slot_index < 4; slot_index++) begin
          if (capture_unit_kind[unit_of(slot_index)] <= UNIT_TEN
              && capture_unit_code[unit_of(slot_index)] == capture_slot) begin
            data_next[2 + 13 * slot_index +: 13] =
              slot_value(capture_symbol, capture_unit_kind[unit_of(slot_index)] == UNIT_TEN);
          end
        end
      end
      STEP_LONG: begin
        data_next[63:55] = capture_symbol;
      end
      default: begin
        data_next[54:46] = capture_symbol;
      end
    endcase
  end

  // Plan, capture and entry registers
  logic plan_clk;
  logic capture_clk;
  logic capture_plan_clk;
  logic entry_clk;

  infl_clock_gate u_plan_gate (
    .clk(clk),
    .enable(load),
    .reset(!rst_n),
    .test_enable(scan_en),
    .gated_clk(plan_clk)
  );

  always_ff @(posedge plan_clk) begin
    entry_class <= ahead_class;
    entry_index <= ahead_index;
    entry_length <= ahead_length;
    entry_unit_kind <= ahead_unit_kind;
    entry_unit_code <= ahead_unit_code;
    entry_code_count <= ahead_code_count;
    entry_second_hit <= second_hit && ahead_class == CLASS_SHORT;
    entry_second_length <= second_found;
  end

  infl_clock_gate u_capture_gate (
    .clk(clk),
    .enable(busy),
    .reset(!rst_n),
    .test_enable(scan_en),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_step <= step;
    capture_slot <= slot;
    capture_symbol <= symbol;
  end

  infl_clock_gate u_capture_plan_gate (
    .clk(clk),
    .enable(busy && step == STEP_FIRST),
    .reset(!rst_n),
    .test_enable(scan_en),
    .gated_clk(capture_plan_clk)
  );

  always_ff @(posedge capture_plan_clk) begin
    capture_class <= entry_class;
    capture_index <= entry_index;
    capture_length <= entry_length;
    capture_second_length <= entry_second_length;
    capture_unit_kind <= entry_unit_kind;
    capture_unit_code <= entry_unit_code;
  end

  infl_clock_gate u_entry_gate (
    .clk(clk),
    .enable(capture_valid),
    .reset(!rst_n),
    .test_enable(scan_en),
    .gated_clk(entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    entry_data <= data_next;
  end

endmodule
