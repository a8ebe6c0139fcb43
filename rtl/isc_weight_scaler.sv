// Weight scaler

module isc_weight_scaler (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,
  input  logic                 abort,
  input  logic                 scale_phase,
  input  logic                 square,
  input  logic [123:0]         rho,
  input  logic [123:0]         rho_squared,

  output logic [3:0]           wgt_req_valid,
  output logic [3:0]           wgt_req_write,
  output logic [3:0][7:0]      wgt_req_addr,
  output logic [127:0]         wgt_req_wdata,
  input  logic [3:0][127:0]    wgt_rdata,

  output logic                 pe_issue_valid,
  output logic [123:0]         pe_issue_a,
  output logic [123:0]         pe_issue_b,
  output logic [15:0]          pe_issue_tag,
  input  logic                 pe_issue_ready,
  input  logic                 pe_result_valid,
  input  logic [123:0]         pe_result,
  input  logic [15:0]          pe_result_tag,

  output logic                 done
);

  import isc_pkg::*;

  // Phase length: 1,024 products of three lane cycles, then the lanes empty
  localparam int READ_LATENCY = 3;
  localparam int PHASE_CYCLES = 3104;

  logic [11:0]                 cycle;
  logic [1:0]                  slot;
  logic [10:0]                 read_index;
  logic                        read_valid;
  logic [READ_LATENCY:1]       fetch_valid;
  logic [READ_LATENCY:1][9:0]  fetch_index;
  logic [127:0]                weight_word;
  logic                        result_take;
  logic                        write_clk;
  logic                        write_valid;
  logic [9:0]                  write_index;
  logic [123:0]                write_data;

  // Count the phase
  always_ff @(posedge clk) begin
    if (reset || abort || !scale_phase) begin
      cycle <= 12'd0;
      slot <= 2'd0;
      read_index <= 11'd0;
    end else begin
      cycle <= cycle + 12'd1;
      if (slot == 2'd2) begin
        slot <= 2'd0;
      end else begin
        slot <= slot + 2'd1;
      end
      if (read_valid) begin
        read_index <= read_index + 11'd1;
      end
    end
  end

  assign done = scale_phase && (cycle == 12'(PHASE_CYCLES - 1));

  // Read one weight every third cycle
  assign read_valid = scale_phase && (slot == 2'd0) && !read_index[10];

  always_ff @(posedge clk) begin
    if (reset || abort) begin
      fetch_valid <= '0;
    end else begin
      fetch_valid <= {fetch_valid[READ_LATENCY-1:1], read_valid};
    end
  end

  always_ff @(posedge clk) begin
    fetch_index <= {fetch_index[READ_LATENCY-1:1], read_index[9:0]};
  end

  // Multiply by rho or rho squared
  assign pe_issue_valid = fetch_valid[READ_LATENCY];
  assign weight_word = wgt_rdata[fetch_index[READ_LATENCY][1:0]];
  assign pe_issue_a = weight_word[123:0];
  assign pe_issue_b = square ? rho_squared : rho;
  assign pe_issue_tag = {6'd0, fetch_index[READ_LATENCY]};

  // Write the product back one cycle late
  // Without the extra cycle a write would meet the read of the same bank four rows later, since
  // the read latency and the product latency add up to 12 cycles.
  assign result_take = pe_result_valid && scale_phase;

  always_ff @(posedge clk) begin
    if (reset || abort) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= result_take;
    end
  end

  isc_clock_gate u_write_gate (
    .clk         (clk),
    .reset       (reset),
    .enable      (result_take),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_index <= pe_result_tag[9:0];
    write_data <= pe_result;
  end

  // Drive the weight banks
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      wgt_req_valid[bank] = (read_valid && (read_index[1:0] == 2'(bank))) || (write_valid && (write_index[1:0] == 2'(bank)));
      wgt_req_write[bank] = write_valid && (write_index[1:0] == 2'(bank));
      wgt_req_addr[bank] = wgt_req_write[bank] ? write_index[9:2] : read_index[9:2];
    end
  end

  assign wgt_req_wdata = {4'd0, write_data};

  // Count edges in reset, for the checks below
  // A start from random or all-ones registers can show any reset before the first one has acted, so the
  // checks wait for four edges in reset, as in isc_rsum_port.
  logic [2:0] reset_edges = 3'd0;
  always @(posedge clk) begin
    if (reset && reset_edges != 3'd4) begin
      reset_edges <= reset_edges + 3'd1;
    end
  end

  // Check the bank schedule, and that the product engine takes every issue
  always_ff @(posedge clk) begin
    if (reset_edges == 3'd4 && !reset) begin
      assert ((READ_LATENCY + PRODUCT_LATENCY + 1) % 3 != 0);
      assert (!pe_issue_valid || pe_issue_ready);
    end
  end

endmodule
