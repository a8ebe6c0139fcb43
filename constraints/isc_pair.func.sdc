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
create_clock -name core_clk -period 937 [required_ports core_clk]

# Derates
set_timing_derate -early $early_derate
set_timing_derate -late $late_derate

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

# Clocks at the units' registers
# The port budgets count from the registers of the unit behind each port, which its neighbour in the row and the
# chip see at the same time. A virtual copy of core_clk for each unit carries that unit's latency, and each budget
# keeps the unit's own figure. West ports count from the west unit and east ports from the east unit.
# The units' netlists get the same virtual clocks, not at_mean_arrival, because OpenSTA reads a reference pin on
# the side of the check at both ends of a port (early for hold, late for setup) and a clock's latency on the
# opposite side at a capture. With the reference pin the flat netlists read every output 30 to 46 ps better than
# the models (run route-7: rsum_out_data[65] hold at FF +42.4 ps flat, +9.8 ps from the models).
if {[get_property [get_cells u_unit0] is_hierarchical]} {
  # Define each unit's divided clock, as the unit's constraints do, so that its registers stay out of the mean
  foreach unit {u_unit0 u_unit1} {
    create_generated_clock -name aclk_$unit -source [get_ports core_clk] -edges {1 2 5} \
      [required_pins $unit/u_clock_divider.u_aclk_gate/GCLK]
  }
}
lassign [::clock_arrival::measure core_clk] name registers means
lassign [unit_latency u_unit0 $registers] west_early west_late
lassign [unit_latency u_unit1 $registers] east_early east_late
create_clock -name core_clk_west -period 937
create_clock -name core_clk_east -period 937
set_clock_latency -min $west_early [get_clocks core_clk_west]
set_clock_latency -max $west_late [get_clocks core_clk_west]
set_clock_latency -min $east_early [get_clocks core_clk_east]
set_clock_latency -max $east_late [get_clocks core_clk_east]
set west [list -clock core_clk_west]
set east [list -clock core_clk_east]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Chain and link ports at the ends of the row
# A chain port passes the pair's own port buffer and the wire across the margin as well as the unit's, so the
# pair keeps 357 ps of the period at each port and leaves the neighbour 580 ps. On route-4's pair the flat
# netlists missed 607 ps by 17 ps at rsum_in_data[70]. A neighbour unit still takes only 330 ps of its side,
# so the row closes.
set chain_budget 580
set west_inputs [required_ports {bcast_in_valid bcast_in_data[*] rsum_out_credit link_west_in}]
set west_outputs [required_ports {bcast_in_credit rsum_out_valid rsum_out_data[*] link_west_out}]
set east_inputs [required_ports {bcast_out_credit rsum_in_valid rsum_in_data[*] link_east_in}]
set east_outputs [required_ports {bcast_out_valid bcast_out_data[*] rsum_in_credit link_east_out}]
set_input_delay {*}$west -max $chain_budget $west_inputs
set_input_delay {*}$west -min 0 $west_inputs
set_output_delay {*}$west -max $chain_budget $west_outputs
set_output_delay {*}$west -min 0 $west_outputs
set_input_delay {*}$east -max $chain_budget $east_inputs
set_input_delay {*}$east -min 0 $east_inputs
set_output_delay {*}$east -max $chain_budget $east_outputs
set_output_delay {*}$east -min 0 $east_outputs

# Divider phase and row end
set_input_delay {*}$west -max 420 [required_ports aclk_phase]
set_input_delay {*}$west -min 0 [required_ports aclk_phase]
set_input_delay {*}$east -max 420 [required_ports east_end]
set_input_delay {*}$east -min 0 [required_ports east_end]

# Ports of each unit on the north edge
foreach prefix {u0 u1} reference [list $west $east] {
  set stream_inputs [required_ports "${prefix}_nz_valid ${prefix}_nz_data[*]"]
  set stream_outputs [required_ports ${prefix}_nz_ready]
  set axi_inputs [required_ports "${prefix}_axi_awvalid ${prefix}_axi_awaddr[*] ${prefix}_axi_wvalid ${prefix}_axi_wdata[*] ${prefix}_axi_wstrb[*] ${prefix}_axi_bready ${prefix}_axi_arvalid ${prefix}_axi_araddr[*] ${prefix}_axi_rready"]
  set axi_outputs [required_ports "${prefix}_axi_awready ${prefix}_axi_wready ${prefix}_axi_bvalid ${prefix}_axi_bresp[*] ${prefix}_axi_arready ${prefix}_axi_rvalid ${prefix}_axi_rdata[*] ${prefix}_axi_rresp[*]"]
  set reset_inputs [required_ports "${prefix}_core_rst_n ${prefix}_aresetn"]
  set scan_inputs [required_ports ${prefix}_scan_in[*]]
  set scan_outputs [required_ports ${prefix}_scan_out[*]]

  # Nonzero stream
  set_input_delay {*}$reference -max 420 $stream_inputs
  set_input_delay {*}$reference -min 0 $stream_inputs
  set_output_delay {*}$reference -max 420 $stream_outputs
  set_output_delay {*}$reference -min 0 $stream_outputs

  # AXI4-Lite, against core_clk
  set_input_delay {*}$reference -max 940 $axi_inputs
  set_input_delay {*}$reference -min 0 $axi_inputs
  set_output_delay {*}$reference -max 940 $axi_outputs
  set_output_delay {*}$reference -min 0 $axi_outputs

  # Give AXI4-Lite inputs two core_clk cycles to their capture, because the unit's registers sample them only on aclk edges.
  set_multicycle_path -setup 2 -end -from $axi_inputs
  set_multicycle_path -hold 1 -end -from $axi_inputs

  # Give AXI4-Lite outputs two core_clk cycles from their launch, because the unit's registers change them only on aclk edges.
  set_multicycle_path -setup 2 -start -to $axi_outputs
  set_multicycle_path -hold 1 -start -to $axi_outputs

  # Resets
  set_input_delay {*}$reference 0 $reset_inputs

  # Bound the asynchronous resets by one period and drop their hold checks, because each unit synchronizes them.
  set_max_delay -ignore_clock_latency 937 -from $reset_inputs
  set_false_path -hold -from $reset_inputs

  # Scan
  set_input_delay {*}$reference -max 420 $scan_inputs
  set_input_delay {*}$reference -min 0 $scan_inputs
  set_output_delay {*}$reference -max 420 $scan_outputs
  set_output_delay {*}$reference -min 0 $scan_outputs

  # Cut the scan outputs, because no functional receiver reads them and the shift constraints time them.
  set_false_path -to $scan_outputs
}
