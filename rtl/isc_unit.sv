// Inner-sumcheck unit

module isc_unit (
  input  logic         core_clk,
  input  logic         aclk_phase,
  input  logic         core_rst_n,
  input  logic         aresetn,
  input  logic         east_end,

  input  logic         bcast_in_valid,
  input  logic [127:0] bcast_in_data,
  output logic         bcast_in_credit,
  output logic         bcast_out_valid,
  output logic [127:0] bcast_out_data,
  input  logic         bcast_out_credit,

  input  logic         rsum_in_valid,
  input  logic [127:0] rsum_in_data,
  output logic         rsum_in_credit,
  output logic         rsum_out_valid,
  output logic [127:0] rsum_out_data,
  input  logic         rsum_out_credit,

  output logic         link_west_out,
  output logic         link_east_out,
  input  logic         link_west_in,
  input  logic         link_east_in,

  input  logic         nz_valid,
  input  logic [63:0]  nz_data,
  output logic         nz_ready,

  input  logic         axi_awvalid,
  input  logic [11:0]  axi_awaddr,
  output logic         axi_awready,
  input  logic         axi_wvalid,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_wready,
  output logic         axi_bvalid,
  output logic [1:0]   axi_bresp,
  input  logic         axi_bready,
  input  logic         axi_arvalid,
  input  logic [11:0]  axi_araddr,
  output logic         axi_arready,
  output logic         axi_rvalid,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,
  input  logic         axi_rready,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // Multiply lanes of this build
  localparam int LANES = isc_pkg::LANES;

  // Clocks and resets
  logic                aclk;
  logic                aclk_tick;
  logic                reset;
  logic                areset;
  logic                east_end_q;

  // Links
  logic                link_west_up;
  logic                link_east_up;

  // Broadcast copy and round sums
  logic                beat_valid;
  logic [127:0]        beat_data;
  logic                sent_done;
  logic                rsum_index_error;

  // Nonzero input
  logic [9:0]          witness_count;
  logic                wit_write_valid;
  logic [7:0]          wit_write_addr;
  logic [127:0]        wit_write_data;
  logic                head_valid;
  logic [1:0]          head_tag;
  logic                head_last;
  logic [9:0]          head_row;
  logic [9:0]          head_col;
  logic [30:0]         head_value;
  logic                head_pop;
  logic                err_format;
  logic                err_tag_order;
  logic                err_witness;
  logic                err_phase;

  // Registers
  logic                pause_request;
  logic                pause;
  logic [8:0]          error_clear;
  logic [31:0]         status;
  logic [8:0]          error_flags;
  logic [31:0]         nz_count;
  logic [15:0]         scale_cycles;
  logic [123:0]        final_m;
  logic [123:0]        final_z;

  // Sequencer
  logic                start;
  logic [1:0]          proof;
  logic [2:0]          phase;
  logic                own_load;
  logic                own_accumulate;
  logic                own_scale;
  logic                own_rounds;
  logic                stream_open;
  logic                accept;
  logic                flush;
  logic [1:0]          current_tag;
  logic                square;
  logic                added;
  logic                scatter_idle;
  logic                scale_done;
  logic [3:0]          round;
  logic                sum_start;
  logic                sum_done;
  logic                share_valid;
  logic                fold_start;
  logic [123:0]        challenge;
  logic                fold_done;
  logic [123:0]        engine_final_m;
  logic [123:0]        engine_final_z;
  logic [123:0]        share_g0;
  logic [123:0]        share_g1;
  logic [123:0]        share_g2;

  // Weight loader
  logic [3:0]          ld_wgt_valid;
  logic [7:0]          ld_wgt_addr;
  logic [127:0]        ld_wgt_wdata;
  logic                ld_acc_valid;
  logic [7:0]          ld_acc_addr;
  logic                ld_pe_valid;
  logic [123:0]        ld_pe_a;
  logic [123:0]        ld_pe_b;
  logic [10:0]         weight_count;
  logic                clear_done;
  logic                rho_ready;
  logic [123:0]        rho;
  logic [123:0]        rho_squared;
  logic                err_weight_count;
  logic                err_rho;

  // Scatter-accumulate
  logic [3:0]          sa_wgt_valid;
  logic [3:0][7:0]     sa_wgt_addr;
  logic [3:0]          sa_acc_valid;
  logic [3:0]          sa_acc_write;
  logic [3:0][7:0]     sa_acc_addr;
  logic [3:0][127:0]   sa_acc_wdata;
  logic                sa_pe_valid;
  logic [123:0]        sa_pe_a;
  logic [123:0]        sa_pe_b;

  // Weight scaler
  logic [3:0]          sc_wgt_valid;
  logic [3:0]          sc_wgt_write;
  logic [3:0][7:0]     sc_wgt_addr;
  logic [127:0]        sc_wgt_wdata;
  logic                sc_pe_valid;
  logic [123:0]        sc_pe_a;
  logic [123:0]        sc_pe_b;
  logic [15:0]         sc_pe_tag;

  // Round engine
  logic [3:0]          re_acc_valid;
  logic [3:0]          re_acc_write;
  logic [3:0][7:0]     re_acc_addr;
  logic [3:0][127:0]   re_acc_wdata;
  logic [3:0]          re_wgt_valid;
  logic [3:0]          re_wgt_write;
  logic [3:0][7:0]     re_wgt_addr;
  logic [3:0][127:0]   re_wgt_wdata;
  logic                re_wit_valid;
  logic [7:0]          re_wit_addr;
  logic                re_pe_valid;
  logic                re_pe_ext;
  logic [123:0]        re_pe_a;
  logic [123:0]        re_pe_b;
  logic [15:0]         re_pe_tag;

  // Memories
  logic [3:0]          wgt_req_valid;
  logic [3:0]          wgt_req_write;
  logic [3:0][7:0]     wgt_req_addr;
  logic [3:0][127:0]   wgt_req_wdata;
  logic [3:0][127:0]   wgt_rdata;
  logic [3:0]          acc_req_valid;
  logic [3:0]          acc_req_write;
  logic [3:0][7:0]     acc_req_addr;
  logic [3:0][127:0]   acc_req_wdata;
  logic [3:0][127:0]   acc_rdata;
  logic                wit_req_valid;
  logic                wit_req_write;
  logic [7:0]          wit_req_addr;
  logic [127:0]        wit_req_wdata;
  logic [127:0]        wit_rdata;

  // Product engine
  logic                pe_issue_valid;
  logic                pe_issue_ext;
  logic [123:0]        pe_issue_a;
  logic [123:0]        pe_issue_b;
  logic [15:0]         pe_issue_tag;
  logic                pe_issue_ready;
  logic                pe_result_valid;
  logic [123:0]        pe_result;
  logic [15:0]         pe_result_tag;

  // Divide the clock
  isc_clock_divider u_clock_divider (
    .core_clk   (core_clk),
    .aclk_phase (aclk_phase),
    .scan_mode  (scan_mode),
    .aclk       (aclk),
    .aclk_tick  (aclk_tick)
  );

  // Synchronize both resets in their own domain
  isc_reset_sync u_core_reset_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .reset (reset)
  );

  isc_reset_sync u_axi_reset_sync (
    .clk   (aclk),
    .rst_n (aresetn),
    .reset (areset)
  );

  // Register the row-end strap
  always_ff @(posedge core_clk) begin
    if (reset) begin
      east_end_q <= 1'b0;
    end else begin
      east_end_q <= east_end;
    end
  end

  // Scan chains are stitched after placement
  assign scan_out = 8'd0;

  // Links
  isc_link u_link_west (
    .clk      (core_clk),
    .reset    (reset),
    .link_in  (link_west_in),
    .link_out (link_west_out),
    .link_up  (link_west_up)
  );

  isc_link u_link_east (
    .clk      (core_clk),
    .reset    (reset),
    .link_in  (link_east_in),
    .link_out (link_east_out),
    .link_up  (link_east_up)
  );

  // Broadcast chain
  isc_bcast_port u_bcast_port (
    .clk              (core_clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .east_end         (east_end_q),
    .link_west_up     (link_west_up),
    .link_east_up     (link_east_up),
    .bcast_in_valid   (bcast_in_valid),
    .bcast_in_data    (bcast_in_data),
    .bcast_in_credit  (bcast_in_credit),
    .bcast_out_valid  (bcast_out_valid),
    .bcast_out_data   (bcast_out_data),
    .bcast_out_credit (bcast_out_credit),
    .local_valid      (beat_valid),
    .local_data       (beat_data)
  );

  // Round-sum chain
  isc_rsum_port u_rsum_port (
    .clk             (core_clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .east_end        (east_end_q),
    .link_east_up    (link_east_up),
    .link_west_up    (link_west_up),
    .rsum_in_valid   (rsum_in_valid),
    .rsum_in_data    (rsum_in_data),
    .rsum_in_credit  (rsum_in_credit),
    .rsum_out_valid  (rsum_out_valid),
    .rsum_out_data   (rsum_out_data),
    .rsum_out_credit (rsum_out_credit),
    .proof           (proof),
    .share_valid     (share_valid),
    .share_g0        (share_g0),
    .share_g1        (share_g1),
    .share_g2        (share_g2),
    .sent_done       (sent_done),
    .index_error     (rsum_index_error)
  );

  // Nonzero stream
  isc_nz_input u_nz_input (
    .clk           (core_clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .nz_valid      (nz_valid),
    .nz_data       (nz_data),
    .nz_ready      (nz_ready),
    .pause         (pause),
    .start         (start),
    .stream_open   (stream_open),
    .witness_count (witness_count),
    .wit_req_valid (wit_write_valid),
    .wit_req_addr  (wit_write_addr),
    .wit_req_wdata (wit_write_data),
    .head_valid    (head_valid),
    .head_tag      (head_tag),
    .head_last     (head_last),
    .head_row      (head_row),
    .head_col      (head_col),
    .head_value    (head_value),
    .head_pop      (head_pop),
    .err_format    (err_format),
    .err_tag_order (err_tag_order),
    .err_witness   (err_witness),
    .err_phase     (err_phase)
  );

  // AXI4-Lite registers
  isc_axi_regs u_axi_regs (
    .aclk          (aclk),
    .areset        (areset),
    .axi_awvalid   (axi_awvalid),
    .axi_awaddr    (axi_awaddr),
    .axi_awready   (axi_awready),
    .axi_wvalid    (axi_wvalid),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_wready    (axi_wready),
    .axi_bvalid    (axi_bvalid),
    .axi_bresp     (axi_bresp),
    .axi_bready    (axi_bready),
    .axi_arvalid   (axi_arvalid),
    .axi_araddr    (axi_araddr),
    .axi_arready   (axi_arready),
    .axi_rvalid    (axi_rvalid),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .axi_rready    (axi_rready),
    .status        (status),
    .error_flags   (error_flags),
    .weight_count  (weight_count),
    .witness_count (witness_count),
    .nz_count      (nz_count),
    .scale_cycles  (scale_cycles),
    .final_m       (final_m),
    .final_z       (final_z),
    .pause         (pause_request),
    .error_clear   (error_clear)
  );

  // Sequencer
  isc_sequencer u_sequencer (
    .clk              (core_clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .aclk_tick        (aclk_tick),
    .beat_valid       (beat_valid),
    .beat_data        (beat_data),
    .start            (start),
    .proof            (proof),
    .phase            (phase),
    .own_load         (own_load),
    .own_accumulate   (own_accumulate),
    .own_scale        (own_scale),
    .own_rounds       (own_rounds),
    .stream_open      (stream_open),
    .pause_request    (pause_request),
    .pause            (pause),
    .weight_count     (weight_count),
    .witness_count    (witness_count),
    .clear_done       (clear_done),
    .rho_ready        (rho_ready),
    .head_valid       (head_valid),
    .head_tag         (head_tag),
    .head_last        (head_last),
    .head_pop         (head_pop),
    .accept           (accept),
    .flush            (flush),
    .current_tag      (current_tag),
    .square           (square),
    .added            (added),
    .scatter_idle     (scatter_idle),
    .scale_done       (scale_done),
    .round            (round),
    .sum_start        (sum_start),
    .sum_done         (sum_done),
    .share_valid      (share_valid),
    .sent_done        (sent_done),
    .fold_start       (fold_start),
    .challenge        (challenge),
    .fold_done        (fold_done),
    .engine_final_m   (engine_final_m),
    .engine_final_z   (engine_final_z),
    .err_weight_count (err_weight_count),
    .err_rho          (err_rho),
    .err_format       (err_format),
    .err_tag_order    (err_tag_order),
    .err_witness      (err_witness),
    .err_phase        (err_phase),
    .err_rsum_index   (rsum_index_error),
    .error_clear      (error_clear),
    .link_west_up     (link_west_up),
    .link_east_up     (link_east_up),
    .east_end         (east_end_q),
    .status           (status),
    .error_flags      (error_flags),
    .nz_count         (nz_count),
    .scale_cycles     (scale_cycles),
    .final_m          (final_m),
    .final_z          (final_z)
  );

  // Weight loader
  isc_weight_loader u_weight_loader (
    .clk              (core_clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .start            (start),
    .load_phase       (own_load),
    .beat_valid       (beat_valid),
    .beat_data        (beat_data),
    .wgt_req_valid    (ld_wgt_valid),
    .wgt_req_addr     (ld_wgt_addr),
    .wgt_req_wdata    (ld_wgt_wdata),
    .acc_req_valid    (ld_acc_valid),
    .acc_req_addr     (ld_acc_addr),
    .pe_issue_valid   (ld_pe_valid),
    .pe_issue_a       (ld_pe_a),
    .pe_issue_b       (ld_pe_b),
    .pe_issue_ready   (pe_issue_ready),
    .pe_result        (pe_result),
    .weight_count     (weight_count),
    .clear_done       (clear_done),
    .rho_ready        (rho_ready),
    .rho              (rho),
    .rho_squared      (rho_squared),
    .err_weight_count (err_weight_count),
    .err_rho          (err_rho)
  );

  // Scatter-accumulate
  isc_scatter_accumulate #(.LANES(LANES)) u_scatter_accumulate (
    .clk            (core_clk),
    .reset          (reset),
    .abort          (start),
    .accept         (accept),
    .flush          (flush),
    .current_tag    (current_tag),
    .head_valid     (head_valid),
    .head_tag       (head_tag),
    .head_row       (head_row),
    .head_col       (head_col),
    .head_value     (head_value),
    .head_pop       (head_pop),
    .wgt_req_valid  (sa_wgt_valid),
    .wgt_req_addr   (sa_wgt_addr),
    .wgt_rdata      (wgt_rdata),
    .acc_req_valid  (sa_acc_valid),
    .acc_req_write  (sa_acc_write),
    .acc_req_addr   (sa_acc_addr),
    .acc_req_wdata  (sa_acc_wdata),
    .acc_rdata      (acc_rdata),
    .pe_issue_valid (sa_pe_valid),
    .pe_issue_a     (sa_pe_a),
    .pe_issue_b     (sa_pe_b),
    .pe_issue_ready (pe_issue_ready),
    .pe_result      (pe_result),
    .added          (added),
    .idle           (scatter_idle)
  );

  // Weight scaler
  isc_weight_scaler u_weight_scaler (
    .clk             (core_clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .abort           (start),
    .scale_phase     (own_scale),
    .square          (square),
    .rho             (rho),
    .rho_squared     (rho_squared),
    .wgt_req_valid   (sc_wgt_valid),
    .wgt_req_write   (sc_wgt_write),
    .wgt_req_addr    (sc_wgt_addr),
    .wgt_req_wdata   (sc_wgt_wdata),
    .wgt_rdata       (wgt_rdata),
    .pe_issue_valid  (sc_pe_valid),
    .pe_issue_a      (sc_pe_a),
    .pe_issue_b      (sc_pe_b),
    .pe_issue_tag    (sc_pe_tag),
    .pe_issue_ready  (pe_issue_ready),
    .pe_result_valid (pe_result_valid),
    .pe_result       (pe_result),
    .pe_result_tag   (pe_result_tag),
    .done            (scale_done)
  );

  // Round engine
  isc_round_engine u_round_engine (
    .clk             (core_clk),
    .reset           (reset),
    .abort           (start),
    .sum_start       (sum_start),
    .round           (round),
    .sum_done        (sum_done),
    .g0              (share_g0),
    .g1              (share_g1),
    .g2              (share_g2),
    .fold_start      (fold_start),
    .challenge       (challenge),
    .fold_done       (fold_done),
    .final_m         (engine_final_m),
    .final_z         (engine_final_z),
    .acc_req_valid   (re_acc_valid),
    .acc_req_write   (re_acc_write),
    .acc_req_addr    (re_acc_addr),
    .acc_req_wdata   (re_acc_wdata),
    .acc_rdata       (acc_rdata),
    .wgt_req_valid   (re_wgt_valid),
    .wgt_req_write   (re_wgt_write),
    .wgt_req_addr    (re_wgt_addr),
    .wgt_req_wdata   (re_wgt_wdata),
    .wgt_rdata       (wgt_rdata),
    .wit_req_valid   (re_wit_valid),
    .wit_req_addr    (re_wit_addr),
    .wit_rdata       (wit_rdata),
    .pe_issue_valid  (re_pe_valid),
    .pe_issue_ext    (re_pe_ext),
    .pe_issue_a      (re_pe_a),
    .pe_issue_b      (re_pe_b),
    .pe_issue_tag    (re_pe_tag),
    .pe_issue_ready  (pe_issue_ready),
    .pe_result_valid (pe_result_valid),
    .pe_result       (pe_result),
    .pe_result_tag   (pe_result_tag)
  );

  // Grant the weight banks by phase
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      if (own_load) begin
        wgt_req_valid[bank] = ld_wgt_valid[bank];
        wgt_req_write[bank] = 1'b1;
        wgt_req_addr[bank] = ld_wgt_addr;
        wgt_req_wdata[bank] = ld_wgt_wdata;
      end else if (own_accumulate) begin
        wgt_req_valid[bank] = sa_wgt_valid[bank];
        wgt_req_write[bank] = 1'b0;
        wgt_req_addr[bank] = sa_wgt_addr[bank];
        wgt_req_wdata[bank] = ld_wgt_wdata;
      end else if (own_scale) begin
        wgt_req_valid[bank] = sc_wgt_valid[bank];
        wgt_req_write[bank] = sc_wgt_write[bank];
        wgt_req_addr[bank] = sc_wgt_addr[bank];
        wgt_req_wdata[bank] = sc_wgt_wdata;
      end else begin
        wgt_req_valid[bank] = re_wgt_valid[bank] && own_rounds;
        wgt_req_write[bank] = re_wgt_write[bank];
        wgt_req_addr[bank] = re_wgt_addr[bank];
        wgt_req_wdata[bank] = re_wgt_wdata[bank];
      end
    end
  end

  // Grant the accumulator banks by phase
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      if (own_load) begin
        acc_req_valid[bank] = ld_acc_valid;
        acc_req_write[bank] = 1'b1;
        acc_req_addr[bank] = ld_acc_addr;
        acc_req_wdata[bank] = '0;
      end else if (own_accumulate) begin
        acc_req_valid[bank] = sa_acc_valid[bank];
        acc_req_write[bank] = sa_acc_write[bank];
        acc_req_addr[bank] = sa_acc_addr[bank];
        acc_req_wdata[bank] = sa_acc_wdata[bank];
      end else begin
        acc_req_valid[bank] = re_acc_valid[bank] && own_rounds;
        acc_req_write[bank] = re_acc_write[bank];
        acc_req_addr[bank] = re_acc_addr[bank];
        acc_req_wdata[bank] = re_acc_wdata[bank];
      end
    end
  end

  // Grant the witness memory
  always_comb begin
    if (own_rounds) begin
      wit_req_valid = re_wit_valid;
      wit_req_write = 1'b0;
      wit_req_addr = re_wit_addr;
      wit_req_wdata = wit_write_data;
    end else begin
      wit_req_valid = wit_write_valid;
      wit_req_write = 1'b1;
      wit_req_addr = wit_write_addr;
      wit_req_wdata = wit_write_data;
    end
  end

  // Grant the product engine
  always_comb begin
    if (own_load) begin
      pe_issue_valid = ld_pe_valid;
      pe_issue_ext = 1'b1;
      pe_issue_a = ld_pe_a;
      pe_issue_b = ld_pe_b;
      pe_issue_tag = '0;
    end else if (own_accumulate) begin
      pe_issue_valid = sa_pe_valid;
      pe_issue_ext = 1'b0;
      pe_issue_a = sa_pe_a;
      pe_issue_b = sa_pe_b;
      pe_issue_tag = '0;
    end else if (own_scale) begin
      pe_issue_valid = sc_pe_valid;
      pe_issue_ext = 1'b1;
      pe_issue_a = sc_pe_a;
      pe_issue_b = sc_pe_b;
      pe_issue_tag = sc_pe_tag;
    end else begin
      pe_issue_valid = re_pe_valid && own_rounds;
      pe_issue_ext = re_pe_ext;
      pe_issue_a = re_pe_a;
      pe_issue_b = re_pe_b;
      pe_issue_tag = re_pe_tag;
    end
  end

  // Product engine
  isc_product_engine #(.TAG_W(16), .LANES(LANES)) u_product_engine (
    .clk          (core_clk),
    .reset        (reset),
    .issue_valid  (pe_issue_valid),
    .issue_ext    (pe_issue_ext),
    .issue_a      (pe_issue_a),
    .issue_b      (pe_issue_b),
    .issue_tag    (pe_issue_tag),
    .issue_ready  (pe_issue_ready),
    .result_valid (pe_result_valid),
    .result       (pe_result),
    .result_tag   (pe_result_tag)
  );

  // Weight banks E0 to E3
  isc_sram u_sram_e0 (
    .clk       (core_clk),
    .reset     (reset),
    .req_valid (wgt_req_valid[0]),
    .req_write (wgt_req_write[0]),
    .req_addr  (wgt_req_addr[0]),
    .req_wdata (wgt_req_wdata[0]),
    .rdata     (wgt_rdata[0])
  );

  isc_sram u_sram_e1 (
    .clk       (core_clk),
    .reset     (reset),
    .req_valid (wgt_req_valid[1]),
    .req_write (wgt_req_write[1]),
    .req_addr  (wgt_req_addr[1]),
    .req_wdata (wgt_req_wdata[1]),
    .rdata     (wgt_rdata[1])
  );

  isc_sram u_sram_e2 (
    .clk       (core_clk),
    .reset     (reset),
    .req_valid (wgt_req_valid[2]),
    .req_write (wgt_req_write[2]),
    .req_addr  (wgt_req_addr[2]),
    .req_wdata (wgt_req_wdata[2]),
    .rdata     (wgt_rdata[2])
  );

  isc_sram u_sram_e3 (
    .clk       (core_clk),
    .reset     (reset),
    .req_valid (wgt_req_valid[3]),
    .req_write (wgt_req_write[3]),
    .req_addr  (wgt_req_addr[3]),
    .req_wdata (wgt_req_wdata[3]),
    .rdata     (wgt_rdata[3])
  );

  // Accumulator banks A0 to A3
  isc_sram u_sram_a0 (
    .clk       (core_clk),
    .reset     (reset),
    .req_valid (acc_req_valid[0]),
    .req_write (acc_req_write[0]),
    .req_addr  (acc_req_addr[0]),
    .req_wdata (acc_req_wdata[0]),
    .rdata     (acc_rdata[0])
  );

  isc_sram u_sram_a1 (
    .clk       (core_clk),
    .reset     (reset),
    .req_valid (acc_req_valid[1]),
    .req_write (acc_req_write[1]),
    .req_addr  (acc_req_addr[1]),
    .req_wdata (acc_req_wdata[1]),
    .rdata     (acc_rdata[1])
  );

  isc_sram u_sram_a2 (
    .clk       (core_clk),
    .reset     (reset),
    .req_valid (acc_req_valid[2]),
    .req_write (acc_req_write[2]),
    .req_addr  (acc_req_addr[2]),
    .req_wdata (acc_req_wdata[2]),
    .rdata     (acc_rdata[2])
  );

  isc_sram u_sram_a3 (
    .clk       (core_clk),
    .reset     (reset),
    .req_valid (acc_req_valid[3]),
    .req_write (acc_req_write[3]),
    .req_addr  (acc_req_addr[3]),
    .req_wdata (acc_req_wdata[3]),
    .rdata     (acc_rdata[3])
  );

  // Witness memory W
  isc_sram u_sram_w (
    .clk       (core_clk),
    .reset     (reset),
    .req_valid (wit_req_valid),
    .req_write (wit_req_write),
    .req_addr  (wit_req_addr),
    .req_wdata (wit_req_wdata),
    .rdata     (wit_rdata)
  );

endmodule
