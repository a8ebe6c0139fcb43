# Liberty views of isc_unit against the routed macro

source flow/settings.tcl

set check_name liberty
set corners {SS TT FF}
set tolerance_ps 10.0
set session_seconds 1800
set cell isc_unit
set clock_port core_clk
set clock_period 937

set database build/isc_unit/6_final.odb
if {[info exists ::env(CHECK_DATABASE)]} {
  set database $::env(CHECK_DATABASE)
}
set views build/isc_unit/views
if {[info exists ::env(CHECK_VIEWS)]} {
  set views $::env(CHECK_VIEWS)
}
set work build/checks/liberty

proc view_file {corner} {
  global views cell
  return $views/${cell}_$corner.lib
}

# Take a corner's SPEF from CHECK_SPEF_<corner>, then CHECK_SPEF, then the hand-off views
proc spef_file {corner} {
  global views cell
  foreach key [list CHECK_SPEF_$corner CHECK_SPEF] {
    if {[info exists ::env($key)]} {
      return $::env($key)
    }
  }
  return $views/${cell}_$corner.spef
}

# Standard cells of a corner, for the input drivers and the flat netlist
proc corner_libs {corner} {
  global libs
  set found {}
  foreach lib $libs(SS) {
    lappend found [string map [list _SS_ _${corner}_] $lib]
  }
  return $found
}

