# Hand-off views of isc_unit

# One view a session: a corner (SS, TT, FF) gives its Liberty and SPEF, a mode (func, shift) its SDC.
# With several corners loaded, every timing model would get the slow corner's clock-to-output.
source flow/load.tcl
set view $::env(VIEW)
set views $build/views
file mkdir $views
set ::clock_tree_built 1
read_db $build/6_final.odb

# Port timing and Liberty edits

# Arrivals at an output (max rise, max fall, min rise, min fall), or none where one is missing
proc output_arrivals {port} {
  set pin [sta::get_port_pin $port]
  set times {}
  foreach key {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall} {
    set time [get_property $pin $key]
    if {![string is double -strict $time] || abs($time) > 1e6} {
      return {}
    }
    lappend times $time
  }
  return $times
}

# Delay tables of a driving cell: the index lists and values of its rise and fall delays, by input slew and load
proc driver_tables {cell files} {
  foreach file $files {
    set channel [open $file rb]
    if {[string match *.gz $file]} {
      zlib push gunzip $channel
    }
    set text [read $channel]
    close $channel
    set start [string first "cell ($cell)" $text]
    if {$start < 0} continue
    set tables {}
    foreach table {cell_rise cell_fall} {
      set pattern [string map [list TABLE $table] {TABLE \(\S+\) \{\s*index_1 \("([^"]*)"\);\s*index_2 \("([^"]*)"\);\s*values \(([^)]*)\)}]
      if {![regexp -start $start $pattern $text -> slews loads values]} {
        error "views: no $table table for $cell in $file"
      }
      set axes {}
      foreach numbers [list $slews $loads [string map {\\ "" \" ""} $values]] {
        lappend axes [lmap number [split $numbers ,] {string trim $number}]
      }
      dict set tables $table $axes
    }
    return $tables
  }
  error "views: no Liberty of $cell among the corner's files"
}

# Segment of an axis around a value and the fraction along it, the end segments extended as the timer does
proc axis_position {axis value} {
  set i 0
  while {$i < [llength $axis] - 2 && $value > [lindex $axis $i+1]} {
    incr i
  }
  lassign [lrange $axis $i $i+1] low high
  return [list $i [expr {($value - $low) / ($high - $low)}]]
}

# Delay of a driving cell into a lumped load, less its delay into none, from an ideal input edge
# This is the delay that OpenSTA puts on an input port for set_driving_cell.
proc driver_delay {tables table load} {
  lassign [dict get $tables $table] slews loads values
  lassign [axis_position $slews 0.0] row slew_fraction
  set delays {}
  foreach cap [list $load 0.0] {
    lassign [axis_position $loads $cap] column load_fraction
    set corners {}
    foreach r [list $row [expr {$row + 1}]] {
      set low [lindex $values [expr {$r * [llength $loads] + $column}]]
      set high [lindex $values [expr {$r * [llength $loads] + $column + 1}]]
      lappend corners [expr {$low + $load_fraction * ($high - $low)}]
    }
    lassign $corners near far
    lappend delays [expr {$near + $slew_fraction * ($far - $near)}]
  }
  return [expr {[lindex $delays 0] - [lindex $delays 1]}]
}

# Hand every pin group of a Liberty text to a command, with the pin's name, its header and its timing groups
proc rewrite_pins {text command} {
  set result {}
  set pin ""
  foreach line [split $text \n] {
    if {$pin eq ""} {
      if {[regexp {^    pin\("(.+)"\) \{$} $line -> pin]} {
        set header [list $line]
        set groups {}
        set group ""
      } else {
        lappend result $line
      }
    } elseif {$group ne ""} {
      append group \n $line
      if {$line eq "      \}"} {
        lappend groups $group
        set group ""
      }
    } elseif {$line eq "      timing() \{"} {
      set group $line
    } elseif {$line eq "    \}"} {
      lappend result [{*}$command $pin [join $header \n] $groups] $line
      set pin ""
    } else {
      lappend header $line
    }
  }
  return [join $result \n]
}

# Add an offset to the values of one table or constraint of a timing group
proc shift_values {group table offset} {
  set pattern [string map [list TABLE $table] {TABLE\([^)]*\) \{[^\}]*values\("([^"]*)"\)}]
  if {![regexp -indices $pattern $group -> place]} {
    error "views: no $table in\n$group"
  }
  set values [lmap value [split [string range $group {*}$place] ,] {
    format %.5f [expr {[string trim $value] + $offset}]
  }]
  return [string replace $group {*}$place [join $values ,]]
}

# Value of a load table of a timing group at one load, interpolated as the timer does
proc table_value {group table load} {
  set pattern [string map [list TABLE $table] {TABLE\([^)]*\) \{\s*index_1\("([^"]*)"\);\s*values\("([^"]*)"\)}]
  if {![regexp $pattern $group -> index values]} {
    error "views: no $table table in\n$group"
  }
  set loads [lmap value [split $index ,] {string trim $value}]
  set delays [lmap value [split $values ,] {string trim $value}]
  lassign [axis_position $loads $load] i fraction
  lassign [lrange $delays $i $i+1] low high
  return [expr {$low + $fraction * ($high - $low)}]
}

# Shift a clock-to-output arc so that it gives the rise and fall arrivals at the load
proc anchor_arc {group load rise fall} {
  set group [shift_values $group cell_rise [expr {$rise - [table_value $group cell_rise $load]}]]
  return [shift_values $group cell_fall [expr {$fall - [table_value $group cell_fall $load]}]]
}

# Setup and hold slack of every data input's worst path, in ps, or none where a check is missing
proc input_slacks {} {
  set slacks {}
  foreach port [all_inputs -no_clocks] {
    set figures {}
    foreach min_max {max min} {
      set ends [find_timing_paths -from $port -path_delay $min_max -group_path_count 1 -endpoint_path_count 1]
      if {![llength $ends] || ![[lindex $ends 0] is_check]} {
        lappend figures ""
      } else {
        lappend figures [sta::time_sta_ui [[lindex $ends 0] slack]]
      }
    }
    dict set slacks [get_full_name $port] $figures
  }
  return $slacks
}

# Set the arcs of one port to the measured figures
# Setup and hold lose the input driver's delay. An output gets one clock-to-output arc from the late arrivals and
# one from the early ones, since the kit's capacitance ranges make early paths some 5% faster and the tool writes
# only the late arc. OpenSTA keeps a second arc between the same pins only if their conditions differ, so the early
# arc carries an SDF condition.
proc set_port_arcs {pin header groups} {
  global driver output_arrivals derate_shifts
  set pin_load 0.0
  regexp {capacitance : ([0-9.]+);} $header -> pin_load
  set setup "*timing_type : setup_*"
  set hold "*timing_type : hold_*"
  if {[llength [lsearch -all -glob $groups $setup]] || [llength [lsearch -all -glob $groups $hold]]} {
    set rise [driver_delay $driver cell_rise $pin_load]
    set fall [driver_delay $driver cell_fall $pin_load]
    set setup_derate 0.0
    set hold_derate 0.0
    if {[dict exists $derate_shifts $pin]} {
      lassign [dict get $derate_shifts $pin] setup_derate hold_derate
    }
    set groups [lmap group $groups {
      if {[string match $setup $group]} {
        set group [shift_values $group rise_constraint [expr {$setup_derate - $rise}]]
        shift_values $group fall_constraint [expr {$setup_derate - $fall}]
      } elseif {[string match $hold $group]} {
        set group [shift_values $group rise_constraint [expr {$hold_derate + $rise}]]
        shift_values $group fall_constraint [expr {$hold_derate + $fall}]
      } else {
        set group
      }
    }]
  }
  set edge "*timing_type : rising_edge;*"
  set arcs [lsearch -all -inline -glob $groups $edge]
  if {[dict exists $output_arrivals $pin] && [llength $arcs]} {
    lassign [dict get $output_arrivals $pin] load max_rise max_fall min_rise min_fall
    set load [expr {$load + $pin_load}]
    set late [anchor_arc [lindex $arcs 0] $load $max_rise $max_fall]
    set early [anchor_arc [lindex $arcs 0] $load $min_rise $min_fall]
    set early [string map {"rising_edge;" "rising_edge;\n        sdf_cond : \"early\";"} $early]
    set groups [concat [lsearch -all -inline -not -glob $groups $edge] [list $late $early]]
  }
  return [join [concat [list $header] $groups] \n]
}

set corner $view
regexp {^derates_(.+)$} $view -> corner
if {$corner in {SS TT FF}} {
  # Read the corner's Liberty alone
  foreach vt {LVT RVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  read_liberty $sram_lib
}

if {$corner ne $view} {
  # Measure what the unit's derates add to each input's setup and hold
  # The views' own constraints launch the AXI4-Lite inputs from aclk and bound the resets without clock latency, so
  # the derates would act on other paths there. A top sees every input against the clock pin's edge, as here.
  read_spef $views/isc_unit_$corner.spef
  create_clock -name core_clk -period 937 [get_ports core_clk]
  create_generated_clock -name aclk -source [get_ports core_clk] -edges {1 2 5} \
    [get_pins u_clock_divider.u_aclk_gate/GCLK]
  set_propagated_clock [all_clocks]
  set_case_analysis 0 [get_ports {scan_mode scan_en}]
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs -no_clocks]
  set_input_delay 0 -clock core_clk [all_inputs -no_clocks]
  set underated [input_slacks]
  set source [open constraints/isc_unit.func.sdc]
  set derates [regexp -all -inline -line {^set_timing_derate .*$} [read $source]]
  close $source
  if {![llength $derates]} {
    error "views: no set_timing_derate in constraints/isc_unit.func.sdc"
  }
  foreach command $derates {
    eval [string map {required_lib_cells get_lib_cells} $command]
  }
  set derated [input_slacks]
  set out [open $build/views_derates_$corner.txt w]
  dict for {port figures} $underated {
    set shifts {}
    foreach before $figures after [dict get $derated $port] {
      lappend shifts [expr {$before eq "" || $after eq "" ? 0.0 : $before - $after}]
    }
    puts $out [list $port {*}$shifts]
  }
  close $out
  puts "VIEWS wrote the derates' share of [dict size $underated] inputs at $corner"
} elseif {$view in {SS TT FF}} {
  # Constrain without input drivers
  # write_timing_model counts the driving cell of the clock port into every arc, so the copy leaves it out. The data
  # inputs get their driver back further down.
  set source [open constraints/isc_unit.func.sdc]
  set constraints [read $source]
  close $source
  if {![regexp -line {^set_driving_cell -lib_cell (\S+)} $constraints -> input_driver]} {
    error "views: no set_driving_cell in constraints/isc_unit.func.sdc"
  }
  regsub -all -line {^set_driving_cell .*$} $constraints {} constraints
  set undriven $build/views_undriven.sdc
  set copy [open $undriven w]
  puts $copy $constraints
  close $copy
  read_sdc $undriven
  set_propagated_clock [all_clocks]

  # Time the arcs alone
  # write_timing_model leaves derates out, and the arrivals measured below for its arcs must do the same. The hold
  # cut on the resets would drop their hold arcs, which a top cuts on its own.
  unset_timing_derate
  unset_path_exceptions -hold -from [get_ports {core_rst_n aresetn}]

  # Extract the routed parasitics
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $views/isc_unit_$view.spef
  read_spef $views/isc_unit_$view.spef
  report_worst_slack -max
  report_worst_slack -min

  # Note the registers' mean clock arrival beside the model
  # The unit's port budgets count from that arrival. A top that times the unit from its model finds none of the
  # unit's registers, so it reads the figures from here (ps after the clock pin): the midpoint, and the mean early
  # and late arrivals. The kit's early and late tables lie some 10 ps apart at the registers, so a top that derates
  # the midpoint alone puts the late reference too early and the early one too late.
  lassign [::clock_arrival::measure core_clk] name pins means
  if {[dict size $means] != 1} {
    error "views: no mean arrival of core_clk at the registers"
  }
  set early 0.0
  set late 0.0
  foreach pin [dict keys $pins] {
    set early [expr {$early + [get_property $pin arrival_min_rise]}]
    set late [expr {$late + [get_property $pin arrival_max_rise]}]
  }
  set count [dict size $pins]
  set note [open $views/isc_unit_$view.clock w]
  puts $note [format "core_clk %.2f" [expr {[lindex [dict values $means] 0] * 1e12}]]
  puts $note [format "core_clk early %.2f" [expr {$early / $count}]]
  puts $note [format "core_clk late %.2f" [expr {$late / $count}]]
  close $note

  # Measure the clock-to-output of every output at its SDC load
  # write_timing_model adds the output driver's delay into the load to an arrival that already holds it, and keeps
  # one arc where both clocks launch an output, so its tables are moved onto these arrivals below.
  set output_arrivals {}
  foreach port [all_outputs] {
    set times [output_arrivals $port]
    if {[llength $times]} {
      set load [sta::capacitance_sta_ui [sta::port_ext_pin_cap $port max]]
      dict set output_arrivals [get_full_name $port] [list $load {*}$times]
    }
  }
  puts "VIEWS measured [dict size $output_arrivals] outputs"

  # Drive the data inputs
  # The driver sets the slew at each pin, but write_timing_model also counts its delay into the setup and hold arcs,
  # where a top adds the delay of its own driver, so that delay is taken out of the arcs below.
  set_driving_cell -lib_cell $input_driver [all_inputs -no_clocks]
  set driver [driver_tables $input_driver [lmap lib [get_libs *] {get_property $lib filename}]]

  # Put the unit's own derates into the input constraints
  # write_timing_model leaves derates out, and a top that times the unit from its model derates only its own
  # cells and wires, up to the unit's pins. Each input's setup and hold arcs therefore grow by what the unit's
  # derates add to its worst path, measured in a session of its own. Clock-to-output arcs stay underated, since a
  # top's derates act on them as cell delays.
  set ::env(VIEW) derates_$view
  exec openroad -no_init -no_splash -exit flow/views.tcl >@ stdout 2>@ stderr
  set ::env(VIEW) $view
  set source [open $build/views_derates_$view.txt]
  set derate_shifts {}
  set worst_shift {0.0 0.0}
  foreach line [split [string trim [read $source]] \n] {
    lassign $line port setup_shift hold_shift
    dict set derate_shifts $port [list $setup_shift $hold_shift]
    set worst_shift [list [expr {max($setup_shift, [lindex $worst_shift 0])}] \
      [expr {max($hold_shift, [lindex $worst_shift 1])}]]
  }
  close $source
  puts [format "VIEWS derates add up to %.2f ps of setup and %.2f ps of hold to the input arcs" {*}$worst_shift]

  # Write the timing model with core_clk alone on the clock pin
  set core_model $build/views_core_$view.lib
  write_timing_model -library_name isc_unit_$view -cell_name isc_unit $core_model

  # Write it again with aclk on the clock pin as well
  # write_timing_model drops the arcs of a clock that is defined on no port, such as aclk on the divider. Stopped at
  # the pin, aclk still reaches its registers only through the divider, so their arcs count from the core_clk rising
  # edge on which aclk rises.
  set divider [get_property [get_clocks aclk] sources]
  create_generated_clock -name aclk -source [get_ports core_clk] -master_clock core_clk -edges {1 2 5} -add \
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
  set model_text [string replace $aclk_text {*}$place $clock_pin]

  # Set the port arcs to the measured figures
  set model [open $views/isc_unit_$view.lib w]
  puts -nonewline $model [rewrite_pins $model_text set_port_arcs]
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
