# Timing repair after the clock tree of isc_unit

source flow/load.tcl
set ::clock_tree_built 1
set step $::env(REPAIR)

# Open one corner at a time
# With both corners loaded, the timer gives aclk the slow latency up to its divider at the fast corner
# too, and hold repair then chases misses that exist at neither corner.
if {$step eq "setup"} {
  open_stage $build/8_cts.odb func 1 SS
} else {
  open_stage $build/9_cts_setup.odb func 1 FF
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_tns
report_worst_slack -max
report_worst_slack -min

# Repair setup at the slow corner, or hold at the fast one
# The hold margin covers the few ps that the abutted pair reads worse than the block alone, and the
# change from placement estimates to routed parasitics.
if {$step eq "setup"} {
  repair_timing -setup -setup_margin 20 -repair_tns 100
} else {
  repair_timing -hold -hold_margin 10
}

# Legalize the repair
detailed_placement
check_placement -verbose
check_macros
connect_supplies
check_supplies

# Report the tree and timing
estimate_parasitics -placement
report_clock_skew
report_design_area
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
if {$step eq "setup"} {
  report_checks -path_delay max -group_path_count 5 -format end > $build/9_cts_setup_timing.rpt
  report_checks -path_delay max >> $build/9_cts_setup_timing.rpt
  write_db $build/9_cts_setup.odb
} else {
  report_checks -path_delay min -group_path_count 5 -format end > $build/9_cts_repair_timing.rpt
  report_checks -path_delay min >> $build/9_cts_repair_timing.rpt
  write_db $build/9_cts_repair.odb
}
