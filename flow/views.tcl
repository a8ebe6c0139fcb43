# Hand-off views of isc_unit

# One view a session: a corner (SS, TT, FF) gives its Liberty and SPEF, a mode (func, shift) its SDC.
# With several corners loaded, every timing model would get the slow corner's clock-to-output.
source flow/load.tcl
set view $::env(VIEW)
set views $build/views
file mkdir $views
set ::clock_tree_built 1
read_db $build/6_final.odb

if {$view in {SS TT FF}} {
  # Read the corner's Liberty alone
  foreach vt {LVT RVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${view}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${view}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${view}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${view}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${view}_nldm_220123.lib
  }
  read_liberty $sram_lib

  # Constrain without input drivers
  # write_timing_model counts the driving cell of the clock port into every arc, so the copy leaves it out.
  set source [open constraints/isc_unit.func.sdc]
  set constraints [read $source]
  close $source
  regsub -all -line {^set_driving_cell .*$} $constraints {} constraints
  set undriven $build/views_undriven.sdc
  set copy [open $undriven w]
  puts $copy $constraints
  close $copy
  read_sdc $undriven
  set_propagated_clock [all_clocks]

  # Extract the routed parasitics
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $views/isc_unit_$view.spef
  read_spef $views/isc_unit_$view.spef

  # Write the timing model
  report_worst_slack -max
  report_worst_slack -min
  write_timing_model -library_name isc_unit_$view -cell_name isc_unit $views/isc_unit_$view.lib
  puts "VIEWS wrote $views/isc_unit_$view.lib and .spef"
} else {
  # Resolve the mode's constraints against the built tree
  foreach lib $libs(SS) {
    read_liberty $lib
  }
  read_liberty $sram_lib
  read_sdc constraints/isc_unit.$view.sdc
  set_propagated_clock [all_clocks]
  source $platform/setRC.tcl
  estimate_parasitics -placement
  write_sdc -no_timestamp $views/isc_unit.$view.sdc
  puts "VIEWS wrote $views/isc_unit.$view.sdc"

  # Write the abstract and the netlist with the functional mode
  if {$view eq "func"} {
    write_abstract_lef -bloat_occupied_layers $views/isc_unit.lef
    write_verilog -remove_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R TAPCELL_ASAP7_75t_R} $views/isc_unit.v
    puts "VIEWS wrote $views/isc_unit.lef and isc_unit.v"
  }
}
