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

  # Write the timing model with core_clk alone on the clock pin
  report_worst_slack -max
  report_worst_slack -min
  set core_model $build/views_core_$view.lib
  write_timing_model -library_name isc_unit_$view -cell_name isc_unit $core_model

  # Write it again with aclk on the clock pin as well
  # write_timing_model drops the arcs of a clock that is defined on no port, such as aclk on the divider. Stopped at
  # the pin, aclk still reaches its registers only through the divider, so their arcs count from the core_clk rising
  # edge on which aclk rises.
  set divider [get_property [get_clocks aclk] sources]
  create_generated_clock -name aclk -source [get_ports core_clk] -master_clock core_clk -divide_by 2 -add \
    [concat [get_ports core_clk] $divider]
  set_sense -type clock -stop_propagation -clocks [get_clocks aclk] [get_ports core_clk]
  set_propagated_clock [all_clocks]
  set aclk_model $build/views_aclk_$view.lib
  write_timing_model -library_name isc_unit_$view -cell_name isc_unit $aclk_model

  # Take the clock pin from the first model
  # A pin with two clocks gets no clock tree path, and the pair reads the unit's insertion delay from it.
  set clock_pin_group {\n    pin\("core_clk"\) \{\n.*?\n    \}\n}
  set source [open $core_model]
  set core_text [read $source]
  close $source
  set source [open $aclk_model]
  set aclk_text [read $source]
  close $source
  if {![regexp $clock_pin_group $core_text clock_pin] || ![regexp -indices $clock_pin_group $aclk_text place]} {
    error "views: no core_clk pin in $core_model or $aclk_model"
  }
  set model [open $views/isc_unit_$view.lib w]
  puts -nonewline $model [string replace $aclk_text {*}$place $clock_pin]
  close $model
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
    set physical TAPCELL_ASAP7_75t_R
    foreach vt {R L SL} {
      lappend physical FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
    }
    write_verilog -remove_cells $physical $views/isc_unit.v
    puts "VIEWS wrote $views/isc_unit.lef and isc_unit.v"
  }
}
