// Literal/length entry decode beside one table copy. Every entry type is decoded and classified
// on its own fields in parallel, and the type bits select the result at the end, so the path
// from the table read to the chain builder is a compare and a select. The link to the candidate
// that starts where this one ends compares each type's stored total with the registered offset
// differences. A code resolved by the long-code unit arrives in registered fields.
module infl_lane_candidate
  import infl_pkg::*;
(
  input  logic [53:0] entry,
  input  logic [47:0] view,
  input  logic available,
  input  logic exact,
  input  logic [5:0] room,
  input  logic resolved,
  input  logic [8:0] resolved_symbol,
  input  logic [3:0] resolved_length,
  input  logic [4:0] resolved_total,
  input  logic [CANDIDATES-1:0][4:0] link_delta,
  input  logic [CANDIDATES-1:0] link_enable,
  input  logic [CANDIDATES-1:0] link_far,
  input  logic [CANDIDATES-1:0][4:0] likely_delta,
  input  logic [CANDIDATES-1:0] likely_enable,
  output logic take,
  output logic error,
  output logic [3:0] status,
  output logic pending,
  output logic long_code,
  output logic final_unit,
  output logic [1:0] tokens,
  output logic [CANDIDATES-1:0] successor,
  output logic [CANDIDATES-1:0] likely_next,
  output logic [CANDIDATES-1:0] above,
  output logic [4:0] total,
  output logic [2:0] half_total,
  output logic [15:0] payload,
  output logic [27:0] distance_view
);

  // Single entry
  logic single_literal;
  logic single_end;
  logic single_truncated;

  // Pair entry
  logic [2:0] pair_first_length;
  logic [4:0] pair_total;
  logic pair_truncated;
  logic pair_half;

  // Overflow slot, chosen by the 9th and 10th bits
  logic [12:0] slot;
  logic slot_invalid;
  logic slot_long;
  logic slot_literal;
  logic slot_end;
  logic slot_truncated;

  // Code resolved by the long-code unit
  logic resolved_truncated;

  // Symbol, lengths and link
  logic [8:0] symbol;
  logic [3:0] code_length;
  logic [2:0] extra_count;
  logic [4:0] extra_bits;
  logic [8:0] length_base;
  logic [8:0] match_length;
  logic [CANDIDATES-1:0] single_link;
  logic [CANDIDATES-1:0] pair_link;
  logic [CANDIDATES-1:0] slot_link;
  logic [4:0] match_total;

  assign single_literal = !entry[10];
  assign single_end = entry[10:2] == 9'd256;
  assign single_truncated = {2'b00, entry[18:15]} > room;

  assign pair_first_length = entry[20:18];
  assign pair_total = {1'b0, entry[24:21]};
  assign pair_truncated = {3'b000, pair_first_length} > room;
  assign pair_half = {1'b0, pair_total} > room;

  always_comb begin
    case (view[9:8])
      2'd0: slot = entry[14:2];
      2'd1: slot = entry[27:15];
      2'd2: slot = entry[40:28];
      default: slot = entry[53:41];
    endcase
  end

  assign slot_invalid = slot[8:0] == 9'd511;
  assign slot_long = slot[12:10] == 3'd0;
  assign slot_literal = !slot[8];
  assign slot_end = slot[8:0] == 9'd256;
  assign slot_truncated = {3'b001, slot[12:10]} > room;

  assign resolved_truncated = {1'b0, resolved_total} > room;

  // Classification: take, wait for a distance, stop, or fail
  always_comb begin
    take = 1'b0;
    error = 1'b0;
    status = STATUS_OK;
    pending = 1'b0;
    long_code = 1'b0;
    final_unit = 1'b0;
    tokens = 2'd1;
    if (resolved) begin
      final_unit = resolved_symbol == 9'd256;
      tokens = final_unit ? 2'd0 : 2'd1;
      error = resolved_truncated;
      status = resolved_truncated ? STATUS_TRUNCATED : STATUS_OK;
      take = !resolved_truncated && (!resolved_symbol[8] || final_unit);
      pending = !resolved_truncated && resolved_symbol[8] && !final_unit;
    end else begin
      case (entry[1:0])
        ENTRY_SINGLE: begin
          final_unit = single_end;
          tokens = single_end ? 2'd0 : 2'd1;
          error = single_truncated;
          status = single_truncated ? STATUS_TRUNCATED : STATUS_OK;
          take = !single_truncated && (single_literal || single_end);
          pending = !single_truncated && !single_literal && !single_end;
        end
        ENTRY_PAIR: begin
          tokens = pair_half ? 2'd1 : 2'd2;
          error = pair_truncated;
          status = pair_truncated ? STATUS_TRUNCATED : STATUS_OK;
          take = !pair_truncated;
        end
        ENTRY_OVERFLOW: begin
          final_unit = slot_end;
          tokens = slot_end ? 2'd0 : 2'd1;
          long_code = exact && !slot_invalid && slot_long;
          error = slot_invalid || (!slot_long && slot_truncated);
          status = slot_invalid ? STATUS_BAD_SYMBOL : (error ? STATUS_TRUNCATED : STATUS_OK);
          take = !error && !slot_long && (slot_literal || slot_end);
          pending = !error && !slot_long && !slot_literal && !slot_end;
        end
        ENTRY_INVALID: begin
          error = 1'b1;
          status = STATUS_BAD_SYMBOL;
        end
      endcase
    end
    if (!available) begin
      take = 1'b0;
      error = 1'b0;
      pending = 1'b0;
      long_code = 1'b0;
    end
  end

  // Links, one compare per entry type
  always_comb begin
    for (int i = 0; i < CANDIDATES; i++) begin
      single_link[i] = link_delta[i] == {1'b0, entry[18:15]} && single_literal;
      pair_link[i] = link_delta[i] == pair_total && !pair_half;
      slot_link[i] = link_delta[i] == {2'b01, slot[12:10]} && slot_literal && !slot_long;
    end
  end

  always_comb begin
    successor = '0;
    if (available && !resolved) begin
      case (entry[1:0])
        ENTRY_SINGLE: successor = single_link & link_enable;
        ENTRY_PAIR: successor = pair_link & link_enable;
        ENTRY_OVERFLOW: successor = slot_link & link_enable;
        default: successor = '0;
      endcase
    end
  end

  // For a match: the candidate where its distance code would end with the likely total, and
  // the candidates past the start of its distance code
  assign match_total = entry[1:0] == ENTRY_OVERFLOW ? {2'b01, slot[12:10]} : {1'b0, entry[18:15]};

  always_comb begin
    for (int i = 0; i < CANDIDATES; i++) begin
      likely_next[i] = likely_enable[i] && likely_delta[i] == match_total;
      above[i] = link_far[i] || (link_enable[i] && link_delta[i] > match_total);
    end
  end

  // Fields for the records, off the path to the chain builder
  always_comb begin
    if (resolved) begin
      symbol = resolved_symbol;
      code_length = resolved_length;
      total = resolved_total;
    end else if (entry[1:0] == ENTRY_OVERFLOW) begin
      symbol = slot[8:0];
      code_length = slot[9] ? 4'd10 : 4'd9;
      total = {2'b01, slot[12:10]};
    end else if (entry[1:0] == ENTRY_PAIR) begin
      symbol = 9'd0;
      code_length = 4'd0;
      total = pair_half ? {2'b00, pair_first_length} : pair_total;
    end else begin
      symbol = entry[10:2];
      code_length = entry[14:11];
      total = {1'b0, entry[18:15]};
    end
  end

  // Length of a match
  always_comb begin
    case (symbol[4:0])
      5'd1: length_base = 9'd3;
      5'd2: length_base = 9'd4;
      5'd3: length_base = 9'd5;
      5'd4: length_base = 9'd6;
      5'd5: length_base = 9'd7;
      5'd6: length_base = 9'd8;
      5'd7: length_base = 9'd9;
      5'd8: length_base = 9'd10;
      5'd9: length_base = 9'd11;
      5'd10: length_base = 9'd13;
      5'd11: length_base = 9'd15;
      5'd12: length_base = 9'd17;
      5'd13: length_base = 9'd19;
      5'd14: length_base = 9'd23;
      5'd15: length_base = 9'd27;
      5'd16: length_base = 9'd31;
      5'd17: length_base = 9'd35;
      5'd18: length_base = 9'd43;
      5'd19: length_base = 9'd51;
      5'd20: length_base = 9'd59;
      5'd21: length_base = 9'd67;
      5'd22: length_base = 9'd83;
      5'd23: length_base = 9'd99;
      5'd24: length_base = 9'd115;
      5'd25: length_base = 9'd131;
      5'd26: length_base = 9'd163;
      5'd27: length_base = 9'd195;
      5'd28: length_base = 9'd227;
      default: length_base = 9'd258;
    endcase
  end

  // The extra bits of a length are the stored total less the code
  assign extra_count = 3'(total - {1'b0, code_length});
  assign extra_bits = 5'(view >> code_length) & 5'((6'd1 << extra_count) - 6'd1);
  assign match_length = length_base + {4'd0, extra_bits};

  always_comb begin
    if (!resolved && entry[1:0] == ENTRY_PAIR) begin
      payload = {entry[17:10], entry[9:2]};
    end else if (symbol[8]) begin
      payload = {7'd0, match_length};
    end else begin
      payload = {8'd0, symbol[7:0]};
    end
  end

  assign half_total = pair_first_length;
  // The distance code starts after the stored total; each entry type shifts on its own field
  always_comb begin
    if (resolved) begin
      distance_view = 28'(view >> resolved_total);
    end else if (entry[1:0] == ENTRY_OVERFLOW) begin
      distance_view = 28'(view >> {2'b01, slot[12:10]});
    end else begin
      distance_view = 28'(view >> entry[18:15]);
    end
  end

endmodule
