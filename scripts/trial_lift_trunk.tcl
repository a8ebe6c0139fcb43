# Trunk-net route trials t17 and t19
#
# Run from the project's root on a build whose build/isc_unit/10_groute.odb is the global-routed database:
#   LIFT=0 openroad -no_init -no_splash -exit scripts/trial_lift_trunk.tcl   trunk nets alone, router's guides (t17)
#   LIFT=2 FULL=1 ...                                                        every net, trunk lifted (t19)
# LIFT=2 lifts every clock net above the leaves with the flow's lift_clock_trunks and gives the lifted nets
# double spacing on M6 and M7. The first form of the lift (t17's LIFT=1, on the spine, branch, tap and SRAM
# tap nets alone) is in this script's history.

source flow/load.tcl
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set ::clock_tree_built 1
open_stage build/isc_unit/10_groute.odb func 1 SS
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set lift [expr {[info exists ::env(LIFT)] ? $::env(LIFT) : 0}]
if {$lift ni {0 2}} {
  error "LIFT is 0 or 2"
}
set full [expr {[info exists ::env(FULL)] && $::env(FULL)}]
set name [expr {$full ? "t19_full$lift" : "t17_trunk$lift"}]
set keep {}
if {$lift == 2} {
  set keep [clock_trunk_nets]
} else {
  foreach inst [$block getInsts] {
    if {[regexp {^clock_(spine|branch|gate_branch|tap|sram)_} [$inst getName]]} {
      lappend keep [[$inst findITerm Y] getNet]
    }
  }
}
if {$lift == 2} {
  set raised [lift_clock_trunks $keep]
}
set dropped 0
foreach net [$block getNets] {
  if {!$full && $net ni $keep && [$net getSigType] ni {POWER GROUND}} {
    $net clearGuides
    incr dropped
  }
  if {[$net getNonDefaultRule] ne "NULL"} { $net setNonDefaultRule NULL }
}
if {$lift == 2} {
  create_ndr -name trunk_space -spacing {M6:M7 *2}
  set rule [$block findNonDefaultRule trunk_space]
  foreach net $raised { $net setNonDefaultRule $rule }
}
puts "TRIAL guides of $dropped nets dropped, [llength $keep] trunk nets kept"
detailed_route -output_drc build/isc_unit/reports/${name}_drc.rpt -drc_report_iter_step 5 \
  -droute_end_iter [expr {$full ? 20 : 10}] -verbose 1

# Count the router's markers and check for opens
set report [open build/isc_unit/reports/${name}_drc.rpt]
set markers [llength [lsearch -all [split [read $report] \n] "*violation type:*"]]
close $report
puts "TRIAL $markers DRC markers after the route"
puts "TRIAL routed [design_is_routed -verbose]"
write_db build/isc_unit/$name.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef build/isc_unit/$name.spef
read_spef build/isc_unit/$name.spef
report_spine trunk_route
foreach net [expr {$lift == 2 ? $raised : $keep}] {
  catch {report_wire_length -net [$net getName] -detailed_route -verbose}
}
if {$full} {
  report_wns
  report_tns
  report_worst_slack -max
  report_worst_slack -min
}
