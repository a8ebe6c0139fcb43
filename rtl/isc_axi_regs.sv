// AXI4-Lite registers

module isc_axi_regs (
  input  logic         aclk,
  input  logic         areset,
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
  input  logic [31:0]  status,
  input  logic [8:0]   error_flags,
  input  logic [10:0]  weight_count,
  input  logic [9:0]   witness_count,
  input  logic [31:0]  nz_count,
  input  logic [15:0]  scale_cycles,
  input  logic [123:0] final_m,
  input  logic [123:0] final_z,
  output logic         pause,
  output logic [8:0]   error_clear
);

  localparam logic [31:0] ID_VALUE = 32'h4953_4301;
  localparam logic [31:0] STATUS_FIELDS = 32'h0000_7ff7;
  localparam logic [1:0]  RESP_OKAY = 2'd0;
  localparam logic [1:0]  RESP_SLVERR = 2'd2;

  // Word index of each register
  localparam logic [9:0] REG_ID = 10'd0;
  localparam logic [9:0] REG_CONTROL = 10'd1;
  localparam logic [9:0] REG_STATUS = 10'd2;
  localparam logic [9:0] REG_ERROR = 10'd3;
  localparam logic [9:0] REG_WEIGHT_COUNT = 10'd4;
  localparam logic [9:0] REG_WITNESS_COUNT = 10'd5;
  localparam logic [9:0] REG_NZ_COUNT = 10'd6;
  localparam logic [9:0] REG_SCALE_CYCLES = 10'd7;
  localparam logic [9:0] REG_FINAL_M0 = 10'd8;
  localparam logic [9:0] REG_FINAL_M1 = 10'd9;
  localparam logic [9:0] REG_FINAL_M2 = 10'd10;
  localparam logic [9:0] REG_FINAL_M3 = 10'd11;
  localparam logic [9:0] REG_FINAL_Z0 = 10'd12;
  localparam logic [9:0] REG_FINAL_Z1 = 10'd13;
  localparam logic [9:0] REG_FINAL_Z2 = 10'd14;
  localparam logic [9:0] REG_FINAL_Z3 = 10'd15;
  localparam logic [9:0] REG_SCRATCH = 10'd16;
  localparam logic [9:0] REG_LANES = 10'd17;

  logic        write_address_valid;
  logic        write_data_valid;
  logic        read_address_valid;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        write_accept;
  logic        read_accept;
  logic        write_go;
  logic        read_go;
  logic [11:0] write_address;
  logic [11:0] read_address;
  logic [9:0]  write_index;
  logic [9:0]  read_index;
  logic        write_mapped;
  logic        read_mapped;
  logic [31:0] byte_mask;
  logic [31:0] scratch;
  logic [31:0] read_value;
  logic [30:0] final_m0;
  logic [30:0] final_m1;
  logic [30:0] final_m2;
  logic [30:0] final_m3;
  logic [30:0] final_z0;
  logic [30:0] final_z1;
  logic [30:0] final_z2;
  logic [30:0] final_z3;

  // Capture pins
  always_ff @(posedge aclk) begin
    if (areset) begin
      write_address_valid <= 1'b0;
      write_data_valid <= 1'b0;
      read_address_valid <= 1'b0;
    end else begin
      write_address_valid <= axi_awvalid;
      write_data_valid <= axi_wvalid;
      read_address_valid <= axi_arvalid;
    end
  end

  always_ff @(posedge aclk) begin
    write_address <= axi_awaddr;
    write_data <= axi_wdata;
    write_strobe <= axi_wstrb;
    read_address <= axi_araddr;
  end

  // Accept one write at a time
  // Ready is raised only after valid was captured, so the handshake is certain at the next edge
  // and the port registers then hold its address and data.
  assign write_accept = write_address_valid && write_data_valid && !axi_awready && !write_go && !axi_bvalid;

  always_ff @(posedge aclk) begin
    if (areset) begin
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
      write_go <= 1'b0;
    end else begin
      axi_awready <= write_accept;
      axi_wready <= write_accept;
      write_go <= axi_awready;
    end
  end

  // Decode the write
  // Only word-aligned addresses are listed, so any other byte address gets SLVERR.
  assign write_index = write_address[11:2];
  assign write_mapped = write_address[1:0] == 2'd0 && write_index <= REG_LANES;
  assign byte_mask = {{8{write_strobe[3]}}, {8{write_strobe[2]}}, {8{write_strobe[1]}}, {8{write_strobe[0]}}};

  // Update CONTROL, SCRATCH and the ERROR clear mask
  always_ff @(posedge aclk) begin
    if (areset) begin
      pause <= 1'b0;
      scratch <= 32'd0;
      error_clear <= 9'd0;
    end else begin
      if (write_go && write_mapped && write_index == REG_CONTROL && write_strobe[0]) begin
        pause <= write_data[0];
      end
      if (write_go && write_mapped && write_index == REG_SCRATCH) begin
        scratch <= (scratch & ~byte_mask) | (write_data & byte_mask);
      end
      if (write_go && write_mapped && write_index == REG_ERROR) begin
        error_clear <= write_data[8:0] & byte_mask[8:0];
      end else begin
        error_clear <= 9'd0;
      end
    end
  end

  // Respond to the write
  // The response registers take bready straight from the pin, because valid must fall at the
  // handshake edge itself.
  always_ff @(posedge aclk) begin
    if (areset) begin
      axi_bvalid <= 1'b0;
      axi_bresp <= RESP_OKAY;
    end else if (write_go) begin
      axi_bvalid <= 1'b1;
      axi_bresp <= write_mapped ? RESP_OKAY : RESP_SLVERR;
    end else if (axi_bready) begin
      axi_bvalid <= 1'b0;
    end
  end

  // Accept one read at a time
  assign read_accept = read_address_valid && !axi_arready && !read_go && !axi_rvalid;

  always_ff @(posedge aclk) begin
    if (areset) begin
      axi_arready <= 1'b0;
      read_go <= 1'b0;
    end else begin
      axi_arready <= read_accept;
      read_go <= axi_arready;
    end
  end

  // Select the read value
  assign read_index = read_address[11:2];
  assign read_mapped = read_address[1:0] == 2'd0 && read_index <= REG_LANES;

  assign final_m0 = final_m[30:0];
  assign final_m1 = final_m[61:31];
  assign final_m2 = final_m[92:62];
  assign final_m3 = final_m[123:93];
  assign final_z0 = final_z[30:0];
  assign final_z1 = final_z[61:31];
  assign final_z2 = final_z[92:62];
  assign final_z3 = final_z[123:93];

  always_comb begin
    case (read_index)
      REG_ID: read_value = ID_VALUE;
      REG_CONTROL: read_value = {31'd0, pause};
      REG_STATUS: read_value = status & STATUS_FIELDS;
      REG_ERROR: read_value = {23'd0, error_flags};
      REG_WEIGHT_COUNT: read_value = {21'd0, weight_count};
      REG_WITNESS_COUNT: read_value = {22'd0, witness_count};
      REG_NZ_COUNT: read_value = nz_count;
      REG_SCALE_CYCLES: read_value = {16'd0, scale_cycles};
      REG_FINAL_M0: read_value = {1'b0, final_m0};
      REG_FINAL_M1: read_value = {1'b0, final_m1};
      REG_FINAL_M2: read_value = {1'b0, final_m2};
      REG_FINAL_M3: read_value = {1'b0, final_m3};
      REG_FINAL_Z0: read_value = {1'b0, final_z0};
      REG_FINAL_Z1: read_value = {1'b0, final_z1};
      REG_FINAL_Z2: read_value = {1'b0, final_z2};
      REG_FINAL_Z3: read_value = {1'b0, final_z3};
      REG_SCRATCH: read_value = scratch;
      REG_LANES: read_value = 32'(isc_pkg::LANES);
      default: read_value = 32'd0;
    endcase
  end

  // Return the read, taking rready straight from the pin as for bready
  always_ff @(posedge aclk) begin
    if (areset) begin
      axi_rvalid <= 1'b0;
      axi_rdata <= 32'd0;
      axi_rresp <= RESP_OKAY;
    end else if (read_go) begin
      axi_rvalid <= 1'b1;
      axi_rdata <= read_mapped ? read_value : 32'd0;
      axi_rresp <= read_mapped ? RESP_OKAY : RESP_SLVERR;
    end else if (axi_rready) begin
      axi_rvalid <= 1'b0;
    end
  end

endmodule
