// Broadcast chain port

module isc_bcast_port (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         east_end,
  input  logic         link_west_up,
  input  logic         link_east_up,
  input  logic         bcast_in_valid,
  input  logic [127:0] bcast_in_data,
  output logic         bcast_in_credit,
  output logic         bcast_out_valid,
  output logic [127:0] bcast_out_data,
  input  logic         bcast_out_credit,
  output logic         local_valid,
  output logic [127:0] local_data
);

  logic         row_end;
  logic         head_valid;
  logic [127:0] head_data;
  logic         east_ready;
  logic         pop;
  logic         send;
  logic         local_clk;

  // Capture the row-end strap
  always_ff @(posedge clk) begin
    row_end <= east_end;
  end

  // Receive from the west
  isc_chain_rx #(
    .DEPTH(4),
    .CREDITS(4)
  ) u_west_rx (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .link_up(link_west_up),
    .in_valid(bcast_in_valid),
    .in_data(bcast_in_data),
    .credit(bcast_in_credit),
    .head_valid(head_valid),
    .head_data(head_data),
    .pop(pop),
    .slot_freed(pop)
  );

  // Forward east, or discard at the end of the row
  assign pop = head_valid && (row_end || east_ready);
  assign send = pop && !row_end;

  isc_chain_tx #(
    .CREDITS(4)
  ) u_east_tx (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .link_up(link_east_up),
    .credit(bcast_out_credit),
    .ready(east_ready),
    .send(send),
    .data(head_data),
    .out_valid(bcast_out_valid),
    .out_data(bcast_out_data)
  );

  // Copy every beat for the unit
  always_ff @(posedge clk) begin
    if (reset) begin
      local_valid <= 1'b0;
    end else begin
      local_valid <= pop;
    end
  end

  isc_clock_gate u_local_gate (
    .clk(clk),
    .reset(reset),
    .enable(pop),
    .test_enable(scan_en),
    .gated_clk(local_clk)
  );

  always_ff @(posedge local_clk) begin
    local_data <= head_data;
  end

endmodule
