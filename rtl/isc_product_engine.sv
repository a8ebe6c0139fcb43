// Extension field product engine

module isc_product_engine #(
  parameter int TAG_W = 16,
  parameter int LANES = isc_pkg::LANES
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             issue_valid,
  input  logic             issue_ext,
  input  logic [123:0]     issue_a,
  input  logic [123:0]     issue_b,
  input  logic [TAG_W-1:0] issue_tag,
  output logic             issue_ready,
  output logic             result_valid,
  output logic [123:0]     result,
  output logic [TAG_W-1:0] result_tag
);

  import isc_pkg::*;

  // Stage n holds a product n cycles after its issue cycle
  localparam int LAST_STAGE = PRODUCT_LATENCY - 1;

  logic                              accept;
  logic [1:0]                        hold_count;
  logic [LAST_STAGE:1]               stage_valid;
  logic [LAST_STAGE:1]               stage_ext;
  logic [LAST_STAGE:1][TAG_W-1:0]    stage_tag;
  logic [123:0]                      operand_a;
  logic [123:0]                      operand_b;
  logic [61:0]                       operand_a_sum;
  logic [61:0]                       operand_b_sum;
  logic [61:0]                       next_a_sum;
  logic [61:0]                       next_b_sum;
  logic                              second_step;
  logic                              third_step;
  logic [61:0]                       step_a;
  logic [61:0]                       step_b;
  logic [31*LANES-1:0]               lane_a;
  logic [31*LANES-1:0]               lane_b;
  logic [31*LANES-1:0]               lane_product;
  logic [61:0]                       next_partial;
  logic [61:0]                       partial;
  logic [61:0]                       first_partial;
  logic [61:0]                       next_twisted;
  logic [61:0]                       twisted;
  logic [61:0]                       next_diagonal;
  logic [61:0]                       diagonal;
  logic [123:0]                      extension_result;
  logic [123:0]                      base_product;

  // Accept an issue
  assign accept = issue_valid & issue_ready;

  // Block issue while an extension product holds the lanes
  always_ff @(posedge clk) begin
    if (reset) begin
      hold_count <= 2'd0;
    end else if (accept & issue_ext) begin
      hold_count <= 2'd2;
    end else if (hold_count != 2'd0) begin
      hold_count <= hold_count - 2'd1;
    end
  end

  // Capture operands
  always_ff @(posedge clk) begin
    if (accept) begin
      operand_a <= issue_a;
      operand_b <= issue_b;
    end
  end

  // Track products through the stages
  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= '0;
      result_valid <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[LAST_STAGE-1:1], accept};
      result_valid <= stage_valid[LAST_STAGE];
    end
  end

  always_ff @(posedge clk) begin
    stage_ext <= {stage_ext[LAST_STAGE-1:1], issue_ext};
    stage_tag <= {stage_tag[LAST_STAGE-1:1], issue_tag};
    result_tag <= stage_tag[LAST_STAGE];
  end

  // Add the CM31 halves for the Karatsuba middle product
  isc_m31_add #(.COUNT(2)) u_a_sum (
    .a        (operand_a[61:0]),
    .b        (operand_a[123:62]),
    .subtract (2'b00),
    .sum      (next_a_sum)
  );

  isc_m31_add #(.COUNT(2)) u_b_sum (
    .a        (operand_b[61:0]),
    .b        (operand_b[123:62]),
    .subtract (2'b00),
    .sum      (next_b_sum)
  );

  always_ff @(posedge clk) begin
    operand_a_sum <= next_a_sum;
    operand_b_sum <= next_b_sum;
  end

  // Select the CM31 factors of this lane cycle
  // An extension product takes the lanes for x0 y0, x1 y1 and (x0 + x1)(y0 + y1) in stages 1, 2 and 3.
  assign second_step = stage_valid[2] & stage_ext[2];
  assign third_step = stage_valid[3] & stage_ext[3];

  always_comb begin
    if (third_step) begin
      step_a = operand_a_sum;
      step_b = operand_b_sum;
    end else if (second_step) begin
      step_a = operand_a[123:62];
      step_b = operand_b[123:62];
    end else begin
      step_a = operand_a[61:0];
      step_b = operand_b[61:0];
    end
  end

  if (LANES == 4) begin : four_lanes
    logic [2:0][123:0] base_delay;

    assign issue_ready = (hold_count == 2'd0);

    // Spread the factors over the lanes
    // Lanes 0 to 3 form re re, im im, re im and im re of a CM31 product, or the four components times a base value.
    always_comb begin
      if (stage_ext[1] | second_step | third_step) begin
        lane_a = {step_a[61:31], step_a[30:0], step_a[61:31], step_a[30:0]};
        lane_b = {step_b[30:0], step_b[61:31], step_b[61:31], step_b[30:0]};
      end else begin
        lane_a = operand_a;
        lane_b = {4{operand_b[30:0]}};
      end
    end

    // Multiply in the lanes
    for (genvar lane = 0; lane < 4; lane++) begin : multiplier
      isc_m31_mul u_lane (
        .clk     (clk),
        .a       (lane_a[31*lane +: 31]),
        .b       (lane_b[31*lane +: 31]),
        .product (lane_product[31*lane +: 31])
      );
    end

    // Combine lane products into a CM31 product
    isc_m31_add #(.COUNT(2)) u_partial (
      .a        ({lane_product[92:62], lane_product[30:0]}),
      .b        ({lane_product[123:93], lane_product[61:31]}),
      .subtract (2'b01),
      .sum      (next_partial)
    );

    // Delay base products to the common latency
    always_ff @(posedge clk) begin
      base_delay <= {base_delay[1:0], lane_product};
    end

    assign base_product = base_delay[2];
  end else if (LANES == 3) begin : three_lanes
    logic [1:0]               spill_count;
    logic [1:0]               lane_spill;
    logic [LAST_STAGE:1][1:0] stage_first_lane;
    logic [123:0]             previous_a;
    logic [30:0]              previous_b;
    logic [123:0]             spill_a;
    logic [30:0]              spill_b;
    logic [61:0]              step_sum;
    logic [92:0]              karatsuba_a;
    logic [92:0]              karatsuba_b;
    logic [30:0]              cross_sum;
    logic [30:0]              cross_majority;
    logic [92:0]              early_product;
    logic [123:0]             assembled;
    logic [1:0][123:0]        base_delay;

    // Count the products of a base issue that spill into the next lane cycle
    // A base product needs four lane slots and a cycle has three, so each back-to-back base issue
    // leaves one more slot for the next cycle. Three in a row fill the next cycle, which then takes
    // no issue. An extension product starts only on empty lanes.
    always_ff @(posedge clk) begin
      if (reset) begin
        spill_count <= 2'd0;
      end else if (accept & ~issue_ext) begin
        spill_count <= spill_count + 2'd1;
      end else begin
        spill_count <= 2'd0;
      end
    end

    assign issue_ready = (hold_count == 2'd0) & (issue_ext ? (spill_count == 2'd0) : (spill_count != 2'd3));

    // Keep the spilling product when the next one is taken
    always_ff @(posedge clk) begin
      if (accept) begin
        previous_a <= operand_a;
        previous_b <= operand_b[30:0];
      end
    end

    always_ff @(posedge clk) begin
      lane_spill <= spill_count;
      stage_first_lane <= {stage_first_lane[LAST_STAGE-1:1], spill_count};
    end

    assign spill_a = stage_valid[1] ? previous_a : operand_a;
    assign spill_b = stage_valid[1] ? previous_b : operand_b[30:0];

    // Form the Karatsuba factors of a CM31 product
    // Lanes 0 to 2 take re re, im im and (re + im)(re + im).
    isc_m31_add #(.COUNT(2)) u_step_sum (
      .a        ({step_b[30:0], step_a[30:0]}),
      .b        ({step_b[61:31], step_a[61:31]}),
      .subtract (2'b00),
      .sum      (step_sum)
    );

    assign karatsuba_a = {step_sum[30:0], step_a[61:31], step_a[30:0]};
    assign karatsuba_b = {step_sum[61:31], step_b[61:31], step_b[30:0]};

    // Rotate base components onto the lanes
    // Lanes below lane_spill finish the spilled product, and the rest start the new one.
    always_comb begin
      if ((stage_valid[1] & stage_ext[1]) | second_step | third_step) begin
        lane_a = karatsuba_a;
        lane_b = karatsuba_b;
      end else begin
        for (int lane = 0; lane < 3; lane++) begin
          if (lane < int'(lane_spill)) begin
            lane_a[31*lane +: 31] = spill_a[31*(4 - int'(lane_spill) + lane) +: 31];
            lane_b[31*lane +: 31] = spill_b;
          end else begin
            lane_a[31*lane +: 31] = operand_a[31*(lane - int'(lane_spill)) +: 31];
            lane_b[31*lane +: 31] = operand_b[30:0];
          end
        end
      end
    end

    // Multiply in the lanes
    for (genvar lane = 0; lane < 3; lane++) begin : multiplier
      isc_m31_mul u_lane (
        .clk     (clk),
        .a       (lane_a[31*lane +: 31]),
        .b       (lane_b[31*lane +: 31]),
        .product (lane_product[31*lane +: 31])
      );
    end

    // Combine lane products into a CM31 product
    // re = ac - bd, and im = (a + b)(c + d) - ac - bd is one 3-to-2 row of (a + b)(c + d), ~ac and ~bd
    // ahead of a single add, because the complement of a canonical value is its negative mod p and
    // the carry row doubles by a rotation. Both rows are all ones only if all three inputs are, and a
    // lane product is canonical, so the add never returns p.
    assign cross_sum = lane_product[92:62] ^ ~lane_product[30:0] ^ ~lane_product[61:31];
    assign cross_majority = (lane_product[92:62] & ~lane_product[30:0]) | (lane_product[92:62] & ~lane_product[61:31])
                          | (~lane_product[30:0] & ~lane_product[61:31]);

    isc_m31_add #(.COUNT(2)) u_partial (
      .a        ({cross_sum, lane_product[30:0]}),
      .b        ({cross_majority[29:0], cross_majority[30], lane_product[61:31]}),
      .subtract (2'b01),
      .sum      (next_partial)
    );

    // Assemble a base product from two lane cycles
    // A product that started on lane b has components 0 to 2 - b in the earlier cycle, on lanes b
    // to 2, and the rest on lanes 0 to b in the later one.
    always_ff @(posedge clk) begin
      early_product <= lane_product;
    end

    always_comb begin
      case (stage_first_lane[6])
        2'd0: assembled = {lane_product[30:0], early_product[92:0]};
        2'd1: assembled = {lane_product[61:0], early_product[92:31]};
        default: assembled = {lane_product[92:0], early_product[92:62]};
      endcase
    end

    // Delay base products to the common latency
    always_ff @(posedge clk) begin
      base_delay <= {base_delay[0], assembled};
    end

    assign base_product = base_delay[1];
  end else begin : unsupported
    $fatal(1, "isc_product_engine: LANES is %0d, and only 3 and 4 are built", LANES);
  end

  always_ff @(posedge clk) begin
    partial <= next_partial;
  end

  // Keep x0 y0 until the last CM31 product arrives
  always_ff @(posedge clk) begin
    if (stage_valid[6] & stage_ext[6]) begin
      first_partial <= partial;
    end
  end

  // Multiply x1 y1 by 2 + i
  // Doubling a component is a rotation by one bit, because 2^31 = 1 mod p.
  isc_m31_add #(.COUNT(2)) u_twist (
    .a        ({partial[30:0], partial[29:0], partial[30]}),
    .b        ({partial[60:31], partial[61], partial[61:31]}),
    .subtract (2'b01),
    .sum      (next_twisted)
  );

  // Add x0 y0 and x1 y1
  isc_m31_add #(.COUNT(2)) u_diagonal (
    .a        (first_partial),
    .b        (partial),
    .subtract (2'b00),
    .sum      (next_diagonal)
  );

  always_ff @(posedge clk) begin
    twisted <= next_twisted;
    diagonal <= next_diagonal;
  end

  // Form x0 y0 + (2 + i) x1 y1 and the middle term
  isc_m31_add #(.COUNT(4)) u_finish (
    .a        ({partial, first_partial}),
    .b        ({diagonal, twisted}),
    .subtract (4'b1100),
    .sum      (extension_result)
  );

  // Register the result
  always_ff @(posedge clk) begin
    if (stage_ext[LAST_STAGE]) begin
      result <= extension_result;
    end else begin
      result <= base_product;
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

  // Check the supported configuration
  always @(posedge clk) begin
    if (reset_edges == 3'd4 && !reset) begin
      assert (LANES == 3 || LANES == 4);
      assert (PRODUCT_LATENCY == 9);
    end
  end

endmodule
