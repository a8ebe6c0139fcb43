// SRAM wrapper

module isc_sram (
  input  logic         clk,
  input  logic         reset,
  input  logic         req_valid,
  input  logic         req_write,
  input  logic [7:0]   req_addr,
  input  logic [127:0] req_wdata,
  output logic [127:0] rdata
);

  logic         chip_enable;
  logic         write_enable;
  logic [7:0]   address;
  logic [127:0] write_data;
  logic [127:0] macro_rdata;
  logic         read_issued;
  logic         read_returned;

  // Register the request next to the macro
  always_ff @(posedge clk) begin
    if (reset) begin
      chip_enable <= 1'b0;
      read_issued <= 1'b0;
      read_returned <= 1'b0;
    end else begin
      chip_enable <= req_valid;
      read_issued <= req_valid && !req_write;
      read_returned <= read_issued;
    end
  end

  always_ff @(posedge clk) begin
    write_enable <= req_write;
    address <= req_addr;
    write_data <= req_wdata;
  end

  fakeram_256x128 u_macro (
    .clk(clk),
    .ce_in(chip_enable),
    .we_in(write_enable),
    .addr_in(address),
    .wd_in(write_data),
    .rd_out(macro_rdata)
  );

  // Capture read data and hold it until the next read returns
  always_ff @(posedge clk) begin
    if (read_returned) begin
      rdata <= macro_rdata;
    end
  end

endmodule
