# Routed ECO of isc_unit

source flow/load.tcl
set ::clock_tree_built 1
set step $::env(ECO)
set candidates $build/12_eco_candidates.tcl
set removals $build/12_eco_removals.tcl

# Time the routed database at one corner with extracted parasitics
proc open_routed {database corner} {
  global platform build
  open_stage $database func 1 $corner
  set_propagated_clock [all_clocks]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/12_eco_$corner.spef
  read_spef $build/12_eco_$corner.spef
}

# Delay of a buffer at the session's corner, input to output, rising
proc buffer_delay {name kind} {
  set in [get_property [get_pins $name/A] arrival_${kind}_rise]
  set out [get_property [get_pins $name/Y] arrival_${kind}_rise]
  if {$in eq "" || $out eq ""} {
    return 0.0
  }
  return [expr {$out - $in}]
}

if {$step eq "find"} {
  # List the hold buffers on every path that misses setup at the slow corner
  # Hold repair at the fast corner, timed with placement estimates, strung up to 12 buffers on some
  # paths, which then miss setup once routed.
  open_routed $build/11_route.odb SS
  report_worst_slack -max
  set failing {}
  foreach end [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
    set buffers {}
    foreach pin [[$end path] pins] {
      set name [get_full_name $pin]
      if {[string match hold*/Y $name]} {
        lappend buffers [file dirname $name]
      }
    }
    lappend failing [list [get_full_name [[$end vertex] pin]] [sta::time_sta_ui [$end slack]] $buffers]
  }

  # Time each buffer once the path ends are no longer needed, since a new query frees them
  set out [open $candidates w]
  set count 0
  foreach entry $failing {
    lassign $entry endpoint slack buffers
    puts $out [list $endpoint $slack [lmap name $buffers {list $name [buffer_delay $name max]}]]
    incr count
  }
  close $out
  puts "ECO $count endpoints miss setup at SS"
} elseif {$step eq "choose"} {
  # Keep enough hold buffers on each failing path to hold 25 ps of hold slack at the fast corner
  open_routed $build/11_route.odb FF
  report_worst_slack -min
  set removed {}
  set source [open $candidates]
  foreach line [split [string trim [read $source]] \n] {
    lassign $line endpoint setup buffers
    set hold [get_property [get_pins $endpoint] slack_min]
    set budget [expr {$hold - 25.0}]
    set gained 0.0
    foreach entry [lsort -real -decreasing -index 1 $buffers] {
      lassign $entry name slow_delay
      if {[dict exists $removed $name]} continue
      set fast_delay [buffer_delay $name min]
      if {$fast_delay > $budget || $gained >= -$setup + 10.0} continue
      dict set removed $name 1
      set budget [expr {$budget - $fast_delay}]
      set gained [expr {$gained + $slow_delay}]
    }
    puts [format "ECO %s: setup %.1f ps, hold %.1f ps at FF, %.1f ps recovered" $endpoint $setup $hold $gained]
  }
  close $source
  set out [open $removals w]
  puts $out [dict keys $removed]
  close $out
  puts "ECO [dict size $removed] hold buffers to remove"
} else {
  # Remove the chosen buffers and route the changed nets again
  # The incremental global router starts from the routed wires, so it runs on the routed database.
  open_stage $build/11_route.odb func 1 SS
  set source [open $removals]
  set names [string trim [read $source]]
  close $source
  set block [ord::get_db_block]
  if {![llength $names]} {
    puts "ECO no buffers to remove"
    write_db $build/12_eco.odb
    exit 0
  }
  global_route -start_incremental
  if {[llength $names]} {
    # remove_buffers with no argument would strip every buffer, the clock tree included
    foreach name $names {
      if {[$block findInst $name] eq "NULL"} {
        error "no buffer $name"
      }
    }
    set nets {}
    foreach name $names {
      foreach pin {A Y} {
        lappend nets [[[$block findInst $name] findITerm $pin] getNet]
      }
    }
    set net_names [lmap net $nets {$net getName}]
    remove_buffers {*}$names

    # Drop the wires of the nets that lost a buffer, so that the router connects them again
    foreach net_name [lsort -unique $net_names] {
      set net [$block findNet $net_name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $build/reports/12_eco_drc.rpt -verbose 1
  set report [open $build/reports/12_eco_drc.rpt]
  set markers [llength [lsearch -all [split [read $report] \n] "*violation type:*"]]
  close $report
  puts "ECO [llength $names] buffers removed, $markers DRC markers"
  if {![design_is_routed]} {
    error "the design has unrouted nets"
  }
  write_db $build/12_eco.odb
  if {$markers} {
    error "$markers DRC markers after the ECO route"
  }
}
