// Nonzero stream input

module isc_nz_input (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         nz_valid,
  input  logic [63:0]  nz_data,
  output logic         nz_ready,
  input  logic         pause,
  input  logic         start,
  input  logic         stream_open,
  output logic [9:0]   witness_count,
  output logic         wit_req_valid,
  output logic [7:0]   wit_req_addr,
  output logic [127:0] wit_req_wdata,
  output logic         head_valid,
  output logic [1:0]   head_tag,
  output logic         head_last,
  output logic [9:0]   head_row,
  output logic [9:0]   head_col,
  output logic [30:0]  head_value,
  input  logic         head_pop,
  output logic         err_format,
  output logic         err_tag_order,
  output logic         err_witness,
  output logic         err_phase
);

  localparam int DEPTH = 3;

  logic                   arrival_valid;
  logic [63:0]            arrival_data;
  logic [DEPTH-1:0][63:0] selected;
  logic [DEPTH-1:0]       write_select;
  logic [DEPTH-1:0]       read_select;
  logic [1:0]             count;
  logic [1:0]             count_next;
  logic                   empty;
  logic [63:0]            oldest;
  logic                   check_valid;
  logic [63:0]            check_data;
  logic                   take;
  logic                   bypass;
  logic                   fifo_write;
  logic                   fifo_read;
  logic [1:0]             kind;
  logic [1:0]             tag;
  logic                   witness_full;
  logic                   is_nonzero;
  logic                   is_witness;
  logic                   phase_bad;
  logic                   format_bad;
  logic                   witness_bad;
  logic                   order_bad;
  logic                   nonzero_good;
  logic                   witness_take;
  logic [1:0]             current_tag;
  logic                   head_free;
  logic                   head_load;
  logic                   head_clk;
  logic [53:0]            head_beat;
  logic [61:0]            witness_low;
  logic [61:0]            witness_high;
  logic                   low_clk;
  logic                   high_clk;

  // Capture pins
  always_ff @(posedge clk) begin
    if (reset) begin
      arrival_valid <= 1'b0;
    end else begin
      arrival_valid <= nz_valid && nz_ready;
    end
  end

  always_ff @(posedge clk) begin
    arrival_data <= nz_data;
  end

  // Buffer beats that cannot be checked at once
  always_comb begin
    oldest = '0;
    for (int i = 0; i < DEPTH; i++) begin
      oldest = oldest | selected[i];
    end
  end

  assign empty = count == 2'd0;
  assign check_valid = !empty || arrival_valid;
  assign check_data = empty ? arrival_data : oldest;

  assign bypass = take && empty;
  assign fifo_write = arrival_valid && !bypass;
  assign fifo_read = take && !empty;
  assign count_next = count + 2'(fifo_write) - 2'(fifo_read);

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        entry_clk;
    logic [63:0] entry;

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

    assign selected[i] = {64{read_select[i]}} & entry;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_select <= DEPTH'(1);
      read_select <= DEPTH'(1);
      count <= 2'd0;
    end else begin
      if (fifo_write) begin
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end
      if (fifo_read) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      count <= count_next;
    end
  end

  // Keep room for the beat in the port register and one more
  always_ff @(posedge clk) begin
    if (reset) begin
      nz_ready <= 1'b0;
    end else begin
      nz_ready <= !pause && (count_next <= 2'(DEPTH - 2));
    end
  end

  // Check the oldest beat
  assign kind = check_data[63:62];
  assign tag = check_data[53:52];
  assign witness_full = witness_count[9];

  assign phase_bad = !stream_open;
  assign format_bad = stream_open && (kind[1] || (kind == 2'd0 && tag == 2'd3));
  assign is_nonzero = stream_open && kind == 2'd0 && tag != 2'd3;
  assign is_witness = stream_open && kind == 2'd1;
  assign witness_bad = (is_witness && witness_full) || (is_nonzero && !witness_full);
  assign order_bad = is_nonzero && witness_full && tag < current_tag;
  assign nonzero_good = is_nonzero && witness_full && tag >= current_tag;

  // Take every beat except a good nonzero that finds the head occupied
  assign head_free = !head_valid || head_pop;
  assign take = check_valid && (!nonzero_good || head_free);
  assign head_load = check_valid && nonzero_good && head_free;
  assign witness_take = check_valid && is_witness && !witness_full;

  always_ff @(posedge clk) begin
    if (reset) begin
      err_phase <= 1'b0;
      err_format <= 1'b0;
      err_witness <= 1'b0;
      err_tag_order <= 1'b0;
    end else begin
      err_phase <= check_valid && phase_bad;
      err_format <= check_valid && format_bad;
      err_witness <= check_valid && witness_bad;
      err_tag_order <= check_valid && order_bad;
    end
  end

  // Hold the next nonzero for the core
  always_ff @(posedge clk) begin
    if (reset || start) begin
      head_valid <= 1'b0;
      current_tag <= 2'd0;
    end else begin
      if (head_free) begin
        head_valid <= head_load;
      end
      if (head_load) begin
        current_tag <= tag;
      end
    end
  end

  isc_clock_gate u_head_gate (
    .clk(clk),
    .reset(reset),
    .enable(head_load),
    .test_enable(scan_en),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_beat <= check_data[53:0];
  end

  assign head_tag = head_beat[53:52];
  assign head_last = head_beat[51];
  assign head_row = head_beat[50:41];
  assign head_col = head_beat[40:31];
  assign head_value = head_beat[30:0];

  // Pack two witness beats into one word of W
  always_ff @(posedge clk) begin
    if (reset || start) begin
      witness_count <= 10'd0;
    end else if (witness_take) begin
      witness_count <= witness_count + 10'd1;
    end
  end

  isc_clock_gate u_low_gate (
    .clk(clk),
    .reset(reset),
    .enable(witness_take && !witness_count[0]),
    .test_enable(scan_en),
    .gated_clk(low_clk)
  );

  isc_clock_gate u_high_gate (
    .clk(clk),
    .reset(reset),
    .enable(witness_take && witness_count[0]),
    .test_enable(scan_en),
    .gated_clk(high_clk)
  );

  always_ff @(posedge low_clk) begin
    witness_low <= check_data[61:0];
  end

  always_ff @(posedge high_clk) begin
    witness_high <= check_data[61:0];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      wit_req_valid <= 1'b0;
    end else begin
      wit_req_valid <= witness_take && witness_count[0];
    end
  end

  always_ff @(posedge clk) begin
    if (witness_take) begin
      wit_req_addr <= witness_count[8:1];
    end
  end

  assign wit_req_wdata = {4'd0, witness_high, witness_low};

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
      assert (!(fifo_write && count == 2'(DEPTH) && !fifo_read));
      assert (!(head_pop && !head_valid));
    end
  end

endmodule
