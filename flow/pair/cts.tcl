# Clock tree of isc_pair

source flow/pair/load.tcl
open_pair_stage $pair_build/5_place.odb SS
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Drive both units' clock pins from one buffer at the north centre
# The two pins lie symmetric about the abutment, so one buffer on the centre line, with equal wires to each,
# balances them. Each unit's own insertion delay lies in its model.
set pin [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set x [expr {([$pin xMin] + [$pin xMax]) / 2 - round(0.5 * $micron)}]
set y [expr {[[[$block findInst u_unit0] getBBox] yMax] + round(4.0 * $micron)}]
insert_buffer -net core_clk -buffer_cell [lindex $clock_buffers 1] -location [list [expr {$x / double($micron)}] \
  [expr {$y / double($micron)}]] -buffer_name clock_root -net_name clock_trunk
detailed_placement
set_propagated_clock [all_clocks]

# Count port delays from the built tree
# The SDC takes the units' latency from the clock wires as it is read, so the wires are estimated first.
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc constraints/isc_pair.func.sdc
report_clock_latency -clock core_clk

# Repair slew and setup at the slow corner
repair_design
repair_timing -setup -setup_margin 10
detailed_placement
check_placement -verbose
connect_supplies
check_supplies
check_constraints
report_tns
report_wns
report_worst_slack -max

write_db $pair_build/5_cts.odb
