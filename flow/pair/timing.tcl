# Final timing of isc_pair from the units' models

source flow/pair/load.tcl
set corner $::env(CORNER)
set mode $::env(MODE)
read_pair_lefs
read_db $pair_build/6_final.odb
read_pair_libraries $corner
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_spef $pair_build/6_final.spef
read_sdc constraints/isc_pair.$mode.sdc

# Read the parasitics again, because the SDC's port loads are timed wrongly on parasitics read before them
read_spef $pair_build/6_final.spef

# Report the clock and the worst paths
report_clock_latency -clock core_clk
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -format full_clock_expanded
report_checks -path_delay min -format full_clock_expanded
foreach {label from to} {
  chain u_unit0 u_unit1
  chain_back u_unit1 u_unit0
} {
  report_checks -path_delay max -from [get_cells $from] -to [get_cells $to] -format end
  report_checks -path_delay min -from [get_cells $from] -to [get_cells $to] -format end
}
