// Integrated clock gate; the synchronous reset opens the gate so that gated registers see it
module infl_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset,
  input  logic test_enable,
  output logic gated_clk
);

  logic open_gate;

  assign open_gate = enable | reset;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK(clk),
    .ENA(open_gate),
    .SE(test_enable),
    .GCLK(gated_clk)
  );

endmodule
