// Sumcheck round engine

module isc_round_engine (
  input  logic              clk,
  input  logic              reset,
  input  logic              abort,
  input  logic              sum_start,
  input  logic [3:0]        round,
  output logic              sum_done,
  output logic [123:0]      g0,
  output logic [123:0]      g1,
  output logic [123:0]      g2,
  input  logic              fold_start,
  input  logic [123:0]      challenge,
  output logic              fold_done,
  output logic [123:0]      final_m,
  output logic [123:0]      final_z,
  output logic [3:0]        acc_req_valid,
  output logic [3:0]        acc_req_write,
  output logic [3:0][7:0]   acc_req_addr,
  output logic [3:0][127:0] acc_req_wdata,
  input  logic [3:0][127:0] acc_rdata,
  output logic [3:0]        wgt_req_valid,
  output logic [3:0]        wgt_req_write,
  output logic [3:0][7:0]   wgt_req_addr,
  output logic [3:0][127:0] wgt_req_wdata,
  input  logic [3:0][127:0] wgt_rdata,
  output logic              wit_req_valid,
  output logic [7:0]        wit_req_addr,
  input  logic [127:0]      wit_rdata,
  output logic              pe_issue_valid,
  output logic              pe_issue_ext,
  output logic [123:0]      pe_issue_a,
  output logic [123:0]      pe_issue_b,
  output logic [15:0]       pe_issue_tag,
  input  logic              pe_issue_ready,
  input  logic              pe_result_valid,
  input  logic [123:0]      pe_result,
  input  logic [15:0]       pe_result_tag
);

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_SUM,
    STATE_FOLD
  } engine_state_t;

  // Product tag fields
  localparam int TAG_PAIR = 2;
  localparam int TAG_GROUP_LAST = 3;
  localparam int TAG_PASS_LAST = 4;

  engine_state_t state;
  logic          summing;
  logic          folding;
  logic          busy;
  logic          start;
  logic          base_witness;
  logic          single_pair;
  logic [7:0]    last_group;
  logic [123:0]  challenge_q;
  logic [7:0]    group;
  logic          read_request;
  logic [1:0]    read_wait;
  logic          group_ready;
  logic          issue_pair;
  logic [1:0]    issue_kind;
  logic [1:0]    prepare_step;
  logic          prepared;
  logic          operands_ready;
  logic          accept;
  logic          pair_done;
  logic          group_done;
  logic          pass_done;
  logic [123:0]  m_low;
  logic [123:0]  m_high;
  logic [123:0]  z_low;
  logic [123:0]  z_high;
  logic [123:0]  minuend;
  logic [123:0]  subtrahend;
  logic [123:0]  difference;
  logic [123:0]  difference_m;
  logic [123:0]  difference_z;
  logic [1:0]    result_count;
  logic [1:0]    next_result_count;
  logic [1:0]    result_kind;
  logic [123:0]  addend;
  logic [123:0]  next_addend;
  logic [123:0]  accumulated;
  logic          write_valid;
  logic          write_acc;
  logic [1:0]    write_bank;
  logic [7:0]    write_addr;
  logic [123:0]  write_data;
  logic          write_group_last;
  logic          write_pass_last;
  logic [7:0]    request_addr;

  // Double every component of an extension value
  function automatic logic [123:0] double_components(input logic [123:0] value);
    for (int index = 0; index < 4; index++) begin
      double_components[31*index +: 31] = {value[31*index +: 30], value[31*index + 30]};
    end
  endfunction

  assign summing = (state == STATE_SUM);
  assign folding = (state == STATE_FOLD);
  assign busy = summing | folding;
  assign start = (sum_start | fold_start) & ~busy;

  // Capture the round setup
  // Round j has 2^(9 - j) groups of two pairs, and round 10 has a single pair.
  always_ff @(posedge clk) begin
    if (reset) begin
      base_witness <= 1'b0;
      single_pair <= 1'b0;
      last_group <= 8'd0;
    end else if (start) begin
      base_witness <= (round == 4'd1);
      single_pair <= (round == 4'd10);
      last_group <= 8'hff >> (round - 4'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (fold_start & ~busy) begin
      challenge_q <= challenge;
    end
  end

  // Split the group in rdata into its pairs
  // Pair 0 of a group sits in banks 0 and 1, pair 1 in banks 2 and 3, and in round 1 the witness word holds both.
  always_comb begin
    if (issue_pair) begin
      m_low = acc_rdata[2][123:0];
      m_high = acc_rdata[3][123:0];
    end else begin
      m_low = acc_rdata[0][123:0];
      m_high = acc_rdata[1][123:0];
    end

    if (base_witness & issue_pair) begin
      z_low = {93'd0, wit_rdata[92:62]};
      z_high = {93'd0, wit_rdata[123:93]};
    end else if (base_witness) begin
      z_low = {93'd0, wit_rdata[30:0]};
      z_high = {93'd0, wit_rdata[61:31]};
    end else if (issue_pair) begin
      z_low = wgt_rdata[2][123:0];
      z_high = wgt_rdata[3][123:0];
    end else begin
      z_low = wgt_rdata[0][123:0];
      z_high = wgt_rdata[1][123:0];
    end
  end

  // Form 2 T(2k+1) - T(2k) for a sum and T(2k+1) - T(2k) for a fold
  // One subtractor serves M in the first prepare step and Z in the second, and its operands are registered.
  always_ff @(posedge clk) begin
    if (prepare_step == 2'd0) begin
      minuend <= summing ? double_components(m_high) : m_high;
      subtrahend <= m_low;
    end else begin
      minuend <= summing ? double_components(z_high) : z_high;
      subtrahend <= z_low;
    end
  end

  isc_m31_add #(.COUNT(4)) u_difference (
    .a        (minuend),
    .b        (subtrahend),
    .subtract (4'hf),
    .sum      (difference)
  );

  always_ff @(posedge clk) begin
    if (prepare_step == 2'd1) begin
      difference_m <= difference;
    end
    if (prepare_step == 2'd2) begin
      difference_z <= difference;
    end
  end

  // Offer the next product
  // A sum issues the T(2k) and T(2k+1) products while the differences are prepared, then the difference product.
  assign operands_ready = prepared | (summing & ~issue_kind[1]);
  assign pe_issue_valid = busy & group_ready & operands_ready & ~abort;
  assign accept = pe_issue_valid & pe_issue_ready;
  assign pair_done = (issue_kind == (folding ? 2'd1 : 2'd2));
  assign group_done = pair_done & (issue_pair | single_pair);
  assign pass_done = group_done & (group == last_group);
  assign pe_issue_tag = {11'd0, pass_done, group_done, issue_pair, issue_kind};

  always_comb begin
    if (folding) begin
      pe_issue_a = challenge_q;
      pe_issue_b = issue_kind[0] ? difference_z : difference_m;
      pe_issue_ext = ~(base_witness & issue_kind[0]);
    end else begin
      case (issue_kind)
        2'd0: begin
          pe_issue_a = m_low;
          pe_issue_b = z_low;
        end
        2'd1: begin
          pe_issue_a = m_high;
          pe_issue_b = z_high;
        end
        default: begin
          pe_issue_a = difference_m;
          pe_issue_b = difference_z;
        end
      endcase
      pe_issue_ext = ~base_witness;
    end
  end

  // Step through pairs and groups
  always_ff @(posedge clk) begin
    if (reset | abort) begin
      state <= STATE_IDLE;
      group <= 8'd0;
      read_request <= 1'b0;
      read_wait <= 2'd0;
      group_ready <= 1'b0;
      issue_pair <= 1'b0;
      issue_kind <= 2'd0;
      prepare_step <= 2'd0;
      prepared <= 1'b0;
      sum_done <= 1'b0;
      fold_done <= 1'b0;
    end else begin
      read_request <= 1'b0;
      read_wait <= {read_wait[0], read_request};
      sum_done <= 1'b0;
      fold_done <= 1'b0;

      // Start a pass with the first group
      if (start & sum_start) begin
        state <= STATE_SUM;
      end else if (start) begin
        state <= STATE_FOLD;
      end

      if (start) begin
        group <= 8'd0;
        read_request <= 1'b1;
      end

      // Hold the group while rdata carries it
      if (read_wait[1]) begin
        group_ready <= 1'b1;
      end

      // Prepare the differences of the current pair
      if (group_ready & ~prepared) begin
        prepare_step <= prepare_step + 2'd1;
        prepared <= (prepare_step == 2'd2);
      end

      if (accept) begin
        if (pair_done) begin
          issue_kind <= 2'd0;
          issue_pair <= ~issue_pair & ~group_done;
          prepare_step <= 2'd0;
          prepared <= 1'b0;
        end else begin
          issue_kind <= issue_kind + 2'd1;
        end
      end

      // Read the next group of a sum once its last product is out of rdata
      if (accept & group_done) begin
        group_ready <= 1'b0;
        if (summing & ~pass_done) begin
          group <= group + 8'd1;
          read_request <= 1'b1;
        end
      end

      // Finish a sum with its last result
      if (summing & pe_result_valid & pe_result_tag[TAG_PASS_LAST]) begin
        state <= STATE_IDLE;
        sum_done <= 1'b1;
      end

      // Read the next group of a fold once its last result is written
      if (write_valid & write_group_last) begin
        if (write_pass_last) begin
          state <= STATE_IDLE;
          fold_done <= 1'b1;
        end else begin
          group <= group + 8'd1;
          read_request <= 1'b1;
        end
      end
    end
  end

  // Preselect the addend of the next result
  // Results return in issue order, so a count picks g0, g1, g2 in turn for a sum, and for a fold T(2k) of M and Z
  // of pair 0, then of pair 1. This keeps the tag decode off the adder path.
  assign result_kind = pe_result_tag[1:0];

  always_comb begin
    next_result_count = result_count;
    if (pe_result_valid & summing) begin
      next_result_count = (result_count == 2'd2) ? 2'd0 : result_count + 2'd1;
    end
    if (pe_result_valid & folding) begin
      next_result_count = result_count + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset | start) begin
      result_count <= 2'd0;
    end else begin
      result_count <= next_result_count;
    end
  end

  always_comb begin
    if (summing) begin
      case (next_result_count)
        2'd0: next_addend = g0;
        2'd1: next_addend = g1;
        default: next_addend = g2;
      endcase
    end else begin
      case (next_result_count)
        2'd0: next_addend = acc_rdata[0][123:0];
        2'd1: next_addend = base_witness ? {93'd0, wit_rdata[30:0]} : wgt_rdata[0][123:0];
        2'd2: next_addend = acc_rdata[2][123:0];
        default: next_addend = base_witness ? {93'd0, wit_rdata[92:62]} : wgt_rdata[2][123:0];
      endcase
    end
  end

  always_ff @(posedge clk) begin
    addend <= next_addend;
  end

  // Add each result to its sum or to its base
  isc_m31_add #(.COUNT(4)) u_accumulate (
    .a        (addend),
    .b        (pe_result),
    .subtract (4'h0),
    .sum      (accumulated)
  );

  always_ff @(posedge clk) begin
    if (sum_start & ~busy) begin
      g0 <= 124'd0;
      g1 <= 124'd0;
      g2 <= 124'd0;
    end else if (summing & pe_result_valid) begin
      if (result_kind == 2'd0) begin
        g0 <= accumulated;
      end
      if (result_kind == 2'd1) begin
        g1 <= accumulated;
      end
      if (result_kind == 2'd2) begin
        g2 <= accumulated;
      end
    end
  end

  // Write T'(k) at index k = 2 group + pair
  always_ff @(posedge clk) begin
    if (reset | abort) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= folding & pe_result_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (folding & pe_result_valid) begin
      write_acc <= (result_kind == 2'd0);
      write_bank <= {group[0], pe_result_tag[TAG_PAIR]};
      write_addr <= {1'b0, group[7:1]};
      write_data <= accumulated;
      write_group_last <= pe_result_tag[TAG_GROUP_LAST];
      write_pass_last <= pe_result_tag[TAG_PASS_LAST];
    end
  end

  // Keep M'(0) and Z'(0) of round 10
  always_ff @(posedge clk) begin
    if (reset | abort) begin
      final_m <= 124'd0;
      final_z <= 124'd0;
    end else if (folding & pe_result_valid & single_pair) begin
      if (result_kind == 2'd0) begin
        final_m <= accumulated;
      end else begin
        final_z <= accumulated;
      end
    end
  end

  // Drive the memory requests
  // A fold writes only between its reads, and a sum never writes, so a bank never sees a read and a write together.
  assign request_addr = write_valid ? write_addr : group;

  for (genvar bank = 0; bank < 4; bank++) begin : memory_bank
    logic write_here;

    assign write_here = write_valid & (write_bank == bank);
    assign acc_req_valid[bank] = ~abort & (read_request | (write_here & write_acc));
    assign acc_req_write[bank] = write_here & write_acc;
    assign acc_req_addr[bank] = request_addr;
    assign acc_req_wdata[bank] = {4'd0, write_data};
    assign wgt_req_valid[bank] = ~abort & ((read_request & ~base_witness) | (write_here & ~write_acc));
    assign wgt_req_write[bank] = write_here & ~write_acc;
    assign wgt_req_addr[bank] = request_addr;
    assign wgt_req_wdata[bank] = {4'd0, write_data};
  end

  assign wit_req_valid = ~abort & read_request & base_witness;
  assign wit_req_addr = group;

  // Count edges in reset, for the checks below
  // A start from random or all-ones registers can show any reset before the first one has acted, so the
  // checks wait for four edges in reset, as in isc_rsum_port.
  logic [2:0] reset_edges = 3'd0;
  always @(posedge clk) begin
    if (reset && reset_edges != 3'd4) begin
      reset_edges <= reset_edges + 3'd1;
    end
  end

  // Check the sequencing
  always @(posedge clk) begin
    if (reset_edges == 3'd4 && !reset) begin
      assert (!(read_request & write_valid));
      assert (!((sum_start | fold_start) & busy));
      assert (!(summing & pe_result_valid) || (result_kind == result_count));
      assert (!(folding & pe_result_valid) || (pe_result_tag[2:0] == {result_count[1], 1'b0, result_count[0]}));
    end
  end

endmodule
