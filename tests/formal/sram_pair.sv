// Pair model of one SRAM macro in both copies

module sram_pair (
  input  logic         clk,

  input  logic         ce_a,
  input  logic         we_a,
  input  logic [7:0]   addr_a,
  input  logic [127:0] wd_a,
  output logic [127:0] rd_a,

  input  logic         ce_b,
  input  logic         we_b,
  input  logic [7:0]   addr_b,
  input  logic [127:0] wd_b,
  output logic [127:0] rd_b,

  output logic [7:0]   watched,
  output logic         equal,
  output logic         zero_a,
  output logic         zero_b
);

  // Watch one address chosen by the solver
  // The contents are not kept, only three facts about the watched word: the two copies hold the
  // same value, and each copy holds zero. Both copies start with the same contents, and a fact
  // that a write can't confirm is dropped.
  (* anyconst *) logic [7:0] watched_address;
  logic equal_q = 1'b1;
  initial zero_a = 1'b0;
  initial zero_b = 1'b0;
  logic write_a;
  logic write_b;
  logic read_a;
  logic read_b;
  logic read_same;
  logic share_q = 1'b0;

  assign watched = watched_address;
  assign equal = equal_q;

  assign write_a = ce_a && we_a && (addr_a == watched_address);
  assign write_b = ce_b && we_b && (addr_b == watched_address);
  assign read_a = ce_a && !we_a;
  assign read_b = ce_b && !we_b;
  assign read_same = read_a && read_b && (addr_a == addr_b);

  // Update the facts on each write of the watched word
  always_ff @(posedge clk) begin
    if (write_a) begin
      zero_a <= (wd_a == 128'd0);
    end
    if (write_b) begin
      zero_b <= (wd_b == 128'd0);
    end
    if (write_a && write_b) begin
      equal_q <= (wd_a == wd_b);
    end else if (write_a) begin
      equal_q <= (wd_a == 128'd0) && zero_b;
    end else if (write_b) begin
      equal_q <= (wd_b == 128'd0) && zero_a;
    end
  end

  // Return one free word to both copies when they read the same address
  // The wrapper takes rd_out only in the cycle after a read, so only reads need a value. Reads of
  // other addresses than the watched one return the same word in both copies, which the assertion
  // below justifies because the watched address can be any address.
  always_ff @(posedge clk) begin
    share_q <= read_same && ((addr_a != watched_address) || equal_q);
  end

  assign rd_a = $anyseq;
  assign rd_b = share_q ? rd_a : $anyseq;

  // Prove that both copies read the same word
  always_comb begin
    if (read_same && (addr_a == watched_address)) begin
      assert (equal_q);
    end
  end

endmodule
