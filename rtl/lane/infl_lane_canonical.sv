// Canonical decode of a code longer than the table index
module infl_lane_canonical #(
  parameter int MIN_LENGTH = 9,
  parameter int COUNT_WIDTH = 5,
  parameter int POSITION_WIDTH = 5,
  localparam int LENGTHS = 16 - MIN_LENGTH
) (
  input  logic [14:0] bits,
  input  logic [LENGTHS-1:0][14:0] first_code,
  input  logic [LENGTHS-1:0][COUNT_WIDTH-1:0] code_count,
  input  logic [LENGTHS-1:0][POSITION_WIDTH-1:0] list_position,
  output logic hit,
  output logic [3:0] length,
  output logic [POSITION_WIDTH-1:0] index
);

  logic [14:0] code_bits;
  logic [LENGTHS-1:0][15:0] difference;
  logic [LENGTHS-1:0] match;
  logic [LENGTHS-1:0][POSITION_WIDTH-1:0] list_index;

  // The first stream bit is the code's most significant bit
  always_comb begin
    for (int k = 0; k < 15; k++) begin
      code_bits[14 - k] = bits[k];
    end
  end

  for (genvar l = 0; l < LENGTHS; l++) begin : g_length
    logic [14:0] code;

    assign code = code_bits >> (LENGTHS - 1 - l);
    assign difference[l] = {1'b0, code} - {1'b0, first_code[l]};
    assign match[l] = !difference[l][15] && difference[l][14:0] < {{(15 - COUNT_WIDTH){1'b0}}, code_count[l]};
    assign list_index[l] = list_position[l] + difference[l][POSITION_WIDTH-1:0];
  end

  // Lowest matching length
  always_comb begin
    hit = 1'b0;
    length = 4'd0;
    index = '0;
    for (int l = LENGTHS - 1; l >= 0; l--) begin
      if (match[l]) begin
        hit = 1'b1;
        length = 4'(MIN_LENGTH + l);
        index = list_index[l];
      end
    end
  end

endmodule
