# Global routing of isc_unit

source flow/load.tcl
set ::clock_tree_built 1

# Open the slow corner alone
# Hold at the fast corner was repaired after the tree, in a session of its own.
open_stage $build/9_cts_repair.odb func 1 SS
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Hold back more of M2 and M3
# The first detailed route found most of its markers on M2 and M3 (end-of-line keep-out, shorts and
# spacing at pin access), so the global router is given less of them and lifts more wire to M4 and M5.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
file mkdir $build/reports

# Give the clock nets above the leaves double width and spacing
# Leaf nets keep the default rule, because their pin access on M1 and M2 is tight. A clock gate's clock pin
# makes no leaf. The spine's nets are left to the clock layers, M4 to M7: held to M6 and M7, the router
# needed 49 extra passes and dropped the rule on node 3's net, and setup read -195 ps against -32 ps after
# it (run cts-4, trial g).
create_ndr -name clock_double -width {*2} -spacing {*2}
set rule [$block findNonDefaultRule clock_double]
set trunks [clock_trunk_nets]
foreach net $trunks {
  $net setNonDefaultRule $rule
}
puts "ROUTE [llength $trunks] clock nets under the double rule"

# Route globally and stop on overflow
pin_access
global_route -congestion_iterations 50 -verbose \
  -congestion_report_file $build/reports/10_congestion.rpt
estimate_parasitics -global_routing
report_spine global_route
report_tns
report_worst_slack -max
report_worst_slack -min

# Repair slew, setup and hold at the slow corner with global-route parasitics, and reroute the nets that changed
# Slew is repaired with scan_en freed, as after the tree, and 10 % below the limit.
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 5
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/10_congestion_repair.rpt

# Repair antenna violations
# The kit's technology LEF states no antenna rules, so this finds nothing on ASAP7.
check_antennas -report_file $build/reports/10_antennas.rpt
repair_antennas -iterations 3 -jumper_only
check_placement -verbose
connect_supplies

# Report timing with global-route parasitics
estimate_parasitics -global_routing
report_design_area
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
set reports $build/10_groute_timing.rpt
report_checks -path_delay max -group_path_count 5 -format end > $reports
report_checks -path_delay min -group_path_count 5 -format end >> $reports
report_checks -path_delay max >> $reports

prepare_trunk_routing
write_db $build/10_groute.odb
