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

# Derates of every cell and wire, the units' insides too
set early_derate 0.95
set late_derate 1.05

# Find when core_clk reaches a unit's registers, as the early and late latency
# With the unit's netlist this is the mean early and late arrival at its registers. With its model it is the
# arrival at the unit's clock pin plus the mean early and late register arrivals noted beside the model. The notes
# are underated, and the unit's tree takes the derates like every other cell and wire, so the early note takes the
# early derate and the late one the late derate. The kit's early and late tables put the two notes about 10 ps
# apart at FF, so a derated midpoint would put the late reference too early and the early one too late.
# The figures are fixed when the SDC is read, so a session that times paths must read the parasitics first.
# Without them the model's clock wire is missing (about 22 ps at SS), which a structural session such as the
# crossing check does not mind, so it only gets a note.
proc unit_latency {unit registers} {
  global early_derate late_derate
  if {![[sta::find_clock core_clk] is_propagated]} {
    return {0.0 0.0}
  }

  # Average the unit's own registers
  if {[get_property [get_cells $unit] is_hierarchical]} {
    set early 0.0
    set late 0.0
    set count 0
    foreach pin [dict keys $registers] {
      if {![string match $unit/* [get_full_name $pin]]} continue
      set early [expr {$early + [get_property $pin arrival_min_rise]}]
      set late [expr {$late + [get_property $pin arrival_max_rise]}]
      incr count
    }
    if {!$count} {
      error "SDC: no register of $unit on core_clk"
    }
    return [list [expr {$early / $count}] [expr {$late / $count}]]
  }

  # Read the note beside the model
  set pin [required_pins $unit/core_clk]
  set driver [get_pins -quiet -of_objects [$pin net] -filter "direction == output"]
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set unannotated [sta::redirect_string_end]
  if {[llength $driver] && [lsearch -exact $unannotated [get_full_name $driver]] >= 0} {
    puts "SDC: no parasitics on [get_full_name $driver] yet, so $unit's latency leaves out its clock wire"
  }
  set model [get_property [get_property [get_lib_cells -of_objects [get_cells $unit]] library] filename]
  set note [file rootname $model].clock
  if {![file exists $note]} {
    error "SDC: no mean register arrival $note beside the model of $unit"
  }
  set source [open $note]
  set text [read $source]
  close $source
  if {![regexp -line {^core_clk early ([-0-9.]+)$} $text -> early_insertion] \
    || ![regexp -line {^core_clk late ([-0-9.]+)$} $text -> late_insertion]} {
    error "SDC: no early and late core_clk lines in $note"
  }
  set early [expr {[get_property $pin arrival_min_rise] + $early_derate * $early_insertion}]
  set late [expr {[get_property $pin arrival_max_rise] + $late_derate * $late_insertion}]
  return [list $early $late]
}

# Clock
create_clock -name core_clk -period 10000 [required_ports core_clk]

# Derates
set_timing_derate -early $early_derate
set_timing_derate -late $late_derate

# Bypass the dividers, so the aclk domains shift on core_clk.
# scan_en stays free, so shift and capture paths are both timed.
set_case_analysis 1 [required_ports scan_mode]

# Hold bit 0 of each AXI4-Lite response at 0, because the unit answers only OKAY or SLVERR and its model has no arc there.
set_case_analysis 0 [required_ports {u0_axi_bresp[0] u0_axi_rresp[0] u1_axi_bresp[0] u1_axi_rresp[0]}]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs]
set_load 10 [all_outputs]

# Clocks at the units' registers
# Every port counts from the registers of its own unit, stood for by a virtual copy of core_clk with the unit's
# latency, from the unit's netlist or its model. The functional constraints give the reason.
lassign [::clock_arrival::measure core_clk] name registers means
lassign [unit_latency u_unit0 $registers] west_early west_late
lassign [unit_latency u_unit1 $registers] east_early east_late
create_clock -name core_clk_west -period 10000
create_clock -name core_clk_east -period 10000
set_clock_latency -min $west_early [get_clocks core_clk_west]
set_clock_latency -max $west_late [get_clocks core_clk_west]
set_clock_latency -min $east_early [get_clocks core_clk_east]
set_clock_latency -max $east_late [get_clocks core_clk_east]
set west [list -clock core_clk_west]
set east [list -clock core_clk_east]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Every port against the tester's core_clk at the registers of its own unit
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
set_input_delay {*}$west -max 2000 $west_inputs
set_input_delay {*}$west -min 0 $west_inputs
set_output_delay {*}$west -max 2000 $west_outputs
set_output_delay {*}$west -min 0 $west_outputs
set_input_delay {*}$east -max 2000 $east_inputs
set_input_delay {*}$east -min 0 $east_inputs
set_output_delay {*}$east -max 2000 $east_outputs
set_output_delay {*}$east -min 0 $east_outputs
