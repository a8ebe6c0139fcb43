// Chain sender with credit counter

module isc_chain_tx #(
  parameter int CREDITS = 4
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         link_up,
  input  logic         credit,
  output logic         ready,
  input  logic         send,
  input  logic [127:0] data,
  output logic         out_valid,
  output logic [127:0] out_data
);

  localparam int COUNT_W = $clog2(CREDITS + 2);

  logic               credit_in;
  logic [COUNT_W-1:0] credits;
  logic               data_clk;

  // Capture the credit pin
  always_ff @(posedge clk) begin
    if (reset) begin
      credit_in <= 1'b0;
    end else begin
      credit_in <= credit;
    end
  end

  // Count credits, held at zero while the link is down
  // A credit captured in this cycle may be spent at once.
  assign ready = link_up && (credits != '0 || credit_in);

  always_ff @(posedge clk) begin
    if (reset || !link_up) begin
      credits <= '0;
    end else begin
      credits <= credits + COUNT_W'(credit_in) - COUNT_W'(send);
    end
  end

  // Drive the beat
  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= send;
    end
  end

  isc_clock_gate u_data_gate (
    .clk(clk),
    .reset(reset),
    .enable(send),
    .test_enable(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    out_data <= data;
  end

  // Count edges in reset, for the checks below
  // A start from random or all-ones registers can show any reset before the first one has acted, so the
  // checks wait for four edges in reset, as in isc_rsum_port.
  logic [2:0] reset_edges = 3'd0;
  always @(posedge clk) begin
    if (reset && reset_edges != 3'd4) begin
      reset_edges <= reset_edges + 3'd1;
    end
  end

  // Check flow control
  always @(posedge clk) begin
    if (reset_edges == 3'd4 && !reset) begin
      assert (!(send && !ready));
      assert (credits <= COUNT_W'(CREDITS));
    end
  end

endmodule
