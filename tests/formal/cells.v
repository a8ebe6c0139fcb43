// Kit cells for the proofs

// Clock gate
// The latch is transparent while CLK is low, so formalff -declockgate finds the pattern and
// turns every flip-flop behind the gate into an enable flip-flop on core_clk.
module ICGx1_ASAP7_75t_R (
  output wire GCLK,
  input  wire CLK,
  input  wire ENA,
  input  wire SE
);
  reg enable_latched;

  always @* begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;
endmodule

// SRAM macro, replaced by a pair model in the miter
(* blackbox *)
module fakeram_256x128 (
  output [127:0] rd_out,
  input  [7:0]   addr_in,
  input          we_in,
  input  [127:0] wd_in,
  input          clk,
  input          ce_in
);
endmodule
