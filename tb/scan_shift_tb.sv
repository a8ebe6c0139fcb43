// Scan shift testbench

module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 8;
  localparam int MAX_LENGTH = 4096;
  localparam int PATTERN_BITS = 96;
  localparam int HEADER_BITS = 6;
  localparam int REPORT_LIMIT = 8;

  // Shift at 100 MHz, the specification's shift clock
  logic core_clk = 1'b0;

  always begin
    #5;
    core_clk = ~core_clk;
  end

  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // Every functional input is held at a known value, so only the chains decide scan_out.
  isc_unit dut (
    .core_clk         (core_clk),
    .aclk_phase       (1'b0),
    .core_rst_n       (1'b0),
    .aresetn          (1'b0),
    .east_end         (1'b0),
    .bcast_in_valid   (1'b0),
    .bcast_in_data    (128'd0),
    .bcast_in_credit  (),
    .bcast_out_valid  (),
    .bcast_out_data   (),
    .bcast_out_credit (1'b0),
    .rsum_in_valid    (1'b0),
    .rsum_in_data     (128'd0),
    .rsum_in_credit   (),
    .rsum_out_valid   (),
    .rsum_out_data    (),
    .rsum_out_credit  (1'b0),
    .link_west_out    (),
    .link_east_out    (),
    .link_west_in     (1'b0),
    .link_east_in     (1'b0),
    .nz_valid         (1'b0),
    .nz_data          (64'd0),
    .nz_ready         (),
    .axi_awvalid      (1'b0),
    .axi_awaddr       (12'd0),
    .axi_awready      (),
    .axi_wvalid       (1'b0),
    .axi_wdata        (32'd0),
    .axi_wstrb        (4'd0),
    .axi_wready       (),
    .axi_bvalid       (),
    .axi_bresp        (),
    .axi_bready       (1'b0),
    .axi_arvalid      (1'b0),
    .axi_araddr       (12'd0),
    .axi_arready      (),
    .axi_rvalid       (),
    .axi_rdata        (),
    .axi_rresp        (),
    .axi_rready       (1'b0),
    .scan_en          (1'b1),
    .scan_mode        (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // Expected chain lengths from the stitching report
  int expected [CHAINS];
  int longest = 0;
  int errors = 0;

  // Give each chain a marker, its number, then 0011 repeated from a phase of its own
  function automatic bit stream_bit(int chain, int index);
    if (index == 0) begin
      return 1'b1;
    end
    if (index == 1) begin
      return 1'b0;
    end
    if (index < 5) begin
      return chain[index - 2];
    end
    if (index == 5) begin
      return 1'b1;
    end
    return ((index + chain) % 4) >= 2;
  endfunction

  bit [CHAINS-1:0] steady;
  logic [CHAINS-1:0] captured [MAX_LENGTH + PATTERN_BITS];
  int cycles;

  initial begin
    foreach (expected[chain]) begin
      int length;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length)) begin
        $display("SCAN FAIL: no +length%0d", chain);
        $finish;
      end
      expected[chain] = length;
      if (expected[chain] < 1 || expected[chain] > MAX_LENGTH) begin
        $display("SCAN FAIL: chain %0d length %0d is out of range", chain, expected[chain]);
        $finish;
      end
      longest = expected[chain] > longest ? expected[chain] : longest;
    end

    // Flush zeros through every chain
    $display("SCAN flushing %0d zeros", longest + 8);
    repeat (longest + 8) begin
      @(negedge core_clk);
      scan_in = '0;
    end
    @(negedge core_clk);
    if ($isunknown(scan_out)) begin
      $display("SCAN FAIL: scan_out is %b after the flush", scan_out);
      $finish;
    end
    steady = scan_out;
    $display("SCAN scan_out settles at %b", steady);

    // Shift the marker and the pattern, and record every output bit
    cycles = longest + PATTERN_BITS;
    $display("SCAN shifting %0d pattern cycles", cycles);
    for (int index = 0; index < cycles; index++) begin
      captured[index] = scan_out;
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = stream_bit(chain, index);
      end
      @(negedge core_clk);
      if (index % 500 == 499) begin
        $display("SCAN %0d cycles shifted", index + 1);
      end
    end

    // Find each marker and compare the stream behind it
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      int mismatches;
      length = -1;
      for (int index = 1; index < cycles && length < 0; index++) begin
        if (captured[index][chain] !== steady[chain]) begin
          length = index;
        end
      end
      if (length < 0) begin
        $display("SCAN chain %0d: no marker at scan_out[%0d] within %0d cycles", chain, chain, cycles);
        errors++;
        continue;
      end
      mismatches = 0;
      for (int index = length; index < cycles; index++) begin
        if (captured[index][chain] !== (stream_bit(chain, index - length) ^ steady[chain])) begin
          mismatches++;
          if (mismatches <= REPORT_LIMIT) begin
            $display("SCAN chain %0d: bit %0d read %b, expected %b", chain, index - length,
                     captured[index][chain], stream_bit(chain, index - length) ^ steady[chain]);
          end
        end
      end
      $display("SCAN chain %0d: %0d flops (report %0d), %s, %0d of %0d bits wrong", chain, length,
               expected[chain], steady[chain] ? "inverting" : "not inverting", mismatches, cycles - length);
      if (length != expected[chain]) begin
        $display("SCAN chain %0d: length %0d differs from the report's %0d", chain, length, expected[chain]);
        errors++;
      end
      if (mismatches > 0) begin
        errors++;
      end
    end

    // Verdict
    if (errors == 0) begin
      $display("SCAN PASS: %0d chains", CHAINS);
    end else begin
      $display("SCAN FAIL: %0d chains wrong", errors);
    end
    $finish;
  end

endmodule
