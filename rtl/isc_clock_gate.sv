// Clock gate wrapper

module isc_clock_gate (
  input  logic clk,
  input  logic reset,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  logic gate_enable;

  // Open the gate in reset, so that gated registers see the edges that reset them
  assign gate_enable = enable || reset;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK(clk),
    .ENA(gate_enable),
    .SE(test_enable),
    .GCLK(gated_clk)
  );

endmodule
