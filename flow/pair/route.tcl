# Routing of isc_pair

source flow/pair/load.tcl
open_pair_stage $pair_build/5_hold.odb SS
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc constraints/isc_pair.func.sdc

# Route signals on M2 to M7, in the margin only
set_global_routing_layer_adjustment $pair_signal_layers 0.3
global_route -congestion_report_file $pair_build/congestion.rpt -verbose
detailed_route -output_drc $pair_build/route_drc.rpt \
  -droute_end_iter 30 -verbose 1

# Join each abutted chain net with a wire across the shared edge
# The touching pins connect the units already. A 0.12 um wire inside both pins gives the net its parasitics.
set block [ord::get_db_block]
set reach [expr {round(0.06 * [$block getDbUnitsPerMicron])}]
set joined 0
foreach net [$block getNets] {
  set iterms [$net getITerms]
  if {[llength $iterms] != 2 || [llength [$net getBTerms]]} continue
  if {![[[[lindex $iterms 0] getInst] getMaster] isBlock] || ![[[[lindex $iterms 1] getInst] getMaster] isBlock]} continue
  set first [[lindex $iterms 0] getBBox]
  set second [[lindex $iterms 1] getBBox]
  set edge [expr {max([$first xMin], [$second xMin])}]
  set y [expr {([$first yMin] + [$first yMax]) / 2}]
  set geometry [lindex [[lindex [[[lindex $iterms 0] getMTerm] getMPins] 0] getGeometry] 0]
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  $encoder newPath [$geometry getTechLayer] ROUTED
  $encoder addPoint [expr {$edge - $reach}] $y
  $encoder addPoint [expr {$edge + $reach}] $y
  $encoder end
  incr joined
}
puts "ROUTE $joined abutted nets joined across the shared edge"

write_db $pair_build/5_route.odb
