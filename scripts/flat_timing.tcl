# Flat timing of isc_pair

# Inputs, each overridable from the environment
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set unit_netlist [setting UNIT_NETLIST build/isc_unit/6_final.v]
set unit_spef_pattern [setting UNIT_SPEF build/isc_unit/views/isc_unit_CORNER.spef]
set unit_lib_pattern [setting UNIT_LIB build/isc_unit/views/isc_unit_CORNER.lib]
set pair_netlist [setting PAIR_NETLIST build/isc_pair/6_final.v]
set pair_spef [setting PAIR_SPEF build/isc_pair/6_final.spef]
set report_dir [setting FLAT_REPORTS build/isc_pair/flat]
set corners {SS FF}
set groups {link port}

# Collect the kit's Liberty of one corner
proc kit_libraries {corner} {
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set libs {}
  foreach vt {LVT RVT SLVT} {
    foreach pattern [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz SEQ_${vt}_${corner}_nldm_220123.lib] {
      lappend libs $lib_dir/asap7sc7p5t_$pattern
    }
  }
  lappend libs $lib_dir/fakeram_256x128.lib
  return $libs
}

# Fail on an input that is missing
proc require_file {path} {
  if {![file readable $path]} {
    error "missing input $path"
  }
}

# Count the drivers without parasitics
proc unannotated_drivers {} {
  sta::redirect_string_begin
  report_parasitic_annotation
  set report [sta::redirect_string_end]
  if {![regexp {Found ([0-9]+) unannotated drivers} $report -> count]} {
    error "unreadable parasitic annotation report"
  }
  return $count
}

# Print the worst slack through each crossing net and each chain port, for one view and corner
# The crossing nets join u_unit0 and u_unit1 by abutment. A path is labelled where it crosses, so the flat netlist
# and the units' models name it alike.
proc report_boundary {view corner} {
  set crossing {bcast_valid bcast_data[*] bcast_credit rsum_valid rsum_data[*] rsum_credit link_west_to_east link_east_to_west}
  set chain_ports [get_ports {bcast_* rsum_* link_*}]
  foreach check {max min} {
    set worst {}
    set searches [list \
      link [list -through [get_pins -of_objects [get_nets $crossing]] -unique_paths_to_endpoint] \
      port [list -from [get_ports -quiet $chain_ports -filter "direction == input"]] \
      port [list -to [get_ports -quiet $chain_ports -filter "direction == output"]]]

    # Label each path end before the next search, which frees them
    foreach {group filter} $searches {
      foreach end [find_timing_paths {*}$filter -path_delay $check -group_path_count 5000 -endpoint_path_count 1] {
        set label [crossing_label $view $group $end]
        if {$label eq ""} continue
        set slack [sta::time_sta_ui [$end slack]]
        if {![dict exists $worst $group $label] || $slack < [dict get $worst $group $label]} {
          dict set worst $group $label $slack
        }
      }
    }
    foreach group {link port} {
      if {![dict exists $worst $group]} {
        error "no $group path found for $check at $corner"
      }
      dict for {label slack} [dict get $worst $group] {
        puts [format "SLACK %s %s %s %s %s %.2f" $view $corner $group $check $label $slack]
      }
    }
  }
}

# Name the unit pin or the port where a path crosses an edge
# A path's pins run from its end back to its start. A path between the units is labelled by the receiving unit's
# port: the macro pin in the models, and in the flat netlist the net of the first cell inside, which carries the
# port's name.
proc crossing_label {view group end} {
  set pins [[$end path] pins]
  if {$group eq "port"} {
    foreach pin [list [lindex $pins 0] [lindex $pins end]] {
      if {[sta::Pin_is_top_level_port $pin]} {
        return [get_full_name $pin]
      }
    }
    return ""
  }
  set previous ""
  foreach pin $pins {
    set name [get_full_name $pin]
    if {$previous ne "" && [regexp {^(u_unit[01])/} [get_full_name $previous] -> from] \
      && [regexp {^(u_unit[01])/} $name -> to] && $from ne $to} {
      if {$view eq "model"} {
        return [get_full_name $previous]
      }
      return [get_full_name [$previous net]]
    }
    set previous $pin
  }
  return ""
}

