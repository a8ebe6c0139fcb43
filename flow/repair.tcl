# Placement-stage timing repair of isc_unit

source flow/load.tcl
open_stage $build/6_scan.odb func 1
set block [ord::get_db_block]
set db [ord::get_db]

# Buffer every switching port that meets logic directly
# Synthesis leaves the resets, a scan input and a scan output wired straight to their flops. Ports held
# by a tie cell don't switch and keep it.
set port_buffer [$db findMaster BUFx4_ASAP7_75t_R]
set buffered 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getName] eq "core_clk" || [$net getSigType] in {POWER GROUND}} continue
  set iterms [$net getITerms]
  set masters [lmap iterm $iterms {[[$iterm getInst] getMaster] getName}]
  if {[llength $iterms] == 1 && [string match BUF* [lindex $masters 0]]} continue
  if {[lsearch -glob $masters TIE*] >= 0} continue
  set name port_buffer_[regsub -all {[^A-Za-z0-9]} [$bterm getName] _]
  set buffer [odb::dbInst_create $block $port_buffer $name]
  set inner [odb::dbNet_create $block ${name}_net]
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    $bterm disconnect
    $bterm connect $inner
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$port_buffer getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$port_buffer getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "REPAIR port [$bterm getName] buffered by $name"
  incr buffered
}
puts "REPAIR $buffered ports buffered"
estimate_parasitics -placement

# Repair slew, capacitance and fanout
# Free scan_en meanwhile, because the resizer leaves a net under case analysis unbuffered, and this one reaches
# every flop.
# A fanout limit makes its buffers a tree rather than a long chain of slew repeaters.
unset_case_analysis [get_ports scan_en]
set_max_fanout $max_fanout [current_design]
repair_design
set_case_analysis 0 [get_ports scan_en]

# Repair setup at the slow corner
# Aim 40 ps above zero, because global-route parasitics read about 45 ps worse than the placement estimate here.
repair_timing -setup -setup_margin 40 -repair_tns 100

# Legalize the new and resized cells
detailed_placement
check_placement -verbose
check_macros
connect_supplies
check_supplies
check_constraints

# Report timing, area and the SLVT share
estimate_parasitics -placement
set reports $build/7_repair_timing.rpt
report_design_area
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -corner SS -group_path_count 20 -format end > $reports
report_checks -path_delay max -corner SS -group_path_count 5 -fields {slew cap fanout} >> $reports
report_checks -path_delay min -corner FF -group_path_count 5 >> $reports
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
puts [format "REPAIR cells %d, SLVT %d (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]

write_db $build/7_repair.odb
