// Nonzero stream driver

module nz_driver (
  input  logic        core_clk,
  output logic        nz_valid = 1'b0,
  output logic [63:0] nz_data = '0,
  input  logic        nz_ready
);

  timeunit 1ns;
  timeprecision 1ps;

  import tb_pkg::*;

  // Test controls
  int gap_percent = 0;
  bit hold = 1'b0;
  bit idle_noise = 1'b0;
  bit storm = 1'b0;
  logic [63:0] storm_beat = '0;
  int storm_period = 1;
  int storm_phase = 0;
  int rate_skip = 256;
  int nonzero_spacing = 0;
  int spacing_jitter = 0;

  // Beats to send, each with a hold after it when marked
  logic [63:0] queue [$];
  bit          stop_after [$];

  // Beat on the pins
  bit          presenting = 1'b0;
  longint      next_nonzero_edge = 0;
  logic [63:0] current = '0;
  bit          current_stop = 1'b0;

  // Accepted beats
  int     accepted_total = 0;
  int     tag_count [3] = '{0, 0, 0};
  longint tag_first [3] = '{0, 0, 0};
  longint tag_last [3] = '{0, 0, 0};
  longint storm_miss [$];
  longint nonzero_edge [$];
  int     nonzero_tag [$];
  int     witness_count = 0;
  longint witness_first = 0;
  longint witness_last = 0;

  function automatic void push(input logic [63:0] beat, input bit stop = 1'b0);
    queue.push_back(beat);
    stop_after.push_back(stop);
  endfunction

  function automatic void flush();
    queue.delete();
    stop_after.delete();
    presenting = 1'b0;
    hold = 1'b0;
  endfunction

  function automatic void clear_rates();
    for (int tag = 0; tag < 3; tag++) begin
      tag_count[tag] = 0;
      tag_first[tag] = 0;
      tag_last[tag] = 0;
    end
    nonzero_edge.delete();
    nonzero_tag.delete();
    witness_count = 0;
  endfunction

  function automatic bit idle();
    return queue.size() == 0 && !presenting;
  endfunction

  // Hold a nonzero back until the spacing after the last one has passed
  function automatic bit spaced_out(input logic [63:0] beat);
    return nonzero_spacing > 0 && beat[63:62] == 2'd0 && cycle + 1 < next_nonzero_edge;
  endfunction

  // Rate over one tag's run, leaving out the first rate_skip beats
  function automatic real rate_pct(input int tag);
    if (tag_count[tag] <= rate_skip + 1 || tag_last[tag] == tag_first[tag]) begin
      return 0.0;
    end
    return 100.0 * real'(tag_count[tag] - rate_skip - 1) / real'(tag_last[tag] - tag_first[tag]);
  endfunction

  function automatic void record(input logic [63:0] beat, input longint edge_number);
    int tag;
    accepted_total++;
    if (beat[63:62] == 2'd1) begin
      if (witness_count == 0) begin
        witness_first = edge_number;
      end
      witness_count++;
      witness_last = edge_number;
    end
    if (beat[63:62] == 2'd0 && beat[53:52] != 2'd3) begin
      nonzero_edge.push_back(edge_number);
      tag = int'(beat[53:52]);
      nonzero_tag.push_back(tag);
      if (nonzero_spacing > 0) begin
        next_nonzero_edge = edge_number + nonzero_spacing + $urandom_range(spacing_jitter);
      end
      tag_count[tag]++;
      if (tag_count[tag] == rate_skip + 1) begin
        tag_first[tag] = edge_number;
      end
      tag_last[tag] = edge_number;
    end
  endfunction

  // One cycle of the stream source
  // The beat on the pins transfers at the next edge if nz_ready is high now.
  always @(negedge core_clk) begin
    if (!presenting) begin
      if (storm) begin
        // Offer the storm beat only for edges of the chosen phase
        if ((cycle + 1) % storm_period == longint'(storm_phase)) begin
          current = storm_beat;
          current_stop = 1'b0;
          presenting = 1'b1;
        end
      end else if (queue.size() > 0 && !hold && !spaced_out(queue[0]) && $urandom_range(99) >= gap_percent) begin
        current = queue.pop_front();
        current_stop = stop_after.pop_front();
        presenting = 1'b1;
      end
    end

    nz_valid <= presenting;
    nz_data <= presenting ? current : (idle_noise ? {$urandom, $urandom} : 64'd0);

    if (storm && presenting && !nz_ready) begin
      storm_miss.push_back(cycle + 1);
    end
    if (presenting && nz_ready) begin
      record(current, cycle + 1);
      presenting = 1'b0;
      if (current_stop) begin
        hold = 1'b1;
      end
    end
  end

endmodule
