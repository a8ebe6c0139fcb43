# Stand-in views of isc_unit

source flow/pair/settings.tcl
set_thread_count 4
set standin $pair_build/standin
set corner $::env(CORNER)

# Write the views' constraints
# The aclk registers are clocked by core_clk through the divider's gate, with no clock of their own, because a
# model written with aclk as an inner generated clock has no arcs on the AXI4-Lite pins. scan_mode is held at 0,
# since OpenSTA passes no edge through a kit clock gate whose SE is held at 1. No driving cell is set, so the
# clock port's driver stays out of every arc.
set sdc [open $standin/isc_unit_views.sdc w]
puts $sdc "create_clock -name core_clk -period 937 \[get_ports core_clk\]"
puts $sdc "set_clock_uncertainty -setup 28 \[all_clocks\]"
puts $sdc "set_clock_uncertainty -hold 8 \[all_clocks\]"
puts $sdc "set_case_analysis 0 \[get_ports scan_mode\]"
puts $sdc "set_case_analysis 0 \[get_ports scan_en\]"
close $sdc

# Read one corner's Liberty
foreach lib [unit_libraries $corner] {
  read_liberty $lib
}

# Build a rough clock tree on the placed unit once, so the views carry an insertion delay near the routed unit's
if {[file exists $standin/isc_unit_cts.odb]} {
  read_db $standin/isc_unit_cts.odb
  read_sdc $standin/isc_unit_views.sdc
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
} else {
  read_db $standin/isc_unit_7_repair.odb
  read_sdc $standin/isc_unit_views.sdc
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  set_dont_use $dont_use_cells
  clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable -apply_ndr none
  detailed_placement
  write_db $standin/isc_unit_cts.odb
  write_abstract_lef -bloat_occupied_layers $standin/isc_unit.lef
  write_verilog $standin/isc_unit.v
}

# Write this corner's timing model
set_propagated_clock [all_clocks]
estimate_parasitics -placement -spef_file $standin/isc_unit_$corner.spef
report_clock_latency -clock core_clk
write_timing_model -library_name isc_unit_$corner $standin/isc_unit_$corner.lib

# Note the registers' mean clock arrival beside the model
source /opt/signoff/sdc.tcl
lassign [::clock_arrival::measure core_clk] name pins means
set early 0.0
set late 0.0
foreach pin [dict keys $pins] {
  set early [expr {$early + [get_property $pin arrival_min_rise]}]
  set late [expr {$late + [get_property $pin arrival_max_rise]}]
}
set count [dict size $pins]
set note [open $standin/isc_unit_$corner.clock w]
puts $note [format "core_clk %.2f" [expr {[lindex [dict values $means] 0] * 1e12}]]
puts $note [format "core_clk early %.2f" [expr {$early / $count}]]
puts $note [format "core_clk late %.2f" [expr {$late / $count}]]
close $note