# Time one view at one corner in this session
proc time_view {view corner} {
  global unit_netlist unit_spef_pattern unit_lib_pattern pair_netlist pair_spef
  foreach lib [kit_libraries $corner] {
    require_file $lib
    read_liberty $lib
  }
  if {$view eq "flat"} {
    set unit_spef [string map [list CORNER $corner] $unit_spef_pattern]
    foreach path [list $unit_netlist $pair_netlist $unit_spef $pair_spef] {
      require_file $path
    }
    read_verilog $unit_netlist
    read_verilog $pair_netlist
    link_design isc_pair
  } else {
    set unit_lib [string map [list CORNER $corner] $unit_lib_pattern]
    foreach path [list $unit_lib $pair_netlist $pair_spef] {
      require_file $path
    }
    read_liberty $unit_lib
    read_verilog $pair_netlist
    link_design isc_pair
  }

  # Read the parasitics, each unit's under its instance
  # The pair's constraints take each unit's clock latency from the extracted clock wire, so they come after.
  # Each unit's file must annotate at least 40% of all drivers and the pair's file some, so a file of another
  # design fails here. A net that leaves a unit is one net flat, with one driver, and the file read last sets
  # its parasitics, so the units' files come last: their wire from the driver to the unit's pin is the longer
  # part, and the pair's wire from that pin on (about 1 fF at link_west_out) is left out. Read the other way
  # round, run route-23's flat netlists lost the 21 fF wire across the unit from the BUFx2 that drives
  # link_west_out and read that port 93 ps early at SS.
  set files [list $pair_spef {} 0.0]
  if {$view eq "flat"} {
    set files [list $pair_spef {} 0.0 $unit_spef u_unit0 0.4 $unit_spef u_unit1 0.4]
  }
  set total [unannotated_drivers]
  set count $total
  foreach {file path share} $files {
    puts "FLAT reading $file[expr {$path eq "" ? "" : " for $path"}]"
    if {$path eq ""} {
      read_spef $file
    } else {
      read_spef -path $path $file
    }
    set left [unannotated_drivers]
    if {$left >= $count || $count - $left < $share * $total} {
      error "$file annotated [expr {$count - $left}] of $total drivers[expr {$path eq "" ? "" : " under $path"}]"
    }
    set count $left
  }
  puts "FLAT $count drivers left without parasitics (the abutted nets have no wires)"

  # Read the pair's functional constraints on the built trees
  set ::clock_tree_built 1
  read_sdc constraints/isc_pair.func.sdc

  # Give the flat units the SRAM's typical-only derate, as the unit's constraints do
  # The pair's constraints define the units' divided clocks.
  if {$view eq "flat"} {
    set_propagated_clock [all_clocks]
    set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
    set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]
  }

  # Read the parasitics again, since loads set by the constraints are timed wrongly until then
  foreach {file path share} $files {
    if {$path eq ""} {
      read_spef $file
    } else {
      read_spef -path $path $file
    }
  }

  # Report the clock, the worst paths and each crossing
  report_clock_latency -clock core_clk
  report_checks -path_delay max -through [get_pins -of_objects [get_nets {bcast_data[*] rsum_data[*]}]] -format full_clock_expanded
  report_checks -path_delay min -through [get_pins -of_objects [get_nets {bcast_data[*] rsum_data[*]}]] -format full_clock_expanded
  report_boundary $view $corner
}

# Run as a child session for one view and corner
if {[info exists ::env(FLAT_VIEW)]} {
  if {[catch {time_view $::env(FLAT_VIEW) $::env(FLAT_CORNER)} message]} {
    puts "ERROR $message"
    exit 1
  }
  exit 0
}

# Time both views at both corners, each in its own session
file mkdir $report_dir
set results {}
set failures {}
foreach corner $corners {
  foreach view {model flat} {
    set log $report_dir/${view}_$corner.log
    puts "FLAT timing the $view view at $corner"
    set ::env(FLAT_VIEW) $view
    set ::env(FLAT_CORNER) $corner
    set status [catch {exec sta -no_init -no_splash -threads 4 -exit [info script] > $log 2>@1}]
    unset ::env(FLAT_VIEW)
    set channel [open $log]
    set text [read $channel]
    close $channel
    if {$status} {
      regexp -line {^ERROR (.*)$} $text -> reason
      lappend failures "$view at $corner did not run ([expr {[info exists reason] ? $reason : "see $log"}])"
      continue
    }
    foreach line [split $text \n] {
      if {[lindex $line 0] eq "SLACK"} {
        lassign $line -> v c group check label slack
        dict set results $v $c $group $check $label $slack
      }
    }
  }
}

# Compare the views: the model's worst crossing must be among the flat run's five worst, and flat must meet timing
set summary {}
foreach corner $corners {
  foreach group $groups {
    foreach check {max min} {
      if {![dict exists $results model $corner $group $check] || ![dict exists $results flat $corner $group $check]} continue
      set model [dict get $results model $corner $group $check]
      set flat [dict get $results flat $corner $group $check]
      set model_ranked [lsort -real -stride 2 -index 1 $model]
      set flat_ranked [lsort -real -stride 2 -index 1 $flat]
      lassign $model_ranked model_label model_slack
      lassign $flat_ranked flat_label flat_slack
      set top {}
      foreach {label slack} [lrange $flat_ranked 0 4] {
        lappend top $label
      }
      set agree [expr {$model_label in $top}]
      set kind [expr {$check eq "max" ? "setup" : "hold"}]
      puts [format "FLAT %s %-4s %-5s model worst %-22s %8.2f ps, flat worst %-22s %8.2f ps, %s" $corner $group $kind \
        $model_label $model_slack $flat_label $flat_slack [expr {$agree ? "agree" : "differ"}]]
      if {!$agree} {
        lappend failures "$group $kind at $corner: the model's worst $model_label is not among the flat run's five worst"
      }
      if {$flat_slack < 0} {
        lappend failures [format "%s %s at %s: flat slack %.2f ps through %s" $group $kind $corner $flat_slack $flat_label]
      }
    }
  }
}
if {![dict size $results]} {
  lappend failures "no view ran"
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "FLAT fail: $failure"
  }
  puts "CHECK flat_timing FAIL: [lindex $failures 0]"
  exit 1
}
puts "CHECK flat_timing PASS: chain and link paths meet setup and hold at SS and FF flat, and agree with the models"
exit 0
