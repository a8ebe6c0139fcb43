# Functional constraints of isc_pair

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

# Find the clock arrival at a unit's registers
# With the units as Liberty models at_mean_arrival finds no register, or only a unit's clock pin in a session
# without a database. Once the clock is propagated, the registers sit behind the macro's clock pin, after the
# model's internal insertion delay, taken midway between its min and max clock tree paths. An ideal clock already
# removes that delay, and with the units' netlists at_mean_arrival finds the registers itself.
proc unit_arrival {unit} {
  set outside [at_mean_arrival core_clk]
  set register [lindex $outside 3]
  set found [expr {$register ne "" && [[[$register instance] cell] name] ne "isc_unit"}]
  if {$found || ![[sta::find_clock core_clk] is_propagated]} {
    return [list $outside 0.0]
  }
  sta::redirect_string_begin
  report_clock_latency -include_internal_latency -clock core_clk
  set report [sta::redirect_string_end]
  set insertion 0.0
  if {[regexp {rise -> rise.*?\n\s*([-0-9.]+)\s+([-0-9.]+) internal clock latency} $report -> early late]} {
    set insertion [expr {($early + $late) / 2.0}]
  }
  set pin [required_pins $unit/core_clk]
  return [list [list -clock core_clk -reference_pin $pin] $insertion]
}

# Clock
create_clock -name core_clk -period 937 [required_ports core_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Hold the test controls at their functional values.
set_case_analysis 0 [required_ports scan_mode]
set_case_analysis 0 [required_ports scan_en]

# Hold bit 0 of each AXI4-Lite response at 0, because the unit answers only OKAY or SLVERR and its model has no arc there.
set_case_analysis 0 [required_ports {u0_axi_bresp[0] u0_axi_rresp[0] u1_axi_bresp[0] u1_axi_rresp[0]}]

# Drivers and loads
set chain_outputs [required_ports {bcast_in_credit rsum_out_valid rsum_out_data[*] link_west_out bcast_out_valid bcast_out_data[*] rsum_in_credit link_east_out}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs]
set_load 4 $chain_outputs
set_load 10 [required_ports {u?_nz_ready u?_axi_*ready u?_axi_bvalid u?_axi_bresp[*] u?_axi_rvalid u?_axi_rdata[*] u?_axi_rresp[*] u?_scan_out[*]}]

# Chain and link ports at the ends of the row
# West ports count from the west unit's registers and east ports from the east unit's.
lassign [unit_arrival u_unit0] west west_insertion
lassign [unit_arrival u_unit1] east east_insertion
set west_inputs [required_ports {bcast_in_valid bcast_in_data[*] rsum_out_credit link_west_in}]
set west_outputs [required_ports {bcast_in_credit rsum_out_valid rsum_out_data[*] link_west_out}]
set east_inputs [required_ports {bcast_out_credit rsum_in_valid rsum_in_data[*] link_east_in}]
set east_outputs [required_ports {bcast_out_valid bcast_out_data[*] rsum_in_credit link_east_out}]
set_input_delay {*}$west -max [expr {607 + $west_insertion}] $west_inputs
set_input_delay {*}$west -min $west_insertion $west_inputs
set_output_delay {*}$west -max [expr {607 - $west_insertion}] $west_outputs
set_output_delay {*}$west -min [expr {-$west_insertion}] $west_outputs
set_input_delay {*}$east -max [expr {607 + $east_insertion}] $east_inputs
set_input_delay {*}$east -min $east_insertion $east_inputs
set_output_delay {*}$east -max [expr {607 - $east_insertion}] $east_outputs
set_output_delay {*}$east -min [expr {-$east_insertion}] $east_outputs

# Divider phase and row end
set_input_delay {*}$west -max [expr {420 + $west_insertion}] [required_ports aclk_phase]
set_input_delay {*}$west -min $west_insertion [required_ports aclk_phase]
set_input_delay {*}$east -max [expr {420 + $east_insertion}] [required_ports east_end]
set_input_delay {*}$east -min $east_insertion [required_ports east_end]

# Ports of each unit on the north edge
foreach prefix {u0 u1} reference [list $west $east] insertion [list $west_insertion $east_insertion] {
  set stream_inputs [required_ports "${prefix}_nz_valid ${prefix}_nz_data[*]"]
  set stream_outputs [required_ports ${prefix}_nz_ready]
  set axi_inputs [required_ports "${prefix}_axi_awvalid ${prefix}_axi_awaddr[*] ${prefix}_axi_wvalid ${prefix}_axi_wdata[*] ${prefix}_axi_wstrb[*] ${prefix}_axi_bready ${prefix}_axi_arvalid ${prefix}_axi_araddr[*] ${prefix}_axi_rready"]
  set axi_outputs [required_ports "${prefix}_axi_awready ${prefix}_axi_wready ${prefix}_axi_bvalid ${prefix}_axi_bresp[*] ${prefix}_axi_arready ${prefix}_axi_rvalid ${prefix}_axi_rdata[*] ${prefix}_axi_rresp[*]"]
  set reset_inputs [required_ports "${prefix}_core_rst_n ${prefix}_aresetn"]
  set scan_inputs [required_ports ${prefix}_scan_in[*]]
  set scan_outputs [required_ports ${prefix}_scan_out[*]]

  # Nonzero stream
  set_input_delay {*}$reference -max [expr {420 + $insertion}] $stream_inputs
  set_input_delay {*}$reference -min $insertion $stream_inputs
  set_output_delay {*}$reference -max [expr {420 - $insertion}] $stream_outputs
  set_output_delay {*}$reference -min [expr {-$insertion}] $stream_outputs

  # AXI4-Lite, against core_clk
  set_input_delay {*}$reference -max [expr {940 + $insertion}] $axi_inputs
  set_input_delay {*}$reference -min $insertion $axi_inputs
  set_output_delay {*}$reference -max [expr {940 - $insertion}] $axi_outputs
  set_output_delay {*}$reference -min [expr {-$insertion}] $axi_outputs

  # Give AXI4-Lite inputs two core_clk cycles to their capture, because the unit's registers sample them only on aclk edges.
  set_multicycle_path -setup 2 -end -from $axi_inputs
  set_multicycle_path -hold 1 -end -from $axi_inputs

  # Give AXI4-Lite outputs two core_clk cycles from their launch, because the unit's registers change them only on aclk edges.
  set_multicycle_path -setup 2 -start -to $axi_outputs
  set_multicycle_path -hold 1 -start -to $axi_outputs

  # Resets
  set_input_delay {*}$reference $insertion $reset_inputs

  # Bound the asynchronous resets by one period and drop their hold checks, because each unit synchronizes them.
  set_max_delay -ignore_clock_latency 937 -from $reset_inputs
  set_false_path -hold -from $reset_inputs

  # Scan
  set_input_delay {*}$reference -max [expr {420 + $insertion}] $scan_inputs
  set_input_delay {*}$reference -min $insertion $scan_inputs
  set_output_delay {*}$reference -max [expr {420 - $insertion}] $scan_outputs
  set_output_delay {*}$reference -min [expr {-$insertion}] $scan_outputs

  # Cut the scan outputs, because no functional receiver reads them and the shift constraints time them.
  set_false_path -to $scan_outputs
}
