# Timing repair after the clock tree of isc_unit

source flow/load.tcl
set ::clock_tree_built 1
open_stage $build/8_cts.odb func 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_tns
report_worst_slack -max
report_worst_slack -min

# Repair setup at the slow corner and hold at the fast one
# The hold margin covers the few ps that the abutted pair reads worse than the block alone.
repair_timing -setup -setup_margin 20 -repair_tns 100
repair_timing -hold -hold_margin 5

# Legalize the repair
detailed_placement
check_placement -verbose
check_macros
connect_supplies
check_supplies

# Report the tree and timing
estimate_parasitics -placement
foreach corner {SS FF} {
  puts [format "CTS %s mean arrival core_clk %.1f ps" $corner [mean_clock_arrival core_clk $corner]]
}
report_clock_skew
report_design_area
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
set reports $build/9_cts_repair_timing.rpt
report_checks -path_delay max -corner SS -group_path_count 5 -format end > $reports
report_checks -path_delay min -corner FF -group_path_count 5 -format end >> $reports
report_checks -path_delay max -corner SS >> $reports
report_checks -path_delay min -corner FF >> $reports

write_db $build/9_cts_repair.odb
