// Scatter-accumulate

module isc_scatter_accumulate #(
  parameter int LANES = isc_pkg::LANES
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 abort,
  input  logic                 accept,
  input  logic                 flush,
  input  logic [1:0]           current_tag,

  input  logic                 head_valid,
  input  logic [1:0]           head_tag,
  input  logic [9:0]           head_row,
  input  logic [9:0]           head_col,
  input  logic [30:0]          head_value,
  output logic                 head_pop,

  output logic [3:0]           wgt_req_valid,
  output logic [3:0][7:0]      wgt_req_addr,
  input  logic [3:0][127:0]    wgt_rdata,

  output logic [3:0]           acc_req_valid,
  output logic [3:0]           acc_req_write,
  output logic [3:0][7:0]      acc_req_addr,
  output logic [3:0][127:0]    acc_req_wdata,
  input  logic [3:0][127:0]    acc_rdata,

  output logic                 pe_issue_valid,
  output logic [123:0]         pe_issue_a,
  output logic [123:0]         pe_issue_b,
  input  logic                 pe_issue_ready,
  input  logic [123:0]         pe_result,

  output logic                 added,
  output logic                 idle
);

  import isc_pkg::*;

  // Stage k holds a nonzero k cycles after it left the head
  localparam int READ_STAGE = 3;
  localparam int ADD_STAGE = READ_STAGE + PRODUCT_LATENCY;
  localparam int ENTRIES = 4;

  // Pipeline
  logic [ADD_STAGE:1]              stage_valid;
  logic [ADD_STAGE:1]              stage_repeat;
  logic [ADD_STAGE:1][9:0]         stage_column;
  logic [ADD_STAGE:2]              stage_found;
  logic [ADD_STAGE:2][123:0]       stage_old;
  logic [READ_STAGE:1][1:0]        stage_row_bank;
  logic [READ_STAGE:1][30:0]       stage_value;
  logic [ADD_STAGE:2]              stage_sum_hit;
  logic [1:0]                      read_column_bank;
  logic [127:0]                    read_word;
  logic [127:0]                    weight_word;

  // Head
  logic                            previous_valid;
  logic [9:0]                      previous_column;
  logic                            head_repeat;
  logic                            room;
  logic                            lane_free;
  logic [1:0]                      lane_run;
  logic [3:0]                      read_bank;

  // Running sum
  logic                            sum_valid;
  logic                            sum_dirty;
  logic [9:0]                      sum_column;
  logic [123:0]                    sum;
  logic [123:0]                    running_sum;
  logic [123:0]                    stored_sum;
  logic [123:0]                    next_sum;
  logic                            add_valid;
  logic                            pipeline_empty;

  // Write buffer
  logic [ENTRIES-1:0]              entry_valid;
  logic [ENTRIES-1:0][9:0]         entry_column;
  logic [ENTRIES-1:0][123:0]       entry_data;
  logic [2:0]                      occupancy;
  logic                            push_valid;
  logic [ENTRIES-1:0]              push_match;
  logic [ENTRIES-1:0]              push_free;
  logic [ENTRIES-1:0]              push_target;
  logic [ENTRIES-1:0]              drain_entry;
  logic [ENTRIES-1:0][1:0]         entry_bank;
  logic [3:0]                      drain_bank;
  logic [3:0][ENTRIES-1:0]         drain_entry_bank;
  logic [ENTRIES-1:0]              lookup_hit;
  logic [123:0]                    lookup_data;

  // Count buffered writes
  always_comb begin
    occupancy = 3'd0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      occupancy = occupancy + {2'd0, entry_valid[entry]};
    end
  end

  // Take the head nonzero
  // A read is allowed only while two entries are free: the push and the missed drain of this
  // cycle then still leave one free entry, so the buffer never overflows.
  assign head_repeat = previous_valid && (head_col == previous_column);
  assign room = head_repeat || (occupancy <= 3'(ENTRIES - 2));
  assign head_pop = accept && head_valid && (head_tag == current_tag) && room && lane_free;

  // Pace the head to the lanes
  // With three lanes the product engine takes at most three nonzeros in a row and needs the fourth
  // cycle to finish their products. The run length here is its spill count READ_STAGE cycles early,
  // since nothing else issues during ACCUMULATE.
  always_ff @(posedge clk) begin
    if (reset || abort || !head_pop) begin
      lane_run <= 2'd0;
    end else begin
      lane_run <= lane_run + 2'd1;
    end
  end

  assign lane_free = (LANES >= 4) || (lane_run != 2'd3);

  always_ff @(posedge clk) begin
    if (reset || abort) begin
      previous_valid <= 1'b0;
    end else if (head_pop) begin
      previous_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (head_pop) begin
      previous_column <= head_col;
    end
  end

  // Read the weight of the row
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      wgt_req_valid[bank] = head_pop && (head_row[1:0] == 2'(bank));
      wgt_req_addr[bank] = head_row[9:2];
    end
  end

  // Mark the accumulator bank read by the head
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      read_bank[bank] = head_pop && !head_repeat && (head_col[1:0] == 2'(bank));
    end
  end

  // Advance the pipeline
  always_ff @(posedge clk) begin
    if (reset || abort) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[ADD_STAGE-1:1], head_pop};
    end
  end

  always_ff @(posedge clk) begin
    stage_repeat <= {stage_repeat[ADD_STAGE-1:1], head_repeat};
    stage_column <= {stage_column[ADD_STAGE-1:1], head_col};
    stage_row_bank <= {stage_row_bank[READ_STAGE-1:1], head_row[1:0]};
    stage_value <= {stage_value[READ_STAGE-1:1], head_value};
  end

  // Look up the buffered writes once
  // Stage 1 sees every write that the read at the head missed: the read bank cannot drain in
  // the head cycle, and a sum retired in that cycle is either buffered or still the running sum.
  always_comb begin
    lookup_data = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      lookup_hit[entry] = entry_valid[entry] && (entry_column[entry] == stage_column[1]);
      if (lookup_hit[entry]) begin
        lookup_data = lookup_data | entry_data[entry];
      end
    end
  end

  // Compare every stage with the running sum
  always_comb begin
    for (int stage = 2; stage <= ADD_STAGE; stage++) begin
      stage_sum_hit[stage] = sum_valid && (sum_column == stage_column[stage - 1]);
    end
  end

  // Select the returning accumulator word
  assign read_column_bank = stage_column[READ_STAGE][1:0];
  assign read_word = acc_rdata[read_column_bank];

  // Forward the newest value of each column
  // The running sum always holds the newest value of its column, so it overrides the buffer, the
  // memory and any older override.
  always_ff @(posedge clk) begin
    if (reset || abort) begin
      stage_found <= '0;
    end else begin
      stage_found[2] <= stage_sum_hit[2] || (|lookup_hit);
      for (int stage = 3; stage <= ADD_STAGE; stage++) begin
        stage_found[stage] <= stage_sum_hit[stage] || stage_found[stage - 1] || (stage - 1 == READ_STAGE);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage_sum_hit[2]) begin
      stage_old[2] <= sum;
    end else begin
      stage_old[2] <= lookup_data;
    end

    for (int stage = 3; stage <= ADD_STAGE; stage++) begin
      if (stage_sum_hit[stage]) begin
        stage_old[stage] <= sum;
      end else if (stage - 1 == READ_STAGE && !stage_found[stage - 1]) begin
        stage_old[stage] <= read_word[123:0];
      end else begin
        stage_old[stage] <= stage_old[stage - 1];
      end
    end
  end

  // Form weight times value
  assign pe_issue_valid = stage_valid[READ_STAGE];
  assign weight_word = wgt_rdata[stage_row_bank[READ_STAGE]];
  assign pe_issue_a = weight_word[123:0];
  assign pe_issue_b = {93'd0, stage_value[READ_STAGE]};

  // Accumulate and bypass
  // Both sums are formed and the column match only selects between them, so the loop through the
  // running sum holds the modular add and one mux.
  assign add_valid = stage_valid[ADD_STAGE];

  isc_m31_add #(.COUNT(4)) u_add_running (
    .a        (sum),
    .b        (pe_result),
    .subtract (4'b0000),
    .sum      (running_sum)
  );

  isc_m31_add #(.COUNT(4)) u_add_stored (
    .a        (stage_old[ADD_STAGE]),
    .b        (pe_result),
    .subtract (4'b0000),
    .sum      (stored_sum)
  );

  assign next_sum = stage_repeat[ADD_STAGE] ? running_sum : stored_sum;

  always_ff @(posedge clk) begin
    if (add_valid) begin
      sum <= next_sum;
      sum_column <= stage_column[ADD_STAGE];
    end
  end

  // Retire the running sum when the column changes or the pipeline drains
  assign pipeline_empty = !(|stage_valid);
  assign push_valid = sum_dirty && ((add_valid && !stage_repeat[ADD_STAGE]) || (flush && pipeline_empty));

  always_ff @(posedge clk) begin
    if (reset || abort) begin
      sum_valid <= 1'b0;
      sum_dirty <= 1'b0;
    end else if (add_valid) begin
      sum_valid <= 1'b1;
      sum_dirty <= 1'b1;
    end else if (push_valid) begin
      sum_dirty <= 1'b0;
    end
  end

  // Place a retired sum
  // A column already buffered is overwritten in place, so each column has at most one entry.
  always_comb begin
    push_free = '0;
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      push_match[entry] = entry_valid[entry] && (entry_column[entry] == sum_column);
      if (!entry_valid[entry]) begin
        push_free = '0;
        push_free[entry] = 1'b1;
      end
    end
    if (|push_match) begin
      push_target = push_valid ? push_match : '0;
    end else begin
      push_target = push_valid ? push_free : '0;
    end
  end

  // Drain one entry per bank that the head does not read
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : entry_bank_select
    assign entry_bank[entry] = entry_column[entry][1:0];
  end

  for (genvar bank = 0; bank < 4; bank++) begin : drain
    logic [ENTRIES-1:0] select;
    logic [9:0]         column;
    logic [123:0]       data;

    always_comb begin
      select = '0;
      for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
        if (entry_valid[entry] && (entry_bank[entry] == 2'(bank))) begin
          select = '0;
          select[entry] = 1'b1;
        end
      end
    end

    always_comb begin
      column = '0;
      data = '0;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (select[entry]) begin
          column = column | entry_column[entry];
          data = data | entry_data[entry];
        end
      end
    end

    assign drain_bank[bank] = (|select) && !read_bank[bank];
    assign drain_entry_bank[bank] = drain_bank[bank] ? select : '0;

    // Drive the accumulator bank
    assign acc_req_valid[bank] = read_bank[bank] || drain_bank[bank];
    assign acc_req_write[bank] = !read_bank[bank];
    assign acc_req_addr[bank] = read_bank[bank] ? head_col[9:2] : column[9:2];
    assign acc_req_wdata[bank] = {4'd0, data};
  end

  assign drain_entry = drain_entry_bank[0] | drain_entry_bank[1] | drain_entry_bank[2] | drain_entry_bank[3];

  // Update the buffer
  always_ff @(posedge clk) begin
    if (reset || abort) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= (entry_valid & ~drain_entry) | push_target;
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (push_target[entry]) begin
        entry_column[entry] <= sum_column;
        entry_data[entry] <= sum;
      end
    end
  end

  // Report progress
  assign added = add_valid;
  assign idle = pipeline_empty && !sum_dirty && !(|entry_valid);

  // Count edges in reset, for the checks below
  // A start from random or all-ones registers can show any reset before the first one has acted, so the
  // checks wait for four edges in reset, as in isc_rsum_port.
  logic [2:0] reset_edges = 3'd0;
  always @(posedge clk) begin
    if (reset && reset_edges != 3'd4) begin
      reset_edges <= reset_edges + 3'd1;
    end
  end

  // Check that the product engine takes every issue
  always @(posedge clk) begin
    if (reset_edges == 3'd4 && !reset) begin
      assert (!pe_issue_valid || pe_issue_ready);
    end
  end

endmodule
