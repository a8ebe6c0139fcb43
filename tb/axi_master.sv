// AXI4-Lite master on the chip's aclk

module axi_master (
  input  logic        core_clk,
  input  logic        aclk_phase,
  input  logic        aresetn,
  output logic        axi_awvalid = 1'b0,
  output logic [11:0] axi_awaddr = '0,
  input  logic        axi_awready,
  output logic        axi_wvalid = 1'b0,
  output logic [31:0] axi_wdata = '0,
  output logic [3:0]  axi_wstrb = '0,
  input  logic        axi_wready,
  input  logic        axi_bvalid,
  input  logic [1:0]  axi_bresp,
  output logic        axi_bready = 1'b0,
  output logic        axi_arvalid = 1'b0,
  output logic [11:0] axi_araddr = '0,
  input  logic        axi_arready,
  input  logic        axi_rvalid,
  input  logic [31:0] axi_rdata,
  input  logic [1:0]  axi_rresp,
  output logic        axi_rready = 1'b0
);

  timeunit 1ns;
  timeprecision 1ps;

  import tb_pkg::*;

  // Test controls
  bit garbage = 1'b1;
  int ready_percent = 100;
  bit checking = 1'b0;

  // Write request
  bit          write_busy = 1'b0;
  bit          write_address_done = 1'b0;
  bit          write_data_done = 1'b0;
  bit          write_response_wait = 1'b0;
  logic [11:0] write_address = '0;
  logic [31:0] write_value = '0;
  logic [3:0]  write_strobe = '0;
  longint      write_not_before = 0;
  int          write_valid_edges = 0;
  longint      write_accept_edge = 0;
  bit          write_response_held = 1'b0;
  logic [1:0]  write_response_seen = '0;

  // Read request
  bit          read_busy = 1'b0;
  bit          read_address_done = 1'b0;
  bit          read_response_wait = 1'b0;
  logic [11:0] read_address = '0;
  longint      read_not_before = 0;
  int          read_valid_edges = 0;
  longint      read_accept_edge = 0;
  longint      read_response_edge = 0;
  bit          read_response_held = 1'b0;
  logic [33:0] read_response_seen = '0;

  // Transaction numbers, so that concurrent callers wait for their own answer
  int write_posted = 0;
  int write_finished = 0;
  int read_posted = 0;
  int read_finished = 0;

  // Outcome of each transaction, kept until its caller collects it
  int          write_status_of [int];
  logic [1:0]  write_resp_of [int];
  int          read_status_of [int];
  logic [1:0]  read_resp_of [int];
  logic [31:0] read_data_of [int];

  function automatic void write_outcome(input int status, input logic [1:0] resp);
    write_status_of[write_posted] = status;
    write_resp_of[write_posted] = resp;
    write_finished = write_posted;
  endfunction

  function automatic void read_outcome(input int status, input logic [1:0] resp, input logic [31:0] data);
    read_status_of[read_posted] = status;
    read_resp_of[read_posted] = resp;
    read_data_of[read_posted] = data;
    read_finished = read_posted;
  endfunction

  // Slave outputs after the last core_clk edge between aclk edges
  logic [40:0] between = '0;
  bit          have_between = 1'b0;

  function automatic logic [40:0] slave_outputs();
    return {axi_awready, axi_wready, axi_bvalid, axi_bresp, axi_arready, axi_rvalid, axi_rdata, axi_rresp};
  endfunction

  function automatic int post_write(input logic [11:0] address, input logic [31:0] value,
                                    input logic [3:0] strobe, input longint not_before = 0);
    write_address = address;
    write_value = value;
    write_strobe = strobe;
    write_not_before = not_before;
    write_address_done = 1'b0;
    write_data_done = 1'b0;
    write_response_wait = 1'b0;
    write_valid_edges = 0;
    write_busy = 1'b1;
    write_posted++;
    return write_posted;
  endfunction

  function automatic int post_read(input logic [11:0] address, input longint not_before = 0);
    read_address = address;
    read_not_before = not_before;
    read_address_done = 1'b0;
    read_response_wait = 1'b0;
    read_valid_edges = 0;
    read_busy = 1'b1;
    read_posted++;
    return read_posted;
  endfunction

  task automatic finish_write(input int number, output logic [1:0] resp, output int status);
    int waited;
    waited = 0;
    while (write_finished < number && waited < 400) begin
      @(negedge core_clk);
      waited++;
    end
    if (write_finished < number) begin
      fail($sformatf("AXI4-Lite write to 0x%03h timed out", write_address));
      write_busy = 1'b0;
      write_response_wait = 1'b0;
      write_outcome(TIMED_OUT, 2'd0);
    end
    resp = write_resp_of[number];
    status = write_status_of[number];
    write_resp_of.delete(number);
    write_status_of.delete(number);
  endtask

  task automatic finish_read(input int number, output logic [31:0] value, output logic [1:0] resp,
                             output int status);
    int waited;
    waited = 0;
    while (read_finished < number && waited < 400) begin
      @(negedge core_clk);
      waited++;
    end
    if (read_finished < number) begin
      fail($sformatf("AXI4-Lite read of 0x%03h timed out", read_address));
      read_busy = 1'b0;
      read_response_wait = 1'b0;
      read_outcome(TIMED_OUT, 2'd0, 32'd0);
    end
    value = read_data_of[number];
    resp = read_resp_of[number];
    status = read_status_of[number];
    read_data_of.delete(number);
    read_resp_of.delete(number);
    read_status_of.delete(number);
  endtask

  // Post once the channel is free
  // A write and a read posted in one step start on one aclk edge.
  task automatic start_write(input logic [11:0] address, input logic [31:0] value, input logic [3:0] strobe,
                             input longint not_before, output int number);
    while (write_busy) begin
      @(negedge core_clk);
    end
    number = post_write(address, value, strobe, not_before);
  endtask

  task automatic start_read(input logic [11:0] address, input longint not_before, output int number);
    while (read_busy) begin
      @(negedge core_clk);
    end
    number = post_read(address, not_before);
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] value, input logic [3:0] strobe,
                       output logic [1:0] resp, output int status);
    int number;
    while (write_busy) begin
      @(negedge core_clk);
    end
    number = post_write(address, value, strobe);
    finish_write(number, resp, status);
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] value, output logic [1:0] resp,
                      output int status);
    int number;
    while (read_busy) begin
      @(negedge core_clk);
    end
    number = post_read(address);
    finish_read(number, value, resp, status);
  endtask

  // Drive the master for the coming aclk edge and judge the slave's outputs at it
  function automatic void aclk_edge();
    logic [40:0] slave;
    longint      edge_number;
    bit          aw_valid;
    bit          w_valid;
    bit          ar_valid;
    bit          b_ready;
    bit          r_ready;
    bit          aw_done;
    bit          w_done;

    edge_number = cycle + 1;
    slave = slave_outputs();
    if (checking && have_between && slave != between) begin
      fail("AXI4-Lite outputs changed on a core_clk edge between aclk edges");
    end
    have_between = 1'b0;

    // Drop every transfer while the bench holds aresetn low
    if (!aresetn) begin
      if (write_busy) begin
        write_busy = 1'b0;
        write_outcome(DROPPED, 2'd0);
      end
      if (read_busy) begin
        read_busy = 1'b0;
        read_outcome(DROPPED, 2'd0, 32'd0);
      end
      write_response_wait = 1'b0;
      read_response_wait = 1'b0;
      write_response_held = 1'b0;
      read_response_held = 1'b0;
      write_valid_edges = 0;
      read_valid_edges = 0;
      axi_awvalid <= 1'b0;
      axi_wvalid <= 1'b0;
      axi_arvalid <= 1'b0;
      axi_bready <= 1'b0;
      axi_rready <= 1'b0;
      return;
    end

    aw_valid = write_busy && !write_address_done && edge_number >= write_not_before;
    w_valid = write_busy && !write_data_done && edge_number >= write_not_before;
    ar_valid = read_busy && !read_address_done && edge_number >= read_not_before;
    b_ready = $urandom_range(99) < ready_percent;
    r_ready = $urandom_range(99) < ready_percent;

    // Slave handshake rules
    if (checking) begin
      if (axi_awready != axi_wready) begin
        fail("axi_awready and axi_wready differ");
      end
      if (axi_awready && !(aw_valid && w_valid)) begin
        fail("axi_awready raised without both write valids");
      end else if (axi_awready && write_valid_edges == 0) begin
        fail("axi_awready raised in the first aclk cycle of the write valids");
      end
      if (axi_arready && !ar_valid) begin
        fail("axi_arready raised without axi_arvalid");
      end else if (axi_arready && read_valid_edges == 0) begin
        fail("axi_arready raised in the first aclk cycle of axi_arvalid");
      end
      if (axi_bvalid && !write_response_wait) begin
        fail("write response without an accepted write");
      end
      if (axi_rvalid && !read_response_wait) begin
        fail("read response without an accepted read");
      end
      if (write_response_held && !(axi_bvalid && axi_bresp == write_response_seen)) begin
        fail("write response withdrawn or changed before axi_bready");
      end
      if (read_response_held && !(axi_rvalid && {axi_rdata, axi_rresp} == read_response_seen)) begin
        fail("read response withdrawn or changed before axi_rready");
      end
      if (axi_bvalid && axi_bresp != 2'd0 && axi_bresp != 2'd2) begin
        fail($sformatf("write response %0d is neither OKAY nor SLVERR", axi_bresp));
      end
      if (axi_rvalid && axi_rresp != 2'd0 && axi_rresp != 2'd2) begin
        fail($sformatf("read response %0d is neither OKAY nor SLVERR", axi_rresp));
      end
    end

    // Responses
    write_response_held = axi_bvalid && !b_ready && write_response_wait;
    write_response_seen = axi_bresp;
    if (axi_bvalid && b_ready && write_response_wait) begin
      write_busy = 1'b0;
      write_response_wait = 1'b0;
      write_outcome(ANSWERED, axi_bresp);
    end
    read_response_held = axi_rvalid && !r_ready && read_response_wait;
    read_response_seen = {axi_rdata, axi_rresp};
    if (axi_rvalid && r_ready && read_response_wait) begin
      read_busy = 1'b0;
      read_response_wait = 1'b0;
      read_response_edge = edge_number;
      read_outcome(ANSWERED, axi_rresp, axi_rdata);
    end

    // Address and data handshakes
    aw_done = aw_valid && axi_awready;
    w_done = w_valid && axi_wready;
    write_valid_edges = (aw_valid && w_valid && !aw_done) ? write_valid_edges + 1 : 0;
    if (aw_done) begin
      write_address_done = 1'b1;
    end
    if (w_done) begin
      write_data_done = 1'b1;
    end
    if ((aw_done || w_done) && write_address_done && write_data_done) begin
      write_accept_edge = edge_number;
      write_response_wait = 1'b1;
    end
    read_valid_edges = (ar_valid && !axi_arready) ? read_valid_edges + 1 : 0;
    if (ar_valid && axi_arready) begin
      read_address_done = 1'b1;
      read_accept_edge = edge_number;
      read_response_wait = 1'b1;
    end

    axi_awvalid <= aw_valid;
    axi_awaddr <= aw_valid ? write_address : (garbage ? 12'($urandom) : 12'd0);
    axi_wvalid <= w_valid;
    axi_wdata <= w_valid ? write_value : (garbage ? $urandom : 32'd0);
    axi_wstrb <= w_valid ? write_strobe : (garbage ? 4'($urandom) : 4'd0);
    axi_bready <= b_ready;
    axi_arvalid <= ar_valid;
    axi_araddr <= ar_valid ? read_address : (garbage ? 12'($urandom) : 12'd0);
    axi_rready <= r_ready;
  endfunction

  // Noise on every input for the core_clk edge between aclk edges
  function automatic void between_edges();
    between = slave_outputs();
    have_between = 1'b1;
    if (garbage) begin
      axi_awvalid <= 1'($urandom);
      axi_awaddr <= 12'($urandom);
      axi_wvalid <= 1'($urandom);
      axi_wdata <= $urandom;
      axi_wstrb <= 4'($urandom);
      axi_bready <= 1'($urandom);
      axi_arvalid <= 1'($urandom);
      axi_araddr <= 12'($urandom);
      axi_rready <= 1'($urandom);
    end
  endfunction

  // The coming edge is an aclk edge when the last one sampled aclk_phase high
  always @(negedge core_clk) begin
    if (aclk_phase) begin
      aclk_edge();
    end else begin
      between_edges();
    end
  end

endmodule
