// Chain link receiver

module chain_receiver (
  input  logic         core_clk,
  input  logic         up,
  input  logic         valid,
  input  logic [127:0] data,
  output logic         credit = 1'b0,
  input  logic         link_in
);

  timeunit 1ns;
  timeprecision 1ps;

  import tb_pkg::*;

  // Test controls
  string name = "receiver";
  int    take_percent = 100;
  int    slow_cycles = 0;
  bit    hold = 1'b0;
  bit    checking = 1'b0;

  // Port registers and FIFO
  logic         valid_port = 1'b0;
  logic [127:0] data_port = '0;
  logic         link_port = 1'b0;
  bit           link_up = 1'b0;
  logic [127:0] fifo [$];
  int           pending = 0;
  int           down_cycles = 0;

  // Arrivals at the pins, read by the scoreboards
  logic [127:0] arrived_data [$];
  longint       arrived_edge [$];
  int           arrived_ordinal [$];
  int           arrived_total = 0;
  int           ordinal = 0;

  // Edge at which the sender samples each credit since the link came up
  longint credit_edge [$];

  function automatic int take_chance();
    if (slow_cycles > 0 && (cycle / slow_cycles) % 2 == 1) begin
      return 100;
    end
    return take_percent;
  endfunction

  // One cycle of a registered neighbor, evaluated between edges
  always @(negedge core_clk) begin
    bit now_up;
    bit give;

    now_up = up && link_port;

    // Grant the full depth when the link comes up
    if (now_up && !link_up) begin
      pending = 4;
      ordinal = 0;
      credit_edge.delete();
    end

    // Log every beat at the pins
    if (checking && valid) begin
      if (down_cycles >= 4) begin
        fail($sformatf("%s: beat sent %0d cycles after the link went down", name, down_cycles));
      end
      arrived_data.push_back(data);
      arrived_edge.push_back(cycle);
      arrived_ordinal.push_back(ordinal);
      arrived_total++;
      ordinal++;
    end

    give = 1'b0;
    if (!now_up) begin
      // Empty the FIFO and drop arrivals while down
      fifo.delete();
      pending = 0;
    end else begin
      if (valid_port) begin
        if (fifo.size() >= 4) begin
          fail($sformatf("%s: beat arrived with the FIFO full (sender used a credit it did not have)", name));
        end else begin
          fifo.push_back(data_port);
        end
      end

      // Take a beat and return its credit, alternating slow and fast spells when asked
      if (fifo.size() > 0 && !hold && $urandom_range(99) < take_chance()) begin
        void'(fifo.pop_front());
        pending++;
      end
      if (pending > 0) begin
        give = 1'b1;
        pending--;
        credit_edge.push_back(cycle + 1);
      end
    end

    credit <= give;
    link_up <= now_up;
    valid_port <= valid;
    data_port <= data;
    link_port <= link_in;
    down_cycles <= up ? 0 : down_cycles + 1;
  end

endmodule
