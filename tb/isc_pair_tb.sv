// Two-unit row testbench

module isc_pair_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import tb_pkg::*;

  // The specification's numbers
  localparam int ROUNDS = 10;
  localparam int ROUND_BEATS = 3 * ROUNDS;
  localparam int LOAD_BEATS = 1026;
  localparam int WEIGHTS = 1024;
  localparam int WITNESS_BEATS = 512;
  localparam int FIFO_DEPTH = 4;
  localparam int CORE_RESET_EDGES = 4;
  localparam int SWEEP_GRIDS = 3;
  localparam int SWEEP_READS = 4;

  // Start the reads after r_10 18 edges short of the last fold, so that their 44 edges bracket DONE
  localparam int SWEEP_FIRST = LAST_FOLD_CYCLES - 18;

  // Registers
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_ERROR = 12'h00c;
  localparam logic [11:0] REG_WEIGHT_COUNT = 12'h010;
  localparam logic [11:0] REG_WITNESS_COUNT = 12'h014;
  localparam logic [11:0] REG_NZ_COUNT = 12'h018;
  localparam logic [11:0] REG_SCALE_CYCLES = 12'h01c;
  localparam logic [11:0] REG_FINAL_M0 = 12'h020;
  localparam logic [11:0] REG_FINAL_Z0 = 12'h030;
  localparam logic [11:0] REG_LANES = 12'h044;
  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;
  localparam logic [11:0] UNMAPPED [2] = '{12'h048, 12'h844};
  localparam logic [31:0] LINK_BITS = 32'h0000_0c00;

  // Phases and flags
  localparam int PHASE_LOAD = 1;
  localparam int PHASE_ACCUMULATE = 2;
  localparam int PHASE_SUM = 4;
  localparam int PHASE_CHALLENGE = 5;
  localparam int PHASE_DONE = 7;
  localparam int ERROR_WITNESS_COUNT = 6;
  localparam int ERROR_NZ_PHASE = 7;

  // Clock, resets and straps
  logic       core_clk = 1'b0;
  logic       aclk_phase = 1'b0;
  logic       east_end = 1'b1;
  logic       scan_en = 1'b0;
  logic       scan_mode = 1'b0;
  logic       u0_core_rst_n = 1'b0;
  logic       u0_aresetn = 1'b0;
  logic       u1_core_rst_n = 1'b0;
  logic       u1_aresetn = 1'b0;
  logic [7:0] u0_scan_in = '0;
  logic [7:0] u1_scan_in = '0;
  wire  [7:0] u0_scan_out;
  wire  [7:0] u1_scan_out;

  // West edge, with a neighbor
  wire         bcast_in_valid;
  wire [127:0] bcast_in_data;
  wire         bcast_in_credit;
  wire         rsum_out_valid;
  wire [127:0] rsum_out_data;
  wire         rsum_out_credit;
  wire         link_west_out;
  logic        link_west_in = 1'b0;

  // East edge, with a neighbor that stays down at the end of a row
  wire         bcast_out_valid;
  wire [127:0] bcast_out_data;
  wire         bcast_out_credit;
  wire         rsum_in_valid;
  wire [127:0] rsum_in_data;
  wire         rsum_in_credit;
  wire         link_east_out;
  logic        link_east_in = 1'b0;

  // Streams and registers of each unit
  wire        u0_nz_valid;
  wire [63:0] u0_nz_data;
  wire        u0_nz_ready;
  wire        u1_nz_valid;
  wire [63:0] u1_nz_data;
  wire        u1_nz_ready;
  wire        u0_axi_awvalid, u0_axi_awready, u0_axi_wvalid, u0_axi_wready, u0_axi_bvalid, u0_axi_bready;
  wire        u0_axi_arvalid, u0_axi_arready, u0_axi_rvalid, u0_axi_rready;
  wire [11:0] u0_axi_awaddr, u0_axi_araddr;
  wire [31:0] u0_axi_wdata, u0_axi_rdata;
  wire [3:0]  u0_axi_wstrb;
  wire [1:0]  u0_axi_bresp, u0_axi_rresp;
  wire        u1_axi_awvalid, u1_axi_awready, u1_axi_wvalid, u1_axi_wready, u1_axi_bvalid, u1_axi_bready;
  wire        u1_axi_arvalid, u1_axi_arready, u1_axi_rvalid, u1_axi_rready;
  wire [11:0] u1_axi_awaddr, u1_axi_araddr;
  wire [31:0] u1_axi_wdata, u1_axi_rdata;
  wire [3:0]  u1_axi_wstrb;
  wire [1:0]  u1_axi_bresp, u1_axi_rresp;

  isc_pair dut (
    .core_clk        (core_clk),
    .aclk_phase      (aclk_phase),
    .east_end        (east_end),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .bcast_in_valid  (bcast_in_valid),
    .bcast_in_data   (bcast_in_data),
    .bcast_in_credit (bcast_in_credit),
    .rsum_out_valid  (rsum_out_valid),
    .rsum_out_data   (rsum_out_data),
    .rsum_out_credit (rsum_out_credit),
    .link_west_out   (link_west_out),
    .link_west_in    (link_west_in),
    .bcast_out_valid (bcast_out_valid),
    .bcast_out_data  (bcast_out_data),
    .bcast_out_credit(bcast_out_credit),
    .rsum_in_valid   (rsum_in_valid),
    .rsum_in_data    (rsum_in_data),
    .rsum_in_credit  (rsum_in_credit),
    .link_east_out   (link_east_out),
    .link_east_in    (link_east_in),
    .u0_core_rst_n   (u0_core_rst_n),
    .u0_aresetn      (u0_aresetn),
    .u0_nz_valid     (u0_nz_valid),
    .u0_nz_data      (u0_nz_data),
    .u0_nz_ready     (u0_nz_ready),
    .u0_axi_awvalid  (u0_axi_awvalid),
    .u0_axi_awaddr   (u0_axi_awaddr),
    .u0_axi_awready  (u0_axi_awready),
    .u0_axi_wvalid   (u0_axi_wvalid),
    .u0_axi_wdata    (u0_axi_wdata),
    .u0_axi_wstrb    (u0_axi_wstrb),
    .u0_axi_wready   (u0_axi_wready),
    .u0_axi_bvalid   (u0_axi_bvalid),
    .u0_axi_bresp    (u0_axi_bresp),
    .u0_axi_bready   (u0_axi_bready),
    .u0_axi_arvalid  (u0_axi_arvalid),
    .u0_axi_araddr   (u0_axi_araddr),
    .u0_axi_arready  (u0_axi_arready),
    .u0_axi_rvalid   (u0_axi_rvalid),
    .u0_axi_rdata    (u0_axi_rdata),
    .u0_axi_rresp    (u0_axi_rresp),
    .u0_axi_rready   (u0_axi_rready),
    .u0_scan_in      (u0_scan_in),
    .u0_scan_out     (u0_scan_out),
    .u1_core_rst_n   (u1_core_rst_n),
    .u1_aresetn      (u1_aresetn),
    .u1_nz_valid     (u1_nz_valid),
    .u1_nz_data      (u1_nz_data),
    .u1_nz_ready     (u1_nz_ready),
    .u1_axi_awvalid  (u1_axi_awvalid),
    .u1_axi_awaddr   (u1_axi_awaddr),
    .u1_axi_awready  (u1_axi_awready),
    .u1_axi_wvalid   (u1_axi_wvalid),
    .u1_axi_wdata    (u1_axi_wdata),
    .u1_axi_wstrb    (u1_axi_wstrb),
    .u1_axi_wready   (u1_axi_wready),
    .u1_axi_bvalid   (u1_axi_bvalid),
    .u1_axi_bresp    (u1_axi_bresp),
    .u1_axi_bready   (u1_axi_bready),
    .u1_axi_arvalid  (u1_axi_arvalid),
    .u1_axi_araddr   (u1_axi_araddr),
    .u1_axi_arready  (u1_axi_arready),
    .u1_axi_rvalid   (u1_axi_rvalid),
    .u1_axi_rdata    (u1_axi_rdata),
    .u1_axi_rresp    (u1_axi_rresp),
    .u1_axi_rready   (u1_axi_rready),
    .u1_scan_in      (u1_scan_in),
    .u1_scan_out     (u1_scan_out)
  );

  // Neighbors, streams and register masters
  bit west_up = 1'b0;

  chain_sender u_west_sender (
    .core_clk (core_clk),
    .up       (west_up),
    .valid    (bcast_in_valid),
    .data     (bcast_in_data),
    .credit   (bcast_in_credit),
    .link_in  (link_west_out)
  );

  chain_receiver u_west_receiver (
    .core_clk (core_clk),
    .up       (west_up),
    .valid    (rsum_out_valid),
    .data     (rsum_out_data),
    .credit   (rsum_out_credit),
    .link_in  (link_west_out)
  );

  bit east_up = 1'b0;

  chain_receiver u_east_receiver (
    .core_clk (core_clk),
    .up       (east_up),
    .valid    (bcast_out_valid),
    .data     (bcast_out_data),
    .credit   (bcast_out_credit),
    .link_in  (link_east_out)
  );

  chain_sender u_east_sender (
    .core_clk (core_clk),
    .up       (east_up),
    .valid    (rsum_in_valid),
    .data     (rsum_in_data),
    .credit   (rsum_in_credit),
    .link_in  (link_east_out)
  );

  nz_driver u_nz0 (
    .core_clk (core_clk),
    .nz_valid (u0_nz_valid),
    .nz_data  (u0_nz_data),
    .nz_ready (u0_nz_ready)
  );

  nz_driver u_nz1 (
    .core_clk (core_clk),
    .nz_valid (u1_nz_valid),
    .nz_data  (u1_nz_data),
    .nz_ready (u1_nz_ready)
  );

  axi_master u_axi0 (
    .core_clk    (core_clk),
    .aclk_phase  (aclk_phase),
    .aresetn     (u0_aresetn),
    .axi_awvalid (u0_axi_awvalid),
    .axi_awaddr  (u0_axi_awaddr),
    .axi_awready (u0_axi_awready),
    .axi_wvalid  (u0_axi_wvalid),
    .axi_wdata   (u0_axi_wdata),
    .axi_wstrb   (u0_axi_wstrb),
    .axi_wready  (u0_axi_wready),
    .axi_bvalid  (u0_axi_bvalid),
    .axi_bresp   (u0_axi_bresp),
    .axi_bready  (u0_axi_bready),
    .axi_arvalid (u0_axi_arvalid),
    .axi_araddr  (u0_axi_araddr),
    .axi_arready (u0_axi_arready),
    .axi_rvalid  (u0_axi_rvalid),
    .axi_rdata   (u0_axi_rdata),
    .axi_rresp   (u0_axi_rresp),
    .axi_rready  (u0_axi_rready)
  );

  axi_master u_axi1 (
    .core_clk    (core_clk),
    .aclk_phase  (aclk_phase),
    .aresetn     (u1_aresetn),
    .axi_awvalid (u1_axi_awvalid),
    .axi_awaddr  (u1_axi_awaddr),
    .axi_awready (u1_axi_awready),
    .axi_wvalid  (u1_axi_wvalid),
    .axi_wdata   (u1_axi_wdata),
    .axi_wstrb   (u1_axi_wstrb),
    .axi_wready  (u1_axi_wready),
    .axi_bvalid  (u1_axi_bvalid),
    .axi_bresp   (u1_axi_bresp),
    .axi_bready  (u1_axi_bready),
    .axi_arvalid (u1_axi_arvalid),
    .axi_araddr  (u1_axi_araddr),
    .axi_arready (u1_axi_arready),
    .axi_rvalid  (u1_axi_rvalid),
    .axi_rdata   (u1_axi_rdata),
    .axi_rresp   (u1_axi_rresp),
    .axi_rready  (u1_axi_rready)
  );

  // Run state
  string  test = "pair_basic";
  real    period_ns = 0.937;
  longint watchdog_limit = 200000;
  bit     checking = 1'b0;
  bit     abort = 1'b0;
  int     stop_round = 0;

  // Edges at which each unit's core_clk domain must be quiet
  longint quiet_first [2] = '{3, 3};
  longint quiet_last [2] = '{64'h7fff_ffff_ffff_ffff, 64'h7fff_ffff_ffff_ffff};
  longint up_edge [2] = '{-1, -1};

  // Case data
  logic [31:0]  case_info [0:8];
  logic [127:0] case_load [0:LOAD_BEATS - 1];
  logic [63:0]  case_stream0 [0:4095];
  logic [63:0]  case_stream1 [0:4095];
  logic [127:0] case_challenge [0:ROUNDS - 1];
  logic [127:0] case_west [0:ROUND_BEATS - 1];
  logic [31:0]  case_final0 [0:7];
  logic [31:0]  case_final1 [0:7];
  int           stream_beats [2] = '{0, 0};
  int           nonzeros [2] = '{0, 0};
  int           last_tag [2] = '{0, 0};
  int           scale_phases [2] = '{0, 0};
  int           proof = 0;

  // Round-sum scoreboard
  logic [127:0] west_expected [$];
  int           west_received = 0;
  longint       proof_start_edge = 0;

  // East neighbor's shares and the broadcast scoreboard
  logic [123:0] east_share [0:ROUND_BEATS - 1];
  logic [127:0] bcast_expected [$];
  int           bcast_forwarded = 0;
  bit           stalling = 1'b0;
  int           stalls = 0;

  // Samples of STATUS and FINAL_M0 after r_10, keyed by unit and edge
  int           sweep_pass = -1;
  bit           watching = 1'b0;
  logic [127:0] watched_beat = '0;
  longint       challenge_edge = 0;
  logic [31:0]  swept_status [int];
  logic [31:0]  swept_final [int];

  // Streams of the next proof, and the ERROR flags that it may leave
  logic [63:0]  plan0 [$];
  logic [63:0]  plan1 [$];
  logic [31:0]  error_allowed = 32'd0;

  always @(posedge core_clk) begin
    tb_pkg::cycle <= tb_pkg::cycle + 1;
  end

  // Note the edge at which the pair samples the watched broadcast beat
  always @(posedge core_clk) begin
    if (watching && bcast_in_valid && bcast_in_data == watched_beat) begin
      challenge_edge <= cycle;
      watching <= 1'b0;
    end
  end

  always @(negedge core_clk) begin
    aclk_phase <= !aclk_phase;
    link_west_in <= west_up;
    link_east_in <= east_up;
    watch_ports();
    score_round_sums();
    score_broadcast();
    if (cycle >= watchdog_limit) begin
      fail($sformatf("watchdog: %s still running after %0d cycles", test, cycle));
      finish_run();
    end
    if (errors >= 40) begin
      note("stopping after 40 errors");
      finish_run();
    end
  end

  function automatic void finish_run();
    $display("FIGURE cycles %0d", cycle);
    note($sformatf("%s: %0d errors", test, errors));
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish(0);
  endfunction

  function automatic void watch_ports();
    if (cycle >= quiet_first[0] && cycle <= quiet_last[0]
        && (u0_nz_ready || bcast_in_credit || rsum_out_valid || link_west_out)) begin
      fail($sformatf("u_unit0 in reset at edge %0d, yet a west port or its stream is active", cycle));
    end
    if (cycle >= quiet_first[1] && cycle <= quiet_last[1]
        && (u1_nz_ready || bcast_out_valid || rsum_in_credit || link_east_out)) begin
      fail($sformatf("u_unit1 in reset at edge %0d, yet an east port or its stream is active", cycle));
    end
    if (cycle == up_edge[0] && !link_west_out) begin
      fail($sformatf("link_west_out not high at edge %0d, the first edge out of reset", cycle));
    end
    if (cycle == up_edge[1] && !link_east_out) begin
      fail($sformatf("link_east_out not high at edge %0d, the first edge out of reset", cycle));
    end
    if (checking && east_end && (bcast_out_valid || rsum_in_credit)) begin
      fail("u_unit1 drives its east edge with east_end high and the east link down");
    end
  endfunction

  function automatic void score_round_sums();
    logic [127:0] beat;
    logic [127:0] expected;
    int           index;
    while (u_west_receiver.arrived_data.size() > 0) begin
      beat = u_west_receiver.arrived_data.pop_front();
      void'(u_west_receiver.arrived_edge.pop_front());
      void'(u_west_receiver.arrived_ordinal.pop_front());
      if (west_expected.size() == 0) begin
        fail($sformatf("round-sum beat %032h left west when none was due", beat));
        continue;
      end
      expected = west_expected.pop_front();
      index = west_received;
      west_received++;
      if (beat != expected) begin
        fail($sformatf("proof %0d round %0d beat %0d: west %032h, model %032h", proof, index / 3 + 1, index % 3,
                       beat, expected));
      end
    end
  endfunction

  // Every broadcast beat leaves east unchanged and in order, unless u_unit1 ends the row
  function automatic void score_broadcast();
    logic [127:0] beat;
    logic [127:0] expected;
    while (u_west_sender.sent_data.size() > 0) begin
      beat = u_west_sender.sent_data.pop_front();
      void'(u_west_sender.sent_edge.pop_front());
      if (!east_end) begin
        bcast_expected.push_back(beat);
      end
    end
    while (u_east_receiver.arrived_data.size() > 0) begin
      beat = u_east_receiver.arrived_data.pop_front();
      void'(u_east_receiver.arrived_edge.pop_front());
      void'(u_east_receiver.arrived_ordinal.pop_front());
      if (bcast_expected.size() == 0) begin
        fail($sformatf("broadcast beat %032h left east but was never sent", beat));
        continue;
      end
      expected = bcast_expected.pop_front();
      bcast_forwarded++;
      if (beat != expected) begin
        fail($sformatf("broadcast beat %0d left east as %032h, sent as %032h", bcast_forwarded, beat, expected));
      end
    end
  endfunction

  // Field arithmetic

  function automatic logic [30:0] m31_add(input logic [30:0] a, input logic [30:0] b);
    logic [31:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    if (sum >= 32'h7fff_ffff) begin
      sum = sum - 32'h7fff_ffff;
    end
    return sum[30:0];
  endfunction

  function automatic logic [123:0] qm31_add(input logic [123:0] a, input logic [123:0] b);
    logic [123:0] sum;
    for (int i = 0; i < 4; i++) begin
      sum[31 * i +: 31] = m31_add(a[31 * i +: 31], b[31 * i +: 31]);
    end
    return sum;
  endfunction

  function automatic logic [123:0] random_qm31();
    logic [123:0] value;
    for (int i = 0; i < 4; i++) begin
      value[31 * i +: 31] = 31'($urandom_range(32'h7fff_fffe));
    end
    return value;
  endfunction

  // Case files

  function automatic void count_stream(input int unit);
    logic [63:0] beat;
    int          tag;
    int          last;
    last = 0;
    nonzeros[unit] = 0;
    scale_phases[unit] = 0;
    for (int i = WITNESS_BEATS; i < stream_beats[unit]; i++) begin
      beat = unit == 0 ? case_stream0[i] : case_stream1[i];
      tag = int'(beat[53:52]);
      if (tag != last) begin
        scale_phases[unit]++;
        last = tag;
      end
      nonzeros[unit]++;
    end
    last_tag[unit] = last;
  endfunction

  task automatic load_case();
    string folder;
    folder = "tests/cases/pair_basic/";
    $readmemh({folder, "info.hex"}, case_info);
    $readmemh({folder, "load.hex"}, case_load);
    $readmemh({folder, "u0_nz.hex"}, case_stream0);
    $readmemh({folder, "u1_nz.hex"}, case_stream1);
    $readmemh({folder, "challenge.hex"}, case_challenge);
    $readmemh({folder, "west.hex"}, case_west);
    $readmemh({folder, "u0_final.hex"}, case_final0);
    $readmemh({folder, "u1_final.hex"}, case_final1);
    stream_beats[0] = int'(case_info[0]);
    stream_beats[1] = int'(case_info[8]);
    count_stream(0);
    count_stream(1);
    plan0.delete();
    plan1.delete();
    for (int i = 0; i < stream_beats[0]; i++) begin
      plan0.push_back(case_stream0[i]);
    end
    for (int i = 0; i < stream_beats[1]; i++) begin
      plan1.push_back(case_stream1[i]);
    end
    if (nonzeros[0] != int'(case_info[4] + case_info[5] + case_info[6]) || scale_phases[0] != int'(case_info[7])) begin
      fail("u_unit0 stream disagrees with info.hex");
    end
    note($sformatf("case pair_basic: u_unit0 %0d nonzeros, %0d SCALE; u_unit1 %0d nonzeros, %0d SCALE",
                   nonzeros[0], scale_phases[0], nonzeros[1], scale_phases[1]));
  endtask

  // Reorder one unit's nonzeros within their tags, and send one more nonzero after the last flag
  // Both plans keep the window's nonzeros, so the model's results stand. The first ends the window on
  // a column that the first tag also hits, and the second starts the window on that column. The extra
  // nonzero enters the input buffer while the stream is still open, so it raises no error. It waits at
  // the head and the next START drops it.
  function automatic void plan_window(input int unit, input bit second);
    logic [63:0] witness [$];
    logic [63:0] nonzero [$];
    logic [63:0] beat;
    logic [63:0] extra;
    int          first;
    int          final_index;
    string       where;

    // Split the case stream
    for (int i = 0; i < stream_beats[unit]; i++) begin
      beat = unit == 0 ? case_stream0[i] : case_stream1[i];
      if (i < WITNESS_BEATS) begin
        witness.push_back(beat);
      end else begin
        beat[51] = 1'b0;
        nonzero.push_back(beat);
      end
    end

    // Find a column in both the first and the last tag's run
    first = -1;
    final_index = -1;
    for (int i = 0; i < nonzero.size() && first < 0; i++) begin
      if (nonzero[i][53:52] != nonzero[0][53:52]) begin
        break;
      end
      for (int j = nonzero.size() - 1; j > i; j--) begin
        if (nonzero[j][53:52] != nonzero[nonzero.size() - 1][53:52]) begin
          break;
        end
        if (nonzero[i][40:31] == nonzero[j][40:31]) begin
          first = i;
          final_index = j;
          break;
        end
      end
    end
    if (first < 0) begin
      fail($sformatf("u_unit%0d: no column is hit by both the first and the last tag", unit));
      return;
    end

    // Move the shared column to the end or to the front
    if (second) begin
      beat = nonzero[first];
      nonzero.delete(first);
      nonzero.push_front(beat);
    end else begin
      beat = nonzero[final_index];
      nonzero.delete(final_index);
      nonzero.push_back(beat);
    end
    nonzero[nonzero.size() - 1][51] = 1'b1;

    // Follow the last flag at once with a nonzero that the window must not take
    extra = {2'd0, 8'd0, 2'(last_tag[unit]), 1'b0, 10'($urandom), 10'($urandom),
             31'($urandom_range(32'h7fff_fffe, 1))};
    where = second ? "starts" : "ends";
    note($sformatf("u_unit%0d: window %s on column %0d, then nonzero %016h after the last flag", unit, where,
                   beat[40:31], extra));

    if (unit == 0) begin
      plan0 = {witness, nonzero, extra};
    end else begin
      plan1 = {witness, nonzero, extra};
    end
  endfunction

  // Order one unit's nonzeros by accumulator bank, then column, within their tags
  // Successive nonzeros then read one bank with different columns, so that bank can't drain while
  // the head reads it and the write buffer fills. The order within a tag doesn't change the sums,
  // so the model's results stand.
  function automatic void plan_banks(input int unit);
    logic [63:0] witness [$];
    logic [63:0] nonzero [$];
    logic [63:0] beat;
    int          conflicts;

    // Split the case stream
    for (int i = 0; i < stream_beats[unit]; i++) begin
      beat = unit == 0 ? case_stream0[i] : case_stream1[i];
      if (i < WITNESS_BEATS) begin
        witness.push_back(beat);
      end else begin
        beat[51] = 1'b0;
        nonzero.push_back(beat);
      end
    end

    // Sort by tag, bank and column word, and move the last flag
    nonzero.sort(x) with ({x[53:52], x[32:31], x[40:33]});
    nonzero[nonzero.size() - 1][51] = 1'b1;

    // Count successive nonzeros of one tag that hit one bank with another column
    conflicts = 0;
    for (int i = 1; i < nonzero.size(); i++) begin
      if (nonzero[i][53:52] == nonzero[i - 1][53:52] && nonzero[i][32:31] == nonzero[i - 1][32:31]
          && nonzero[i][40:31] != nonzero[i - 1][40:31]) begin
        conflicts++;
      end
    end
    note($sformatf("u_unit%0d: %0d nonzeros ordered by bank, %0d successive pairs hit one bank with two columns",
                   unit, nonzero.size(), conflicts));
    if (2 * conflicts < nonzero.size()) begin
      fail($sformatf("u_unit%0d: too few bank conflicts in the ordered stream to fill the write buffer", unit));
    end

    if (unit == 0) begin
      plan0 = {witness, nonzero};
    end else begin
      plan1 = {witness, nonzero};
    end
  endfunction

  // Register access

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic read_register(input int unit, input logic [11:0] address, output logic [31:0] value);
    logic [1:0] resp;
    int         status;
    if (unit == 0) begin
      u_axi0.read(address, value, resp, status);
    end else begin
      u_axi1.read(address, value, resp, status);
    end
    if (status != ANSWERED || resp != OKAY) begin
      fail($sformatf("u_unit%0d read of 0x%03h: status %0d, response %0d", unit, address, status, resp));
    end
  endtask

  task automatic write_register(input int unit, input logic [11:0] address, input logic [31:0] value);
    logic [1:0] resp;
    int         status;
    if (unit == 0) begin
      u_axi0.write(address, value, 4'hf, resp, status);
    end else begin
      u_axi1.write(address, value, 4'hf, resp, status);
    end
    if (status != ANSWERED || resp != OKAY) begin
      fail($sformatf("u_unit%0d write of 0x%03h: status %0d, response %0d", unit, address, status, resp));
    end
  endtask

  task automatic expect_register(input int unit, input logic [11:0] address, input logic [31:0] expected,
                                 input string what, input logic [31:0] mask = 32'hffff_ffff);
    logic [31:0] value;
    read_register(unit, address, value);
    if ((value & mask) != (expected & mask)) begin
      fail($sformatf("u_unit%0d %s: 0x%03h reads 0x%08h, expected 0x%08h", unit, what, address, value & mask,
                     expected & mask));
    end
  endtask

  // Write and read unmapped addresses, each answered with SLVERR, and the read with zero
  task automatic expect_unmapped(input int unit);
    logic [31:0] value;
    logic [1:0]  resp;
    int          status;
    foreach (UNMAPPED[i]) begin
      if (unit == 0) begin
        u_axi0.write(UNMAPPED[i], 32'h5a5a_5a5a, 4'hf, resp, status);
      end else begin
        u_axi1.write(UNMAPPED[i], 32'h5a5a_5a5a, 4'hf, resp, status);
      end
      if (status != ANSWERED || resp != SLVERR) begin
        fail($sformatf("u_unit%0d write of unmapped 0x%03h: status %0d, response %0d, expected SLVERR", unit,
                       UNMAPPED[i], status, resp));
      end
      if (unit == 0) begin
        u_axi0.read(UNMAPPED[i], value, resp, status);
      end else begin
        u_axi1.read(UNMAPPED[i], value, resp, status);
      end
      if (status != ANSWERED || resp != SLVERR || value != 32'd0) begin
        fail($sformatf("u_unit%0d read of unmapped 0x%03h: status %0d, response %0d, data 0x%08h, expected SLVERR",
                       unit, UNMAPPED[i], status, resp, value));
      end
    end
  endtask

  task automatic wait_phase(input int unit, input int phase, input int number, input int round, input int timeout);
    logic [31:0] status;
    longint      limit;
    limit = cycle + timeout;
    forever begin
      read_register(unit, REG_STATUS, status);
      if (int'(status[2:0]) == phase && int'(status[9:8]) == number && (round < 0 || int'(status[7:4]) == round)) begin
        return;
      end
      if (abort) begin
        return;
      end
      if (cycle > limit) begin
        fail($sformatf("u_unit%0d: PHASE %0d of proof %0d not reached in %0d cycles (STATUS 0x%08h)", unit, phase,
                       number, timeout, status));
        abort = 1'b1;
        return;
      end
      wait_cycles(4);
    end
  endtask

  function automatic logic [31:0] status_word(input int phase, input int number, input bit west, input bit east,
                                              input bit strap, input int tag);
    return {17'd0, 2'(tag), strap, east, west, 2'(number), 4'd0, 1'b0, 3'(phase)};
  endfunction

  // Proof steps
  // The case runs under any proof number, since only the beat headers carry it.

  // The east neighbor sends its three beats of a round once the challenge before it is out
  function automatic void push_east_round(input int round);
    for (int i = 0; i < 3; i++) begin
      u_east_sender.push({2'(proof), 2'(i), east_share[3 * (round - 1) + i]});
    end
  endfunction

  task automatic begin_proof(input int number);
    proof = number;
    west_expected.delete();
    for (int k = 0; k < ROUND_BEATS; k++) begin
      east_share[k] = east_end ? 124'd0 : random_qm31();
      west_expected.push_back({2'(number), case_west[k][125:124], qm31_add(case_west[k][123:0], east_share[k])});
    end
    west_received = 0;
    if (!east_end) begin
      push_east_round(1);
    end
    u_west_sender.push({case_load[0][127:2], 2'(number)});
    proof_start_edge = cycle;
    note($sformatf("START of proof %0d sent", number));
    fork
      wait_phase(0, PHASE_LOAD, number, -1, 4000);
      wait_phase(1, PHASE_LOAD, number, -1, 4000);
    join
    for (int unit = 0; unit < 2; unit++) begin
      expect_register(unit, REG_NZ_COUNT, 32'd0, "NZ_COUNT after START");
      expect_register(unit, REG_FINAL_M0, 32'd0, "FINAL_M0 after START");
    end
  endtask

  task automatic feed();
    for (int i = 1; i < LOAD_BEATS; i++) begin
      u_west_sender.push(case_load[i]);
    end
    foreach (plan0[i]) begin
      u_nz0.push(plan0[i]);
    end
    foreach (plan1[i]) begin
      u_nz1.push(plan1[i]);
    end
  endtask

  // Read STATUS or FINAL_M0 of one unit at fixed edges after r_10
  // Grid g reads at SWEEP_FIRST + 4g + 12i edges, so the three grids together read every second
  // aclk edge. Reads closer than 12 edges would overlap, since one read takes five aclk cycles.
  task automatic sweep_reads(input int unit, input bit final_value, input int grid);
    logic [11:0] address;
    int          number;
    logic [31:0] value;
    logic [1:0]  resp;
    int          status;
    int          key;

    address = final_value ? REG_FINAL_M0 : REG_STATUS;
    for (int i = 0; i < SWEEP_READS; i++) begin
      if (unit == 0) begin
        u_axi0.start_read(address, challenge_edge + SWEEP_FIRST + 4 * grid + 12 * i, number);
        u_axi0.finish_read(number, value, resp, status);
        key = 1000 * unit + int'(u_axi0.read_accept_edge - challenge_edge);
      end else begin
        u_axi1.start_read(address, challenge_edge + SWEEP_FIRST + 4 * grid + 12 * i, number);
        u_axi1.finish_read(number, value, resp, status);
        key = 1000 * unit + int'(u_axi1.read_accept_edge - challenge_edge);
      end
      if (status != ANSWERED || resp != OKAY) begin
        fail($sformatf("u_unit%0d read of 0x%03h after r_10: status %0d, response %0d", unit, address, status,
                       resp));
      end else if (final_value) begin
        swept_final[key] = value;
      end else begin
        swept_status[key] = value;
      end
    end
  endtask

  // Send r_10 on a fixed aclk phase, then read one register of each unit through the last fold
  // Pass p uses grid p / 2. Even passes read STATUS of u_unit0 and FINAL_M0 of u_unit1, odd passes
  // the other way round, so each unit has both registers at the same edges after r_10 in two proofs.
  task automatic sweep_last_fold();
    int     grid;
    bit     final_first;
    longint limit;

    limit = cycle + 2000;
    while (!(u_west_sender.idle() && u_west_sender.credits == FIFO_DEPTH) && cycle < limit) begin
      @(negedge core_clk);
    end
    do begin
      @(posedge core_clk);
    end while (!aclk_phase);
    watched_beat = case_challenge[ROUNDS - 1];
    watching = 1'b1;
    u_west_sender.push(case_challenge[ROUNDS - 1]);
    limit = cycle + 20;
    while (watching && cycle < limit) begin
      @(negedge core_clk);
    end
    if (watching) begin
      fail("r_10 did not reach the west port within 20 cycles");
      watching = 1'b0;
      return;
    end

    grid = sweep_pass / 2;
    final_first = sweep_pass % 2 == 1;
    fork
      sweep_reads(0, final_first, grid);
      sweep_reads(1, !final_first, grid);
    join
  endtask

  task automatic run_rounds();
    longint limit;
    for (int round = 1; round <= ROUNDS; round++) begin
      limit = cycle + 150000;
      while (west_received < 3 * round && !abort && cycle < limit) begin
        @(negedge core_clk);
      end
      if (abort) begin
        return;
      end
      if (west_received < 3 * round) begin
        fail($sformatf("proof %0d: %0d of %0d round-sum beats left west", proof, west_received, 3 * round));
        abort = 1'b1;
        return;
      end
      fork
        wait_phase(0, PHASE_CHALLENGE, proof, round, 200);
        wait_phase(1, PHASE_CHALLENGE, proof, round, 200);
      join
      if (round == ROUNDS && sweep_pass >= 0) begin
        sweep_last_fold();
      end else begin
        u_west_sender.push(case_challenge[round - 1]);
      end
      if (!east_end && round < ROUNDS) begin
        push_east_round(round + 1);
      end
      note($sformatf("proof %0d round %0d: sum of both shares matches, challenge sent", proof, round));
      if (round == stop_round) begin
        return;
      end
    end
  endtask

  task automatic end_proof();
    fork
      wait_phase(0, PHASE_DONE, proof, -1, 60000);
      wait_phase(1, PHASE_DONE, proof, -1, 60000);
    join
    if (abort) begin
      return;
    end
    if (west_received != ROUND_BEATS) begin
      fail($sformatf("proof %0d: %0d round-sum beats left west", proof, west_received));
    end
    for (int unit = 0; unit < 2; unit++) begin
      expect_register(unit, REG_STATUS, status_word(PHASE_DONE, proof, 1'b1, unit == 0 || !east_end,
                                                    unit == 1 && east_end, last_tag[unit]), "STATUS in DONE");
      for (int i = 0; i < 4; i++) begin
        expect_register(unit, REG_FINAL_M0 + 12'(4 * i), unit == 0 ? case_final0[i] : case_final1[i],
                        $sformatf("FINAL_M%0d", i));
        expect_register(unit, REG_FINAL_Z0 + 12'(4 * i), unit == 0 ? case_final0[4 + i] : case_final1[4 + i],
                        $sformatf("FINAL_Z%0d", i));
      end
      expect_register(unit, REG_WEIGHT_COUNT, WEIGHTS, "WEIGHT_COUNT");
      expect_register(unit, REG_WITNESS_COUNT, WITNESS_BEATS, "WITNESS_COUNT");
      expect_register(unit, REG_NZ_COUNT, nonzeros[unit], "NZ_COUNT");
      if (scale_phases[unit] > 0) begin
        expect_register(unit, REG_SCALE_CYCLES, SCALE_CYCLES, "SCALE_CYCLES");
      end
      expect_register(unit, REG_ERROR, 32'd0, "ERROR", ~error_allowed);
      if (error_allowed != 32'd0) begin
        write_register(unit, REG_ERROR, error_allowed);
      end
    end
    note($sformatf("proof %0d: DONE in %0d cycles, final M and Z of both units match", proof,
                   cycle - proof_start_edge));
  endtask

  task automatic run_proof(input int number);
    begin_proof(number);
    fork
      feed();
      run_rounds();
    join
    if (stop_round == 0) begin
      end_proof();
    end
  endtask

  // One unit's core reset, with a stream beat and a STATUS read at its first edge after
  task automatic unit_reset(input int unit);
    longint low_edge;
    longint release_edge;
    int          number;
    logic [31:0] value;
    logic [1:0]  resp;
    int          status;
    longint      limit;

    note($sformatf("u_unit%0d: core_rst_n low for %0d edges, alone", unit, CORE_RESET_EDGES));
    abort = 1'b1;
    low_edge = cycle + 1;
    release_edge = low_edge + CORE_RESET_EDGES;
    quiet_first[unit] = low_edge + 2;
    quiet_last[unit] = release_edge + 1;
    up_edge[unit] = release_edge + 2;
    if (unit == 0) begin
      u0_core_rst_n <= 1'b0;
      u_nz0.flush();
      u_west_sender.flush();
    end else begin
      u1_core_rst_n <= 1'b0;
      u_nz1.flush();
    end
    while (cycle < release_edge - 1) begin
      @(negedge core_clk);
    end
    if (unit == 0) begin
      u0_core_rst_n <= 1'b1;
      u_nz0.push({2'd0, 8'd0, 2'd0, 1'b0, 10'd3, 10'd5, 31'd9}, 1'b1);
      u_axi0.start_read(REG_STATUS, up_edge[0], number);
      u_axi0.finish_read(number, value, resp, status);
    end else begin
      u1_core_rst_n <= 1'b1;
      u_nz1.push({2'd0, 8'd0, 2'd0, 1'b0, 10'd3, 10'd5, 31'd9}, 1'b1);
      u_axi1.start_read(REG_STATUS, up_edge[1], number);
      u_axi1.finish_read(number, value, resp, status);
    end
    if (status != ANSWERED || resp != OKAY || (value & ~LINK_BITS & ~32'h1000) != 32'd0) begin
      fail($sformatf("u_unit%0d: STATUS at the first aclk edge after reset reads 0x%08h, expected IDLE", unit,
                     value));
    end
    if (unit == 0) begin
      west_expected.delete();
    end
    abort = 1'b0;

    // The stream beat offered at the first edge is dropped in IDLE
    limit = cycle + 100;
    while (!(unit == 0 ? u_nz0.hold : u_nz1.hold) && cycle < limit) begin
      @(negedge core_clk);
    end
    expect_register(unit, REG_ERROR, 32'd1 << ERROR_NZ_PHASE, "stream beat in IDLE after reset");
    write_register(unit, REG_ERROR, 32'd1 << ERROR_NZ_PHASE);
    if (unit == 0) begin
      u_nz0.hold = 1'b0;
    end else begin
      u_nz1.hold = 1'b0;
    end
  endtask

  task automatic check_idle_credits(input string what);
    longint limit;
    limit = cycle + 4000;
    while (!(u_west_sender.idle() && u_east_sender.idle() && u_nz0.idle() && u_nz1.idle()) && cycle < limit) begin
      @(negedge core_clk);
    end
    wait_cycles(40);
    if (u_west_sender.credits != FIFO_DEPTH) begin
      fail($sformatf("%s: the west neighbor holds %0d broadcast credits once drained, expected %0d", what,
                     u_west_sender.credits, FIFO_DEPTH));
    end
    if (!east_end && u_east_sender.credits != FIFO_DEPTH) begin
      fail($sformatf("%s: the east neighbor holds %0d round-sum credits once drained, expected %0d", what,
                     u_east_sender.credits, FIFO_DEPTH));
    end
    if (!east_end && bcast_expected.size() != 0) begin
      fail($sformatf("%s: %0d broadcast beats never left east", what, bcast_expected.size()));
    end
  endtask

  // Runs

  task automatic test_pair_basic();
    note("pair_basic: two units, east_end on u_unit1, back-pressure at the west edge");
    u_west_sender.gap_percent = 15;
    u_west_receiver.take_percent = 40;
    u_west_receiver.slow_cycles = 200;
    u_nz0.gap_percent = 20;
    u_nz1.gap_percent = 35;
    load_case();
    run_proof(int'(case_info[2]));
    u_west_receiver.take_percent = 100;
    check_idle_credits("pair_basic");
  endtask

  task automatic test_pair_reset();
    note("pair_reset: each unit reset alone in round 2, then a new proof");
    load_case();

    // Reset u_unit1 alone, leaving u_unit0 waiting for its round sums
    stop_round = 1;
    run_proof(0);
    wait_cycles(200);
    unit_reset(1);
    wait_phase(0, PHASE_SUM, 0, 2, 20000);
    note("u_unit0 waits in round 2 for the round sums of its east neighbor");
    stop_round = 0;
    run_proof(1);

    // Reset u_unit0 alone, then let u_unit1 send old round sums into its fresh FIFO
    stop_round = 1;
    run_proof(2);
    wait_cycles(200);
    unit_reset(0);
    wait_phase(1, PHASE_CHALLENGE, 2, 2, 20000);
    note("u_unit1 sent its round 2 beats of proof 2 into the restarted u_unit0");
    stop_round = 0;
    run_proof(3);
    check_idle_credits("pair_reset");
  endtask

  // Stall the east neighbor's receiver now and then, so that the broadcast chain backs up through both units
  task automatic stall_east();
    while (stalling) begin
      wait_cycles($urandom_range(240, 80));
      if (stalling) begin
        u_east_receiver.hold = 1'b1;
        stalls++;
        wait_cycles($urandom_range(90, 30));
        u_east_receiver.hold = 1'b0;
      end
    end
  endtask

  task automatic test_pair_middle();
    note("pair_middle: the pair inside a row, an east neighbor that stalls the broadcast chain");
    u_west_sender.gap_percent = 5;
    u_east_sender.gap_percent = 30;
    u_east_receiver.take_percent = 60;
    u_west_receiver.take_percent = 60;
    u_nz0.gap_percent = 10;
    u_nz1.gap_percent = 10;
    load_case();
    stalling = 1'b1;
    fork
      stall_east();
    join_none
    run_proof(int'(case_info[2]));
    stalling = 1'b0;
    u_east_receiver.take_percent = 100;
    u_west_receiver.take_percent = 100;
    check_idle_credits("pair_middle");
    note($sformatf("pair_middle: %0d broadcast beats left east, %0d east stalls, west credit exhausted %0d cycles",
                   bcast_forwarded, stalls, u_west_sender.starved_cycles));
    if (u_west_sender.starved_cycles < 100) begin
      fail("the east stalls never backed the broadcast chain up to the west neighbor");
    end
  endtask

  task automatic test_pair_window();
    note("pair_window: two proofs with the nonzeros reordered within their tags and a nonzero after the last flag");
    load_case();
    plan_window(0, 1'b0);
    plan_window(1, 1'b0);
    run_proof(1);
    plan_window(0, 1'b1);
    plan_window(1, 1'b1);
    run_proof(2);
    check_idle_credits("pair_window");
  endtask

  task automatic test_pair_banks();
    note("pair_banks: each unit's nonzeros ordered by accumulator bank within their tags, streams never idle");
    load_case();
    plan_banks(0);
    plan_banks(1);
    run_proof(int'(case_info[2]));
    check_idle_credits("pair_banks");
  endtask

  // Abort a proof with START while both units add nonzeros
  // Nonzeros left in an input buffer are checked against the new proof, which still waits for its
  // witness, so they may raise WITNESS_COUNT.
  task automatic test_pair_abort();
    note("pair_abort: START while both units add nonzeros of tag A, then a full proof");
    u_nz0.gap_percent = 50;
    u_nz1.gap_percent = 50;
    load_case();
    begin_proof(1);
    feed();
    fork
      wait_phase(0, PHASE_ACCUMULATE, 1, -1, 8000);
      wait_phase(1, PHASE_ACCUMULATE, 1, -1, 8000);
    join
    wait_cycles(12);
    u_nz0.flush();
    u_nz1.flush();
    u_nz0.gap_percent = 10;
    u_nz1.gap_percent = 10;
    note($sformatf("proof 1 aborted after %0d and %0d stream beats", u_nz0.accepted_total, u_nz1.accepted_total));
    if (u_nz0.accepted_total <= WITNESS_BEATS || u_nz1.accepted_total <= WITNESS_BEATS) begin
      fail("START reached a unit before it had taken any nonzero");
    end
    error_allowed = 32'd1 << ERROR_WITNESS_COUNT;
    run_proof(2);
    error_allowed = 32'd0;
    check_idle_credits("pair_abort");
  endtask

  // Judge the samples of each unit at the edges where both registers were read
  // FINAL_M0 must read 0 until STATUS shows DONE, and the model's value from then on.
  function automatic void judge_sweep();
    int          unit;
    int          pairs [2];
    int          before_done [2];
    int          at_done [2];
    logic [31:0] expected;
    logic [31:0] value;
    int          phase;

    pairs = '{0, 0};
    before_done = '{0, 0};
    at_done = '{0, 0};
    foreach (swept_status[key]) begin
      if (!swept_final.exists(key)) begin
        continue;
      end
      unit = key / 1000;
      expected = unit == 0 ? case_final0[0] : case_final1[0];
      value = swept_final[key];
      phase = int'(swept_status[key][2:0]);
      pairs[unit]++;
      if (phase == PHASE_DONE) begin
        at_done[unit]++;
        if (value != expected) begin
          fail($sformatf("u_unit%0d: FINAL_M0 reads 0x%08h at edge %0d after r_10 in DONE, model 0x%08h", unit,
                         value, key % 1000, expected));
        end
      end else begin
        before_done[unit]++;
        if (value != 32'd0) begin
          fail($sformatf("u_unit%0d: FINAL_M0 reads 0x%08h at edge %0d after r_10, where STATUS shows phase %0d",
                         unit, value, key % 1000, phase));
        end
      end
    end

    for (int i = 0; i < 2; i++) begin
      note($sformatf("u_unit%0d: STATUS and FINAL_M0 read at %0d common edges after r_10, %0d before DONE", i,
                     pairs[i], before_done[i]));
      if ((i == 0 ? case_final0[0] : case_final1[0]) == 32'd0) begin
        fail($sformatf("u_unit%0d: the case's FINAL_M0 is 0, so a cleared register would pass", i));
      end
      if (pairs[i] != SWEEP_GRIDS * SWEEP_READS) begin
        fail($sformatf("u_unit%0d: only %0d of %0d edges read for both registers", i, pairs[i],
                       SWEEP_GRIDS * SWEEP_READS));
      end
      if (before_done[i] == 0 || at_done[i] == 0) begin
        fail($sformatf("u_unit%0d: the reads do not bracket the change to DONE", i));
      end
    end
  endfunction

  task automatic test_pair_final();
    note("pair_final: STATUS and FINAL_M0 of both units read every second aclk edge through the last fold");
    watchdog_limit = 240000;
    load_case();
    swept_status.delete();
    swept_final.delete();
    for (int pass = 0; pass < 2 * SWEEP_GRIDS; pass++) begin
      sweep_pass = pass;
      run_proof(pass % 4);
    end
    sweep_pass = -1;
    judge_sweep();
    check_idle_credits("pair_final");
  endtask

  function automatic bit storm_missed(input int unit, input longint from, input longint to);
    if (unit == 0) begin
      foreach (u_nz0.storm_miss[i]) begin
        if (u_nz0.storm_miss[i] >= from && u_nz0.storm_miss[i] <= to) begin
          return 1'b1;
        end
      end
    end else begin
      foreach (u_nz1.storm_miss[i]) begin
        if (u_nz1.storm_miss[i] >= from && u_nz1.storm_miss[i] <= to) begin
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  // Clear NZ_PHASE while nonzeros in IDLE set it once per aclk cycle
  // A clear acts on an aclk edge and an event on that same edge wins, so no read may return the flag
  // low. The two parities put the events on either core_clk edge of the aclk cycle.
  task automatic clear_against_events(input int unit);
    logic [63:0] beat;
    int          write_number;
    int          read_number;
    logic [1:0]  write_resp;
    logic [1:0]  read_resp;
    int          write_status;
    int          read_status;
    logic [31:0] value;
    longint      from;
    longint      to;
    int          judged;

    judged = 0;
    beat = {2'd0, 8'd0, 2'd0, 1'b0, 10'($urandom), 10'($urandom), 31'($urandom_range(32'h7fff_fffe, 1))};
    for (int parity = 0; parity < 2; parity++) begin
      // Start the events on one parity
      if (unit == 0) begin
        u_nz0.storm_beat = beat;
        u_nz0.storm_period = 2;
        u_nz0.storm_phase = parity;
        u_nz0.storm_miss.delete();
        u_nz0.storm = 1'b1;
      end else begin
        u_nz1.storm_beat = beat;
        u_nz1.storm_period = 2;
        u_nz1.storm_phase = parity;
        u_nz1.storm_miss.delete();
        u_nz1.storm = 1'b1;
      end
      wait_cycles(24);

      // Clear, and read zero to three aclk cycles after the clear is accepted
      for (int spacing = 0; spacing < 4; spacing++) begin
        if (unit == 0) begin
          u_axi0.start_write(REG_ERROR, 32'd1 << ERROR_NZ_PHASE, 4'hf, cycle + 6, write_number);
          u_axi0.start_read(REG_ERROR, cycle + 6 + 2 * spacing, read_number);
          u_axi0.finish_write(write_number, write_resp, write_status);
          u_axi0.finish_read(read_number, value, read_resp, read_status);
          from = u_axi0.write_accept_edge - 8;
          to = u_axi0.read_response_edge;
        end else begin
          u_axi1.start_write(REG_ERROR, 32'd1 << ERROR_NZ_PHASE, 4'hf, cycle + 6, write_number);
          u_axi1.start_read(REG_ERROR, cycle + 6 + 2 * spacing, read_number);
          u_axi1.finish_write(write_number, write_resp, write_status);
          u_axi1.finish_read(read_number, value, read_resp, read_status);
          from = u_axi1.write_accept_edge - 8;
          to = u_axi1.read_response_edge;
        end
        if (write_status != ANSWERED || write_resp != OKAY || read_status != ANSWERED || read_resp != OKAY) begin
          fail($sformatf("u_unit%0d: ERROR clear or read not answered with OKAY", unit));
          continue;
        end
        if (storm_missed(unit, from, to)) begin
          note($sformatf("u_unit%0d parity %0d spacing %0d: the stream paused near the clear, not judged", unit,
                         parity, spacing));
          continue;
        end
        judged++;
        if (!value[ERROR_NZ_PHASE]) begin
          fail($sformatf("u_unit%0d: ERROR.NZ_PHASE reads 0 %0d aclk cycles after a clear, events at parity %0d",
                         unit, spacing, parity));
        end
      end

      // Stop the events
      if (unit == 0) begin
        u_nz0.storm = 1'b0;
      end else begin
        u_nz1.storm = 1'b0;
      end
      wait_cycles(20);
    end

    // Leave the flag clear
    write_register(unit, REG_ERROR, 32'd1 << ERROR_NZ_PHASE);
    expect_register(unit, REG_ERROR, 32'd0, "ERROR once the events stop");
    note($sformatf("u_unit%0d: flag kept through %0d of 8 clears", unit, judged));
    if (judged < 6) begin
      fail($sformatf("u_unit%0d: the stream paused too often, only %0d of 8 clears judged", unit, judged));
    end
  endtask

  task automatic test_pair_clear();
    note("pair_clear: ERROR clears in IDLE against nonzeros on every second cycle, both units");
    fork
      clear_against_events(0);
      clear_against_events(1);
    join
  endtask

  initial begin
    int  seed;
    real high_ns;
    real low_ns;

    void'($value$plusargs("test=%s", test));
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    void'($value$plusargs("period_ns=%f", period_ns));
    east_end = test != "pair_middle";
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    low_ns = period_ns - high_ns;
    fork
      forever begin
        #(low_ns) core_clk = 1'b1;
        #(high_ns) core_clk = 1'b0;
      end
    join_none
    u_west_sender.name = "west neighbor";
    u_west_receiver.name = "west neighbor";
    u_east_sender.name = "east neighbor";
    u_east_receiver.name = "east neighbor";
    note($sformatf("test %s, core_clk period %0.3f ns, %0d lanes", test, period_ns, LANES));
    check_table_column();

    // Power-up
    while (cycle < 10) begin
      @(negedge core_clk);
      if (cycle == 6) begin
        checking = 1'b1;
        u_west_receiver.checking = 1'b1;
        u_east_receiver.checking = 1'b1;
      end
    end
    u0_core_rst_n <= 1'b1;
    u1_core_rst_n <= 1'b1;
    u0_aresetn <= 1'b1;
    u1_aresetn <= 1'b1;
    quiet_last = '{12, 12};
    up_edge = '{13, 13};
    wait_cycles(2);
    west_up <= 1'b1;
    east_up <= !east_end;
    wait_cycles(8);
    u_axi0.checking = 1'b1;
    u_axi1.checking = 1'b1;
    while (!(u_west_sender.link_up && u_west_receiver.link_up) && cycle < 80) begin
      @(negedge core_clk);
    end
    if (!u_west_sender.link_up) begin
      fail("west link not up after reset");
    end
    while (!east_end && !(u_east_sender.link_up && u_east_receiver.link_up) && cycle < 80) begin
      @(negedge core_clk);
    end
    if (!east_end && !u_east_sender.link_up) begin
      fail("east link not up after reset");
    end
    note(east_end ? "resets released, west link up" : "resets released, west and east links up");

    // Check each unit's lane count against the build, and its answer to unmapped addresses
    for (int unit = 0; unit < 2; unit++) begin
      expect_register(unit, REG_LANES, LANES, "LANES against isc_pkg::LANES");
      expect_unmapped(unit);
    end
    note("LANES of both units match the build, unmapped addresses answer SLVERR");

    case (test)
      "pair_basic": test_pair_basic();
      "pair_reset": test_pair_reset();
      "pair_middle": test_pair_middle();
      "pair_window": test_pair_window();
      "pair_banks": test_pair_banks();
      "pair_clear": test_pair_clear();
      "pair_abort": test_pair_abort();
      "pair_final": test_pair_final();
      default: fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

endmodule
