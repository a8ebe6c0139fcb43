// Invariants for the accumulator clear mutant

module clear_sweep_108 #(
  parameter int LANES = 3
) (
  (* probe = "gold core_clk" *)                        input logic        clk,
  (* probe = "gold u_sequencer.start" *)               input logic        start,
  (* probe = "gold u_sequencer.phase" *)               input logic [2:0]  phase,
  (* probe = "gold u_sequencer.own_load" *)            input logic        own_load,
  (* probe = "gold u_sequencer.own_accumulate" *)      input logic        own_accumulate,
  (* probe = "gold u_sequencer.own_scale" *)           input logic        own_scale,
  (* probe = "gold u_sequencer.own_rounds" *)          input logic        own_rounds,
  (* probe = "gold u_weight_loader.weight_count" *)    input logic [10:0] weight_count,
  (* probe = "gold u_weight_loader.clearing" *)        input logic        clearing_gold,
  (* probe = "gold u_weight_loader.clear_address" *)   input logic [7:0]  address_gold,
  (* probe = "gold u_weight_loader.clear_done" *)      input logic        done_gold,
  (* probe = "gate u_weight_loader.clearing" *)        input logic        clearing_gate,
  (* probe = "gate u_weight_loader.clear_address" *)   input logic [7:0]  address_gate,
  (* probe = "gate u_weight_loader.clear_done" *)      input logic        done_gate,
  (* probe = "miter memory.u_sram_a0.u_macro.watched" *)   input logic [7:0] watched_a0,
  (* probe = "miter memory.u_sram_a1.u_macro.watched" *)   input logic [7:0] watched_a1,
  (* probe = "miter memory.u_sram_a2.u_macro.watched" *)   input logic [7:0] watched_a2,
  (* probe = "miter memory.u_sram_a3.u_macro.watched" *)   input logic [7:0] watched_a3,
  (* probe = "miter memory.u_sram_a0.u_macro.equal" *)     input logic       equal_a0,
  (* probe = "miter memory.u_sram_a1.u_macro.equal" *)     input logic       equal_a1,
  (* probe = "miter memory.u_sram_a2.u_macro.equal" *)     input logic       equal_a2,
  (* probe = "miter memory.u_sram_a3.u_macro.equal" *)     input logic       equal_a3,
  (* probe = "miter memory.u_sram_a0.u_macro.zero_gold" *) input logic       zero_gold_a0,
  (* probe = "miter memory.u_sram_a1.u_macro.zero_gold" *) input logic       zero_gold_a1,
  (* probe = "miter memory.u_sram_a2.u_macro.zero_gold" *) input logic       zero_gold_a2,
  (* probe = "miter memory.u_sram_a3.u_macro.zero_gold" *) input logic       zero_gold_a3,
  (* probe = "miter memory.u_sram_a0.u_macro.zero_gate" *) input logic       zero_gate_a0,
  (* probe = "miter memory.u_sram_a1.u_macro.zero_gate" *) input logic       zero_gate_a1,
  (* probe = "miter memory.u_sram_a2.u_macro.zero_gate" *) input logic       zero_gate_a2,
  (* probe = "miter memory.u_sram_a3.u_macro.zero_gate" *) input logic       zero_gate_a3,
  (* probe = "miter memory.u_sram_e0.u_macro.equal" *)     input logic       equal_e0,
  (* probe = "miter memory.u_sram_e1.u_macro.equal" *)     input logic       equal_e1,
  (* probe = "miter memory.u_sram_e2.u_macro.equal" *)     input logic       equal_e2,
  (* probe = "miter memory.u_sram_e3.u_macro.equal" *)     input logic       equal_e3,
  (* probe = "miter memory.u_sram_w.u_macro.equal" *)      input logic       equal_w
);

  localparam logic [2:0] PHASE_IDLE = 3'd0;
  localparam logic [2:0] PHASE_LOAD = 3'd1;
  localparam logic [2:0] PHASE_ACCUMULATE = 3'd2;
  localparam logic [2:0] PHASE_SCALE = 3'd3;

  logic        load;
  logic [10:0] cycles;
  logic [3:0]  equal;
  logic [3:0]  zero_gold;
  logic [3:0]  zero_gate;
  logic [3:0][7:0] watched;

  // Count cycles since START, saturating
  initial cycles = 11'd0;

  always_ff @(posedge clk) begin
    if (start) begin
      cycles <= 11'd0;
    end else if (cycles != 11'h7ff) begin
      cycles <= cycles + 11'd1;
    end
  end

  assign load = (phase == PHASE_LOAD);
  assign equal = {equal_a3, equal_a2, equal_a1, equal_a0};
  assign zero_gold = {zero_gold_a3, zero_gold_a2, zero_gold_a1, zero_gold_a0};
  assign zero_gate = {zero_gate_a3, zero_gate_a2, zero_gate_a1, zero_gate_a0};
  assign watched = {watched_a3, watched_a2, watched_a1, watched_a0};

  always_comb begin
    // Check that the phase owners follow the phase
    assert (own_load == load);
    assert (own_accumulate == (phase == PHASE_ACCUMULATE));
    assert (own_scale == (phase == PHASE_SCALE));
    assert (own_rounds == (phase[2] && (phase != 3'd7)));

    // Check that weights arrive at most one a cycle
    if (load) begin
      assert (weight_count <= cycles);
    end

    // Check the unmutated clear: one address a cycle for 256 cycles
    if (load && (cycles <= 11'd255)) begin
      assert (clearing_gold && !done_gold && (address_gold == cycles[7:0]));
    end
    if (load && (cycles > 11'd255)) begin
      assert (!clearing_gold && done_gold && (address_gold == 8'd0));
    end

    // Check the mutated clear: one address every second cycle for 512 cycles
    if (load && (cycles <= 11'd511)) begin
      assert (!done_gate && (address_gate == cycles[8:1]) && (clearing_gate == cycles[0]));
    end
    if (load && (cycles > 11'd511)) begin
      assert (done_gate);
    end

    // Check the watched accumulator words against the sweeps
    for (int bank = 0; bank < 4; bank++) begin
      if (load && (cycles >= {3'd0, watched[bank]} + 11'd2)) begin
        assert (zero_gold[bank]);
      end
      if (load && (cycles >= {2'd0, watched[bank], 1'b0} + 11'd3)) begin
        assert (zero_gate[bank] && equal[bank]);
      end
      if ((phase != PHASE_IDLE) && !load) begin
        assert (equal[bank]);
      end
    end

    // Check that no write separates the other memories
    assert (equal_e0 && equal_e1 && equal_e2 && equal_e3 && equal_w);
  end

endmodule
