// Distance table images and the long-code registers, written whenever the fill bus is free
module infl_builder_distance
  import infl_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              start,
  input  logic              fixed,
  input  logic              complete,
  input  logic [8:1][8:0]   limits,
  input  logic [15:1][5:0]  ends,
  input  logic [10:0]       litlen_limit,
  input  logic [15:1][8:0]  litlen_ends,

  output logic [4:0]        read_rank,
  input  logic [4:0]        read_symbol,

  input  logic              take,
  output logic              item_valid,
  output logic [1:0]        item_table,
  output logic [7:0]        item_address,
  output logic [32:0]       item_data,
  output logic              done
);

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_ENTRIES,
    PHASE_DISTANCE_LONG,
    PHASE_DISTANCE_LIST,
    PHASE_LITLEN_LONG
  } phase_t;

  // The first code of every length from 9 (distance) or 11 (literal/length) up
  // comes from a running register. For a fixed block the images count only
  // symbols 0 to 285 and 0 to 29, so the walk starts from these constants.
  localparam logic [15:0] FIXED_DISTANCE_FIRST = 16'd480;
  localparam logic [15:0] FIXED_LITLEN_FIRST = 16'd2032;

  phase_t      phase;
  logic [7:0]  index;
  logic [15:0] first_code;

  // Decode stage
  logic [7:0] reversed;
  logic       short_hit;
  logic [3:0] short_length;
  logic [4:0] short_rank;

  always_comb begin
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      reversed[bit_index] = index[7 - bit_index];
    end
  end

  always_comb begin
    logic [4:0] prefix;
    logic [4:0] selected_first;
    logic [4:0] selected_rank;
    logic [8:0] limit_below;
    logic [4:0] end_below;
    short_hit = 1'b0;
    limit_below = '0;
    end_below = '0;
    short_length = '0;
    prefix = '0;
    selected_first = '0;
    selected_rank = '0;
    for (int length = 8; length >= 1; length--) begin
      if ({1'b0, reversed >> (8 - length)} < limits[length]) begin
        short_hit = 1'b1;
        short_length = 4'(length);
        prefix = 5'(reversed >> (8 - length));
        if (length > 1) begin
          limit_below = limits[length - 1];
          end_below = 5'(ends[length - 1]);
          selected_first = 5'({limit_below, 1'b0});
          selected_rank = end_below;
        end else begin
          selected_first = '0;
          selected_rank = '0;
        end
      end
    end
    short_rank = prefix - selected_first + selected_rank;
  end

  // Long-code list of distances
  logic [5:0] list_rank;
  logic       list_used;

  assign list_rank = ends[8] + {1'b0, index[4:0]};
  assign list_used = list_rank < ends[15];

  // Long-code registers
  logic [3:0]  long_length;
  logic [5:0]  distance_count;
  logic [4:0]  distance_position;
  logic [8:0]  litlen_count;
  logic [8:0]  litlen_position;

  always_comb begin
    if (phase == PHASE_LITLEN_LONG) begin
      long_length = 4'd11 + {1'b0, index[2:0]};
    end else if (index[2:0] == 3'd7) begin
      long_length = 4'd15;
    end else begin
      long_length = 4'd9 + {1'b0, index[2:0]};
    end
  end

  assign distance_count = ends[long_length] - ends[long_length - 4'd1];
  assign distance_position = 5'(ends[long_length - 4'd1] - ends[8]);
  assign litlen_count = litlen_ends[long_length] - litlen_ends[long_length - 4'd1];
  assign litlen_position = litlen_ends[long_length - 4'd1] - litlen_ends[10];


  // Decoded step, ahead of the table read
  logic        decoded_valid;
  logic        decoded_entry;
  logic        decoded_list;
  logic        decoded_hit;
  logic [3:0]  decoded_length;
  logic [4:0]  decoded_rank;
  logic [1:0]  decoded_table;
  logic [7:0]  decoded_address;
  logic        decoded_litlen_long;
  logic        decoded_distance_long;
  logic        decoded_phase_first;
  logic [8:0]  decoded_count;
  logic [8:0]  decoded_position;
  logic        item_advance;
  logic        decode_advance;

  assign item_advance = decoded_valid && (!item_valid || take);
  assign decode_advance = phase != PHASE_IDLE && (!decoded_valid || item_advance);

  logic [1:0] table_next;
  logic [7:0] address_next;

  always_comb begin
    case (phase)
      PHASE_ENTRIES: begin
        table_next = TABLE_DISTANCE;
        address_next = index;
      end
      PHASE_DISTANCE_LONG: begin
        table_next = TABLE_LONG;
        address_next = 8'd8 + index;
      end
      PHASE_DISTANCE_LIST: begin
        table_next = TABLE_LONG;
        address_next = 8'd32 + index;
      end
      default: begin
        table_next = TABLE_LONG;
        address_next = index;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
      index <= '0;
      decoded_valid <= 1'b0;
      item_valid <= 1'b0;
    end else begin
      if (item_advance) begin
        item_valid <= 1'b1;
      end else if (take) begin
        item_valid <= 1'b0;
      end
      if (decode_advance) begin
        decoded_valid <= 1'b1;
      end else if (item_advance) begin
        decoded_valid <= 1'b0;
      end
      if (start) begin
        phase <= PHASE_ENTRIES;
        index <= '0;
      end else if (decode_advance) begin
        index <= index + 8'd1;
        case (phase)
          PHASE_ENTRIES: begin
            if (index == 8'd255) begin
              phase <= PHASE_DISTANCE_LONG;
              index <= '0;
            end
          end
          PHASE_DISTANCE_LONG: begin
            if (index == 8'd6) begin
              phase <= PHASE_DISTANCE_LIST;
              index <= '0;
            end
          end
          PHASE_DISTANCE_LIST: begin
            if (index == 8'd29) begin
              phase <= PHASE_LITLEN_LONG;
              index <= '0;
            end
          end
          default: begin
            if (index == 8'd4) begin
              phase <= PHASE_IDLE;
            end
          end
        endcase
      end
    end
  end

  assign done = phase == PHASE_IDLE && !decoded_valid && !item_valid;

  logic decoded_clk;

  infl_clock_gate u_decoded_gate (
    .clk(clk),
    .enable(decode_advance),
    .reset(!rst_n),
    .test_enable(scan_en),
    .gated_clk(decoded_clk)
  );

  always_ff @(posedge decoded_clk) begin
    decoded_entry <= phase == PHASE_ENTRIES;
    decoded_list <= phase == PHASE_DISTANCE_LIST;
    decoded_hit <= phase == PHASE_ENTRIES ? short_hit : list_used;
    decoded_length <= short_length;
    decoded_rank <= phase == PHASE_ENTRIES ? short_rank : list_rank[4:0];
    decoded_table <= table_next;
    decoded_address <= address_next;
    decoded_litlen_long <= phase == PHASE_LITLEN_LONG;
    decoded_distance_long <= phase == PHASE_DISTANCE_LONG;
    decoded_phase_first <= index == 8'd0;
    decoded_count <= phase == PHASE_LITLEN_LONG ? litlen_count : {3'd0, distance_count};
    decoded_position <= phase == PHASE_LITLEN_LONG ? litlen_position : {4'd0, distance_position};
  end

  // Table read and item
  logic [4:0] symbol;

  assign read_rank = decoded_rank;
  assign symbol = fixed ? decoded_rank : read_symbol;

  function automatic logic [3:0] distance_extra(input logic [4:0] value);
    distance_extra = value < 5'd4 ? 4'd0 : 4'(value[4:1] - 4'd1);
  endfunction

  function automatic logic [14:0] distance_base(input logic [4:0] value);
    if (value < 5'd4) begin
      distance_base = 15'(value) + 15'd1;
    end else begin
      distance_base = (15'({1'b1, value[0]}) << distance_extra(value)) + 15'd1;
    end
  endfunction

  // First codes of the long lengths, one step per register
  logic [15:0] first_used;
  logic [15:0] first_start;

  always_comb begin
    if (decoded_litlen_long) begin
      first_start = fixed ? FIXED_LITLEN_FIRST : {4'd0, litlen_limit, 1'b0};
    end else begin
      first_start = fixed ? FIXED_DISTANCE_FIRST : {6'd0, limits[8], 1'b0};
    end
  end

  assign first_used = decoded_phase_first ? first_start : first_code;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_code <= '0;
    end else if (item_advance && (decoded_litlen_long || decoded_distance_long)) begin
      first_code <= 16'((first_used + {7'd0, decoded_count}) << 1);
    end
  end

  logic [32:0] data_next;

  always_comb begin
    data_next = '0;
    if (decoded_litlen_long) begin
      data_next[14:0] = first_used[14:0];
      data_next[23:15] = decoded_count;
      data_next[32:24] = decoded_position;
    end else if (decoded_distance_long) begin
      data_next[14:0] = first_used[14:0];
      data_next[19:15] = decoded_count[4:0];
      data_next[24:20] = decoded_position[4:0];
    end else if (decoded_entry) begin
      data_next = '0;
      if (!decoded_hit) begin
        data_next[1:0] = complete ? ENTRY_OVERFLOW : ENTRY_INVALID;
      end else if (symbol >= 5'd30) begin
        data_next[1:0] = ENTRY_INVALID;
      end else begin
        data_next[1:0] = ENTRY_SINGLE;
        data_next[6:2] = symbol;
        data_next[10:7] = decoded_length;
        data_next[15:11] = {1'b0, decoded_length} + {1'b0, distance_extra(symbol)};
        data_next[30:16] = distance_base(symbol);
      end
    end else if (decoded_list) begin
      data_next = {28'd0, decoded_hit ? symbol : 5'd0};
    end
  end

  logic item_clk;

  infl_clock_gate u_item_gate (
    .clk(clk),
    .enable(item_advance),
    .reset(!rst_n),
    .test_enable(scan_en),
    .gated_clk(item_clk)
  );

  // The fill bus table and address come out of reset defined.
  always_ff @(posedge item_clk) begin
    if (!rst_n) begin
      item_table <= '0;
      item_address <= '0;
    end else begin
      item_table <= decoded_table;
      item_address <= decoded_address;
    end
  end

  always_ff @(posedge item_clk) begin
    item_data <= data_next;
  end

endmodule
