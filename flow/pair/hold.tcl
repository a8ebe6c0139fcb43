# Hold repair of isc_pair

source flow/pair/load.tcl
open_pair_stage $pair_build/5_cts.odb FF
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc constraints/isc_pair.func.sdc

# Repair hold on the port paths at the fast corner, with a cap on the buffers added
# Hold across the abutted chain lies inside the units, where the pair has no cells.
report_worst_slack -min
if {[catch {repair_timing -hold -hold_margin 10 -max_buffer_percent 5} message]} {
  puts "HOLD repair stopped: $message"
}
detailed_placement
check_placement -verbose
connect_supplies
check_supplies
report_worst_slack -min

write_db $pair_build/5_hold.odb
