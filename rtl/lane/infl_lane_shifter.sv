// Right shift that takes the largest step first, so each level keeps only the bits still needed
module infl_lane_shifter #(
  parameter int IN_WIDTH = 128,
  parameter int OUT_WIDTH = 48,
  parameter int SHIFT_WIDTH = 7
) (
  input  logic [IN_WIDTH-1:0] data,
  input  logic [SHIFT_WIDTH-1:0] amount,
  output logic [OUT_WIDTH-1:0] result
);

  logic [IN_WIDTH-1:0] stage;

  always_comb begin
    stage = data;
    for (int b = SHIFT_WIDTH - 1; b >= 0; b--) begin
      if (amount[b]) begin
        stage = stage >> (1 << b);
      end
    end
    result = stage[OUT_WIDTH-1:0];
  end

endmodule
