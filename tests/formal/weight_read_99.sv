// Invariants for the weight-bank read mutant

module weight_read_99 #(
  parameter int LANES = 3
) (
  (* probe = "gold core_clk" *)                            input logic             clk,
  (* probe = "gold reset" *)                               input logic             reset,
  (* probe = "gold u_sequencer.start" *)                   input logic             start,
  (* probe = "gold u_sequencer.phase" *)                   input logic [2:0]       phase,
  (* probe = "gold u_sequencer.own_load" *)                input logic             own_load,
  (* probe = "gold u_sequencer.own_accumulate" *)          input logic             own_accumulate,
  (* probe = "gold u_sequencer.own_scale" *)               input logic             own_scale,
  (* probe = "gold u_sequencer.own_rounds" *)              input logic             own_rounds,
  (* probe = "gold u_sequencer.sum_start" *)               input logic             sum_start,
  (* probe = "gold u_sequencer.fold_start" *)              input logic             fold_start,
  (* probe = "gold u_weight_loader.weight_count" *)        input logic [10:0]      weight_count,
  (* probe = "gold u_weight_loader.square_wait" *)         input logic [9:1]       square_wait,
  (* probe = "gold u_weight_loader.square_pending" *)      input logic             square_pending,
  (* probe = "gold u_weight_loader.rho_seen" *)            input logic             rho_seen,
  (* probe = "gold u_weight_loader.rho_ready" *)           input logic             rho_ready,
  (* probe = "gold u_scatter_accumulate.stage_valid" *)    input logic [12:1]      stage_valid,
  (* probe = "gold u_scatter_accumulate.stage_row_bank" *) input logic [3:1][1:0]  stage_row_bank,
  (* probe = "gold u_weight_scaler.cycle" *)               input logic [11:0]      scale_cycle,
  (* probe = "gold u_weight_scaler.slot" *)                input logic [1:0]       slot,
  (* probe = "gold u_weight_scaler.read_index" *)          input logic [10:0]      read_index,
  (* probe = "gold u_weight_scaler.fetch_valid" *)         input logic [3:1]       fetch_valid,
  (* probe = "gold u_weight_scaler.fetch_index" *)         input logic [3:1][9:0]  fetch_index,
  (* probe = "gold u_weight_scaler.write_valid" *)         input logic             scale_write,
  (* probe = "gold u_product_engine.stage_valid" *)        input logic [8:1]       product_valid,
  (* probe = "gold u_product_engine.stage_tag" *)          input logic [8:1][15:0] product_tag,
  (* probe = "gold u_product_engine.result_valid" *)       input logic             result_valid,
  (* probe = "gold u_product_engine.result_tag" *)         input logic [15:0]      result_tag,
  (* probe = "gold u_product_engine.hold_count" *)         input logic [1:0]       hold_count,
  (* probe = "gold u_product_engine.accept" *)             input logic             product_accept,
  (* probe = "gold u_product_engine.issue_tag" *)          input logic [15:0]      issue_tag,
  (* probe = "gold u_product_engine.three_lanes.spill_count", probe_absent = "0" *) input logic [1:0] spill_count,
  (* probe = "gold u_scatter_accumulate.lane_run", probe_absent = "0" *)            input logic [1:0] lane_run,
  (* probe = "gold u_round_engine.start" *)                input logic             engine_start,
  (* probe = "gold u_round_engine.busy" *)                 input logic             busy,
  (* probe = "gold u_round_engine.folding" *)              input logic             folding,
  (* probe = "gold u_round_engine.summing" *)              input logic             summing,
  (* probe = "gold u_round_engine.issue_kind" *)           input logic [1:0]       issue_kind,
  (* probe = "gold u_round_engine.issue_pair" *)           input logic             issue_pair,
  (* probe = "gold u_round_engine.prepared" *)             input logic             prepared,
  (* probe = "gold u_round_engine.state" *)                input logic [1:0]       engine_state,
  (* probe = "gold u_round_engine.base_witness" *)         input logic             base_witness,
  (* probe = "gold u_round_engine.group_ready" *)          input logic             group_ready,
  (* probe = "gold u_round_engine.read_request" *)         input logic             read_request,
  (* probe = "gold u_round_engine.read_wait" *)            input logic [1:0]       read_wait,
  (* probe = "gold u_round_engine.prepare_step" *)         input logic [1:0]       prepare_step,
  (* probe = "gold u_round_engine.write_valid" *)          input logic             fold_write,
  (* probe = "gold u_round_engine.write_pass_last" *)      input logic             fold_write_last,
  (* probe = "gold u_round_engine.write_group_last" *)     input logic             fold_write_group,
  (* probe = "gold u_sram_e3.write_enable" *)              input logic             write_enable,
  (* probe = "gold u_sram_e3.chip_enable" *)               input logic             enable_gold,
  (* probe = "gate u_sram_e3.chip_enable" *)               input logic             enable_gate,
  (* probe = "gold u_sram_e3.read_issued" *)               input logic             issued_gold,
  (* probe = "gate u_sram_e3.read_issued" *)               input logic             issued_gate,
  (* probe = "gold u_sram_e3.read_returned" *)             input logic             returned_gold,
  (* probe = "gate u_sram_e3.read_returned" *)             input logic             returned_gate,
  (* probe = "gold u_sram_e3.rdata" *)                     input logic [127:0]     rdata_gold,
  (* probe = "gate u_sram_e3.rdata" *)                     input logic [127:0]     rdata_gate,
  (* probe = "miter memory.u_sram_a0.u_macro.equal" *)     input logic             equal_a0,
  (* probe = "miter memory.u_sram_a1.u_macro.equal" *)     input logic             equal_a1,
  (* probe = "miter memory.u_sram_a2.u_macro.equal" *)     input logic             equal_a2,
  (* probe = "miter memory.u_sram_a3.u_macro.equal" *)     input logic             equal_a3,
  (* probe = "miter memory.u_sram_e0.u_macro.equal" *)     input logic             equal_e0,
  (* probe = "miter memory.u_sram_e1.u_macro.equal" *)     input logic             equal_e1,
  (* probe = "miter memory.u_sram_e2.u_macro.equal" *)     input logic             equal_e2,
  (* probe = "miter memory.u_sram_e3.u_macro.equal" *)     input logic             equal_e3,
  (* probe = "miter memory.u_sram_w.u_macro.equal" *)      input logic             equal_w
);

  logic        stale;
  logic        product_empty;
  logic        last_in_flight;
  logic        group_in_flight;
  logic        engine_granted;
  logic [10:0] cycles;
  logic        last_issued;
  logic [9:0]  square_queue;
  logic [11:0] scale_slot;
  logic [11:0] scale_reads;

  assign stale = (rdata_gold != rdata_gate);
  assign product_empty = (product_valid == 8'd0) && !result_valid;
  assign engine_granted = !own_load && !own_accumulate && !own_scale;
  assign square_queue = {square_wait, square_pending};
  assign scale_slot = scale_cycle % 12'd3;
  assign scale_reads = (scale_cycle >= 12'd3070) ? 12'd1024 : ((scale_cycle + 12'd2) / 12'd3);

  always_comb begin
    last_in_flight = result_valid && result_tag[4];
    group_in_flight = result_valid && result_tag[3];
    for (int stage = 1; stage <= 8; stage++) begin
      last_in_flight = last_in_flight || (product_valid[stage] && product_tag[stage][4]);
      group_in_flight = group_in_flight || (product_valid[stage] && product_tag[stage][3]);
    end
  end

  // Count cycles since START, saturating
  initial cycles = 11'd0;

  always_ff @(posedge clk) begin
    if (start) begin
      cycles <= 11'd0;
    end else if (cycles != 11'h7ff) begin
      cycles <= cycles + 11'd1;
    end
  end

  // Note when the round engine has issued the last product of its pass
  initial last_issued = 1'b0;

  always_ff @(posedge clk) begin
    if (reset || start || engine_start) begin
      last_issued <= 1'b0;
    end else if (product_accept && engine_granted && issue_tag[4]) begin
      last_issued <= 1'b1;
    end
  end

  always_comb begin
    // Check that the phase owners follow the phase
    assert (own_load == (phase == 3'd1));
    assert (own_accumulate == (phase == 3'd2));
    assert (own_scale == (phase == 3'd3));
    assert (own_rounds == (phase[2] && (phase != 3'd7)));
    if (sum_start) begin
      assert (phase == 3'd4);
    end
    if (fold_start) begin
      assert (phase == 3'd6);
    end

    // Check the load: one weight a cycle at most, one square of rho
    if (own_load) begin
      assert (weight_count <= cycles);
    end
    assert (((square_queue & (square_queue - 10'd1)) == 10'd0));
    if (!rho_seen) begin
      assert (!square_pending && (square_wait == 9'd0) && !rho_ready);
    end
    if (rho_ready) begin
      assert (!square_pending && (square_wait == 9'd0));
    end
    // Products issued before START may still be in the engine for eight cycles
    if (own_load) begin
      for (int stage = 1; stage <= 8; stage++) begin
        if (product_valid[stage] != square_wait[stage]) begin
          assert (product_valid[stage] && (cycles < stage));
        end
      end
      if (result_valid != square_wait[9]) begin
        assert (result_valid && (cycles <= 11'd8));
      end
      if (cycles >= 11'd2) begin
        assert (hold_count == (square_wait[1] ? 2'd2 : (square_wait[2] ? 2'd1 : 2'd0)));
      end
    end

    // Check that every product in ACCUMULATE is a nonzero of the pipeline
    if (own_accumulate) begin
      assert (product_valid == stage_valid[11:4]);
      assert (result_valid == stage_valid[12]);
      assert (hold_count == 2'd0);
    end else begin
      assert (stage_valid == 12'd0);
    end

    // Check that three lanes see at most three nonzeros in a row
    // The spill count of the product engine then never blocks an issue of the pipeline.
    if (LANES == 3) begin
      for (int stage = 1; stage <= 9; stage++) begin
        assert (stage_valid[stage +: 4] != 4'b1111);
      end
      assert (lane_run == (stage_valid[1] ? (stage_valid[2] ? (stage_valid[3] ? 2'd3 : 2'd2) : 2'd1) : 2'd0));
      if (own_accumulate) begin
        assert (spill_count == (stage_valid[4] ? (stage_valid[5] ? (stage_valid[6] ? 2'd3 : 2'd2) : 2'd1) : 2'd0));
      end
      if ((own_load && (cycles >= 11'd4)) || own_scale) begin
        assert (spill_count == 2'd0);
      end
    end

    // Check the SCALE schedule: reads in slot 0, write-backs in slot 1
    if (own_scale) begin
      assert (scale_cycle <= 12'd3103);
      assert ({10'd0, slot} == scale_slot);
      assert ({1'b0, read_index} == scale_reads);
      for (int stage = 1; stage <= 8; stage++) begin
        if (product_valid[stage]) begin
          assert ((slot == stage % 3) && (scale_cycle >= 12'd3 + stage) && (scale_cycle <= 12'd3072 + stage));
        end
      end
      if (result_valid) begin
        assert ((slot == 2'd0) && (scale_cycle >= 12'd12) && (scale_cycle <= 12'd3081));
      end
      if (scale_write) begin
        assert ((slot == 2'd1) && (scale_cycle >= 12'd13) && (scale_cycle <= 12'd3082));
      end
      for (int stage = 1; stage <= 3; stage++) begin
        if (fetch_valid[stage]) begin
          assert ((slot == stage % 3) && (scale_cycle >= stage) && (scale_cycle <= 12'd3069 + stage));
        end
      end
      assert ((hold_count == 2'd0) || ((hold_count == 2'd2) && (slot == 2'd1)) || ((hold_count == 2'd1) && (slot == 2'd2)));
      if (scale_cycle >= 12'd3083) begin
        assert (product_empty && (fetch_valid == 3'd0) && !scale_write && (hold_count == 2'd0));
      end
    end else begin
      assert (fetch_valid == 3'd0);
    end

    // Check that the round engine runs alone in the round phases
    if (busy) begin
      assert (own_rounds);
    end else begin
      assert (!group_ready && !read_request && (read_wait == 2'd0) && (prepare_step == 2'd0) && !fold_write);
      assert ((engine_state == 2'd0) && (issue_kind == 2'd0) && !issue_pair && !prepared);
      if (own_rounds) begin
        assert (product_empty && (hold_count == 2'd0));
      end
    end
    assert ((prepare_step == 2'd0) || group_ready);
    if (folding) begin
      assert (phase == 3'd6);
    end
    assert (!(read_request && fold_write));
    if (read_request) begin
      assert ((read_wait == 2'd0) && !group_ready);
    end
    if (read_wait != 2'd0) begin
      assert (!group_ready && (read_wait != 2'b11));
    end
    if (fold_write && fold_write_group) begin
      assert (!group_ready && (read_wait == 2'd0) && !read_request);
    end
    if (busy && last_in_flight) begin
      assert (last_issued);
    end
    if (busy && last_issued) begin
      assert (!group_ready && !read_request && (read_wait == 2'd0) && (prepare_step == 2'd0));
      assert ((issue_kind == 2'd0) && !issue_pair && !prepared);
    end
    if (busy && fold_write && fold_write_last) begin
      assert (last_issued && product_empty);
    end
    for (int stage = 2; stage <= 8; stage++) begin
      for (int younger = 1; younger < stage; younger++) begin
        if (own_rounds && product_valid[stage] && product_tag[stage][4]) begin
          assert (!product_valid[younger]);
        end
      end
    end
    if (own_rounds && result_valid && result_tag[4]) begin
      assert (product_valid == 8'd0);
    end

    // Check that a fold reads the next group only after the last write of the group
    for (int stage = 2; stage <= 8; stage++) begin
      for (int younger = 1; younger < stage; younger++) begin
        if (folding && product_valid[stage] && product_tag[stage][3]) begin
          assert (!product_valid[younger]);
        end
      end
    end
    if (folding && result_valid && result_tag[3]) begin
      assert (product_valid == 8'd0);
    end
    if (folding && fold_write && fold_write_group) begin
      assert (product_empty);
    end
    if (folding && last_issued) begin
      for (int stage = 1; stage <= 8; stage++) begin
        if (product_valid[stage] && product_tag[stage][3]) begin
          assert (product_tag[stage][4]);
        end
      end
      if (result_valid && result_tag[3]) begin
        assert (result_tag[4]);
      end
      if (fold_write && fold_write_group) begin
        assert (fold_write_last);
      end
    end
    if (folding && group_in_flight) begin
      assert (!group_ready && !read_request && (read_wait == 2'd0) && (prepare_step == 2'd0));
    end
    if (folding) begin
      assert (issue_kind <= 2'd1);
    end
    if (summing) begin
      assert (issue_kind <= 2'd2);
    end

    // Check that no write separates the memories
    assert (equal_a0 && equal_a1 && equal_a2 && equal_a3);
    assert (equal_e0 && equal_e1 && equal_e2 && equal_e3 && equal_w);

    // Check that E3 reads differ only by the extra reads of round 1
    assert (!enable_gold || enable_gate);
    assert (!issued_gold || issued_gate);
    assert (!returned_gold || returned_gate);
    assert (issued_gold == (enable_gold && !write_enable));
    assert (issued_gate == (enable_gate && !write_enable));
    if ((enable_gold != enable_gate) || (issued_gold != issued_gate) || (returned_gold != returned_gate)) begin
      assert (base_witness);
    end

    // Check that every reader of E3 sees the same word in both copies
    if (group_ready && !base_witness) begin
      assert (!stale);
    end
    if (own_accumulate && stage_valid[3] && (stage_row_bank[3] == 2'd3)) begin
      assert (!stale);
    end
    if (own_scale && fetch_valid[3] && (fetch_index[3][1:0] == 2'd3)) begin
      assert (!stale);
    end
  end

endmodule
