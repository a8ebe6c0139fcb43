# Scan shift constraints of isc_pair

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
create_clock -name core_clk -period 10000 [required_ports core_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Bypass the dividers, so the aclk domains shift on core_clk.
# scan_en stays free, so shift and capture paths are both timed.
set_case_analysis 1 [required_ports scan_mode]

# Hold bit 0 of each AXI4-Lite response at 0, because the unit answers only OKAY or SLVERR and its model has no arc there.
set_case_analysis 0 [required_ports {u0_axi_bresp[0] u0_axi_rresp[0] u1_axi_bresp[0] u1_axi_rresp[0]}]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs]
set_load 10 [all_outputs]

# Every port against the tester's core_clk at the registers of its own unit
lassign [unit_arrival u_unit0] west west_insertion
lassign [unit_arrival u_unit1] east east_insertion
set east_inputs [required_ports {u1_* bcast_out_credit rsum_in_valid rsum_in_data[*] link_east_in east_end}]
set east_outputs [required_ports {u1_* bcast_out_valid bcast_out_data[*] rsum_in_credit link_east_out}]
set east_inputs [get_ports -quiet $east_inputs -filter "direction == input"]
set east_outputs [get_ports -quiet $east_outputs -filter "direction == output"]
set west_inputs {}
foreach port [all_inputs -no_clocks] {
  if {$port ni $east_inputs} {
    lappend west_inputs $port
  }
}
set west_outputs {}
foreach port [all_outputs] {
  if {$port ni $east_outputs} {
    lappend west_outputs $port
  }
}
set_input_delay {*}$west -max [expr {2000 + $west_insertion}] $west_inputs
set_input_delay {*}$west -min $west_insertion $west_inputs
set_output_delay {*}$west -max [expr {2000 - $west_insertion}] $west_outputs
set_output_delay {*}$west -min [expr {-$west_insertion}] $west_outputs
set_input_delay {*}$east -max [expr {2000 + $east_insertion}] $east_inputs
set_input_delay {*}$east -min $east_insertion $east_inputs
set_output_delay {*}$east -max [expr {2000 - $east_insertion}] $east_outputs
set_output_delay {*}$east -min [expr {-$east_insertion}] $east_outputs
