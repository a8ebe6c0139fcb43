// Chain link sender

module chain_sender (
  input  logic         core_clk,
  input  logic         up,
  output logic         valid = 1'b0,
  output logic [127:0] data = '0,
  input  logic         credit,
  input  logic         link_in
);

  timeunit 1ns;
  timeprecision 1ps;

  import tb_pkg::*;

  // Test controls
  string name = "sender";
  int    gap_percent = 0;
  bit    hold = 1'b0;
  bit    idle_noise = 1'b0;

  // Beats to send, each with a hold after it when marked
  logic [127:0] queue [$];
  bit           stop_after [$];

  // Port registers and credit count
  logic credit_port = 1'b0;
  logic link_port = 1'b0;
  bit   link_up = 1'b0;
  int   credits = 0;
  int   starved_cycles = 0;

  // Send log, read by the scoreboards
  logic [127:0] sent_data [$];
  longint       sent_edge [$];
  int           sent_total = 0;

  function automatic void push(input logic [127:0] beat, input bit stop = 1'b0);
    queue.push_back(beat);
    stop_after.push_back(stop);
  endfunction

  function automatic void flush();
    queue.delete();
    stop_after.delete();
  endfunction

  function automatic bit idle();
    return queue.size() == 0;
  endfunction

  // One cycle of a registered neighbor, evaluated between edges
  always @(negedge core_clk) begin
    bit           now_up;
    int           count;
    bit           send;
    logic [127:0] beat;

    now_up = up && link_port;
    count = now_up ? credits + int'(credit_port) : 0;
    send = 1'b0;
    beat = idle_noise ? {$urandom, $urandom, $urandom, $urandom} : '0;

    // Count cycles in which a beat waits for credit
    if (now_up && count == 0 && queue.size() > 0 && !hold) begin
      starved_cycles++;
    end

    // Send one beat per cycle while credit lasts
    if (now_up && count > 0 && queue.size() > 0 && !hold && $urandom_range(99) >= gap_percent) begin
      send = 1'b1;
      beat = queue.pop_front();
      if (stop_after.pop_front()) begin
        hold = 1'b1;
      end
      count--;
      sent_data.push_back(beat);
      sent_edge.push_back(cycle + 1);
      sent_total++;
    end

    if (count > 4) begin
      fail($sformatf("%s: credit count %0d exceeds the receiver's FIFO depth of 4", name, count));
    end

    credits <= count;
    link_up <= now_up;
    valid <= send;
    data <= beat;
    credit_port <= credit;
    link_port <= link_in;
  end

endmodule
