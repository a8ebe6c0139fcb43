# Placement of isc_unit

source flow/load.tcl
open_stage $build/4_pdn.odb
check_constraints
check_macros
check_supplies

# Place globally, driven by timing and congestion
global_placement -timing_driven -routability_driven -density $place_density

# Legalize
detailed_placement
check_placement -verbose
check_macros

# Report timing with placement parasitics
estimate_parasitics -placement
report_design_area
report_tns
report_wns
report_checks -path_delay max -group_path_count 5 -format end

write_db $build/5_place.odb
