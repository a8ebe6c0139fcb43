// Round-sum chain port

module isc_rsum_port (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         east_end,
  input  logic         link_east_up,
  input  logic         link_west_up,
  input  logic         rsum_in_valid,
  input  logic [127:0] rsum_in_data,
  output logic         rsum_in_credit,
  output logic         rsum_out_valid,
  output logic [127:0] rsum_out_data,
  input  logic         rsum_out_credit,
  input  logic [1:0]   proof,
  input  logic         share_valid,
  input  logic [123:0] share_g0,
  input  logic [123:0] share_g1,
  input  logic [123:0] share_g2,
  output logic         sent_done,
  output logic         index_error
);

  logic         row_end;
  logic         head_valid;
  logic [127:0] head_data;
  logic         stage_valid;
  logic [127:0] stage_data;
  logic         stage_clk;
  logic [1:0]   expected;
  logic [1:0]   expected_next;
  logic         round_open;
  logic         own_proof;
  logic         index_match;
  logic         stage_discard;
  logic         stage_ready;
  logic         stage_leave;
  logic         stage_load;
  logic         west_ready;
  logic         send;
  logic [123:0] share_next;
  logic [123:0] share;
  logic         share_valid_before;
  logic [123:0] sum;
  logic [127:0] out_beat;

  // Add canonical M31 values
  // Both a + b and a + b + 1 are formed in parallel, because a + b + 1 carries into bit 31 exactly
  // when a + b >= p, and its low bits are then a + b - p.
  function automatic logic [30:0] m31_add_select(input logic [30:0] a, input logic [30:0] b);
    logic [30:0] plain;
    logic [31:0] plus_one;
    plain = a + b;
    plus_one = {1'b0, a} + {1'b0, b} + 32'd1;
    m31_add_select = plus_one[31] ? plus_one[30:0] : plain;
  endfunction

  // Capture the row-end strap
  always_ff @(posedge clk) begin
    row_end <= east_end;
  end

  // Receive from the east
  // Three FIFO entries and the stage register make up the four-beat receiver.
  isc_chain_rx #(
    .DEPTH(3),
    .CREDITS(4)
  ) u_east_rx (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .link_up(link_east_up),
    .in_valid(rsum_in_valid),
    .in_data(rsum_in_data),
    .credit(rsum_in_credit),
    .head_valid(head_valid),
    .head_data(head_data),
    .pop(stage_load),
    .slot_freed(stage_leave)
  );

  // Classify the beat at the head
  assign round_open = share_valid && expected != 2'd3;
  assign own_proof = stage_data[127:126] == proof;
  assign index_match = stage_data[125:124] == expected;

  assign stage_discard = stage_valid && (row_end || !own_proof || (round_open && !index_match));
  assign stage_ready = row_end || (stage_valid && own_proof && index_match);

  // Send when the share, the east beat and a west credit are all there
  assign send = round_open && stage_ready && west_ready;
  assign stage_leave = stage_discard || (send && !row_end);
  assign stage_load = head_valid && (!stage_valid || stage_leave);

  always_ff @(posedge clk) begin
    if (reset || !link_east_up) begin
      stage_valid <= 1'b0;
    end else if (stage_load) begin
      stage_valid <= 1'b1;
    end else if (stage_leave) begin
      stage_valid <= 1'b0;
    end
  end

  // Hold zero at the row end, where the share is added to nothing
  isc_clock_gate u_stage_gate (
    .clk(clk),
    .reset(reset),
    .enable(stage_load || row_end),
    .test_enable(scan_en),
    .gated_clk(stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_data <= row_end ? '0 : head_data;
  end

  // Step through indices 0 to 2, then hold 3 until the round ends
  always_comb begin
    if (!share_valid) begin
      expected_next = 2'd0;
    end else if (send) begin
      expected_next = expected + 2'd1;
    end else begin
      expected_next = expected;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      expected <= 2'd0;
    end else begin
      expected <= expected_next;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      sent_done <= 1'b0;
      index_error <= 1'b0;
    end else begin
      sent_done <= send && expected == 2'd2;
      index_error <= stage_valid && !row_end && own_proof && round_open && !index_match;
    end
  end

  // Register the share of the next beat, so that the adder starts from registers
  // This relies on share_g0 to share_g2 being final from the edge before share_valid rises.
  always_comb begin
    case (expected_next)
      2'd0: share_next = share_g0;
      2'd1: share_next = share_g1;
      default: share_next = share_g2;
    endcase
  end

  always_ff @(posedge clk) begin
    share <= share_next;
  end

  // Add the own share to the east beat
  assign sum[30:0] = m31_add_select(stage_data[30:0], share[30:0]);
  assign sum[61:31] = m31_add_select(stage_data[61:31], share[61:31]);
  assign sum[92:62] = m31_add_select(stage_data[92:62], share[92:62]);
  assign sum[123:93] = m31_add_select(stage_data[123:93], share[123:93]);

  assign out_beat = {proof, expected, sum};

  // Send west
  isc_chain_tx #(
    .CREDITS(4)
  ) u_west_tx (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .link_up(link_west_up),
    .credit(rsum_out_credit),
    .ready(west_ready),
    .send(send),
    .data(out_beat),
    .out_valid(rsum_out_valid),
    .out_data(rsum_out_data)
  );

  // Count edges in reset, for the check below
  // A simulation that starts from random or all-ones registers sees any reset, share and share_valid
  // before the first reset has acted, so the check waits for four edges in reset, more than the reset
  // synchronizer's random start can give.
  logic [2:0] reset_edges = 3'd0;
  always @(posedge clk) begin
    if (reset && reset_edges != 3'd4) begin
      reset_edges <= reset_edges + 3'd1;
    end
  end

  // Check that the share was ready one edge before share_valid
  always @(posedge clk) begin
    share_valid_before <= share_valid;
    if (reset_edges == 3'd4 && !reset && share_valid && !share_valid_before) begin
      assert (share == share_g0);
    end
  end

endmodule
