# Fill and final database of isc_unit

source flow/load.tcl
set ::clock_tree_built 1
open_stage $build/12_eco.odb func 1 SS
set block [ord::get_db_block]

# Fill every gap in the rows
# Each threshold flavor has its own implant layer, so every gap takes the filler of its neighbors' flavor.
set fillers {}
foreach vt {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement -verbose

# Count the taps, which must survive to the layout
set taps 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_cell} {
    incr taps
  }
}
if {!$taps} {
  error "no tap cells left"
}
puts "FINAL $taps taps"

# Rename each net that shares its name with an instance
# The clock tree's delay buffers were made with nets of their own names, which a Verilog netlist
# cannot hold.
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
    incr renamed
  }
}
puts "FINAL $renamed nets renamed"

# Give each port's net the port's name
# The repair stage put the buffer of an output port in front of the port and moved the port to a new net,
# so the net that keeps the port's name drives the buffer. Written to Verilog, that net would be the port
# and the buffer would drive its own input.
set renamed 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getName] eq $name} continue
  set namesake [$block findNet $name]
  if {$namesake ne "NULL"} {
    $namesake rename port_driver_[regsub -all {[^A-Za-z0-9]} $name _]
  }
  $net rename $name
  incr renamed
}
puts "FINAL $renamed port nets renamed"

# Connect and check the supplies
connect_supplies
check_supplies
check_macros
check_antennas -report_file $build/reports/6_antennas.rpt
if {![design_is_routed]} {
  error "the design has unrouted nets"
}
report_design_area

# Write the database, the DEF and the netlist
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells [concat $fillers $tap_cell] $build/6_final.v
