// Proof sequencer

module isc_sequencer (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,
  input  logic                 aclk_tick,

  input  logic                 beat_valid,
  input  logic [127:0]         beat_data,
  output logic                 start,
  output logic [1:0]           proof,
  output logic [2:0]           phase,
  output logic                 own_load,
  output logic                 own_accumulate,
  output logic                 own_scale,
  output logic                 own_rounds,
  output logic                 stream_open,
  input  logic                 pause_request,
  output logic                 pause,

  input  logic [10:0]          weight_count,
  input  logic [9:0]           witness_count,
  input  logic                 clear_done,
  input  logic                 rho_ready,

  input  logic                 head_valid,
  input  logic [1:0]           head_tag,
  input  logic                 head_last,
  input  logic                 head_pop,
  output logic                 accept,
  output logic                 flush,
  output logic [1:0]           current_tag,
  output logic                 square,
  input  logic                 added,
  input  logic                 scatter_idle,

  input  logic                 scale_done,

  output logic [3:0]           round,
  output logic                 sum_start,
  input  logic                 sum_done,
  output logic                 share_valid,
  input  logic                 sent_done,
  output logic                 fold_start,
  output logic [123:0]         challenge,
  input  logic                 fold_done,
  input  logic [123:0]         engine_final_m,
  input  logic [123:0]         engine_final_z,

  input  logic                 err_weight_count,
  input  logic                 err_rho,
  input  logic                 err_format,
  input  logic                 err_tag_order,
  input  logic                 err_witness,
  input  logic                 err_phase,
  input  logic                 err_rsum_index,
  input  logic [8:0]           error_clear,

  input  logic                 link_west_up,
  input  logic                 link_east_up,
  input  logic                 east_end,
  output logic [31:0]          status,
  output logic [8:0]           error_flags,
  output logic [31:0]          nz_count,
  output logic [15:0]          scale_cycles,
  output logic [123:0]         final_m,
  output logic [123:0]         final_z
);

  import isc_pkg::*;

  localparam logic [3:0] LAST_ROUND = 4'd10;

  logic [3:0]                  beat_type;
  logic                        challenge_beat;
  logic                        challenge_take;
  logic [2:0]                  next_phase;
  logic                        closed;
  logic                        tag_change;
  logic                        load_complete;
  logic                        final_capture;
  logic [15:0]                 scale_count;
  logic [8:0]                  error_set;
  logic [8:0]                  error_keep;
  logic                        challenge_clk;
  logic                        final_enable;
  logic                        final_clk;

  // Decode the local broadcast copy
  assign beat_type = beat_data[127:124];
  assign start = beat_valid && (beat_type == BEAT_START);
  assign challenge_beat = beat_valid && (beat_type == BEAT_CHALLENGE);
  assign challenge_take = challenge_beat && (phase == PHASE_CHALLENGE);

  // Find the end of the load and of each tag's run
  assign load_complete = (weight_count == 11'd1024) && rho_ready && clear_done && (witness_count == 10'd512) && head_valid;
  assign tag_change = head_valid && (head_tag != current_tag) && !closed;
  assign accept = (phase == PHASE_ACCUMULATE) && !closed;
  assign flush = (phase == PHASE_ACCUMULATE) && (closed || tag_change);

  // Choose the next phase
  always_comb begin
    next_phase = phase;
    case (phase)
      PHASE_LOAD: begin
        if (load_complete) begin
          next_phase = PHASE_ACCUMULATE;
        end
      end
      PHASE_ACCUMULATE: begin
        if (scatter_idle && closed) begin
          next_phase = PHASE_SUM;
        end else if (scatter_idle && tag_change) begin
          next_phase = PHASE_SCALE;
        end
      end
      PHASE_SCALE: begin
        if (scale_done) begin
          next_phase = PHASE_ACCUMULATE;
        end
      end
      PHASE_SUM: begin
        if (sent_done) begin
          next_phase = PHASE_CHALLENGE;
        end
      end
      PHASE_CHALLENGE: begin
        if (challenge_take) begin
          next_phase = PHASE_FOLD;
        end
      end
      PHASE_FOLD: begin
        if (fold_done && (round == LAST_ROUND)) begin
          next_phase = PHASE_DONE;
        end else if (fold_done) begin
          next_phase = PHASE_SUM;
        end
      end
      default: begin
        next_phase = phase;
      end
    endcase
    if (start) begin
      next_phase = PHASE_LOAD;
    end
  end

  // Hold the phase and its owners
  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= PHASE_IDLE;
      own_load <= 1'b0;
      own_accumulate <= 1'b0;
      own_scale <= 1'b0;
      own_rounds <= 1'b0;
      stream_open <= 1'b0;
    end else begin
      phase <= next_phase;
      own_load <= (next_phase == PHASE_LOAD);
      own_accumulate <= (next_phase == PHASE_ACCUMULATE);
      own_scale <= (next_phase == PHASE_SCALE);
      own_rounds <= (next_phase == PHASE_SUM) || (next_phase == PHASE_CHALLENGE) || (next_phase == PHASE_FOLD);
      stream_open <= (next_phase == PHASE_LOAD) || (next_phase == PHASE_ACCUMULATE) || (next_phase == PHASE_SCALE);
    end
  end

  // Take the proof number
  always_ff @(posedge clk) begin
    if (reset) begin
      proof <= 2'd0;
    end else if (start) begin
      proof <= beat_data[1:0];
    end
  end

  // Close the window at the last nonzero
  always_ff @(posedge clk) begin
    if (reset || start) begin
      closed <= 1'b0;
    end else if (head_pop && head_last) begin
      closed <= 1'b1;
    end
  end

  // Advance the tag when the scaling starts
  always_ff @(posedge clk) begin
    if (reset || start) begin
      current_tag <= 2'd0;
      square <= 1'b0;
    end else if ((phase == PHASE_ACCUMULATE) && (next_phase == PHASE_SCALE)) begin
      current_tag <= head_tag;
      square <= (head_tag - current_tag == 2'd2);
    end
  end

  // Measure the scaling
  always_ff @(posedge clk) begin
    if (reset || (phase != PHASE_SCALE)) begin
      scale_count <= 16'd1;
    end else begin
      scale_count <= scale_count + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      scale_cycles <= 16'd0;
    end else if ((phase == PHASE_SCALE) && (next_phase != PHASE_SCALE)) begin
      scale_cycles <= scale_count;
    end
  end

  // Count the rounds
  always_ff @(posedge clk) begin
    if (reset || start) begin
      round <= 4'd0;
    end else if ((phase == PHASE_ACCUMULATE) && (next_phase == PHASE_SUM)) begin
      round <= 4'd1;
    end else if ((phase == PHASE_FOLD) && (next_phase == PHASE_SUM)) begin
      round <= round + 4'd1;
    end else if (next_phase == PHASE_DONE) begin
      round <= 4'd0;
    end
  end

  // Start the round sums and the folds
  always_ff @(posedge clk) begin
    if (reset || start) begin
      sum_start <= 1'b0;
      fold_start <= 1'b0;
    end else begin
      sum_start <= (phase != PHASE_SUM) && (next_phase == PHASE_SUM);
      fold_start <= challenge_take;
    end
  end

  // Offer the share until the third beat is sent
  always_ff @(posedge clk) begin
    if (reset || start) begin
      share_valid <= 1'b0;
    end else if (sent_done) begin
      share_valid <= 1'b0;
    end else if ((phase == PHASE_SUM) && sum_done) begin
      share_valid <= 1'b1;
    end
  end

  // Hold the round challenge
  isc_clock_gate u_challenge_gate (
    .clk         (clk),
    .reset       (reset),
    .enable      (challenge_take),
    .test_enable (scan_en),
    .gated_clk   (challenge_clk)
  );

  always_ff @(posedge challenge_clk) begin
    challenge <= beat_data[123:0];
  end

  // Keep the final values
  assign final_capture = (phase == PHASE_FOLD) && (next_phase == PHASE_DONE);
  assign final_enable = final_capture || start;

  isc_clock_gate u_final_gate (
    .clk         (clk),
    .reset       (reset),
    .enable      (final_enable),
    .test_enable (scan_en),
    .gated_clk   (final_clk)
  );

  always_ff @(posedge final_clk) begin
    if (reset || start) begin
      final_m <= '0;
      final_z <= '0;
    end else begin
      final_m <= engine_final_m;
      final_z <= engine_final_z;
    end
  end

  // Count the nonzeros added
  always_ff @(posedge clk) begin
    if (reset || start) begin
      nz_count <= 32'd0;
    end else if (added) begin
      nz_count <= nz_count + 32'd1;
    end
  end

  // Follow CONTROL.PAUSE on aclk edges
  // The core reset leaves CONTROL alone, so the copy is loaded from it in reset as well.
  always_ff @(posedge clk) begin
    if (reset || aclk_tick) begin
      pause <= pause_request;
    end
  end

  // Collect error events
  always_comb begin
    error_set = '0;
    error_set[ERR_BCAST_TYPE] = beat_valid && ((beat_type == 4'd0) || (beat_type > BEAT_CHALLENGE));
    error_set[ERR_WEIGHT_COUNT] = err_weight_count;
    error_set[ERR_RHO] = err_rho;
    error_set[ERR_CHALLENGE] = challenge_beat && (phase != PHASE_CHALLENGE);
    error_set[ERR_NZ_FORMAT] = err_format;
    error_set[ERR_TAG_ORDER] = err_tag_order;
    error_set[ERR_WITNESS_COUNT] = err_witness;
    error_set[ERR_NZ_PHASE] = err_phase;
    error_set[ERR_RSUM_INDEX] = err_rsum_index;
  end

  // Clear flags only on aclk edges, and let a new event win
  assign error_keep = aclk_tick ? ~error_clear : '1;

  always_ff @(posedge clk) begin
    if (reset) begin
      error_flags <= '0;
    end else begin
      error_flags <= (error_flags & error_keep) | error_set;
    end
  end

  // Build the status word
  always_comb begin
    status = '0;
    status[2:0] = phase;
    status[7:4] = round;
    status[9:8] = proof;
    status[10] = link_west_up;
    status[11] = link_east_up;
    status[12] = east_end;
    status[14:13] = current_tag;
  end

endmodule