# Run one session and collect the figures that it prints
proc run_session {program kind corner} {
  global session_seconds
  set ::env(CHECK_LIBERTY_SESSION) "$kind $corner"
  set session [open "|timeout $session_seconds $program -no_init -no_splash -exit [info script] 2>@1" r]
  set figures {}
  set problems {}
  while {[gets $session line] >= 0} {
    if {[regexp {^LIBERTY FIGURE (\S+) (\S+) (\S+)$} $line -> port kind value]} {
      dict set figures "$port $kind" $value
    } elseif {[regexp {^LIBERTY MISS (.*)$} $line -> reason]} {
      lappend problems $reason
    } elseif {[regexp {^LIBERTY (.*)$} $line -> text]} {
      puts "  $text"
    } elseif {[regexp {^\[ERROR|^Error} $line]} {
      puts "  $line"
      lappend problems $line
    }
  }
  if {[catch {close $session} message]} {
    lappend problems "the $kind session stopped ([lindex [split $message \n] end])"
  }
  unset ::env(CHECK_LIBERTY_SESSION)
  return [list $figures $problems]
}

if {![info exists ::env(CHECK_LIBERTY_SESSION)]} {

  # Compare each corner's view with the routed macro at that corner
  set misses {}
  set summary {}
  foreach corner $corners {
    set view [view_file $corner]
    if {![file exists $view]} {
      lappend misses "$corner: no Liberty view $view"
      puts "liberty: $corner: no Liberty view $view"
      continue
    }
    if {![file exists $database]} {
      lappend misses "$corner: no database $database"
      puts "liberty: $corner: no database $database"
      continue
    }
    puts "liberty: $corner: reading $view"
    lassign [run_session sta model $corner] model problems
    foreach problem $problems {
      lappend misses "$corner model: $problem"
    }
    puts "liberty: $corner: timing $database with [spef_file $corner]"
    lassign [run_session openroad flat $corner] flat problems
    foreach problem $problems {
      lappend misses "$corner flat: $problem"
    }
    if {![dict size $model] || ![dict size $flat]} {
      lappend misses "$corner: no figures to compare"
      continue
    }

    # Compare figure by figure
    set worst {}
    set count 0
    foreach key [lsort -unique [concat [dict keys $model] [dict keys $flat]]] {
      lassign $key port kind
      if {![dict exists $model $key]} {
        lappend misses "$corner: $port $kind is [dict get $flat $key] ps in the routed macro and absent from the view"
        continue
      }
      if {![dict exists $flat $key]} {
        lappend misses "$corner: $port $kind is [dict get $model $key] ps in the view and absent from the routed macro"
        continue
      }
      incr count
      set stated [dict get $model $key]
      set measured [dict get $flat $key]
      set difference [expr {$stated - $measured}]
      if {![dict exists $worst $kind] || abs($difference) > abs([lindex [dict get $worst $kind] 0])} {
        dict set worst $kind [list $difference $port $stated $measured]
      }
      if {abs($difference) > $tolerance_ps} {
        lappend misses [format "%s: %s %s is %.1f ps in the view and %.1f ps routed" $corner $port $kind $stated $measured]
      }
    }
    puts "liberty: $corner: $count figures compared"
    dict for {kind entry} $worst {
      lassign $entry difference port stated measured
      puts [format "liberty: %-3s %-12s worst %s: view %.1f ps, routed %.1f ps, difference %+.1f ps" $corner $kind \
        $port $stated $measured $difference]
    }
  }

  # Verdict
  foreach miss [lrange $misses 0 39] {
    puts "liberty: miss $miss"
  }
  if {[llength $misses] > 40} {
    puts "liberty: [expr {[llength $misses] - 40}] more misses"
  }
  if {[llength $misses]} {
    puts "CHECK $check_name FAIL: [llength $misses] misses, first [lindex $misses 0]"
    exit 1
  }
  puts "CHECK $check_name PASS"
  exit 0
}

# Time the view (model) or the routed macro (flat) at one corner
lassign $::env(CHECK_LIBERTY_SESSION) kind corner
# Quiet the kit's known Liberty warnings where the tool can
if {[info commands set_thread_count] ne ""} {
  set_thread_count 2
  foreach id {1111 1140 1212} {
    suppress_message STA $id
  }
}

proc miss {reason} {
  puts "LIBERTY MISS $reason"
}

foreach lib [corner_libs $corner] {
  if {![file exists $lib]} {
    miss "no Liberty $lib"
    exit 1
  }
  read_liberty $lib
}

if {$kind eq "model"} {

  # Place the view's cell alone under a top of the same ports
  set view [view_file $corner]
  read_liberty $view
  set model [get_lib_cells -quiet */$cell]
  if {[llength $model] != 1} {
    miss "$view holds no cell $cell"
    exit 1
  }
  set names {}
  set declarations {}
  set connections {}
  set bits {}
  foreach pin [get_lib_pins -of_objects $model] {
    set name [get_name $pin]
    if {[regexp {^(.+)\[([0-9]+)\]$} $name -> bus index]} {
      dict lappend bits $bus $index
    }
  }
  foreach pin [get_lib_pins -of_objects $model] {
    set name [get_name $pin]
    if {[regexp {\[} $name]} continue
    set direction [get_property $pin direction]
    if {$direction ni {input output}} {
      miss "pin $name of $cell is $direction"
      continue
    }
    set range ""
    if {[dict exists $bits $name]} {
      set indices [dict get $bits $name]
      set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
    }
    lappend names $name
    lappend declarations "  $direction $range$name;"
    lappend connections "    .$name\($name\)"
  }
  file mkdir $work
  set wrapper $work/${cell}_model_$corner.v
  set output [open $wrapper w]
  puts $output "module ${cell}_model ([join $names {, }]);"
  puts $output [join $declarations \n]
  puts $output "  $cell u_model (\n[join $connections ",\n"]\n  );"
  puts $output "endmodule"
  close $output
  read_verilog $wrapper
  link_design ${cell}_model
  puts "LIBERTY $corner view: [llength [get_lib_pins -of_objects $model]] pins of $cell"
} else {

  # Read the routed macro with its extracted parasitics
  read_db $database
  read_liberty $sram_lib
  set spef [spef_file $corner]
  if {[file exists $spef]} {
    read_spef $spef
  } else {
    miss "no SPEF $spef, parasitics estimated from placement"
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
  puts "LIBERTY $corner routed: [llength [get_cells *]] instances"
}

# Constrain both sessions alike
# Every data pin is timed against the clock pin's edge with the functional drivers and loads, and without
# uncertainty; derates are set below for the inputs of the routed macro only. Clocks are propagated in the
# view too, so that its clock tree path counts as latency.
create_clock -name $clock_port -period $clock_period [get_ports $clock_port]
if {$kind eq "flat"} {
  create_generated_clock -name aclk -source [get_ports $clock_port] -edges {1 2 5} \
    [get_pins u_clock_divider.u_aclk_gate/GCLK]
}
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports {scan_mode scan_en}]
set data_inputs [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R $data_inputs
set_load 4 [get_ports -filter "direction == output" {bcast_* rsum_* link_*}]
set_load 10 [get_ports -filter "direction == output" {nz_* axi_* scan_*}]
set_input_delay 0 -clock $clock_port $data_inputs
set_output_delay 0 -clock $clock_port [all_outputs]

# Figures of a path end, in ps from the clock pin's edge
# Every port is timed against core_clk with zero delay and no uncertainty, and each setup relation spans one
# core_clk period (to an aclk edge too), so the slack gives the figure.
proc slack {end} {
  return [sta::time_sta_ui [$end slack]]
}

proc worst_end {direction port min_max} {
  set ends [find_timing_paths $direction $port -path_delay $min_max -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    return ""
  }
  return [lindex $ends 0]
}

# Setup and hold of every input, clock-to-output of every output
# In the routed macro, setup and hold are read under the unit's own derates from its functional constraints,
# since a top derates only its own cells and wires up to the unit's pins; clock-to-output is read without them,
# since a top derates those arcs as cell delays.
if {$kind eq "flat"} {
  set source [open constraints/isc_unit.func.sdc]
  set derates [regexp -all -inline -line {^set_timing_derate .*$} [read $source]]
  close $source
  if {![llength $derates]} {
    miss "no set_timing_derate in constraints/isc_unit.func.sdc"
    exit 1
  }
  foreach command $derates {
    eval [string map {required_lib_cells get_lib_cells} $command]
  }
}
foreach port [get_ports $data_inputs] {
  set name [get_full_name $port]
  set end [worst_end -from $port max]
  if {$end ne "" && [$end is_check]} {
    puts [format "LIBERTY FIGURE %s setup %.2f" $name [expr {$clock_period - [slack $end]}]]
  }
  set end [worst_end -from $port min]
  if {$end ne "" && [$end is_check]} {
    puts [format "LIBERTY FIGURE %s hold %.2f" $name [expr {-[slack $end]}]]
  }
}
if {$kind eq "flat"} {
  unset_timing_derate
}
foreach port [all_outputs] {
  set name [get_full_name $port]
  set end [worst_end -to $port max]
  if {$end ne ""} {
    puts [format "LIBERTY FIGURE %s clock_to_output_max %.2f" $name [expr {$clock_period - [slack $end]}]]
  }
  set end [worst_end -to $port min]
  if {$end ne ""} {
    puts [format "LIBERTY FIGURE %s clock_to_output_min %.2f" $name [slack $end]]
  }
}
puts "LIBERTY $corner $kind: [llength $data_inputs] inputs and [llength [all_outputs]] outputs measured"
