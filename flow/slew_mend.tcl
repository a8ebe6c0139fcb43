# Slew mend of isc_unit on the ECO's routed database
# The ECO mends slew before its route, which routes every net again and can move a long net over the limit: on
# route-23 its route left _019330_ (OA21x2_ASAP7_75t_SL, 145 um to its three loads) at 325 ps against 320 at SS,
# after the ECO had swapped its driver to the fastest flavor. Each net still over the limit gets a buffer halfway
# between its driver and its loads, and only the nets that change are routed again: the ECO's rule of routing
# every net again is for many changed nets (route-8 and route-10 kept markers where incremental guides crowded
# gcells), and each route of every net moves every slack again.
# SLEW=insert: find the nets, insert and place the buffers, route the changed nets globally
# SLEW=route: route them in detail, in a session of its own, and time the result

source flow/load.tcl
set ::clock_tree_built 1
set step $::env(SLEW)
set mend_cell BUFx4f_ASAP7_75t_SL
set changed_nets $build/12_slew_nets.tcl

# Pins over their Liberty slew limit at SS, with the nets that drive them, leaving out SRAM pins and clock nets
# An SRAM input's slew comes from the cell that drives it, which is judged at its own pins.
proc slew_misses {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -digits 3
  set report [sta::redirect_string_end]
  set misses {}
  foreach line [split $report \n] {
    if {![regexp {^(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\(VIOLATED\)} $line -> name limit slew slack]} continue
    set pin [get_pins -quiet $name]
    if {![llength $pin]} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
    lappend misses [list $name $limit $slew [$net getName]]
  }
  return $misses
}

# Open the ECO's routed database at the slow corner with its extracted parasitics
proc open_routed {database spef} {
  open_stage $database func 1 SS
  read_spef $spef
  set_propagated_clock [all_clocks]
}

if {$step eq "insert"} {
  open_routed $build/12_eco.odb $build/12_eco.spef
  set block [ord::get_db_block]
  set misses [slew_misses]
  set nets [lsort -unique [lmap miss $misses {lindex $miss 3}]]
  foreach miss $misses {
    puts [format "SLEW %s at %.1f ps against %.1f on %s" [lindex $miss 0] [lindex $miss 2] [lindex $miss 1] \
      [lindex $miss 3]]
  }
  if {![llength $nets]} {
    puts "SLEW nothing to mend"
    set out [open $changed_nets w]
    close $out
    write_db $build/12_slew_placed.odb
    exit 0
  }

  # Note where every cell stands, so that any cell the legalizer moves has its nets routed again
  set places {}
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [$inst getLocation]
  }
  global_route -start_incremental
  set touched {}
  set count 0
  foreach name $nets {
    set net [$block findNet $name]
    set driver ""
    set loads {}
    set xs 0.0
    set ys 0.0
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
      if {[$iterm isOutputSignal]} {
        set driver [list $x $y]
      } else {
        lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set xs [expr {$xs + $x}]
        set ys [expr {$ys + $y}]
      }
    }
    if {$driver eq "" || ![llength $loads] || [llength [$net getBTerms]]} {
      error "slew: $name has no single cell driver with cell loads"
    }
    set units [$block getDbUnitsPerMicron]
    set x [expr {([lindex $driver 0] + $xs / [llength $loads]) / 2.0 / $units}]
    set y [expr {([lindex $driver 1] + $ys / [llength $loads]) / 2.0 / $units}]
    # The tool adds a number to the names it is given
    set buffer [get_full_name [insert_buffer -buffer_cell $mend_cell -net $name -load_pins $loads \
      -location [list $x $y] -buffer_name eco_slew_$count -net_name eco_slew_${count}_net]]
    puts [format "SLEW %s: %s at (%.1f, %.1f) um drives its %d loads" $name $buffer $x $y [llength $loads]]
    foreach iterm [[$block findInst $buffer] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend touched [$net getName]
      }
    }
    incr count
  }

  # Legalize the new buffers and route again the nets of any cell that moved
  detailed_placement -incremental
  check_placement -verbose
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $places $name] || [dict get $places $name] eq [$inst getLocation]} continue
    incr moved
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend touched [$net getName]
      }
    }
  }
  puts "SLEW $moved cells moved by the legalizer"
  set touched [lsort -unique $touched]
  foreach name $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "slew: no net $name"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  connect_supplies
  puts "SLEW [llength $touched] nets to route again"
  set out [open $changed_nets w]
  puts $out $touched
  close $out
  write_db $build/12_slew_placed.odb
} elseif {$step eq "route"} {
  set source [open $changed_nets]
  set touched [string trim [read $source]]
  close $source
  if {![llength $touched]} {
    open_stage $build/12_slew_placed.odb func 1 SS
    write_db $build/12_slew.odb
    file copy -force $build/12_eco.spef $build/12_slew.spef
    puts "SLEW nothing to route"
    exit 0
  }

  # Route in detail the nets without wires
  open_stage $build/12_slew_placed.odb func 1 SS
  set_propagated_clock [all_clocks]
  set report $build/reports/12_slew_drc.rpt
  detailed_route -output_drc $report -drc_report_iter_step 5 -droute_end_iter 20 -verbose 1
  set report_file [open $report]
  set markers [llength [lsearch -all [split [read $report_file] \n] "*violation type:*"]]
  close $report_file
  puts "SLEW $markers DRC markers"
  check_antennas -report_file $build/reports/12_slew_antennas.rpt
  if {![design_is_routed -verbose]} {
    error "the design has unrouted nets"
  }
  if {$markers} {
    error "$markers DRC markers after the slew mend's route"
  }
  write_db $build/12_slew.odb

  # Time the result at the slow corner with extracted parasitics
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/12_slew.spef
  read_spef $build/12_slew.spef
  set misses [slew_misses]
  foreach miss $misses {
    puts [format "SLEW left %s at %.1f ps against %.1f" {*}[lrange $miss 0 2]]
  }
  puts "SLEW [llength $misses] pins over the slew limit at SS after the mend"
  puts [format "SLEW setup at SS: worst %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  if {[llength $misses]} {
    error "[llength $misses] pins over the slew limit at SS after the slew mend"
  }
}
