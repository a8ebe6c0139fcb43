# Detailed routing of isc_unit

source flow/load.tcl
set ::clock_tree_built 1
open_stage $build/10_groute.odb func 1 SS
set_propagated_clock [all_clocks]

# Route along the global guides
# open_stage limits signals to M2 to M7 and clocks to M4 to M7, because M8 and M9 belong to the chip's grid.
# Twenty passes bound the run, and markers left after them fail the stage once the database is written.
detailed_route \
  -output_drc $build/reports/11_route_drc.rpt \
  -drc_report_iter_step 5 \
  -droute_end_iter 20 \
  -verbose 1

# Repair antenna violations and route the changed nets again
check_antennas -report_file $build/reports/11_antennas.rpt
if {[repair_antennas -iterations 3 -jumper_only]} {
  detailed_route \
    -output_drc $build/reports/11_route_drc.rpt \
    -verbose 1
  check_antennas -report_file $build/reports/11_antennas.rpt
}

# Fail on an open net or a router marker
set report [open $build/reports/11_route_drc.rpt]
set markers [llength [lsearch -all [split [read $report] \n] "*violation type:*"]]
close $report
puts "ROUTE $markers DRC markers"
if {![design_is_routed]} {
  error "the design has unrouted nets"
}
report_design_area

write_db $build/11_route.odb

# Time the routed design at the slow corner with extracted parasitics
# The fast corner is timed by sign-off, one corner a session.
# Extraction drops the router's patches from the session, so it follows write_db.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/11_route.spef
read_spef $build/11_route.spef
report_spine detailed_route
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
set reports $build/11_route_timing.rpt
report_checks -path_delay max -group_path_count 5 -format end > $reports
report_checks -path_delay min -group_path_count 5 -format end >> $reports
report_checks -path_delay max -group_path_count 5 >> $reports
report_checks -path_delay min -group_path_count 5 >> $reports
if {$markers} {
  error "$markers DRC markers after detailed routing"
}
