// Chain link state

module isc_link (
  input  logic clk,
  input  logic reset,
  input  logic link_in,
  output logic link_out,
  output logic link_up
);

  // Announce this side and capture the neighbor's
  always_ff @(posedge clk) begin
    if (reset) begin
      link_out <= 1'b0;
      link_up <= 1'b0;
    end else begin
      link_out <= 1'b1;
      link_up <= link_in;
    end
  end

endmodule
