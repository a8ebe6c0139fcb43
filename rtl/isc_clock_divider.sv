// Clock divider with scan bypass

module isc_clock_divider (
  input  logic core_clk,
  input  logic aclk_phase,
  input  logic scan_mode,
  output logic aclk,
  output logic aclk_tick
);

  logic phase_port;
  logic phase_rise;

  // Capture the phase in a port register
  // A phase that is high on two edges in a row counts once, so aclk never rises on two core_clk edges in a
  // row, even while the chip's phase register is stuck.
  assign phase_rise = aclk_phase && !phase_port;

  always_ff @(posedge core_clk) begin
    phase_port <= phase_rise;
  end

  // Pass every second core_clk pulse as aclk
  // The kit clock gate latches the phase while core_clk is low, so aclk rises on the edge after
  // aclk_phase is sampled high and falls half a period later. Its rising edges pass the same tree stages
  // as core_clk's, so aclk needs no early tap. The aclk registers use only the rising edge. In scan mode
  // the test enable passes every core_clk pulse, so every scan chain shifts on one clock and one edge.
  // The gate is a kit cell with a fixed instance name, so that the constraints can define aclk on it.
  ICGx1_ASAP7_75t_R u_aclk_gate (
    .CLK(core_clk),
    .ENA(phase_port),
    .SE(scan_mode),
    .GCLK(aclk)
  );

  // Mark core cycles that end with an aclk rising edge
  always_ff @(posedge core_clk) begin
    aclk_tick <= phase_rise || scan_mode;
  end

endmodule
