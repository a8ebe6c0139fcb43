// Weight and rho loader

module isc_weight_loader (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,
  input  logic                 start,
  input  logic                 load_phase,

  input  logic                 beat_valid,
  input  logic [127:0]         beat_data,

  output logic [3:0]           wgt_req_valid,
  output logic [7:0]           wgt_req_addr,
  output logic [127:0]         wgt_req_wdata,

  output logic                 acc_req_valid,
  output logic [7:0]           acc_req_addr,

  output logic                 pe_issue_valid,
  output logic [123:0]         pe_issue_a,
  output logic [123:0]         pe_issue_b,
  input  logic                 pe_issue_ready,
  input  logic [123:0]         pe_result,

  output logic [10:0]          weight_count,
  output logic                 clear_done,
  output logic                 rho_ready,
  output logic [123:0]         rho,
  output logic [123:0]         rho_squared,

  output logic                 err_weight_count,
  output logic                 err_rho
);

  import isc_pkg::*;

  logic                        weight_beat;
  logic                        rho_beat;
  logic                        weight_take;
  logic                        rho_take;
  logic                        rho_seen;
  logic                        square_pending;
  logic                        square_issue;
  logic [PRODUCT_LATENCY:1]    square_wait;
  logic                        square_capture;
  logic                        clearing;
  logic [7:0]                  clear_address;
  logic                        rho_clk;
  logic                        square_clk;

  // Decode the local broadcast copy
  assign weight_beat = beat_valid && (beat_data[127:124] == BEAT_WEIGHT);
  assign rho_beat = beat_valid && (beat_data[127:124] == BEAT_RHO);
  assign weight_take = weight_beat && load_phase && !weight_count[10];
  assign rho_take = rho_beat && load_phase && !rho_seen;
  assign err_weight_count = weight_beat && !weight_take;
  assign err_rho = rho_beat && !rho_take;

  // Store weights in row order
  always_ff @(posedge clk) begin
    if (reset || start) begin
      weight_count <= 11'd0;
    end else if (weight_take) begin
      weight_count <= weight_count + 11'd1;
    end
  end

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      wgt_req_valid[bank] = weight_take && (weight_count[1:0] == 2'(bank));
    end
  end

  assign wgt_req_addr = weight_count[9:2];
  assign wgt_req_wdata = {4'd0, beat_data[123:0]};

  // Clear the accumulators
  always_ff @(posedge clk) begin
    if (reset) begin
      clearing <= 1'b0;
      clear_done <= 1'b0;
      clear_address <= 8'd0;
    end else if (start) begin
      clearing <= 1'b1;
      clear_done <= 1'b0;
      clear_address <= 8'd0;
    end else if (clearing) begin
      clear_address <= clear_address + 8'd1;
      if (clear_address == 8'd255) begin
        clearing <= 1'b0;
        clear_done <= 1'b1;
      end
    end
  end

  assign acc_req_valid = clearing && load_phase;
  assign acc_req_addr = clear_address;

  // Hold rho
  isc_clock_gate u_rho_gate (
    .clk         (clk),
    .reset       (reset),
    .enable      (rho_take),
    .test_enable (scan_en),
    .gated_clk   (rho_clk)
  );

  always_ff @(posedge rho_clk) begin
    rho <= beat_data[123:0];
  end

  always_ff @(posedge clk) begin
    if (reset || start) begin
      rho_seen <= 1'b0;
    end else if (rho_take) begin
      rho_seen <= 1'b1;
    end
  end

  // Square rho on the product engine
  assign square_issue = square_pending && load_phase && pe_issue_ready;
  assign pe_issue_valid = square_pending && load_phase;
  assign pe_issue_a = rho;
  assign pe_issue_b = rho;

  always_ff @(posedge clk) begin
    if (reset || start) begin
      square_pending <= 1'b0;
    end else if (rho_take) begin
      square_pending <= 1'b1;
    end else if (square_issue) begin
      square_pending <= 1'b0;
    end
  end

  // Take the square at the fixed latency
  // Results of products issued before a START may still leave the engine, so only the cycle
  // that matches this issue is taken.
  always_ff @(posedge clk) begin
    if (reset || start) begin
      square_wait <= '0;
    end else begin
      square_wait <= {square_wait[PRODUCT_LATENCY-1:1], square_issue};
    end
  end

  assign square_capture = square_wait[PRODUCT_LATENCY];

  isc_clock_gate u_square_gate (
    .clk         (clk),
    .reset       (reset),
    .enable      (square_capture),
    .test_enable (scan_en),
    .gated_clk   (square_clk)
  );

  always_ff @(posedge square_clk) begin
    rho_squared <= pe_result;
  end

  always_ff @(posedge clk) begin
    if (reset || start) begin
      rho_ready <= 1'b0;
    end else if (square_capture) begin
      rho_ready <= 1'b1;
    end
  end

endmodule
