# Port buffers of isc_pair

source flow/pair/load.tcl
open_pair_stage $pair_build/4_pdn.odb
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Buffer every port but the clock
# buffer_ports skips ports under case analysis, so those get theirs by insert_buffer, a stronger one where the
# port feeds both units.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
foreach port [$block getBTerms] {
  set name [$port getName]
  if {[$port getSigType] ne "SIGNAL" || $name eq "core_clk"} continue
  set buffered 0
  foreach iterm [[$port getNet] getITerms] {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      set buffered 1
    }
  }
  if {!$buffered} {
    regsub -all {[][]} $name _ stem
    set cell [expr {[llength [[$port getNet] getITerms]] > 1 ? $shared_port_buffer : $port_buffer}]
    insert_buffer -net $name -buffer_cell $cell -buffer_name ${stem}_buffer -net_name ${stem}_buffered
  }
}

# Place each port buffer between its pin and the unit
# Input buffers sit 1.5 um from the unit's edge, output buffers 1.5 um from the die's, on the pin's line.
set die [$block getDieArea]
set gap [expr {round(1.5 * $micron)}]
set west_edge [[[$block findInst u_unit0] getBBox] xMin]
set east_edge [[[$block findInst u_unit1] getBBox] xMax]
set north_edge [[[$block findInst u_unit0] getBBox] yMax]
set placed 0
foreach port [$block getBTerms] {
  if {[$port getSigType] ne "SIGNAL" || [$port getName] eq "core_clk"} continue
  set buffer ""
  foreach iterm [[$port getNet] getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq ""} {
    error "port [$port getName] has no buffer"
  }
  set box [lindex [$port getBPins] 0]
  set box [lindex [$box getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set input [expr {[$port getIoType] eq "INPUT"}]
  if {[$box xMin] == 0} {
    set x [expr {$input ? $west_edge - $gap - 400 : $gap}]
  } elseif {[$box xMax] == [$die xMax]} {
    set x [expr {$input ? $east_edge + $gap : [$die xMax] - $gap - 400}]
  } else {
    set y [expr {$input ? $north_edge + $gap : [$die yMax] - $gap - 400}]
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr placed
}
puts "PLACE $placed port buffers"

# Place the tie cell by the west unit's row-end pin
foreach inst [$block getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]]} {
    set pin [[$block findInst u_unit0] findITerm east_end]
    set box [$pin getBBox]
    $inst setLocation [$box xMin] [expr {$north_edge + $gap}]
    $inst setPlacementStatus PLACED
  }
}

# Legalize into the margin's rows
detailed_placement
check_placement -verbose
connect_supplies
check_supplies
check_constraints

# Report timing with placement parasitics
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min

write_db $pair_build/5_place.odb
