// Chain receiver with credits

module isc_chain_rx #(
  parameter int DEPTH = 4,
  parameter int CREDITS = 4
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         link_up,
  input  logic         in_valid,
  input  logic [127:0] in_data,
  output logic         credit,
  output logic         head_valid,
  output logic [127:0] head_data,
  input  logic         pop,
  input  logic         slot_freed
);

  localparam int COUNT_W = $clog2(DEPTH + 1);
  localparam int OWED_W = $clog2(CREDITS + 1);

  logic                    arrival_valid;
  logic [127:0]            arrival_data;
  logic [DEPTH-1:0][127:0] selected;
  logic [DEPTH-1:0]        write_select;
  logic [DEPTH-1:0]        read_select;
  logic [COUNT_W-1:0]      count;
  logic                    empty;
  logic [127:0]            oldest;
  logic                    bypass;
  logic                    fifo_write;
  logic                    fifo_read;
  logic [OWED_W-1:0]       credits_owed;
  logic                    credit_next;

  // Capture pins
  always_ff @(posedge clk) begin
    if (reset) begin
      arrival_valid <= 1'b0;
    end else begin
      arrival_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    arrival_data <= in_data;
  end

  // Select the oldest entry
  always_comb begin
    oldest = '0;
    for (int i = 0; i < DEPTH; i++) begin
      oldest = oldest | selected[i];
    end
  end

  // Present the oldest beat, or the arrival when the FIFO is empty
  assign empty = count == '0;
  assign head_valid = link_up && (!empty || arrival_valid);
  assign head_data = empty ? arrival_data : oldest;

  // Store arrivals that do not leave at once
  assign bypass = pop && empty;
  assign fifo_write = link_up && arrival_valid && !bypass;
  assign fifo_read = pop && !empty;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic         entry_clk;
    logic [127:0] entry;

    isc_clock_gate u_gate (
      .clk(clk),
      .reset(reset),
      .enable(fifo_write && write_select[i]),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= arrival_data;
    end

    assign selected[i] = {128{read_select[i]}} & entry;
  end

  // Advance pointers, and empty the FIFO while the link is down
  always_ff @(posedge clk) begin
    if (reset || !link_up) begin
      write_select <= DEPTH'(1);
      read_select <= DEPTH'(1);
      count <= '0;
    end else begin
      if (fifo_write) begin
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end
      if (fifo_read) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      count <= count + COUNT_W'(fifo_write) - COUNT_W'(fifo_read);
    end
  end

  // Return the full depth when the link comes up, then one credit per freed slot
  assign credit_next = credits_owed != '0 || slot_freed;

  always_ff @(posedge clk) begin
    if (reset || !link_up) begin
      credits_owed <= OWED_W'(CREDITS);
      credit <= 1'b0;
    end else begin
      credits_owed <= credits_owed + OWED_W'(slot_freed) - OWED_W'(credit_next);
      credit <= credit_next;
    end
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
      assert (!(fifo_write && count == COUNT_W'(DEPTH) && !fifo_read));
      assert (!(pop && !head_valid));
    end
  end

endmodule
