// Reset X-propagation testbench

module reset_x_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CORE_RESET_EDGES = 4;
  localparam int AXI_RESET_EDGES = 4;
  localparam int LINK_CREDITS = 4;
  localparam int CONTROL_OUTPUTS = 13;
  localparam int REPORT_LIMIT = 20;
  localparam int PAUSE_CROSSING = 2;
  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;

  // Clock, resets and straps
  logic       core_clk = 1'b0;
  logic       aclk_phase = 1'b0;
  logic       core_rst_n = 1'b1;
  logic       aresetn = 1'b1;
  logic       east_end = 1'bx;
  logic       scan_en = 1'b0;
  logic       scan_mode = 1'b0;
  logic [7:0] scan_in = 'x;
  wire  [7:0] scan_out;

  // Chains and links
  logic         bcast_in_valid = 1'bx;
  logic [127:0] bcast_in_data = 'x;
  wire          bcast_in_credit;
  wire          bcast_out_valid;
  wire  [127:0] bcast_out_data;
  logic         bcast_out_credit = 1'bx;
  logic         rsum_in_valid = 1'bx;
  logic [127:0] rsum_in_data = 'x;
  wire          rsum_in_credit;
  wire          rsum_out_valid;
  wire  [127:0] rsum_out_data;
  logic         rsum_out_credit = 1'bx;
  wire          link_west_out;
  wire          link_east_out;
  logic         link_west_in = 1'bx;
  logic         link_east_in = 1'bx;

  // Nonzero stream
  logic        nz_valid = 1'b0;
  logic [63:0] nz_data = 'x;
  wire         nz_ready;

  // AXI4-Lite
  logic        axi_awvalid = 1'b0;
  logic [11:0] axi_awaddr = 'x;
  wire         axi_awready;
  logic        axi_wvalid = 1'b0;
  logic [31:0] axi_wdata = 'x;
  logic [3:0]  axi_wstrb = 'x;
  wire         axi_wready;
  wire         axi_bvalid;
  wire  [1:0]  axi_bresp;
  logic        axi_bready = 1'bx;
  logic        axi_arvalid = 1'b0;
  logic [11:0] axi_araddr = 'x;
  wire         axi_arready;
  wire         axi_rvalid;
  wire  [31:0] axi_rdata;
  wire  [1:0]  axi_rresp;
  logic        axi_rready = 1'bx;

  isc_unit dut (
    .core_clk         (core_clk),
    .aclk_phase       (aclk_phase),
    .core_rst_n       (core_rst_n),
    .aresetn          (aresetn),
    .east_end         (east_end),
    .bcast_in_valid   (bcast_in_valid),
    .bcast_in_data    (bcast_in_data),
    .bcast_in_credit  (bcast_in_credit),
    .bcast_out_valid  (bcast_out_valid),
    .bcast_out_data   (bcast_out_data),
    .bcast_out_credit (bcast_out_credit),
    .rsum_in_valid    (rsum_in_valid),
    .rsum_in_data     (rsum_in_data),
    .rsum_in_credit   (rsum_in_credit),
    .rsum_out_valid   (rsum_out_valid),
    .rsum_out_data    (rsum_out_data),
    .rsum_out_credit  (rsum_out_credit),
    .link_west_out    (link_west_out),
    .link_east_out    (link_east_out),
    .link_west_in     (link_west_in),
    .link_east_in     (link_east_in),
    .nz_valid         (nz_valid),
    .nz_data          (nz_data),
    .nz_ready         (nz_ready),
    .axi_awvalid      (axi_awvalid),
    .axi_awaddr       (axi_awaddr),
    .axi_awready      (axi_awready),
    .axi_wvalid       (axi_wvalid),
    .axi_wdata        (axi_wdata),
    .axi_wstrb        (axi_wstrb),
    .axi_wready       (axi_wready),
    .axi_bvalid       (axi_bvalid),
    .axi_bresp        (axi_bresp),
    .axi_bready       (axi_bready),
    .axi_arvalid      (axi_arvalid),
    .axi_araddr       (axi_araddr),
    .axi_arready      (axi_arready),
    .axi_rvalid       (axi_rvalid),
    .axi_rdata        (axi_rdata),
    .axi_rresp        (axi_rresp),
    .axi_rready       (axi_rready),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // Run options
  localparam int START_POWER_ON = 0;
  localparam int START_CORE_FIRST = 1;
  localparam int START_AXI_FIRST = 2;
  localparam int START_RUNNING = 3;
  int    start_order = START_POWER_ON;
  string start_name = "power_on";
  int    skew = 0;
  int    errors = 0;

  // Core clock at the specification's period
  always begin
    core_clk = 1'b0;
    #0.468;
    core_clk = 1'b1;
    #0.469;
  end

  // Edge bookkeeping
  // aclk rises at the core edge after the one that samples aclk_phase high.
  int  core_edges = 0;
  bit  phase_sampled = 1'b0;
  int  aclk_edges = 0;

  always @(posedge core_clk) begin
    core_edges <= core_edges + 1;
    phase_sampled <= aclk_phase;
    if (phase_sampled) begin
      aclk_edges <= aclk_edges + 1;
    end
  end

  // Follow each domain's reset as the specification times it
  // A reset first sampled low at edge n acts from edge n + 2, and the domain works again from edge m + 2
  // after the first edge m that samples it high.
  int core_low = 0;
  int core_high = 0;
  bit core_in_reset = 1'b0;
  bit core_done = 1'b0;
  int axi_low = 0;
  bit axi_done = 1'b0;
  int axi_done_edge = 0;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_low = core_low + 1;
      core_high = 0;
      if (core_low == 3) begin
        core_in_reset = 1'b1;
        core_done = 1'b1;
      end
    end else begin
      core_low = 0;
      core_high = core_high + 1;
      if (core_high == 3) begin
        core_in_reset = 1'b0;
      end
    end
  end

  always @(posedge core_clk) begin
    if (phase_sampled) begin
      if (!aresetn) begin
        axi_low = axi_low + 1;
        if (axi_low == 3) begin
          if (!axi_done) begin
            axi_done_edge = core_edges;
          end
          axi_done = 1'b1;
        end
      end else begin
        axi_low = 0;
      end
    end
  end

  // Check the control outputs in the middle of every cycle
  // A domain's outputs count once its reset has acted. nz_ready also reads CONTROL.PAUSE, so outside
  // a core_clk reset it waits for the aclk reset and two more aclk cycles for the crossing.
  string output_names [CONTROL_OUTPUTS] = '{
    "nz_ready", "bcast_in_credit", "rsum_in_credit", "bcast_out_valid", "rsum_out_valid",
    "link_west_out", "link_east_out", "scan_out", "axi_awready", "axi_wready", "axi_bvalid",
    "axi_arready", "axi_rvalid"
  };
  int checked [CONTROL_OUTPUTS];
  string stage = "power-up";

  function automatic bit armed(int index);
    if (index == 0) begin
      return core_done && (core_in_reset || (axi_done && core_edges >= axi_done_edge + 2 * PAUSE_CROSSING));
    end
    if (index < 8) begin
      return core_done;
    end
    return axi_done;
  endfunction

  logic [7:0] values [CONTROL_OUTPUTS];

  always @(negedge core_clk) begin
    values[0] = {7'd0, nz_ready};
    values[1] = {7'd0, bcast_in_credit};
    values[2] = {7'd0, rsum_in_credit};
    values[3] = {7'd0, bcast_out_valid};
    values[4] = {7'd0, rsum_out_valid};
    values[5] = {7'd0, link_west_out};
    values[6] = {7'd0, link_east_out};
    values[7] = scan_out;
    values[8] = {7'd0, axi_awready};
    values[9] = {7'd0, axi_wready};
    values[10] = {7'd0, axi_bvalid};
    values[11] = {7'd0, axi_arready};
    values[12] = {7'd0, axi_rvalid};
    for (int index = 0; index < CONTROL_OUTPUTS; index++) begin
      if (armed(index)) begin
        checked[index]++;
        if ($isunknown(values[index])) begin
          errors++;
          if (errors <= REPORT_LIMIT) begin
            $display("RESETX unknown %s = %b at %0.3f ns, edge %0d, %s", output_names[index], values[index],
                     $realtime, core_edges, stage);
          end
        end
      end
    end
  end

  // Neighbors
  // Each neighbor drives unknown values until its own reset acts, then behaves as a unit would
  // at its end of the link. It grants its credits once it sees this unit's link output high.
  bit neighbors_reset = 1'b0;
  bit neighbors_up = 1'b0;
  bit west_seen = 1'b0;
  bit east_seen = 1'b0;
  int west_grant = 0;
  int east_grant = 0;
  int bcast_credits = 0;
  bit send_start = 1'b0;

  always @(posedge core_clk) begin
    west_seen <= neighbors_up && link_west_out === 1'b1;
    east_seen <= neighbors_up && link_east_out === 1'b1;
    if (!west_seen) begin
      west_grant <= LINK_CREDITS;
      bcast_credits <= 0;
    end else begin
      if (west_grant > 0) begin
        west_grant <= west_grant - 1;
      end
      bcast_credits <= bcast_credits + (bcast_in_credit === 1'b1) - (bcast_in_valid === 1'b1);
    end
    if (!east_seen) begin
      east_grant <= LINK_CREDITS;
    end else if (east_grant > 0) begin
      east_grant <= east_grant - 1;
    end
  end

  always @(negedge core_clk) begin
    if (!neighbors_reset) begin
      link_west_in <= 1'bx;
      link_east_in <= 1'bx;
      bcast_in_valid <= 1'bx;
      rsum_in_valid <= 1'bx;
      rsum_out_credit <= 1'bx;
      bcast_out_credit <= 1'bx;
    end else begin
      link_west_in <= neighbors_up;
      link_east_in <= neighbors_up;
      rsum_in_valid <= 1'b0;
      rsum_out_credit <= west_seen && west_grant > 0;
      bcast_out_credit <= east_seen && east_grant > 0;
      bcast_in_valid <= 1'b0;
      bcast_in_data <= 'x;
      if (send_start && west_seen && bcast_credits > 0) begin
        $display("RESETX START beat from the west at edge %0d", core_edges + 1);
        bcast_in_valid <= 1'b1;
        bcast_in_data <= {4'd1, 122'd0, 2'd1};
        send_start <= 1'b0;
      end
    end
  end

  // AXI4-Lite master
  // Inputs are driven for the aclk rising edges only, and are unknown in the core cycle between them.
  logic        write_pending = 1'b0;
  logic        read_pending = 1'b0;
  logic [11:0] write_address;
  logic [31:0] write_value;
  logic [11:0] read_address;

  always @(negedge core_clk) begin
    aclk_phase <= !aclk_phase;
    if (aclk_phase) begin
      axi_awvalid <= write_pending && aresetn;
      axi_awaddr <= write_address;
      axi_wvalid <= write_pending && aresetn;
      axi_wdata <= write_value;
      axi_wstrb <= 4'hf;
      axi_bready <= 1'b1;
      axi_arvalid <= read_pending && aresetn;
      axi_araddr <= read_address;
      axi_rready <= 1'b1;
    end else begin
      axi_awvalid <= 1'bx;
      axi_awaddr <= 'x;
      axi_wvalid <= 1'bx;
      axi_wdata <= 'x;
      axi_wstrb <= 'x;
      axi_bready <= 1'bx;
      axi_arvalid <= 1'bx;
      axi_araddr <= 'x;
      axi_rready <= 1'bx;
    end
  end

  always @(posedge core_clk) begin
    if (phase_sampled) begin
      if (axi_awready === 1'b1 && axi_awvalid === 1'b1) begin
        write_pending <= 1'b0;
        $display("RESETX write accepted at edge %0d", core_edges);
      end
      if (axi_arready === 1'b1 && axi_arvalid === 1'b1) begin
        read_pending <= 1'b0;
        $display("RESETX read accepted at edge %0d", core_edges);
      end
      if (axi_bvalid === 1'b1) begin
        $display("RESETX write response at edge %0d", core_edges);
      end
      if (axi_rvalid === 1'b1) begin
        $display("RESETX read response %h at edge %0d", axi_rdata, core_edges);
      end
    end
    if (bcast_out_valid === 1'b1) begin
      $display("RESETX beat forwarded east at edge %0d", core_edges);
    end
  end

  // Stimulus
  task automatic wait_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic wait_aclk_edges(int count);
    int target;
    target = aclk_edges + count;
    while (aclk_edges < target) begin
      @(negedge core_clk);
    end
  endtask

  // Hold core_rst_n low for exactly its minimum length
  task automatic reset_core(string label);
    stage = label;
    $display("RESETX %s: core_rst_n low for %0d core_clk edges from edge %0d", label, CORE_RESET_EDGES,
             core_edges + 1);
    core_rst_n <= 1'b0;
    wait_cycles(CORE_RESET_EDGES);
    core_rst_n <= 1'b1;
    east_end <= skew[0];
  endtask

  // Hold aresetn low for exactly its minimum length, and drop the master's transfers
  task automatic reset_axi(string label);
    stage = label;
    $display("RESETX %s: aresetn low for %0d aclk edges from edge %0d", label, AXI_RESET_EDGES,
             core_edges + 1);
    aresetn <= 1'b0;
    write_pending <= 1'b0;
    read_pending <= 1'b0;
    wait_aclk_edges(AXI_RESET_EDGES);
    aresetn <= 1'b1;
  endtask

  // Assert both resets together, each for its own minimum length
  task automatic reset_both(string label);
    stage = label;
    $display("RESETX %s: both resets from edge %0d", label, core_edges + 1);
    fork
      begin
        core_rst_n <= 1'b0;
        wait_cycles(CORE_RESET_EDGES);
        core_rst_n <= 1'b1;
        east_end <= skew[0];
      end
      begin
        aresetn <= 1'b0;
        write_pending <= 1'b0;
        read_pending <= 1'b0;
        wait_aclk_edges(AXI_RESET_EDGES);
        aresetn <= 1'b1;
      end
    join
  endtask

  // Bring the neighbors out of their own reset with this unit's first core reset
  task automatic release_neighbors();
    neighbors_reset <= 1'b1;
    wait_cycles(CORE_RESET_EDGES + 2);
    neighbors_up <= 1'b1;
  endtask

  task automatic start_write(logic [11:0] address, logic [31:0] value);
    write_address <= address;
    write_value <= value;
    write_pending <= 1'b1;
  endtask

  task automatic start_read(logic [11:0] address);
    read_address <= address;
    read_pending <= 1'b1;
  endtask

  initial begin
    if ($test$plusargs("core_first")) begin
      start_order = START_CORE_FIRST;
      start_name = "core_first";
    end
    if ($test$plusargs("axi_first")) begin
      start_order = START_AXI_FIRST;
      start_name = "axi_first";
    end
    if ($test$plusargs("running")) begin
      start_order = START_RUNNING;
      start_name = "running";
    end
    void'($value$plusargs("skew=%d", skew));
    aclk_phase = skew[0];
    $display("RESETX run start=%s skew=%0d", start_name, skew);

    // Take each domain out of its unknown power-up state
    // A domain whose reset is not under test stays in reset until the other is out.
    case (start_order)
      START_POWER_ON: begin
        fork
          reset_both("power-on, both resets");
          release_neighbors();
        join
      end
      START_CORE_FIRST: begin
        aresetn <= 1'b0;
        fork
          reset_core("power-on, core_rst_n alone, aresetn held low");
          release_neighbors();
        join
        wait_cycles(5);
        aresetn <= 1'b1;
      end
      START_AXI_FIRST: begin
        core_rst_n <= 1'b0;
        fork
          reset_axi("power-on, aresetn alone, core_rst_n held low");
          release_neighbors();
        join
        wait_cycles(5);
        core_rst_n <= 1'b1;
        east_end <= skew[0];
      end
      default: begin
        wait_cycles(3 + skew);
        fork
          reset_both("running from unknown state, both resets");
          release_neighbors();
        join
      end
    endcase
    stage = "after power-up resets";
    wait_cycles(16);

    // Reset the core_clk domain alone, during a broadcast beat and an AXI4-Lite write
    send_start <= 1'b1;
    start_write(REG_CONTROL, 32'd0);
    wait_cycles(3 + skew);
    reset_core("core_rst_n alone in a write");
    stage = "after core_rst_n alone";
    wait_cycles(16);

    // Reset the aclk domain alone, during an AXI4-Lite read
    start_read(REG_STATUS);
    wait_cycles(2 + skew);
    reset_axi("aresetn alone in a read");
    stage = "after aresetn alone";
    wait_cycles(16);

    // Reset both again while traffic runs
    send_start <= 1'b1;
    start_write(REG_CONTROL, 32'd1);
    start_read(REG_STATUS);
    wait_cycles(2 + skew);
    reset_both("both resets in traffic");
    stage = "after both resets";
    wait_cycles(24);

    // Verdict
    foreach (checked[index]) begin
      $display("RESETX %-16s checked in %0d cycles", output_names[index], checked[index]);
      if (checked[index] == 0) begin
        $display("RESETX %s was never checked", output_names[index]);
        errors++;
      end
    end
    if (errors == 0) begin
      $display("RESETX PASS start=%s skew=%0d", start_name, skew);
    end else begin
      $display("RESETX FAIL start=%s skew=%0d: %0d unknown samples", start_name, skew, errors);
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #5000;
    $display("RESETX FAIL start=%s skew=%0d: watchdog", start_name, skew);
    $finish;
  end

endmodule
