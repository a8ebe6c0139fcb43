# Functional constraints of isc_unit

source /opt/signoff/sdc.tcl

# Stop on a name that matches nothing
proc required_ports {patterns} {
  set found [get_ports -quiet $patterns]
  if {[llength $found] == 0} {
    error "SDC: no port matches $patterns"
  }
  return $found
}

proc required_pins {patterns} {
  set found [get_pins -quiet $patterns]
  if {[llength $found] == 0} {
    error "SDC: no pin matches $patterns"
  }
  return $found
}

proc required_lib_cells {patterns} {
  set found [get_lib_cells -quiet $patterns]
  if {[llength $found] == 0} {
    error "SDC: no library cell matches $patterns"
  }
  return $found
}

# Clocks
create_clock -name core_clk -period 937 [required_ports core_clk]

# Define aclk on the divider's clock gate: one core_clk pulse in two, high for half a core_clk period.
create_generated_clock -name aclk -source [required_ports core_clk] -edges {1 2 5} \
  [required_pins u_clock_divider.u_aclk_gate/GCLK]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the SRAM by 10% because it has only a typical view.
set_timing_derate -cell_delay -early 0.90 [required_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [required_lib_cells */fakeram_256x128]

# Hold the test controls at their functional values.
set_case_analysis 0 [required_ports {scan_mode scan_en}]

# Port groups
set chain_inputs [required_ports {bcast_in_valid bcast_in_data[*] bcast_out_credit rsum_in_valid rsum_in_data[*] rsum_out_credit link_west_in link_east_in}]
set chain_outputs [required_ports {bcast_out_valid bcast_out_data[*] bcast_in_credit rsum_out_valid rsum_out_data[*] rsum_in_credit link_west_out link_east_out}]
set stream_inputs [required_ports {nz_valid nz_data[*] aclk_phase east_end}]
set stream_outputs [required_ports nz_ready]
set axi_inputs [required_ports {axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready axi_arvalid axi_araddr[*] axi_rready}]
set axi_outputs [required_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*] axi_rresp[*]}]
set reset_inputs [required_ports {core_rst_n aresetn}]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs]
set_load 4 $chain_outputs
set_load 10 [concat $stream_outputs $axi_outputs [required_ports scan_out[*]]]

# Chain and link ports
# Each side of an abutted link owns 330 ps of the period, so the neighbor gets the other 607 ps.
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 607 $chain_inputs
set_input_delay {*}$outside -min 0 $chain_inputs
set_output_delay {*}$outside -max 607 $chain_outputs
set_output_delay {*}$outside -min 0 $chain_outputs

# Nonzero stream, divider phase and row end
set_input_delay {*}$outside -max 420 $stream_inputs
set_input_delay {*}$outside -min 0 $stream_inputs
set_output_delay {*}$outside -max 420 $stream_outputs
set_output_delay {*}$outside -min 0 $stream_outputs

# AXI4-Lite
set axi [at_mean_arrival aclk]
set_input_delay {*}$axi -max 940 $axi_inputs
set_input_delay {*}$axi -min 0 $axi_inputs
set_output_delay {*}$axi -max 940 $axi_outputs
set_output_delay {*}$axi -min 0 $axi_outputs

# Resets
set_input_delay {*}$outside 0 [required_ports core_rst_n]
set_input_delay {*}$axi 0 [required_ports aresetn]

# Bound both resets by one period, because they are asynchronous and enter only through their synchronizers.
set_max_delay -ignore_clock_latency 937 -from $reset_inputs

# Skip their hold check, because the synchronizers absorb any arrival.
set_false_path -hold -from $reset_inputs

# Scan
set scan_inputs [required_ports scan_in[*]]
set scan_outputs [required_ports scan_out[*]]
set_input_delay {*}$outside -max 420 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 420 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs

