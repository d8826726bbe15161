// Candidate views at the next position, each cut from the three oldest words in one shift
module infl_lane_window
  import infl_pkg::*;
(
  input  logic [383:0] words,
  input  logic [7:0] shift,
  input  logic [CANDIDATES-1:0][6:0] offset,
  output logic [CANDIDATES-1:0][47:0] view
);

  logic [CANDIDATES-1:0][8:0] start;

  // The position is at most 255 and an offset at most 63, so a view ends inside the words
  for (genvar k = 0; k < CANDIDATES; k++) begin : g_view
    assign start[k] = {1'b0, shift} + {2'b00, offset[k]};

    infl_lane_shifter #(
      .IN_WIDTH(384),
      .OUT_WIDTH(48),
      .SHIFT_WIDTH(9)
    ) u_view (
      .data(words),
      .amount(start[k]),
      .result(view[k])
    );
  end

endmodule
