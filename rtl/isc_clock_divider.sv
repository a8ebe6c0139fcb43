// Clock divider with scan bypass

module isc_clock_divider (
  input  logic core_clk,
  input  logic aclk_phase,
  input  logic scan_mode,
  output logic aclk,
  output logic aclk_tick
);

  logic phase_port;
  logic next_high;
  logic divided_clk;
  logic functional_mode;

  // Capture the phase in a port register
  // The divider register is then free to be clocked early for aclk balance, since no port budget
  // ends on it.
  always_ff @(posedge core_clk) begin
    phase_port <= aclk_phase;
  end

  assign next_high = !phase_port;

  // Divide core_clk by two in the chip's phase
  // The register and the mux are kit cells with fixed instance names, so that the constraints can
  // define aclk on them. The inverted output rises one edge after aclk_phase is sampled high.
  DFFHQNx1_ASAP7_75t_R u_aclk_reg (
    .CLK(core_clk),
    .D(next_high),
    .QN(divided_clk)
  );

  // Select core_clk in scan mode
  assign functional_mode = !scan_mode;

  AO22x2_ASAP7_75t_R u_aclk_mux (
    .A1(divided_clk),
    .A2(functional_mode),
    .B1(core_clk),
    .B2(scan_mode),
    .Y(aclk)
  );

  // Mark core cycles that end with an aclk rising edge
  always_ff @(posedge core_clk) begin
    aclk_tick <= aclk_phase || scan_mode;
  end

endmodule
