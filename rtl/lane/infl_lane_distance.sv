// Distance decode for one match: a table entry of up to 8 code bits in the cycle of the read,
// or a longer code in two more cycles. The canonical compare runs on the registered window bits
// beside the read, the next cycle takes the symbol list, base and extra bits, and the result is
// held for the chain pass after that. The limit is the room left after the literal/length code.
module infl_lane_distance
  import infl_pkg::*;
(
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic capture_canonical,
  input  logic capture_long,
  input  logic [1:0] entry_type,
  input  logic [3:0] entry_length,
  input  logic [4:0] entry_total,
  input  logic [14:0] entry_base,
  input  logic [27:0] code_view,
  input  logic [5:0] limit,
  input  logic [6:0][14:0] first_code,
  input  logic [6:0][4:0] code_count,
  input  logic [6:0][4:0] list_position,
  input  logic [29:0][4:0] symbol_list,
  output logic long_code,
  output logic take,
  output logic error,
  output logic [3:0] status,
  output logic [4:0] total,
  output logic [15:0] distance
);

  logic canonical_hit;
  logic [3:0] canonical_length;
  logic [4:0] canonical_index;
  logic long_hit;
  logic [3:0] long_length;
  logic [4:0] long_index;
  logic [4:0] long_symbol;
  logic [3:0] long_extra_count;
  logic [4:0] long_total;
  logic [14:0] long_base;
  logic [15:0] long_distance;
  logic long_take;
  logic [3:0] long_status;
  logic held_take;
  logic [3:0] held_status;
  logic [4:0] held_total;
  logic [15:0] held_distance;
  logic [15:0] single_distance;
  logic single_truncated;

  // Codes longer than 8 bits: canonical compare on the registered window bits, then the list
  infl_lane_canonical #(
    .MIN_LENGTH(9),
    .COUNT_WIDTH(5),
    .POSITION_WIDTH(5)
  ) u_canonical (
    .bits(code_view[14:0]),
    .first_code(first_code),
    .code_count(code_count),
    .list_position(list_position),
    .hit(canonical_hit),
    .length(canonical_length),
    .index(canonical_index)
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      long_hit <= 1'b0;
      long_length <= 4'd0;
      long_index <= 5'd0;
    end else if (capture_canonical) begin
      long_hit <= canonical_hit;
      long_length <= canonical_length;
      long_index <= canonical_index;
    end
  end

  assign long_symbol = symbol_list[long_index];
  assign long_extra_count = (long_symbol < 5'd4) ? 4'd0 : 4'((long_symbol >> 1) - 5'd1);
  assign long_total = {1'b0, long_length} + {1'b0, long_extra_count};

  always_comb begin
    if (long_symbol < 5'd4) begin
      long_base = 15'(long_symbol) + 15'd1;
    end else begin
      long_base = 15'({14'd1, long_symbol[0]} << long_extra_count) + 15'd1;
    end
  end

  assign long_distance = {1'b0, long_base} + 16'(13'(code_view >> long_length) & 13'((14'd1 << long_extra_count) - 14'd1));

  always_comb begin
    long_take = 1'b0;
    long_status = STATUS_BAD_SYMBOL;
    if (long_hit) begin
      if (6'(long_total) > limit) begin
        long_status = STATUS_TRUNCATED;
      end else begin
        long_take = 1'b1;
        long_status = STATUS_OK;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      held_take <= 1'b0;
      held_status <= STATUS_OK;
      held_total <= 5'd0;
    end else if (capture_long) begin
      held_take <= long_take;
      held_status <= long_status;
      held_total <= long_total;
    end
  end

  always_ff @(posedge core_clk) begin
    if (capture_long) begin
      held_distance <= long_distance;
    end
  end

  // Codes of up to 8 bits from the table
  assign single_distance = {1'b0, entry_base} + 16'(13'(code_view >> entry_length) & 13'((14'd1 << (entry_total - {1'b0, entry_length})) - 14'd1));
  // The total includes the code, so it alone decides
  assign single_truncated = 6'(entry_total) > limit;

  assign long_code = entry_type == ENTRY_OVERFLOW;

  always_comb begin
    take = 1'b0;
    error = 1'b0;
    status = STATUS_OK;
    total = entry_total;
    distance = single_distance;
    case (entry_type)
      ENTRY_SINGLE: begin
        if (single_truncated) begin
          error = 1'b1;
          status = STATUS_TRUNCATED;
        end else begin
          take = 1'b1;
        end
      end
      ENTRY_OVERFLOW: begin
        take = held_take;
        error = !held_take;
        status = held_status;
        total = held_total;
        distance = held_distance;
      end
      default: begin
        error = 1'b1;
        status = STATUS_BAD_SYMBOL;
      end
    endcase
  end

endmodule
