# Timing repair after the clock tree of isc_unit

source flow/load.tcl
set ::clock_tree_built 1
set step $::env(REPAIR)

# Open one corner and mode at a time
# With both corners loaded, the timer gives the generated aclk the slow latency at the fast corner too.
# Shift mode gets hold repair of its own, because the scan chains and the tester's port budgets are
# timed only there.
if {$step eq "setup"} {
  open_stage $build/8_cts.odb func 1 SS
} elseif {$step eq "hold"} {
  open_stage $build/9_cts_setup.odb func 1 FF
} else {
  open_stage $build/9_cts_hold.odb shift 1 FF

  # Free scan_mode
  # The timer passes no rising edge through a clock gate whose test enable is held at 1, so the aclk
  # registers would go untimed here. Free, the divider's gate passes core_clk as it does in shift.
  unset_case_analysis [get_ports scan_mode]
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_tns
report_worst_slack -max
report_worst_slack -min

# Repair slew and setup at the slow corner, or hold at the fast one
# scan_en is freed for the slew repair, because the resizer leaves a net under case analysis alone, and the
# clock gates have moved since placement. Repaired to the limit on placement estimates, 33 pins ended up to
# 0.09 ns over it once routed (run route-4), so the repair keeps 20 % below it.
# The hold margin covers the few ps that the abutted pair reads worse than the block alone, and the
# change from placement estimates to routed parasitics.
if {$step eq "setup"} {
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin 20
  set_case_analysis 0 [get_ports scan_en]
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

# Report the tree, the hold buffers and timing
set hold_buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match hold* [$inst getName]]} {
    incr hold_buffers
  }
}
puts "REPAIR $hold_buffers hold buffers in the design after the $step step"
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
} elseif {$step eq "hold"} {
  report_checks -path_delay min -group_path_count 5 -format end > $build/9_cts_hold_timing.rpt
  report_checks -path_delay min >> $build/9_cts_hold_timing.rpt
  write_db $build/9_cts_hold.odb
} else {
  report_checks -path_delay min -group_path_count 5 -format end > $build/9_cts_repair_timing.rpt
  report_checks -path_delay min >> $build/9_cts_repair_timing.rpt
  write_db $build/9_cts_repair.odb
}
