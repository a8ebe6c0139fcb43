# Placement-stage timing repair of isc_unit

source flow/load.tcl
open_stage $build/6_scan.odb func 1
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
