// Inner-sumcheck unit testbench

module isc_unit_tb;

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
  localparam int CROSSING_CYCLES = 3;
  localparam int CORE_RESET_EDGES = 4;
  localparam int AXI_RESET_EDGES = 4;
  localparam real DISTINCT_RATE_GOAL = 99.0;
  localparam real RANDOM_RATE_GOAL = 75.0;
  localparam real RATE_CEILING = 101.0;

  // Registers
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_ERROR = 12'h00c;
  localparam logic [11:0] REG_WEIGHT_COUNT = 12'h010;
  localparam logic [11:0] REG_WITNESS_COUNT = 12'h014;
  localparam logic [11:0] REG_NZ_COUNT = 12'h018;
  localparam logic [11:0] REG_SCALE_CYCLES = 12'h01c;
  localparam logic [11:0] REG_FINAL_M0 = 12'h020;
  localparam logic [11:0] REG_FINAL_Z0 = 12'h030;
  localparam logic [11:0] REG_SCRATCH = 12'h040;
  localparam logic [11:0] REG_LANES = 12'h044;
  localparam logic [31:0] ID_VALUE = 32'h4953_4301;
  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;
  localparam logic [31:0] LINK_BITS = 32'h0000_0c00;

  // Phases
  localparam int PHASE_IDLE = 0;
  localparam int PHASE_LOAD = 1;
  localparam int PHASE_ACCUMULATE = 2;
  localparam int PHASE_SUM = 4;
  localparam int PHASE_CHALLENGE = 5;
  localparam int PHASE_DONE = 7;

  // Error flags
  localparam int ERROR_BCAST_TYPE = 0;
  localparam int ERROR_WEIGHT_COUNT = 1;
  localparam int ERROR_RHO = 2;
  localparam int ERROR_CHALLENGE = 3;
  localparam int ERROR_NZ_FORMAT = 4;
  localparam int ERROR_TAG_ORDER = 5;
  localparam int ERROR_WITNESS_COUNT = 6;
  localparam int ERROR_NZ_PHASE = 7;
  localparam int ERROR_RSUM_INDEX = 8;

  // Broadcast beat types
  localparam logic [3:0] BEAT_WEIGHT = 4'd2;
  localparam logic [3:0] BEAT_RHO = 4'd3;
  localparam logic [3:0] BEAT_CHALLENGE = 4'd4;

  // Clock, resets and straps
  logic       core_clk = 1'b0;
  logic       aclk_phase = 1'b0;
  logic       core_rst_n = 1'b0;
  logic       aresetn = 1'b0;
  logic       east_end = 1'b0;
  logic       link_west_in = 1'b0;
  logic       link_east_in = 1'b0;
  logic       scan_en = 1'b0;
  logic       scan_mode = 1'b0;
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;

  // Chains
  wire         bcast_in_valid;
  wire [127:0] bcast_in_data;
  wire         bcast_in_credit;
  wire         bcast_out_valid;
  wire [127:0] bcast_out_data;
  wire         bcast_out_credit;
  wire         rsum_in_valid;
  wire [127:0] rsum_in_data;
  wire         rsum_in_credit;
  wire         rsum_out_valid;
  wire [127:0] rsum_out_data;
  wire         rsum_out_credit;
  wire         link_west_out;
  wire         link_east_out;

  // Nonzero stream
  wire        nz_valid;
  wire [63:0] nz_data;
  wire        nz_ready;

  // AXI4-Lite
  wire        axi_awvalid;
  wire [11:0] axi_awaddr;
  wire        axi_awready;
  wire        axi_wvalid;
  wire [31:0] axi_wdata;
  wire [3:0]  axi_wstrb;
  wire        axi_wready;
  wire        axi_bvalid;
  wire [1:0]  axi_bresp;
  wire        axi_bready;
  wire        axi_arvalid;
  wire [11:0] axi_araddr;
  wire        axi_arready;
  wire        axi_rvalid;
  wire [31:0] axi_rdata;
  wire [1:0]  axi_rresp;
  wire        axi_rready;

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
    .link_west_in     (link_west_in),
    .link_east_in     (link_east_in),
    .link_east_out    (link_east_out),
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

  // Neighbors
  bit west_up = 1'b0;
  bit east_up = 1'b0;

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

  nz_driver u_nz (
    .core_clk (core_clk),
    .nz_valid (nz_valid),
    .nz_data  (nz_data),
    .nz_ready (nz_ready)
  );

  axi_master u_axi (
    .core_clk    (core_clk),
    .aclk_phase  (aclk_phase),
    .aresetn     (aresetn),
    .axi_awvalid (axi_awvalid),
    .axi_awaddr  (axi_awaddr),
    .axi_awready (axi_awready),
    .axi_wvalid  (axi_wvalid),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wready  (axi_wready),
    .axi_bvalid  (axi_bvalid),
    .axi_bresp   (axi_bresp),
    .axi_bready  (axi_bready),
    .axi_arvalid (axi_arvalid),
    .axi_araddr  (axi_araddr),
    .axi_arready (axi_arready),
    .axi_rvalid  (axi_rvalid),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rready  (axi_rready)
  );

  // Run state
  string  test = "basic";
  real    period_ns = 0.937;
  longint watchdog_limit = 200000;
  bit     checking = 1'b0;
  bit     figure_printed = 1'b0;

  // Edges at which each domain must be quiet, from the last reset
  longint core_quiet_first = 3;
  longint core_quiet_last = 64'h7fff_ffff_ffff_ffff;
  longint core_up_edge = -1;
  longint axi_quiet_first = 64'h7fff_ffff_ffff_ffff;
  longint axi_quiet_last = 64'h7fff_ffff_ffff_ffff;
  longint core_release_edge = 0;
  longint axi_normal_edge = 0;

  // Case data
  logic [31:0]  case_info [0:8];
  logic [127:0] case_load [0:LOAD_BEATS - 1];
  logic [63:0]  case_stream [0:16383];
  logic [127:0] case_challenge [0:ROUNDS - 1];
  logic [127:0] case_east [0:ROUND_BEATS - 1];
  logic [127:0] case_west [0:ROUND_BEATS - 1];
  logic [31:0]  case_final [0:7];
  string        case_name = "";
  int           stream_beats = 0;
  int           proof = 0;
  int           nonzeros = 0;
  int           last_tag = 0;
  int           scale_phases = 0;

  // Proof options
  bit          abort = 1'b0;
  bit          late_east = 1'b0;
  bit          stream_after_load = 1'b0;
  bit          stingy_west = 1'b0;
  bit          offer_stream = 1'b0;
  int          stop_round = 0;
  int          east_release_round = ROUNDS;
  logic [31:0] carried_error = '0;
  logic [31:0] start_error_allowed = '0;

  // Proof progress
  longint  proof_start_edge = 0;
  longint  proof_end_edge = 0;
  realtime proof_start_time = 0;
  realtime proof_end_time = 0;
  int      load_base = 0;
  int      east_base = 0;

  // Injected beats, each followed by a hold until its flag is checked
  typedef struct {
    int           position;
    logic [127:0] beat;
    logic [31:0]  flags;
  } bcast_injection_t;

  typedef struct {
    int          position;
    logic [63:0] beat;
    logic [31:0] flags;
  } stream_injection_t;

  bcast_injection_t  bcast_injections [$];
  stream_injection_t stream_injections [$];
  logic [31:0]       bcast_stop_flags [$];
  logic [31:0]       stream_stop_flags [$];
  logic [127:0]      east_extra [1:ROUNDS][$];

  // Scoreboards
  logic [127:0] bcast_expected [$];
  longint       bcast_expected_edge [$];
  bit           bcast_flush = 1'b0;
  bit           latency_check = 1'b0;
  int           bcast_latency_checked = 0;
  int           bcast_latency_worst = 0;
  logic [127:0] west_expected [$];
  int           west_received = 0;
  bit           late_beat [ROUND_BEATS];
  int           rsum_latency_checked = 0;
  int           rsum_latency_worst = 0;

  // Edges of each challenge at bcast_in and of each round's first beat on rsum_out
  longint       challenge_edge [$];
  longint       round_edge [$];

  // Cycle count
  always @(posedge core_clk) begin
    tb_pkg::cycle <= tb_pkg::cycle + 1;
  end

  // Edges of each AXI4-Lite read at the pins
  // For the last read taken, read_address_edge is the aclk edge that first sampled its address and
  // read_data_edge the one from which its data was driven. Pins are read at the rising edge, before the
  // macro's aclk registers update.
  bit     aclk_rises = 1'b0;
  bit     read_offered = 1'b0;
  bit     read_answering = 1'b0;
  longint offer_edge = 0;
  longint accepted_offer_edge = 0;
  longint answer_edge = 0;
  longint read_address_edge = 0;
  longint read_data_edge = 0;

  always @(posedge core_clk) begin
    longint edge_number;
    edge_number = tb_pkg::cycle + 1;
    if (!aresetn) begin
      read_offered = 1'b0;
      read_answering = 1'b0;
    end else if (aclk_rises) begin
      if (axi_arvalid && !read_offered) begin
        read_offered = 1'b1;
        offer_edge = edge_number;
      end
      if (axi_arvalid && axi_arready) begin
        read_offered = 1'b0;
        accepted_offer_edge = offer_edge;
      end
      if (axi_rvalid && !read_answering) begin
        read_answering = 1'b1;
        answer_edge = edge_number - 2;
      end
      if (axi_rvalid && axi_rready) begin
        read_answering = 1'b0;
        read_address_edge = accepted_offer_edge;
        read_data_edge = answer_edge;
      end
    end
    aclk_rises = aclk_phase;
  end

  // Drive the phase and link pins, and judge the ports, between edges
  always @(negedge core_clk) begin
    aclk_phase <= !aclk_phase;
    link_west_in <= west_up;
    link_east_in <= east_up;
    watch_ports();
    score_broadcast();
    score_round_sums();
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
    if (!figure_printed) begin
      $display("FIGURE cycles %0d", cycle);
    end
    note($sformatf("%s: %0d errors", test, errors));
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish(0);
  endfunction

  // Port rules that hold in every cycle
  function automatic void watch_ports();
    if (cycle >= core_quiet_first && cycle <= core_quiet_last) begin
      if (nz_ready || bcast_in_credit || rsum_in_credit || bcast_out_valid || rsum_out_valid
          || link_west_out || link_east_out) begin
        fail($sformatf({"core_clk domain in reset at edge %0d, yet nz_ready %0b, credits %0b%0b, valids %0b%0b, ",
                        "links %0b%0b"}, cycle, nz_ready, bcast_in_credit, rsum_in_credit, bcast_out_valid,
                       rsum_out_valid, link_west_out, link_east_out));
      end
    end
    if (cycle == core_up_edge && !(link_west_out && link_east_out)) begin
      fail($sformatf("link outputs not high at edge %0d, the first edge out of reset", cycle));
    end
    if (cycle >= axi_quiet_first && cycle <= axi_quiet_last) begin
      if (axi_awready || axi_wready || axi_arready || axi_bvalid || axi_rvalid) begin
        fail($sformatf("aclk domain in reset at edge %0d, yet an AXI4-Lite ready or valid is high", cycle));
      end
    end
    if (!checking) begin
      return;
    end
    if (east_end && bcast_out_valid) begin
      fail("bcast_out_valid high with east_end high");
    end
    if (u_west_receiver.down_cycles >= 4 && bcast_in_credit) begin
      fail("bcast_in_credit high while the west link is down");
    end
    if (u_east_receiver.down_cycles >= 4 && rsum_in_credit) begin
      fail("rsum_in_credit high while the east link is down");
    end
  endfunction

  // Every broadcast beat leaves east unchanged and in order
  function automatic void score_broadcast();
    logic [127:0] beat;
    logic [127:0] expected;
    longint       arrival;
    longint       sent;
    int           ordinal;
    int           latency;

    if (bcast_flush) begin
      bcast_expected.delete();
      bcast_expected_edge.delete();
      u_west_sender.sent_data.delete();
      u_west_sender.sent_edge.delete();
      bcast_flush = 1'b0;
    end
    while (u_west_sender.sent_data.size() > 0) begin
      beat = u_west_sender.sent_data.pop_front();
      sent = u_west_sender.sent_edge.pop_front();
      if (beat[127:124] == BEAT_CHALLENGE) begin
        challenge_edge.push_back(sent);
      end
      if (!east_end) begin
        bcast_expected.push_back(beat);
        bcast_expected_edge.push_back(sent);
      end
    end
    while (u_east_receiver.arrived_data.size() > 0) begin
      beat = u_east_receiver.arrived_data.pop_front();
      arrival = u_east_receiver.arrived_edge.pop_front();
      ordinal = u_east_receiver.arrived_ordinal.pop_front();
      if (bcast_expected.size() == 0) begin
        fail($sformatf("broadcast beat %032h left east but was never sent", beat));
        continue;
      end
      expected = bcast_expected.pop_front();
      sent = bcast_expected_edge.pop_front();
      if (beat != expected) begin
        fail($sformatf("broadcast beat forwarded as %032h, expected %032h", beat, expected));
      end

      // Crossing latency, where the east credit for this beat had arrived
      latency = int'(arrival - sent);
      if (latency_check && ordinal < u_east_receiver.credit_edge.size()
          && u_east_receiver.credit_edge[ordinal] <= sent - 1) begin
        bcast_latency_checked++;
        if (latency > bcast_latency_worst) begin
          bcast_latency_worst = latency;
        end
        if (latency > CROSSING_CYCLES) begin
          fail($sformatf("broadcast beat sampled at edge %0d left east at edge %0d, %0d cycles with credit available",
                         sent, arrival, latency));
        end
      end
    end
  endfunction

  // Round-sum beats leave west as the model gives them
  function automatic void score_round_sums();
    logic [127:0] beat;
    logic [127:0] expected;
    longint       arrival;
    longint       sent;
    int           ordinal;
    int           index;
    int           latency;

    while (u_west_receiver.arrived_data.size() > 0) begin
      beat = u_west_receiver.arrived_data.pop_front();
      arrival = u_west_receiver.arrived_edge.pop_front();
      ordinal = u_west_receiver.arrived_ordinal.pop_front();
      if (west_expected.size() == 0) begin
        fail($sformatf("round-sum beat %032h left west when none was due", beat));
        continue;
      end
      expected = west_expected.pop_front();
      index = west_received;
      west_received++;
      if (index % 3 == 0) begin
        round_edge.push_back(arrival);
      end
      if (beat != expected) begin
        fail($sformatf("%s round %0d beat %0d: west %032h, model %032h", case_name, index / 3 + 1,
                       index % 3, beat, expected));
      end

      // Crossing latency of a late east beat, where the west credit had arrived
      if (late_beat[index] && east_base + index < u_east_sender.sent_edge.size()) begin
        sent = u_east_sender.sent_edge[east_base + index];
        latency = int'(arrival - sent);
        if (ordinal < u_west_receiver.credit_edge.size() && u_west_receiver.credit_edge[ordinal] <= sent - 1) begin
          rsum_latency_checked++;
          if (latency > rsum_latency_worst) begin
            rsum_latency_worst = latency;
          end
          if (latency > CROSSING_CYCLES) begin
            fail($sformatf({"round-sum beat sampled at edge %0d left west at edge %0d, %0d cycles with the share ",
                            "ready and credit available"}, sent, arrival, latency));
          end
        end
      end
    end
  endfunction

  // Case files

  task automatic load_case(input string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    $readmemh({folder, "info.hex"}, case_info);
    $readmemh({folder, "load.hex"}, case_load);
    $readmemh({folder, "nz.hex"}, case_stream);
    $readmemh({folder, "challenge.hex"}, case_challenge);
    $readmemh({folder, "east.hex"}, case_east);
    $readmemh({folder, "west.hex"}, case_west);
    $readmemh({folder, "final.hex"}, case_final);
    case_name = name;
    stream_beats = int'(case_info[0]);
    proof = int'(case_info[2]);
    nonzeros = int'(case_info[4] + case_info[5] + case_info[6]);
    last_tag = case_info[6] != 0 ? 2 : (case_info[5] != 0 ? 1 : 0);
    scale_phases = int'(case_info[7]);
    note($sformatf("case %s: proof %0d, east_end %0d, nonzeros A/B/C %0d/%0d/%0d, %0d SCALE", name, proof,
                   case_info[3], case_info[4], case_info[5], case_info[6], scale_phases));
  endtask

  // Beats

  function automatic logic [30:0] random_base();
    logic [30:0] value;
    value = 31'($urandom);
    return value == 31'h7fff_ffff ? 31'd0 : value;
  endfunction

  function automatic logic [123:0] random_qm31();
    return {random_base(), random_base(), random_base(), random_base()};
  endfunction

  function automatic logic [127:0] broadcast_beat(input logic [3:0] kind);
    return {kind, random_qm31()};
  endfunction

  function automatic logic [127:0] rsum_beat(input int number, input int index);
    return {2'(number), 2'(index), random_qm31()};
  endfunction

  function automatic logic [63:0] nonzero_beat(input int tag, input bit last, input int row, input int column,
                                              input logic [30:0] value);
    return {2'd0, 8'd0, 2'(tag), last, 10'(row), 10'(column), value};
  endfunction

  function automatic logic [63:0] random_nonzero(input int tag);
    return nonzero_beat(tag, 1'b0, $urandom_range(1023), $urandom_range(1023), random_base() | 31'd1);
  endfunction

  function automatic logic [31:0] status_word(input int phase, input int round, input int number, input bit west,
                                              input bit east, input bit strap, input int tag);
    return {17'd0, 2'(tag), strap, east, west, 2'(number), 4'(round), 1'b0, 3'(phase)};
  endfunction

  // Register access

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] value);
    logic [1:0] resp;
    int         status;
    u_axi.read(address, value, resp, status);
    if (status == DROPPED) begin
      fail($sformatf("read of 0x%03h dropped outside an aclk reset", address));
    end else if (status == ANSWERED && resp != OKAY) begin
      fail($sformatf("read of 0x%03h answered %0d, expected OKAY", address, resp));
    end
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] value,
                                input logic [3:0] strobe = 4'hf);
    logic [1:0] resp;
    int         status;
    u_axi.write(address, value, strobe, resp, status);
    if (status == DROPPED) begin
      fail($sformatf("write of 0x%03h dropped outside an aclk reset", address));
    end else if (status == ANSWERED && resp != OKAY) begin
      fail($sformatf("write of 0x%03h answered %0d, expected OKAY", address, resp));
    end
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string what,
                                 input logic [31:0] mask = 32'hffff_ffff);
    logic [31:0] value;
    read_register(address, value);
    if ((value & mask) != (expected & mask)) begin
      fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h", what, address, value & mask, expected & mask));
    end
  endtask

  task automatic wait_phase(input int phase, input int number, input int timeout);
    logic [31:0] status;
    longint      limit;
    limit = cycle + timeout;
    forever begin
      read_register(REG_STATUS, status);
      if (int'(status[2:0]) == phase && int'(status[9:8]) == number) begin
        return;
      end
      if (abort) begin
        return;
      end
      if (cycle > limit) begin
        fail($sformatf("PHASE %0d of proof %0d not reached in %0d cycles (STATUS 0x%08h)", phase, number,
                       timeout, status));
        return;
      end
      wait_cycles(4);
    end
  endtask

  // Poll ERROR until the flags are set, then require exactly them
  task automatic wait_error(input logic [31:0] flags, input string what, input int timeout = 12000);
    logic [31:0] value;
    longint      limit;
    limit = cycle + timeout;
    forever begin
      read_register(REG_ERROR, value);
      if ((value & flags) == flags || cycle > limit) begin
        break;
      end
      wait_cycles(2);
    end
    if (value != flags) begin
      fail($sformatf("%s: ERROR reads 0x%03h, expected 0x%03h", what, value, flags));
    end
  endtask

  // Clear flags by writing ones, trying the writes that must not clear first
  task automatic clear_error(input logic [31:0] flags, input bit thorough = 1'b0,
                             input logic [31:0] mask = 32'hffff_ffff);
    logic [3:0] lanes;
    if (thorough) begin
      write_register(REG_ERROR, 32'd0);
      expect_register(REG_ERROR, flags, "ERROR after writing 0");
      write_register(REG_ERROR, flags, 4'b0000);
      expect_register(REG_ERROR, flags, "ERROR after a write with no strobes");
      write_register(REG_ERROR, ~flags);
      expect_register(REG_ERROR, flags, "ERROR after writing ones to the other bits");
      lanes = {|flags[31:24], |flags[23:16], |flags[15:8], |flags[7:0]};
      write_register(REG_ERROR, flags, ~lanes);
      expect_register(REG_ERROR, flags, "ERROR after a write with the flag's byte strobe off");
    end
    write_register(REG_ERROR, flags);
    expect_register(REG_ERROR, 32'd0, "ERROR after writing one to clear", mask);
  endtask

  // Resets

  // Pulse the chosen resets from this tick
  // Neighbors in reset leave it at the unit's first normal edge plus their skew.
  task automatic reset_sequence(input bit core, input bit axi, input bit west, input bit east,
                                input int west_skew = 0, input int east_skew = 0,
                                input int core_length = CORE_RESET_EDGES, input int axi_length = AXI_RESET_EDGES);
    longint low_edge;
    longint core_high_tick;
    longint axi_first;
    longint axi_high_tick;
    longint axi_release;
    longint west_tick;
    longint east_tick;
    longint last_tick;
    longint flush_tick;

    low_edge = cycle + 1;
    core_high_tick = low_edge + core_length - 1;
    flush_tick = low_edge + 3;
    last_tick = flush_tick;
    west_tick = -1;
    east_tick = -1;
    axi_high_tick = -1;
    if (core) begin
      core_rst_n <= 1'b0;
      core_release_edge = low_edge + core_length;
      core_quiet_first = low_edge + 2;
      core_quiet_last = core_release_edge + 1;
      core_up_edge = core_release_edge + 2;
      if (core_high_tick > last_tick) begin
        last_tick = core_high_tick;
      end
    end
    if (axi) begin
      aresetn <= 1'b0;
      axi_first = aclk_phase ? low_edge : low_edge + 1;
      axi_high_tick = axi_first + 2 * (axi_length - 1);
      axi_release = axi_first + 2 * axi_length;
      axi_quiet_first = axi_first + 4;
      axi_quiet_last = axi_release + 3;
      axi_normal_edge = axi_release + 4;
      if (axi_high_tick > last_tick) begin
        last_tick = axi_high_tick;
      end
    end
    if (west) begin
      west_up <= 1'b0;
      u_west_sender.flush();
      west_tick = (core ? core_release_edge : low_edge + core_length) + 1 + west_skew;
      if (west_tick > last_tick) begin
        last_tick = west_tick;
      end
    end
    if (east) begin
      east_up <= 1'b0;
      u_east_sender.flush();
      east_tick = (core ? core_release_edge : low_edge + core_length) + 1 + east_skew;
      if (east_tick > last_tick) begin
        last_tick = east_tick;
      end
    end

    while (cycle < last_tick) begin
      @(negedge core_clk);
      if (core && cycle == core_high_tick) begin
        core_rst_n <= 1'b1;

        // A stream beat waits on the pins from the last edge in reset
        if (offer_stream) begin
          u_nz.push(random_nonzero(0), 1'b1);
          offer_stream = 1'b0;
        end
      end
      if (axi && cycle == axi_high_tick) begin
        aresetn <= 1'b1;
      end
      if (west && cycle == west_tick) begin
        west_up <= 1'b1;
      end
      if (east && cycle == east_tick) begin
        east_up <= 1'b1;
      end

      // Beats in the unit when its reset acts are lost with it
      if (core && cycle == flush_tick) begin
        bcast_flush = 1'b1;
        west_expected.delete();
      end
    end
  endtask

  task automatic wait_links(input string what);
    longint limit;
    limit = cycle + 60;
    while (!(u_west_sender.link_up && u_west_receiver.link_up
             && (east_end || (u_east_sender.link_up && u_east_receiver.link_up))) && cycle < limit) begin
      @(negedge core_clk);
    end
    if (cycle >= limit) begin
      fail($sformatf("%s: links not up 60 cycles after reset", what));
    end
  endtask

  // The unit's receivers grant exactly their depth once the chains drain
  task automatic check_idle_credits(input string what);
    longint limit;
    limit = cycle + 4000;
    while (!(u_west_sender.idle() && u_east_sender.idle() && u_nz.idle()) && cycle < limit) begin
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
  endtask

  // The unit's broadcast sender sends exactly its four credits to a receiver that returns none
  task automatic check_east_credits(input string what);
    int arrived_before;
    if (east_end) begin
      return;
    end
    wait_cycles(20);
    u_east_receiver.hold = 1'b1;
    arrived_before = u_east_receiver.arrived_total;
    for (int i = 0; i < FIFO_DEPTH + 2; i++) begin
      u_west_sender.push(broadcast_beat(4'd0));
    end
    wait_cycles(60);
    if (u_east_receiver.arrived_total - arrived_before != FIFO_DEPTH) begin
      fail($sformatf("%s: the unit sent %0d broadcast beats east on %0d credits", what,
                     u_east_receiver.arrived_total - arrived_before, FIFO_DEPTH));
    end
    u_east_receiver.hold = 1'b0;
    wait_cycles(40);
    if (u_east_receiver.arrived_total - arrived_before != FIFO_DEPTH + 2) begin
      fail($sformatf("%s: %0d of %0d broadcast beats left east", what, u_east_receiver.arrived_total - arrived_before,
                     FIFO_DEPTH + 2));
    end
    wait_error(32'd1 << ERROR_BCAST_TYPE, {what, ", reserved beats"});
    clear_error(32'd1 << ERROR_BCAST_TYPE);
  endtask

  // Proof steps

  task automatic begin_proof();
    logic [31:0] value;
    west_expected.delete();
    for (int k = 0; k < ROUND_BEATS; k++) begin
      west_expected.push_back(case_west[k]);
      late_beat[k] = 1'b0;
    end
    west_received = 0;
    challenge_edge.delete();
    round_edge.delete();
    u_nz.clear_rates();
    u_west_receiver.hold = stingy_west;
    load_base = u_west_sender.sent_total + u_west_sender.queue.size();
    u_west_sender.push(case_load[0]);
    proof_start_edge = cycle;
    proof_start_time = $realtime;
    note($sformatf("%s: START of proof %0d sent", case_name, proof));
    wait_phase(PHASE_LOAD, proof, 4000);
    if (abort) begin
      return;
    end

    // START clears the counters and final values and keeps ERROR
    expect_register(REG_WEIGHT_COUNT, 32'd0, "WEIGHT_COUNT after START");
    expect_register(REG_WITNESS_COUNT, 32'd0, "WITNESS_COUNT after START");
    expect_register(REG_NZ_COUNT, 32'd0, "NZ_COUNT after START");
    for (int i = 0; i < 4; i++) begin
      expect_register(REG_FINAL_M0 + 12'(4 * i), 32'd0, "FINAL_M after START");
      expect_register(REG_FINAL_Z0 + 12'(4 * i), 32'd0, "FINAL_Z after START");
    end
    // Nonzeros that a stalled load left in the input buffer may be flagged as they are dropped
    read_register(REG_ERROR, value);
    if ((value & ~start_error_allowed) != carried_error) begin
      fail($sformatf("ERROR after START: reads 0x%03h, expected 0x%03h", value, carried_error));
    end
    if (value != 0) begin
      clear_error(value);
    end
    carried_error = '0;
    start_error_allowed = '0;
    note($sformatf("%s: in LOAD, counters and final values cleared", case_name));
  endtask

  task automatic feed_load();
    for (int i = 1; i < LOAD_BEATS; i++) begin
      u_west_sender.push(case_load[i]);
      foreach (bcast_injections[k]) begin
        if (bcast_injections[k].position == i) begin
          u_west_sender.push(bcast_injections[k].beat, 1'b1);
          bcast_stop_flags.push_back(bcast_injections[k].flags);
        end
      end
    end
  endtask

  task automatic feed_stream();
    if (stream_after_load) begin
      while (u_west_sender.sent_total - load_base < LOAD_BEATS / 2 + 1 && !abort) begin
        @(negedge core_clk);
      end
    end
    for (int i = 0; i < stream_beats; i++) begin
      u_nz.push(case_stream[i]);
      foreach (stream_injections[k]) begin
        if (stream_injections[k].position == i) begin
          u_nz.push(stream_injections[k].beat, 1'b1);
          stream_stop_flags.push_back(stream_injections[k].flags);
        end
      end
    end
  endtask

  task automatic feed_east();
    int           first;
    logic [127:0] extra_beat;
    if (east_end) begin
      return;
    end
    east_base = u_east_sender.sent_total + u_east_sender.queue.size();
    for (int round = 1; round <= ROUNDS; round++) begin
      while (east_release_round < round && !abort) begin
        @(negedge core_clk);
      end
      if (abort) begin
        return;
      end
      // Read and delete the head: Verilator 5.046 returns zero from pop_front() on an array of queues
      while (east_extra[round].size() > 0) begin
        extra_beat = east_extra[round][0];
        east_extra[round].delete(0);
        u_east_sender.push(extra_beat);
      end
      first = 3 * (round - 1);
      if (late_east) begin
        // Hold beats 1 and 2 until beat 0 has left west, so the share is surely ready
        u_east_sender.push(case_east[first]);
        while (west_received < first + 1 && !abort) begin
          @(negedge core_clk);
        end
        wait_cycles($urandom_range(12));
        late_beat[first + 1] = 1'b1;
        late_beat[first + 2] = 1'b1;
        u_east_sender.push(case_east[first + 1]);
        u_east_sender.push(case_east[first + 2]);
      end else begin
        for (int i = 0; i < 3; i++) begin
          u_east_sender.push(case_east[first + i]);
        end
      end
    end
  endtask

  task automatic wait_west(input int count, input int timeout = 150000);
    longint limit;
    limit = cycle + timeout;
    while (west_received < count && !abort && cycle < limit) begin
      @(negedge core_clk);
    end
    if (west_received < count && !abort) begin
      fail($sformatf("%s: %0d of %0d round-sum beats left west in %0d cycles", case_name, west_received, count,
                     timeout));
      abort = 1'b1;
    end
  endtask

  task automatic run_rounds();
    logic [31:0] status;
    for (int round = 1; round <= ROUNDS; round++) begin
      wait_west(3 * round);
      if (abort) begin
        return;
      end
      before_challenge(round);
      if (abort) begin
        return;
      end
      read_register(REG_STATUS, status);
      if (int'(status[2:0]) != PHASE_CHALLENGE || int'(status[7:4]) != round || int'(status[9:8]) != proof) begin
        fail($sformatf("%s: STATUS 0x%08h after round %0d's beats, expected CHALLENGE of round %0d, proof %0d",
                       case_name, status, round, round, proof));
      end
      u_west_sender.push(case_challenge[round - 1]);
      note($sformatf("%s: round %0d sums match, challenge sent", case_name, round));
      after_challenge(round);
      if (abort || round == stop_round) begin
        return;
      end
    end
  endtask

  task automatic end_proof();
    logic [31:0] value;
    longint      limit;
    wait_phase(PHASE_DONE, proof, 60000);
    if (abort) begin
      return;
    end
    proof_end_edge = cycle;
    proof_end_time = $realtime;
    if (west_received != ROUND_BEATS || west_expected.size() != 0) begin
      fail($sformatf("%s: %0d round-sum beats left west, expected %0d", case_name, west_received, ROUND_BEATS));
    end
    expect_register(REG_STATUS, status_word(PHASE_DONE, 0, proof, 1'b1, east_up, east_end, last_tag),
                    {case_name, ": STATUS in DONE"});
    for (int i = 0; i < 4; i++) begin
      expect_register(REG_FINAL_M0 + 12'(4 * i), case_final[i], $sformatf("%s: FINAL_M%0d", case_name, i));
      expect_register(REG_FINAL_Z0 + 12'(4 * i), case_final[4 + i], $sformatf("%s: FINAL_Z%0d", case_name, i));
    end
    expect_register(REG_WEIGHT_COUNT, WEIGHTS, {case_name, ": WEIGHT_COUNT"});
    expect_register(REG_WITNESS_COUNT, WITNESS_BEATS, {case_name, ": WITNESS_COUNT"});
    expect_register(REG_NZ_COUNT, nonzeros, {case_name, ": NZ_COUNT"});
    if (scale_phases > 0) begin
      expect_register(REG_SCALE_CYCLES, SCALE_CYCLES, {case_name, ": SCALE_CYCLES"});
    end
    expect_register(REG_ERROR, 32'd0, {case_name, ": ERROR"});

    // Every broadcast beat has left east
    limit = cycle + 2000;
    while (bcast_expected.size() > 0 && cycle < limit) begin
      @(negedge core_clk);
    end
    if (bcast_expected.size() > 0) begin
      fail($sformatf("%s: %0d broadcast beats never left east", case_name, bcast_expected.size()));
    end
    u_west_receiver.hold = 1'b0;
    note($sformatf("%s: DONE in %0d cycles, final M and Z, counters and STATUS match", case_name,
                   proof_end_edge - proof_start_edge));
  endtask

  task automatic run_proof(input string name);
    load_case(name);
    begin_proof();
    fork
      feed_load();
      feed_stream();
      feed_east();
      run_rounds();
    join
    end_proof();
  endtask

  // Neighbor pressure

  task automatic pressure(input bit on);
    u_west_sender.gap_percent = on ? 15 : 0;
    u_east_sender.gap_percent = on ? 25 : 0;
    u_east_receiver.take_percent = on ? 30 : 100;
    u_west_receiver.take_percent = on ? 40 : 100;
    u_east_receiver.slow_cycles = on ? 300 : 0;
    u_west_receiver.slow_cycles = on ? 200 : 0;
    u_nz.gap_percent = on ? 30 : 0;
    u_axi.ready_percent = on ? 50 : 100;
  endtask

  // Test hooks around each challenge

  task automatic before_challenge(input int round);
    if (test == "errors") begin
      errors_before_challenge(round);
    end
  endtask

  task automatic after_challenge(input int round);
    if (stingy_west && round == 1) begin
      // The fourth beat uses the last of the four credits, the fifth must wait
      wait_west(4, 40000);
      wait_cycles(60);
      if (west_received != FIFO_DEPTH) begin
        fail($sformatf("%s: %0d round-sum beats left west on %0d credits", case_name, west_received, FIFO_DEPTH));
      end else begin
        note($sformatf("%s: round-sum sender stopped at its %0d credits", case_name, FIFO_DEPTH));
      end
      u_west_receiver.hold = 1'b0;
    end
    if (test == "errors") begin
      errors_after_challenge(round);
    end else if (test == "reset_axi") begin
      reset_axi_after_challenge(round);
    end
  endtask

  // Runs

  task automatic test_workload();
    real distinct;
    real random;
    note("workload: tag A changes bank or repeats its column, tag B is uniformly random");
    note($sformatf("workload: rates are shares of %0.2f nonzeros per cycle at %0d lanes", NONZEROS_PER_CYCLE,
                   LANES));
    stream_after_load = 1'b1;
    run_proof("workload");
    distinct = u_nz.rate_pct(0) / NONZEROS_PER_CYCLE;
    random = u_nz.rate_pct(1) / NONZEROS_PER_CYCLE;
    $display("FIGURE distinct_rate_pct %0.2f", distinct);
    $display("FIGURE random_rate_pct %0.2f", random);
    $display("FIGURE cycles %0d", proof_end_edge - proof_start_edge);
    $display("FIGURE workload_start_ns %0.1f", proof_start_time);
    $display("FIGURE workload_end_ns %0.1f", proof_end_time);
    figure_printed = 1'b1;
    note($sformatf("tag A: %0d nonzeros, rate over the last %0d; tag B: %0d nonzeros", u_nz.tag_count[0],
                   u_nz.tag_count[0] - u_nz.rate_skip, u_nz.tag_count[1]));
    if (distinct < DISTINCT_RATE_GOAL) begin
      fail($sformatf("distinct-bank rate %0.2f%% is below %0.1f%%", distinct, DISTINCT_RATE_GOAL));
    end
    if (random < RANDOM_RATE_GOAL) begin
      fail($sformatf("random-column rate %0.2f%% is below %0.1f%%", random, RANDOM_RATE_GOAL));
    end

    // Bound the shares by the lanes, which the input buffer can exceed by its depth only
    if (distinct > RATE_CEILING || random > RATE_CEILING) begin
      fail($sformatf("nonzeros taken faster than %0d lanes add them: shares %0.2f%% and %0.2f%%", LANES, distinct,
                     random));
    end

    // Check that witness beats never wait for the lanes
    if (u_nz.witness_count != WITNESS_BEATS || u_nz.witness_last - u_nz.witness_first != WITNESS_BEATS - 1) begin
      fail($sformatf("%0d witness beats offered on every cycle took edges %0d to %0d", u_nz.witness_count,
                     u_nz.witness_first, u_nz.witness_last));
    end else begin
      note($sformatf("%0d witness beats taken on successive edges", WITNESS_BEATS));
    end
  endtask

  task automatic pause_stream();
    int accepted;
    while (u_nz.accepted_total < WITNESS_BEATS + 128 && !abort) begin
      @(negedge core_clk);
    end
    write_register(REG_CONTROL, 32'd1);
    wait_cycles(4);
    accepted = u_nz.accepted_total;
    for (int i = 0; i < 300; i++) begin
      @(negedge core_clk);
      if (nz_ready) begin
        fail("nz_ready high while CONTROL.PAUSE is 1");
        break;
      end
    end
    if (u_nz.accepted_total != accepted) begin
      fail("nonzero stream beats taken while CONTROL.PAUSE is 1");
    end
    write_register(REG_CONTROL, 32'd0);
    note("CONTROL.PAUSE held the stream for 300 cycles");
  endtask

  task automatic test_basic();
    note("basic: back-pressure on both chains, gaps in the stream, late east beats");
    pressure(1'b1);
    u_west_sender.idle_noise = 1'b1;
    u_east_sender.idle_noise = 1'b1;
    u_nz.idle_noise = 1'b1;
    late_east = 1'b1;
    latency_check = 1'b1;
    fork
      run_proof("basic");
      pause_stream();
    join
    note($sformatf("broadcast crossing checked on %0d beats with credit, worst %0d cycles", bcast_latency_checked,
                   bcast_latency_worst));
    note($sformatf("round-sum crossing checked on %0d late beats with credit, worst %0d cycles",
                   rsum_latency_checked, rsum_latency_worst));
    if (bcast_latency_checked < 100) begin
      fail($sformatf("only %0d broadcast beats had credit when they arrived", bcast_latency_checked));
    end
    if (rsum_latency_checked == 0) begin
      fail("no late round-sum beat had credit when it arrived");
    end
    pressure(1'b0);
    check_idle_credits("basic");
  endtask

  // Bracket the end of ACCUMULATE with STATUS reads once the last nonzero is taken
  // Each read shows the phase after one edge from the one after its address is sampled to the one
  // before its data is driven, as for NZ_COUNT.
  longint accumulate_shown = -1;
  longint sum_shown = -1;

  task automatic watch_accumulate_end();
    logic [31:0] status;
    longint      limit;
    while (!(u_nz.nonzero_edge.size() >= nonzeros && u_nz.idle()) && !abort) begin
      @(negedge core_clk);
    end
    limit = cycle + 8000;
    while (!abort && cycle < limit) begin
      read_register(REG_STATUS, status);
      if (int'(status[9:8]) == proof && int'(status[2:0]) >= PHASE_SUM) begin
        sum_shown = read_data_edge - 1;
        note($sformatf("east_end: STATUS first shows round %0d, phase %0d, by edge %0d", status[7:4], status[2:0],
                       sum_shown));
        return;
      end
      accumulate_shown = read_address_edge + 1;
    end
    fail("east_end: STATUS never left ACCUMULATE after the last nonzero");
  endtask

  task automatic test_east_end();
    logic [31:0] status;
    note("east_end: last unit of a row, no east neighbor for ten rounds");
    read_register(REG_STATUS, status);
    if (!status[12] || status[11]) begin
      fail($sformatf("STATUS 0x%08h: expected EAST_END 1 and LINK_EAST_UP 0", status));
    end
    u_west_sender.gap_percent = 15;
    u_west_receiver.take_percent = 40;
    fork
      run_proof("east_end");
      watch_accumulate_end();
    join
    check_round_timing();
    check_idle_credits("east_end");
  endtask

  // Hold the rounds to the cycle table
  // The ports show neither the edge at which the unit takes a challenge nor the one at which its share is
  // ready. The port registers and the crossing rules put the take 1 to 3 edges after bcast_in samples the
  // challenge, FOLD begins one edge later, and the share leaves on rsum_out 1 to 3 edges after it is
  // ready. From a challenge on bcast_in to the next round's first beat on rsum_out is therefore the table's
  // FOLD and SUM plus an offset of 3 to 7 cycles, which must be the same in rounds 1 to 9.
  localparam int OFFSET_MIN = 1 + 1 + 1;
  localparam int OFFSET_MAX = CROSSING_CYCLES + 1 + CROSSING_CYCLES;

  task automatic check_round_timing();
    int     offset;
    int     first_offset;
    int     round_one;
    longint earliest_sum;
    longint latest_sum;
    longint earliest_beat;
    longint latest_beat;

    if (challenge_edge.size() != ROUNDS || round_edge.size() != ROUNDS || u_nz.nonzero_edge.size() == 0) begin
      fail($sformatf("round timing: %0d challenges and %0d rounds logged", challenge_edge.size(),
                     round_edge.size()));
      return;
    end
    if (sum_shown < 0) begin
      fail("round timing: no STATUS read bracketed the end of ACCUMULATE");
      return;
    end

    // Bound round 1 by the end of ACCUMULATE
    // It ends once the last nonzero is counted, and after the edge of the last read that showed it.
    // It ends by the edge of the first read that showed SUM.
    earliest_sum = u_nz.nonzero_edge[$] + NZ_COUNT_DELAY;
    if (accumulate_shown + 1 > earliest_sum) begin
      earliest_sum = accumulate_shown + 1;
    end
    latest_sum = sum_shown;
    earliest_beat = earliest_sum + sum_cycles(1) + 1;
    latest_beat = latest_sum + sum_cycles(1) + CROSSING_CYCLES;
    round_one = int'(round_edge[0] - u_nz.nonzero_edge[$]);
    if (round_edge[0] < earliest_beat || round_edge[0] > latest_beat) begin
      fail({$sformatf("round 1's first beat left at edge %0d, %0d cycles after the last nonzero, ", round_edge[0],
                      round_one),
            $sformatf("outside edges %0d to %0d from the end of ACCUMULATE (edges %0d to %0d) and SUM of %0d cycles",
                      earliest_beat, latest_beat, earliest_sum, latest_sum, sum_cycles(1))});
    end

    first_offset = 0;
    for (int round = 1; round < ROUNDS; round++) begin
      offset = int'(round_edge[round] - challenge_edge[round - 1]) - fold_cycles(round) - sum_cycles(round + 1);
      if (offset < OFFSET_MIN || offset > OFFSET_MAX) begin
        fail($sformatf("round %0d: %0d cycles from the challenge to round %0d, %0d over the table, outside %0d to %0d",
                       round, offset + fold_cycles(round) + sum_cycles(round + 1), round + 1, offset, OFFSET_MIN,
                       OFFSET_MAX));
      end
      if (round == 1) begin
        first_offset = offset;
      end else if (offset != first_offset) begin
        fail($sformatf("round %0d: %0d cycles from the challenge to round %0d, %0d over the table, round 1 %0d over",
                       round, offset + fold_cycles(round) + sum_cycles(round + 1), round + 1, offset, first_offset));
      end
    end
    note($sformatf("round timing: FOLD and SUM of rounds 1 to 9 match the table plus %0d cycles (%0d to %0d allowed)",
                   first_offset, OFFSET_MIN, OFFSET_MAX));
    note($sformatf("round timing: round 1's first beat left %0d cycles after the last nonzero, at edge %0d of %0d to %0d",
                   round_one, round_edge[0], earliest_beat, latest_beat));
  endtask

  task automatic test_empty();
    note("empty: one zero-valued nonzero closes the window");
    pressure(1'b1);
    run_proof("empty");
    pressure(1'b0);
    check_idle_credits("empty");
  endtask

  // Hold NZ_COUNT to the table's delay
  // The aclk domain samples core_clk registers at aclk edges only, and the address reaches it at the edge
  // that first samples axi_arvalid. A read therefore shows the count after one edge from the one after
  // that to the one before its data is driven. No nonzero may show before the delay, and one taken into
  // an empty input buffer must show in every read whose first such edge is at or past the delay.
  bit     nz_count_watch = 1'b0;

  // Last edge shown by the first read that showed each nonzero counted
  longint counted_by [$];

  // Tell whether nonzero k found the input buffer and the head empty and had no cause to wait
  // A read that showed the previous nonzero counted before the port took k proves the buffer empty, and
  // the same tag rules out a SCALE.
  function automatic bit found_empty(input int k);
    if (k == 0 || counted_by.size() < k) begin
      return 1'b0;
    end
    return u_nz.nonzero_tag[k] == u_nz.nonzero_tag[k - 1] && counted_by[k - 1] < u_nz.nonzero_edge[k];
  endfunction

  task automatic watch_nz_count(input bit sparse);
    logic [31:0] value;
    longint      first_shown;
    longint      last_shown;
    bit          judged [$];
    int          margin;
    int          closest;
    int          reads;
    int          required;
    int          sparse_count;
    int          exact_count;
    closest = 1 << 30;
    reads = 0;
    sparse_count = 0;
    exact_count = 0;
    counted_by.delete();
    while (nz_count_watch) begin
      read_register(REG_NZ_COUNT, value);
      first_shown = read_address_edge + 1;
      last_shown = read_data_edge - 1;
      if (int'(value) > u_nz.nonzero_edge.size()) begin
        fail($sformatf("NZ_COUNT reads %0d with %0d nonzeros taken", value, u_nz.nonzero_edge.size()));
        continue;
      end

      // Check that the newest counted nonzero was taken at least the delay before the last edge shown
      if (value != 0) begin
        margin = int'(last_shown - u_nz.nonzero_edge[value - 1]);
        reads++;
        if (margin < closest) begin
          closest = margin;
        end
        if (margin < NZ_COUNT_DELAY) begin
          fail($sformatf("NZ_COUNT counted nonzero %0d at most %0d cycles after the port took it, the delay is %0d",
                         value, margin, NZ_COUNT_DELAY));
        end
      end
      while (counted_by.size() < int'(value)) begin
        counted_by.push_back(last_shown);
      end
      if (!sparse) begin
        continue;
      end

      // Check that every nonzero that found the buffer empty is counted by the first edge shown
      required = 0;
      for (int k = 1; k < u_nz.nonzero_edge.size(); k++) begin
        if (found_empty(k) && u_nz.nonzero_edge[k] + NZ_COUNT_DELAY <= first_shown) begin
          required = k + 1;
          while (judged.size() <= k) begin
            judged.push_back(1'b0);
          end
          if (!judged[k]) begin
            judged[k] = 1'b1;
            sparse_count++;
            if (u_nz.nonzero_edge[k] + NZ_COUNT_DELAY == first_shown) begin
              exact_count++;
            end
          end
        end
      end
      if (int'(value) < required) begin
        fail({$sformatf("NZ_COUNT reads %0d, yet nonzero %0d, taken into an empty input buffer at edge %0d, ", value,
                        required, u_nz.nonzero_edge[required - 1]),
              $sformatf("was due at edge %0d and the read shows edge %0d at the earliest",
                        u_nz.nonzero_edge[required - 1] + NZ_COUNT_DELAY, first_shown)});
      end
    end
    note($sformatf("NZ_COUNT read %0d times, the closest showing a nonzero %0d cycles after the port took it",
                   reads, closest));
    if (reads == 0) begin
      fail("NZ_COUNT never read above 0, so its delay went unjudged");
    end
    if (sparse) begin
      note($sformatf("NZ_COUNT due by the delay for %0d nonzeros that found the buffer empty, %0d of them at the first edge a read shows",
                     sparse_count, exact_count));
      if (sparse_count == 0) begin
        fail("no nonzero was shown to find the buffer empty, so the delay went unjudged from above");
      end else if (exact_count == 0) begin
        fail("no read showed a nonzero's due edge as its first, so the delay was judged from above with slack only");
      end
    end
  endtask

  task automatic stop_nz_count_watch();
    while (west_received == 0) begin
      @(negedge core_clk);
    end
    nz_count_watch = 1'b0;
  endtask

  task automatic test_conflict();
    note("conflict: column runs, repeats at distance 1 to 8, one-bank runs, dense column 0");
    nz_count_watch = 1'b1;
    fork
      run_proof("conflict");
      watch_nz_count(1'b0);
      stop_nz_count_watch();
    join
    note($sformatf("conflict: %0d nonzeros of tag A, %0d of tag B, %0d of tag C accepted", u_nz.tag_count[0],
                   u_nz.tag_count[1], u_nz.tag_count[2]));

    // Add the case whose folds carry through 8 to 30 bits or sum to p
    // Its nonzeros come 32 to 47 cycles apart, so that a read can show each counted before the next is
    // taken, and NZ_COUNT is then held to the delay from both sides.
    note("carry: each challenge puts one fold sum per component through a long carry or a sum of exactly p");
    note("carry: nonzeros 32 to 47 cycles apart, NZ_COUNT read throughout against its delay");
    u_nz.nonzero_spacing = 32;
    u_nz.spacing_jitter = 15;
    load_case("carry");
    begin_proof();
    nz_count_watch = 1'b1;
    fork
      feed_load();
      feed_stream();
      feed_east();
      run_rounds();
      watch_nz_count(1'b1);
      stop_nz_count_watch();
    join
    end_proof();
    u_nz.nonzero_spacing = 0;
  endtask

  task automatic test_tags();
    note("tags: skip_b stopped by a START, start_c whole, then skip_b whole");
    stop_round = 3;
    load_case("skip_b");
    begin_proof();
    fork
      feed_load();
      feed_stream();
      feed_east();
      run_rounds();
    join
    west_expected.delete();
    stop_round = 0;
    note("skip_b: START of the next proof follows challenge 3 while round 4 runs");
    run_proof("start_c");

    // ERROR is kept over START
    u_west_sender.push(broadcast_beat(4'd7));
    wait_error(32'd1 << ERROR_BCAST_TYPE, "reserved beat before START");
    carried_error = 32'd1 << ERROR_BCAST_TYPE;
    run_proof("skip_b");
    check_idle_credits("tags");
  endtask

  // Errors

  // Send one beat with a hold after it, check its flag and clear it
  task automatic inject_bcast(input logic [127:0] beat, input int flag, input string what,
                              input bit thorough = 1'b0);
    longint limit;
    u_west_sender.push(beat, 1'b1);
    limit = cycle + 2000;
    while (!u_west_sender.hold && cycle < limit) begin
      @(negedge core_clk);
    end
    wait_error(32'd1 << flag, what);
    clear_error(32'd1 << flag, thorough);
    u_west_sender.hold = 1'b0;
    note($sformatf("%s: flag %0d set, cleared", what, flag));
  endtask

  task automatic inject_stream(input logic [63:0] beat, input int flag, input string what);
    longint limit;
    u_nz.push(beat, 1'b1);
    limit = cycle + 2000;
    while (!u_nz.hold && cycle < limit) begin
      @(negedge core_clk);
    end
    if (!u_nz.hold) begin
      fail($sformatf("%s: beat not taken in 2000 cycles", what));
    end
    wait_error(32'd1 << flag, what);
    clear_error(32'd1 << flag);
    u_nz.hold = 1'b0;
    note($sformatf("%s: dropped, flag %0d set, cleared", what, flag));
  endtask

  // Check the flags of held injections from the load and the stream
  task automatic check_injections();
    int          remaining;
    logic [31:0] flags;
    logic [31:0] value;
    longint      limit;
    remaining = bcast_injections.size() + stream_injections.size();
    while (remaining > 0 && !abort) begin
      @(negedge core_clk);
      if (!(u_west_sender.hold || u_nz.hold)) begin
        continue;
      end
      wait_cycles(2);
      limit = cycle + 12000;
      forever begin
        flags = (u_west_sender.hold ? bcast_stop_flags[0] : 32'd0) | (u_nz.hold ? stream_stop_flags[0] : 32'd0);
        read_register(REG_ERROR, value);
        if (value == flags || cycle > limit) begin
          break;
        end
        wait_cycles(2);
      end
      if (value != flags) begin
        fail($sformatf("injected beat: ERROR reads 0x%03h, expected 0x%03h", value, flags));
      end
      // The other source may be held and flagged meanwhile, its check comes next
      clear_error(flags, 1'b0, flags);
      note($sformatf("injected beat flagged 0x%03h and ignored", flags));
      if (u_west_sender.hold) begin
        void'(bcast_stop_flags.pop_front());
        u_west_sender.hold = 1'b0;
        remaining--;
      end
      if (u_nz.hold) begin
        void'(stream_stop_flags.pop_front());
        u_nz.hold = 1'b0;
        remaining--;
      end
    end
  endtask

  task automatic errors_before_challenge(input int round);
    logic [31:0] value;
    case (round)
      2: begin
        wait_error(32'd1 << ERROR_RSUM_INDEX, "east beat of index 3");
        read_register(REG_ERROR, value);
        if (value[ERROR_RSUM_INDEX]) begin
          clear_error(32'd1 << ERROR_RSUM_INDEX, 1'b1);
        end
        note("east beat of index 3: discarded");
      end
      3: begin
        wait_error(32'd1 << ERROR_RSUM_INDEX, "east beat of index 1 where 0 is due");
        read_register(REG_ERROR, value);
        if (value[ERROR_RSUM_INDEX]) begin
          clear_error(32'd1 << ERROR_RSUM_INDEX);
        end
        note("east beat of index 1 where 0 is due: discarded");
      end
      4: begin
        expect_register(REG_ERROR, 32'd0, "east beat of another proof");
        note("east beat of another proof: discarded without a flag");
      end
      5: begin
        inject_stream(random_nonzero(0), ERROR_NZ_PHASE, "nonzero in CHALLENGE");
        inject_bcast(broadcast_beat(BEAT_WEIGHT), ERROR_WEIGHT_COUNT, "WEIGHT in CHALLENGE");
        inject_bcast(broadcast_beat(BEAT_RHO), ERROR_RHO, "RHO in CHALLENGE");
        inject_bcast(broadcast_beat(4'd12), ERROR_BCAST_TYPE, "type 12 in CHALLENGE");
      end
      default: begin
      end
    endcase
  endtask

  task automatic errors_after_challenge(input int round);
    if (round == 1) begin
      // Round 2 waits for its east beats meanwhile
      inject_bcast(broadcast_beat(BEAT_CHALLENGE), ERROR_CHALLENGE, "CHALLENGE in FOLD or SUM");
      inject_stream(random_nonzero(1), ERROR_NZ_PHASE, "nonzero in FOLD or SUM");
      east_release_round = ROUNDS;
    end
  endtask

  // Too few weights or no RHO holds the first nonzero until the next START
  task automatic stalled_load(input int weights, input bit rho, input string what);
    int base;
    int accepted;
    longint limit;
    load_case("basic");
    begin_proof();
    base = u_nz.accepted_total;
    for (int i = 1; i <= weights; i++) begin
      u_west_sender.push(case_load[i]);
    end
    if (rho) begin
      u_west_sender.push(case_load[LOAD_BEATS - 1]);
    end
    for (int i = 0; i < stream_beats; i++) begin
      u_nz.push(case_stream[i]);
    end
    limit = cycle + 4000;
    while (u_nz.accepted_total - base < WITNESS_BEATS && cycle < limit) begin
      @(negedge core_clk);
    end
    wait_cycles(200);
    accepted = u_nz.accepted_total;
    for (int i = 0; i < 300; i++) begin
      @(negedge core_clk);
      if (nz_ready) begin
        fail($sformatf("%s: nz_ready high while the first nonzero waits for the load", what));
        break;
      end
    end
    if (u_nz.accepted_total != accepted || accepted - base >= stream_beats) begin
      fail($sformatf("%s: the stream did not stall at the first nonzero", what));
    end
    expect_register(REG_STATUS, status_word(PHASE_LOAD, 0, proof, 1'b1, 1'b1, 1'b0, 0), {what, ": STATUS"},
                    32'h0000_03ff);
    expect_register(REG_WEIGHT_COUNT, weights, {what, ": WEIGHT_COUNT"});
    expect_register(REG_WITNESS_COUNT, WITNESS_BEATS, {what, ": WITNESS_COUNT"});
    expect_register(REG_NZ_COUNT, 32'd0, {what, ": NZ_COUNT"});
    expect_register(REG_ERROR, 32'd0, {what, ": ERROR"});
    u_nz.flush();
    start_error_allowed = 32'd1 << ERROR_WITNESS_COUNT;
    note($sformatf("%s: stream held in LOAD with %0d of %0d beats taken, the next START recovers", what,
                   accepted - base, stream_beats));
  endtask

  // Every bit of ERROR set and cleared on one edge, by a nonzero on every cycle in DONE
  task automatic storm_check();
    int          write_number;
    int          read_number;
    logic [1:0]  resp;
    int          status;
    logic [31:0] value;
    longint      from;
    bit          steady;
    int          checked;
    checked = 0;
    u_nz.storm_beat = random_nonzero(2);
    u_nz.storm_miss.delete();
    u_nz.storm = 1'b1;
    wait_error(32'd1 << ERROR_NZ_PHASE, "nonzero on every cycle in DONE");
    for (int spacing = 0; spacing < 6; spacing++) begin
      u_axi.start_write(REG_ERROR, 32'd1 << ERROR_NZ_PHASE, 4'hf, cycle + 6, write_number);
      u_axi.start_read(REG_ERROR, cycle + 6 + 2 * spacing, read_number);
      u_axi.finish_write(write_number, resp, status);
      u_axi.finish_read(read_number, value, resp, status);
      from = u_axi.write_accept_edge - 8;
      steady = 1'b1;
      foreach (u_nz.storm_miss[i]) begin
        if (u_nz.storm_miss[i] >= from && u_nz.storm_miss[i] <= u_axi.read_response_edge) begin
          steady = 1'b0;
        end
      end
      if (!steady) begin
        note($sformatf("clear %0d: the stream paused near the write, set-and-clear not judged", spacing));
        continue;
      end
      checked++;
      if (!value[ERROR_NZ_PHASE]) begin
        fail($sformatf("ERROR.NZ_PHASE reads 0 %0d aclk cycles after a clear while set on every cycle", spacing));
      end
    end
    u_nz.storm = 1'b0;
    wait_cycles(20);
    clear_error(32'd1 << ERROR_NZ_PHASE);
    note($sformatf("set and clear on one edge: flag kept in %0d of 6 clears", checked));
    if (checked == 0) begin
      fail("the nonzero stream never ran on every cycle in DONE, so set-and-clear went unjudged");
    end
  endtask

  task automatic test_errors();
    int a_count;
    note("errors: each error case in IDLE, LOAD, the stream, the rounds and DONE");

    // IDLE
    inject_stream(random_nonzero(0), ERROR_NZ_PHASE, "nonzero in IDLE");
    inject_bcast(broadcast_beat(4'd0), ERROR_BCAST_TYPE, "type 0 in IDLE", 1'b1);
    inject_bcast(broadcast_beat(4'd5), ERROR_BCAST_TYPE, "type 5 in IDLE");
    inject_bcast(broadcast_beat(4'd15), ERROR_BCAST_TYPE, "type 15 in IDLE");
    inject_bcast(broadcast_beat(BEAT_WEIGHT), ERROR_WEIGHT_COUNT, "WEIGHT in IDLE");
    inject_bcast(broadcast_beat(BEAT_RHO), ERROR_RHO, "RHO in IDLE");
    inject_bcast(broadcast_beat(BEAT_CHALLENGE), ERROR_CHALLENGE, "CHALLENGE in IDLE");

    // Loads that never finish
    stalled_load(WEIGHTS - 24, 1'b1, "too few weights");
    stalled_load(WEIGHTS, 1'b0, "no RHO");

    // Load and stream injections
    load_case("basic");
    a_count = int'(case_info[4]);
    bcast_injections.push_back('{501, broadcast_beat(4'd9), 32'd1 << ERROR_BCAST_TYPE});
    bcast_injections.push_back('{700, broadcast_beat(BEAT_CHALLENGE), 32'd1 << ERROR_CHALLENGE});
    bcast_injections.push_back('{WEIGHTS, broadcast_beat(BEAT_WEIGHT), 32'd1 << ERROR_WEIGHT_COUNT});
    bcast_injections.push_back('{WEIGHTS + 1, broadcast_beat(BEAT_RHO), 32'd1 << ERROR_RHO});
    stream_injections.push_back('{99, random_nonzero(0), 32'd1 << ERROR_WITNESS_COUNT});
    stream_injections.push_back('{WITNESS_BEATS - 1, {2'd1, 62'($urandom) << 31 | 62'(random_base())},
                                  32'd1 << ERROR_WITNESS_COUNT});
    stream_injections.push_back('{WITNESS_BEATS + 9, {2'd2, 10'($urandom), 1'b1, 51'($urandom)},
                                  32'd1 << ERROR_NZ_FORMAT});
    stream_injections.push_back('{WITNESS_BEATS + 19, {2'd3, 62'($urandom)}, 32'd1 << ERROR_NZ_FORMAT});
    stream_injections.push_back('{WITNESS_BEATS + 29, nonzero_beat(3, 1'b1, 5, 9, 31'd77),
                                  32'd1 << ERROR_NZ_FORMAT});
    stream_injections.push_back('{WITNESS_BEATS + a_count + 19, random_nonzero(0), 32'd1 << ERROR_TAG_ORDER});

    // Round-sum beats that must be discarded
    east_release_round = 1;
    east_extra[2].push_back(rsum_beat(proof, 3));
    east_extra[3].push_back(rsum_beat(proof, 1));
    east_extra[4].push_back(rsum_beat((proof + 1) % 4, 0));

    begin_proof();
    fork
      feed_load();
      feed_stream();
      feed_east();
      run_rounds();
      check_injections();
    join
    end_proof();

    // DONE
    inject_stream(random_nonzero(2), ERROR_NZ_PHASE, "nonzero in DONE");
    inject_bcast(broadcast_beat(BEAT_CHALLENGE), ERROR_CHALLENGE, "CHALLENGE in DONE");
    expect_register(REG_STATUS, status_word(PHASE_DONE, 0, proof, 1'b1, 1'b1, 1'b0, last_tag),
                    "STATUS after DONE errors");
    for (int i = 0; i < 4; i++) begin
      expect_register(REG_FINAL_M0 + 12'(4 * i), case_final[i], "FINAL_M after DONE errors");
      expect_register(REG_FINAL_Z0 + 12'(4 * i), case_final[4 + i], "FINAL_Z after DONE errors");
    end
    storm_check();
    check_idle_credits("errors");
  endtask

  // AXI4-Lite

  task automatic expect_response(input logic [11:0] address, input bit write, input logic [1:0] expected,
                                 input logic [31:0] value = 32'hffff_ffff);
    logic [1:0]  resp;
    int          status;
    logic [31:0] data;
    if (write) begin
      u_axi.write(address, value, 4'hf, resp, status);
    end else begin
      u_axi.read(address, data, resp, status);
      if (status == ANSWERED && data != 32'd0 && expected == SLVERR) begin
        fail($sformatf("unmapped 0x%03h reads 0x%08h, expected 0", address, data));
      end
    end
    if (status != ANSWERED || resp != expected) begin
      fail($sformatf("%s of 0x%03h: status %0d, response %0d, expected %0d", write ? "write" : "read", address,
                     status, resp, expected));
    end
  endtask

  // Check a write and a read accepted on one aclk edge
  task automatic same_edge(input logic [11:0] address, input logic [31:0] value, input logic [31:0] old_value,
                           input logic [31:0] new_value, input string what);
    int          offsets [5] = '{0, 1, -1, 2, -2};
    int          write_number;
    int          read_number;
    logic [1:0]  write_resp;
    logic [1:0]  read_resp;
    int          status;
    logic [31:0] data;
    longint      start;
    foreach (offsets[i]) begin
      if (address == REG_ERROR) begin
        u_west_sender.push(broadcast_beat(4'd0));
        wait_error(32'd1 << ERROR_BCAST_TYPE, "reserved beat for the same-edge test");
      end else begin
        write_register(address, old_value);
      end
      start = cycle + 8;
      u_axi.start_write(address, value, 4'hf, start, write_number);
      u_axi.start_read(address, start + 2 * offsets[i], read_number);
      u_axi.finish_write(write_number, write_resp, status);
      u_axi.finish_read(read_number, data, read_resp, status);
      if (u_axi.write_accept_edge != u_axi.read_accept_edge) begin
        continue;
      end
      if (data != old_value) begin
        fail($sformatf("%s: write and read accepted on edge %0d, read 0x%08h, expected the old 0x%08h", what,
                       u_axi.read_accept_edge, data, old_value));
      end
      expect_register(address, new_value, {what, ": after the same-edge write"});
      note($sformatf("%s: write and read on one aclk edge, read returned the old value", what));
      return;
    end
    fail($sformatf("%s: the slave never accepted the write and the read on one aclk edge", what));
  endtask

  task automatic test_axi();
    logic [31:0] scratch;
    logic [31:0] value;
    logic [31:0] data;
    logic [3:0]  strobe;
    logic [31:0] mask;
    logic [11:0] unmapped [12] = '{12'h048, 12'h04c, 12'h07c, 12'h080, 12'h100, 12'h3fc, 12'h400, 12'h444,
                                   12'h800, 12'h804, 12'h844, 12'hffc};
    logic [11:0] read_only [15] = '{REG_ID, REG_STATUS, REG_WEIGHT_COUNT, REG_WITNESS_COUNT, REG_NZ_COUNT,
                                    REG_SCALE_CYCLES, 12'h020, 12'h024, 12'h028, 12'h02c, 12'h030, 12'h034,
                                    12'h038, 12'h03c, REG_LANES};
    logic [31:0] idle_status;

    idle_status = status_word(PHASE_IDLE, 0, 0, 1'b1, 1'b1, 1'b0, 0);
    note("axi: reset values");
    expect_register(REG_ID, ID_VALUE, "ID");
    expect_register(REG_CONTROL, 32'd0, "CONTROL reset value");
    expect_register(REG_STATUS, idle_status, "STATUS after reset");
    expect_register(REG_ERROR, 32'd0, "ERROR reset value");
    expect_register(REG_WEIGHT_COUNT, 32'd0, "WEIGHT_COUNT reset value");
    expect_register(REG_WITNESS_COUNT, 32'd0, "WITNESS_COUNT reset value");
    expect_register(REG_NZ_COUNT, 32'd0, "NZ_COUNT reset value");
    expect_register(REG_SCALE_CYCLES, 32'd0, "SCALE_CYCLES reset value");
    for (int i = 0; i < 4; i++) begin
      expect_register(REG_FINAL_M0 + 12'(4 * i), 32'd0, "FINAL_M reset value");
      expect_register(REG_FINAL_Z0 + 12'(4 * i), 32'd0, "FINAL_Z reset value");
    end
    expect_register(REG_SCRATCH, 32'd0, "SCRATCH reset value");
    expect_register(REG_LANES, LANES, "LANES against isc_pkg::LANES");

    note("axi: SCRATCH byte strobes");
    scratch = 32'hffff_ffff;
    write_register(REG_SCRATCH, scratch);
    expect_register(REG_SCRATCH, scratch, "SCRATCH all ones");
    for (int lane = 0; lane < 4; lane++) begin
      write_register(REG_SCRATCH, 32'h0, 4'(1 << lane));
      scratch[8 * lane +: 8] = 8'h00;
      expect_register(REG_SCRATCH, scratch, $sformatf("SCRATCH after clearing byte %0d", lane));
    end
    for (int i = 0; i < 16; i++) begin
      value = $urandom;
      strobe = 4'($urandom);
      write_register(REG_SCRATCH, value, strobe);
      for (int lane = 0; lane < 4; lane++) begin
        if (strobe[lane]) begin
          scratch[8 * lane +: 8] = value[8 * lane +: 8];
        end
      end
      expect_register(REG_SCRATCH, scratch, $sformatf("SCRATCH after a write with strobes %04b", strobe));
    end

    note("axi: CONTROL");
    write_register(REG_CONTROL, 32'hffff_fffe);
    expect_register(REG_CONTROL, 32'd0, "CONTROL after writing 0xfffffffe");
    write_register(REG_CONTROL, 32'hffff_ffff, 4'b1110);
    expect_register(REG_CONTROL, 32'd0, "CONTROL after a write with byte 0 off");
    write_register(REG_CONTROL, 32'hffff_ffff, 4'b0001);
    expect_register(REG_CONTROL, 32'd1, "CONTROL after writing byte 0");

    // PAUSE holds even a beat that IDLE would drop
    u_nz.push(random_nonzero(0), 1'b1);
    for (int i = 0; i < 100; i++) begin
      @(negedge core_clk);
      if (nz_ready) begin
        fail("nz_ready high with CONTROL.PAUSE set");
        break;
      end
    end
    if (u_nz.hold) begin
      fail("nonzero taken with CONTROL.PAUSE set");
    end
    write_register(REG_CONTROL, 32'd0);
    wait_cycles(30);
    if (!u_nz.hold) begin
      fail("nonzero not taken after CONTROL.PAUSE cleared");
    end
    wait_error(32'd1 << ERROR_NZ_PHASE, "nonzero in IDLE after PAUSE");
    clear_error(32'd1 << ERROR_NZ_PHASE);
    u_nz.hold = 1'b0;

    note("axi: writes to read-only registers");
    foreach (read_only[i]) begin
      expect_response(read_only[i], 1'b1, OKAY);
    end
    expect_register(REG_ID, ID_VALUE, "ID after a write");
    expect_register(REG_STATUS, idle_status, "STATUS after a write");
    expect_register(REG_WEIGHT_COUNT, 32'd0, "WEIGHT_COUNT after a write");
    expect_register(REG_WITNESS_COUNT, 32'd0, "WITNESS_COUNT after a write");
    expect_register(REG_NZ_COUNT, 32'd0, "NZ_COUNT after a write");
    expect_register(REG_SCALE_CYCLES, 32'd0, "SCALE_CYCLES after a write");
    for (int i = 0; i < 4; i++) begin
      expect_register(REG_FINAL_M0 + 12'(4 * i), 32'd0, "FINAL_M after a write");
      expect_register(REG_FINAL_Z0 + 12'(4 * i), 32'd0, "FINAL_Z after a write");
    end
    expect_register(REG_LANES, LANES, "LANES after a write");

    note("axi: ERROR write-one-to-clear");
    u_west_sender.push(broadcast_beat(4'd0));
    wait_error(32'd1 << ERROR_BCAST_TYPE, "reserved beat");
    clear_error(32'd1 << ERROR_BCAST_TYPE, 1'b1);

    note("axi: unmapped addresses");
    foreach (unmapped[i]) begin
      expect_response(unmapped[i], 1'b0, SLVERR);
      expect_response(unmapped[i], 1'b1, SLVERR, 32'h5a5a_5a5a);
    end
    expect_register(REG_SCRATCH, scratch, "SCRATCH after unmapped writes");
    expect_register(REG_CONTROL, 32'd0, "CONTROL after unmapped writes");
    expect_register(REG_ERROR, 32'd0, "ERROR after unmapped writes");
    expect_register(REG_ID, ID_VALUE, "ID after unmapped writes");
    expect_register(REG_LANES, LANES, "LANES after unmapped writes");

    note("axi: a write and a read on one aclk edge");
    same_edge(REG_SCRATCH, 32'h1357_9bdf, 32'h2468_ace0, 32'h1357_9bdf, "SCRATCH");
    same_edge(REG_CONTROL, 32'd1, 32'd0, 32'd1, "CONTROL");
    write_register(REG_CONTROL, 32'd0);
    same_edge(REG_ERROR, 32'd1 << ERROR_BCAST_TYPE, 32'd1 << ERROR_BCAST_TYPE, 32'd0, "ERROR register");
    scratch = 32'h1357_9bdf;

    note("axi: inputs change between aclk edges for 400 cycles");
    wait_cycles(400);
    expect_register(REG_SCRATCH, scratch, "SCRATCH after 400 cycles of noise between aclk edges");
    expect_register(REG_CONTROL, 32'd0, "CONTROL after noise between aclk edges");
    expect_register(REG_ERROR, 32'd0, "ERROR after noise between aclk edges");

    note("axi: random bready and rready");
    u_axi.ready_percent = 30;
    for (int i = 0; i < 24; i++) begin
      value = $urandom;
      write_register(REG_SCRATCH, value);
      expect_register(REG_SCRATCH, value, "SCRATCH with slow ready");
      expect_register(REG_ID, ID_VALUE, "ID with slow ready");
    end
    u_axi.ready_percent = 100;
  endtask

  // Resets

  // Core reset, alone or with aresetn and the neighbors, with accesses at the first edge after it
  task automatic core_reset(input string what, input bit neighbors, input int west_skew = 0,
                            input int east_skew = 0, input bit axi = 1'b0, input bit paused = 1'b0);
    int          read_number;
    int          first_number;
    logic [31:0] value;
    logic [1:0]  resp;
    int          status;
    longint      limit;

    note($sformatf("%s: core_rst_n low for %0d edges%s%s", what, CORE_RESET_EDGES,
                   axi ? $sformatf(", aresetn for %0d aclk edges", AXI_RESET_EDGES) : "",
                   neighbors ? $sformatf(", neighbors leave reset %0d and %0d cycles from the unit", west_skew,
                                         east_skew) : ", neighbors stay up"));
    abort = 1'b1;
    u_nz.flush();
    u_west_sender.flush();
    u_axi.start_read(REG_STATUS, 0, read_number);
    offer_stream = 1'b1;
    reset_sequence(1'b1, axi, neighbors, neighbors, west_skew, east_skew);
    u_axi.start_read(REG_STATUS, axi ? axi_normal_edge : core_up_edge, first_number);
    u_axi.finish_read(read_number, value, resp, status);
    if (!axi && (status != ANSWERED || resp != OKAY)) begin
      fail($sformatf("%s: STATUS read across the core reset gave status %0d, response %0d", what, status, resp));
    end
    u_axi.finish_read(first_number, value, resp, status);
    if (status != ANSWERED || resp != OKAY || (value & ~LINK_BITS) != 32'd0) begin
      fail($sformatf("%s: STATUS at the first aclk edge after reset reads 0x%08h (status %0d), expected IDLE",
                     what, value, status));
    end
    abort = 1'b0;
    wait_links(what);

    // Check that CONTROL.PAUSE, which a core reset alone leaves set, holds the beat until cleared
    if (paused && !axi) begin
      wait_cycles(20);
      if (nz_ready || u_nz.hold) begin
        fail($sformatf("%s: stream beat taken after a core reset while CONTROL.PAUSE is 1", what));
      end
      write_register(REG_CONTROL, 32'd0);
    end

    // The stream beat offered at the first edge is taken and dropped in IDLE
    limit = cycle + 100;
    while (!u_nz.hold && cycle < limit) begin
      @(negedge core_clk);
    end
    if (!u_nz.hold) begin
      fail($sformatf("%s: stream beat offered at the first edge after reset never taken", what));
    end
    wait_error(32'd1 << ERROR_NZ_PHASE, {what, ": stream beat in IDLE after reset"});
    clear_error(32'd1 << ERROR_NZ_PHASE);
    u_nz.hold = 1'b0;
    if (axi) begin
      expect_register(REG_CONTROL, 32'd0, {what, ": CONTROL"});
      expect_register(REG_SCRATCH, 32'd0, {what, ": SCRATCH"});
    end
  endtask

  task automatic long_core_reset();
    logic [31:0] value;
    int          accepted;
    longint      limit;
    note("core_rst_n low for 100 edges: core registers read their reset values, the aclk domain keeps its own");
    write_register(REG_SCRATCH, 32'h5eed_0001);
    write_register(REG_CONTROL, 32'd1);
    u_west_sender.push(broadcast_beat(4'd0));
    wait_error(32'd1 << ERROR_BCAST_TYPE, "reserved beat before the long reset");

    // Offer a stream beat from the last edge in reset, which PAUSE must hold off
    accepted = u_nz.accepted_total;
    offer_stream = 1'b1;
    fork
      reset_sequence(1'b1, 1'b0, 1'b0, 1'b0, 0, 0, 100);
      begin
        wait_cycles(8);
        expect_register(REG_STATUS, 32'd0, "STATUS in reset");
        expect_register(REG_ERROR, 32'd0, "ERROR in reset");
        write_register(REG_ERROR, 32'hffff_ffff);
        expect_register(REG_FINAL_M0, 32'd0, "FINAL_M0 in reset");
        expect_register(REG_NZ_COUNT, 32'd0, "NZ_COUNT in reset");
        expect_register(REG_SCALE_CYCLES, 32'd0, "SCALE_CYCLES in reset");
        expect_register(REG_SCRATCH, 32'h5eed_0001, "SCRATCH in a core reset");
        expect_register(REG_CONTROL, 32'd1, "CONTROL in a core reset");
      end
    join
    wait_links("long core reset");
    expect_register(REG_CONTROL, 32'd1, "CONTROL after a core reset");
    expect_register(REG_SCRATCH, 32'h5eed_0001, "SCRATCH after a core reset");
    expect_register(REG_ERROR, 32'd0, "ERROR after a core reset");
    expect_register(REG_FINAL_M0, 32'd0, "FINAL_M0 after a core reset");

    // Check that PAUSE, kept through the core reset, still holds the stream
    if (nz_ready || u_nz.accepted_total != accepted) begin
      fail("stream beat taken after a core reset while CONTROL.PAUSE is 1");
    end
    write_register(REG_CONTROL, 32'd0);

    // Release the beat, which is taken and dropped in IDLE
    limit = cycle + 100;
    while (!u_nz.hold && cycle < limit) begin
      @(negedge core_clk);
    end
    if (!u_nz.hold) begin
      fail("stream beat not taken after CONTROL.PAUSE was cleared");
    end
    wait_error(32'd1 << ERROR_NZ_PHASE, "stream beat in IDLE after PAUSE was cleared");
    clear_error(32'd1 << ERROR_NZ_PHASE);
    u_nz.hold = 1'b0;
    note("stream beat released by clearing CONTROL.PAUSE after the core reset");
  endtask

  // Core reset landing on each cycle of an AXI4-Lite transfer
  task automatic core_reset_sweep();
    int          number;
    logic [31:0] value;
    logic [1:0]  resp;
    int          status;
    note("core_rst_n in each cycle of a STATUS read and of an ERROR clear");
    for (int offset = 0; offset < 8; offset++) begin
      u_axi.start_read(REG_STATUS, 0, number);
      while (!u_axi.read_address_done && u_axi.read_busy) begin
        @(negedge core_clk);
      end
      wait_cycles(offset);
      reset_sequence(1'b1, 1'b0, 1'b0, 1'b0);
      u_axi.finish_read(number, value, resp, status);
      if (status != ANSWERED || resp != OKAY) begin
        fail($sformatf("STATUS read with core reset %0d cycles after acceptance: status %0d, response %0d",
                       offset, status, resp));
      end
      wait_links("reset sweep");
      u_west_sender.push(broadcast_beat(4'd0));
      wait_error(32'd1 << ERROR_BCAST_TYPE, "reserved beat before the sweep");
      u_axi.start_write(REG_ERROR, 32'd1 << ERROR_BCAST_TYPE, 4'hf, 0, number);
      while (!u_axi.write_address_done && u_axi.write_busy) begin
        @(negedge core_clk);
      end
      wait_cycles(offset);
      reset_sequence(1'b1, 1'b0, 1'b0, 1'b0);
      u_axi.finish_write(number, resp, status);
      if (status != ANSWERED || resp != OKAY) begin
        fail($sformatf("ERROR clear with core reset %0d cycles after acceptance: status %0d, response %0d",
                       offset, status, resp));
      end
      expect_register(REG_STATUS, 32'd0, "STATUS at the first access after the sweep reset", ~LINK_BITS);
      wait_links("reset sweep");
      expect_register(REG_ERROR, 32'd0, "ERROR after the sweep reset");
    end
  endtask

  task automatic test_reset_core();
    int          west_skew;
    int          east_skew;
    note("reset_core: core_rst_n alone in mid-traffic, then with the neighbors, then across AXI transfers");

    // Reset the unit alone in LOAD, with traffic on both chains and the stream
    load_case("basic");
    begin_proof();
    fork
      feed_load();
      feed_stream();
      feed_east();
      run_rounds();
      begin
        while (!(u_west_sender.sent_total - load_base > 500 && u_nz.accepted_total > 200
                 && u_east_sender.sent_total > 1)) begin
          @(negedge core_clk);
        end
        core_reset("reset in LOAD", 1'b0);
      end
    join
    note("stale round-sum beats of proof 1 must be discarded");
    check_idle_credits("after the reset in LOAD");
    check_east_credits("after the reset in LOAD");

    // Reset the unit and its neighbors in round 2
    west_skew = $urandom_range(6) - 3;
    east_skew = $urandom_range(6) - 3;
    load_case("empty");
    begin_proof();
    fork
      feed_load();
      feed_stream();
      feed_east();
      run_rounds();
      begin
        while (west_received < 4 && !abort) begin
          @(negedge core_clk);
        end
        core_reset("reset in round 2", 1'b1, west_skew, east_skew);
      end
    join
    check_idle_credits("after the reset in round 2");
    check_east_credits("after the reset in round 2");

    // Hold the round-sum sender to its four credits
    stingy_west = 1'b1;
    run_proof("skip_b");
    stingy_west = 1'b0;
    long_core_reset();
    core_reset_sweep();
  endtask

  // aclk domain reset alone

  bit axi_sweep_done = 1'b0;
  int axi_phase_resets = 0;

  task automatic axi_reset(input string what);
    int          number;
    logic [31:0] value;
    logic [1:0]  resp;
    int          status;
    reset_sequence(1'b0, 1'b1, 1'b0, 1'b0);
    u_axi.start_read(REG_CONTROL, axi_normal_edge, number);
    u_axi.finish_read(number, value, resp, status);
    if (status != ANSWERED || resp != OKAY || value != 32'd0) begin
      fail($sformatf("%s: CONTROL read at the first aclk edge after reset: status %0d, response %0d, 0x%08h",
                     what, status, resp, value));
    end
  endtask

  task automatic reset_axi_attack();
    int          number;
    logic [31:0] value;
    logic [1:0]  resp;
    int          status;
    int          accepted;
    int          taken;

    // Reset the aclk domain during a write, with PAUSE set
    while (u_nz.accepted_total < 100) begin
      @(negedge core_clk);
    end
    write_register(REG_SCRATCH, 32'ha5a5_5a5a);
    write_register(REG_CONTROL, 32'd1);
    wait_cycles(8);
    accepted = u_nz.accepted_total;
    wait_cycles(40);
    if (u_nz.accepted_total != accepted) begin
      fail("stream moved while CONTROL.PAUSE is 1");
    end
    note("aresetn low for 4 aclk edges while a SCRATCH write is offered");
    u_axi.start_write(REG_SCRATCH, 32'h1234_5678, 4'hf, 0, number);
    wait_cycles(3);
    axi_reset("aresetn during a write");
    u_axi.finish_write(number, resp, status);
    expect_register(REG_SCRATCH, 32'd0, "SCRATCH after aresetn");
    accepted = u_nz.accepted_total;
    wait_cycles(60);
    if (u_nz.accepted_total == accepted) begin
      fail("stream still paused after aresetn returned CONTROL to 0");
    end else begin
      note("stream released by aresetn");
    end

    // Cut an ERROR clear in each of its cycles
    wait_phase(PHASE_ACCUMULATE, proof, 20000);
    note("aresetn in each cycle of an ERROR clear");
    taken = 0;
    for (int offset = 0; offset < 8; offset++) begin
      u_west_sender.push(broadcast_beat(4'd6));
      u_west_sender.push(broadcast_beat(BEAT_WEIGHT));
      wait_error((32'd1 << ERROR_BCAST_TYPE) | (32'd1 << ERROR_WEIGHT_COUNT), "reserved and WEIGHT beats after LOAD");
      u_axi.start_write(REG_ERROR, 32'd1 << ERROR_BCAST_TYPE, 4'hf, 0, number);
      while (!u_axi.write_address_done && u_axi.write_busy) begin
        @(negedge core_clk);
      end
      wait_cycles(offset);
      axi_reset($sformatf("aresetn %0d cycles into an ERROR clear", offset));
      u_axi.finish_write(number, resp, status);
      read_register(REG_ERROR, value);
      if ((value & ~32'd1) != (32'd1 << ERROR_WEIGHT_COUNT)) begin
        fail($sformatf("aresetn %0d cycles into an ERROR clear: ERROR reads 0x%03h, WEIGHT_COUNT must stay alone",
                       offset, value));
      end
      if (!value[ERROR_BCAST_TYPE]) begin
        taken++;
      end
      clear_error(value);
    end
    note($sformatf("ERROR clear taken in %0d of 8 cuts, the other flag kept in all", taken));
    axi_sweep_done = 1'b1;
  endtask

  // A STATUS read crossing a phase change, cut by aresetn
  task automatic reset_axi_after_challenge(input int round);
    int          number;
    logic [31:0] value;
    logic [1:0]  resp;
    int          status;
    if (!axi_sweep_done) begin
      return;
    end
    axi_phase_resets++;
    u_axi.start_read(REG_STATUS, 0, number);
    wait_cycles(round % 6);
    axi_reset($sformatf("aresetn across STATUS after challenge %0d", round));
    u_axi.finish_read(number, value, resp, status);
    if (status == ANSWERED && (int'(value[9:8]) != proof || int'(value[2:0]) < PHASE_SUM)) begin
      fail($sformatf("STATUS read across aresetn after challenge %0d reads 0x%08h", round, value));
    end
  endtask

  task automatic test_reset_axi();
    note("reset_axi: aresetn alone during a proof, which must go on");
    load_case("basic");
    begin_proof();
    fork
      feed_load();
      feed_stream();
      feed_east();
      run_rounds();
      reset_axi_attack();
    join
    end_proof();
    note($sformatf("aresetn cut a STATUS read after %0d challenges", axi_phase_resets));
    if (axi_phase_resets < 5) begin
      fail("the ERROR-clear sweep ended too late to cut STATUS reads in the rounds");
    end
    check_idle_credits("reset_axi");
  endtask

  // Both resets and each alone from a random point of a proof, then whole proofs

  task automatic random_traffic(input int length, output bit pause);
    longint limit;
    logic [31:0] scratch;
    limit = cycle + length;
    pause = 1'b0;
    while (cycle < limit) begin
      scratch = $urandom;
      write_register(REG_SCRATCH, scratch);
      pause = 1'($urandom_range(1));
      write_register(REG_CONTROL, 32'(pause));
      wait_cycles($urandom_range(200));
      if ($urandom_range(3) == 0) begin
        write_register(REG_CONTROL, 32'd0);
        pause = 1'b0;
      end
    end
  endtask

  task automatic test_reset_both();
    int length;
    bit pause;
    note("reset_both: resets from a random point of a proof, at their minimum lengths");
    for (int mode = 0; mode < 2; mode++) begin
      length = 200 + $urandom_range(6000);
      load_case("basic");
      begin_proof();
      fork
        feed_load();
        feed_stream();
        feed_east();
        run_rounds();
        begin
          random_traffic(length, pause);
          abort = 1'b1;
          u_east_sender.flush();
          if (mode == 0) begin
            note($sformatf("core_rst_n alone after %0d cycles of traffic, CONTROL.PAUSE at %0d", length, pause));
            core_reset("core reset from a random state", 1'b0, 0, 0, 1'b0, pause);
          end else begin
            note($sformatf("both resets together after %0d cycles of traffic", length));
            core_reset("both resets from a random state", 1'b0, 0, 0, 1'b1);
          end
        end
      join
      if (mode == 1) begin
        expect_register(REG_SCRATCH, 32'd0, "SCRATCH after both resets");
      end
      write_register(REG_CONTROL, 32'd0);
      expect_register(REG_STATUS, status_word(PHASE_IDLE, 0, 0, 1'b1, 1'b1, 1'b0, 0), "STATUS after the reset");
      expect_register(REG_NZ_COUNT, 32'd0, "NZ_COUNT after the reset");
      check_idle_credits("after a reset from a random state");
    end

    // Reset the aclk domain alone from a random point
    length = 200 + $urandom_range(6000);
    load_case("basic");
    begin_proof();
    fork
      feed_load();
      feed_stream();
      feed_east();
      run_rounds();
      begin
        random_traffic(length, pause);
        note($sformatf("aresetn alone after %0d cycles of traffic", length));
        axi_reset("aclk reset from a random state");
        expect_register(REG_SCRATCH, 32'd0, "SCRATCH after aresetn");
      end
    join
    end_proof();
    check_idle_credits("reset_both");
  endtask

  // Links

  task automatic test_links();
    int skew;
    int arrived_before;
    note("links: neighbors leave reset 3 cycles before to 3 after the unit, then each neighbor alone");
    for (skew = -3; skew <= 3; skew++) begin
      core_reset($sformatf("skew %0d", skew), 1'b1, skew, -skew);
      check_idle_credits($sformatf("skew %0d", skew));
      expect_register(REG_STATUS, status_word(PHASE_IDLE, 0, 0, 1'b1, 1'b1, 1'b0, 0),
                      $sformatf("STATUS after skew %0d", skew));

      // Round-sum beats of another proof come back as credit
      for (int i = 0; i < 6; i++) begin
        u_east_sender.push(rsum_beat(2, i % 3));
      end
      check_idle_credits($sformatf("skew %0d, stale round sums", skew));
      check_east_credits($sformatf("skew %0d", skew));
    end

    // Reset the west neighbor alone in mid-traffic
    note("west neighbor reset alone while broadcast beats flow");
    arrived_before = u_east_receiver.arrived_total;
    u_east_receiver.take_percent = 40;
    for (int i = 0; i < 24; i++) begin
      u_west_sender.push(broadcast_beat(4'd0));
    end
    while (u_west_sender.queue.size() > 16) begin
      @(negedge core_clk);
    end
    west_up <= 1'b0;
    wait_cycles(8);
    west_up <= 1'b1;
    while (!u_west_sender.link_up) begin
      @(negedge core_clk);
    end
    bcast_flush = 1'b1;
    u_east_receiver.take_percent = 100;
    check_idle_credits("west neighbor alone");
    note($sformatf("west neighbor alone: %0d of 24 beats left east, the rest went with the unit's FIFO",
                   u_east_receiver.arrived_total - arrived_before));
    expect_register(REG_STATUS, status_word(PHASE_IDLE, 0, 0, 1'b1, 1'b1, 1'b0, 0), "STATUS after west alone");

    // Reset the east neighbor alone, which must lose no beat
    note("east neighbor reset alone while broadcast beats flow");
    arrived_before = u_east_receiver.arrived_total;
    u_east_receiver.take_percent = 40;
    for (int i = 0; i < 24; i++) begin
      u_west_sender.push(broadcast_beat(4'd0));
    end
    while (u_east_receiver.arrived_total - arrived_before < 8) begin
      @(negedge core_clk);
    end
    east_up <= 1'b0;
    wait_cycles(8);
    east_up <= 1'b1;
    u_east_receiver.take_percent = 100;
    check_idle_credits("east neighbor alone");
    if (u_east_receiver.arrived_total - arrived_before != 24) begin
      fail($sformatf("east neighbor alone: %0d of 24 broadcast beats left east",
                     u_east_receiver.arrived_total - arrived_before));
    end
    check_east_credits("east neighbor alone");

    // Hold the round-sum sender to its four credits
    stingy_west = 1'b1;
    run_proof("empty");
    stingy_west = 1'b0;
  endtask

  // Power-up

  task automatic power_up();
    while (cycle < 10) begin
      @(negedge core_clk);
      if (cycle == 6) begin
        checking = 1'b1;
        u_west_receiver.checking = 1'b1;
        u_east_receiver.checking = 1'b1;
      end
    end
    core_rst_n <= 1'b1;
    aresetn <= 1'b1;
    core_release_edge = cycle + 1;
    core_quiet_last = core_release_edge + 1;
    core_up_edge = core_release_edge + 2;
    axi_quiet_first = 8;
    axi_quiet_last = (aclk_phase ? cycle + 1 : cycle + 2) + 3;
    axi_normal_edge = axi_quiet_last + 1;
    while (cycle < core_release_edge + 1) begin
      @(negedge core_clk);
    end
    west_up <= 1'b1;
    east_up <= !east_end;
    while (cycle < axi_normal_edge) begin
      @(negedge core_clk);
    end
    u_axi.checking = 1'b1;
    wait_links("power-up");
    note("resets released, links up");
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
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    low_ns = period_ns - high_ns;
    fork
      forever begin
        #(low_ns) core_clk = 1'b1;
        #(high_ns) core_clk = 1'b0;
      end
    join_none

    // Per-run settings
    east_end = test == "east_end";
    u_west_sender.name = "west neighbor";
    u_west_receiver.name = "west neighbor";
    u_east_sender.name = "east neighbor";
    u_east_receiver.name = "east neighbor";
    u_axi.garbage = test != "workload";
    case (test)
      "workload": watchdog_limit = 120000;
      default: watchdog_limit = 150000;
    endcase
    note($sformatf("test %s, core_clk period %0.3f ns, %0d lanes", test, period_ns, LANES));
    check_table_column();

    power_up();
    case (test)
      "workload": test_workload();
      "basic": test_basic();
      "east_end": test_east_end();
      "empty": test_empty();
      "conflict": test_conflict();
      "tags": test_tags();
      "errors": test_errors();
      "axi": test_axi();
      "reset_core": test_reset_core();
      "reset_axi": test_reset_axi();
      "reset_both": test_reset_both();
      "links": test_links();
      default: fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

endmodule
