// Token words of a resolved chain, with the byte counts that the distance check needs. For
// each slot the bytes of the slots before it are subtracted from its distance here, so the
// output stage compares every match with the stream's byte count in parallel.
module infl_lane_tokens
  import infl_pkg::*;
(
  input  logic [2:0] count,
  input  logic [SLOTS-1:0][CANDIDATES-1:0] slot_candidate,
  input  logic [SLOTS-1:0] slot_second,
  input  logic [CANDIDATES-1:0][15:0] payload,
  input  logic [CANDIDATES-1:0] match,
  input  logic [CANDIDATES-1:0] first_distance_owner,
  input  logic [1:0][15:0] distance,
  output logic [SLOTS-1:0][31:0] token,
  output logic [SLOTS-1:0][16:0] reach,
  output logic [SLOTS-1:0][10:0] bytes_through
);

  logic [SLOTS-1:0][15:0] slot_payload;
  logic [SLOTS-1:0] slot_used;
  logic [SLOTS-1:0] slot_match;
  logic [SLOTS-1:0][15:0] slot_distance;
  logic [SLOTS-1:0][8:0] slot_bytes;
  logic [SLOTS:0][10:0] bytes_before;

  always_comb begin : selection
    logic [CANDIDATES-1:0] chosen;
    for (int s = 0; s < SLOTS; s++) begin
      chosen = slot_candidate[s];
      slot_payload[s] = '0;
      for (int j = 0; j < CANDIDATES; j++) begin
        if (chosen[j]) begin
          slot_payload[s] = slot_payload[s] | payload[j];
        end
      end
      slot_used[s] = 32'(s) < 32'(count);
      slot_match[s] = slot_used[s] && |(chosen & match);
      slot_distance[s] = |(chosen & first_distance_owner) ? distance[0] : distance[1];
    end
  end

  always_comb begin : words
    logic [15:0] field;
    for (int s = 0; s < SLOTS; s++) begin
      field = slot_payload[s];
      if (!slot_used[s]) begin
        token[s] = 32'd0;
        slot_bytes[s] = 9'd0;
      end else if (slot_match[s]) begin
        token[s] = {KIND_MATCH, 5'd0, field[8:0], slot_distance[s]};
        slot_bytes[s] = field[8:0];
      end else begin
        token[s] = {KIND_LITERAL, 22'd0, slot_second[s] ? field[15:8] : field[7:0]};
        slot_bytes[s] = 9'd1;
      end
    end
  end

  // A negative reach never fails the check
  assign bytes_before[0] = 11'd0;

  for (genvar s = 0; s < SLOTS; s++) begin : g_bytes
    assign bytes_before[s + 1] = bytes_before[s] + {2'b00, slot_bytes[s]};
    assign bytes_through[s] = bytes_before[s + 1];
    assign reach[s] = slot_match[s] ? {1'b0, slot_distance[s]} - {6'd0, bytes_before[s]} : 17'd0;
  end

endmodule
