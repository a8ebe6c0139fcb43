# Stage loading and checks

source flow/settings.tcl
set_thread_count 8

# Silence the kit's known Liberty differences between corners
suppress_message STA 1111
suppress_message STA 1140
suppress_message STA 1212

# Read the slow and fast Liberty, or one of them
proc read_libraries {{corners {SS FF}}} {
  global libs sram_lib
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib $libs($corner) {
      read_liberty -corner $corner $lib
    }
    read_liberty -corner $corner $sram_lib
  }
}

# Open a checkpoint with its views, constraints and parasitic estimates
# SLVT cells stay barred until timing repair asks for them.
proc open_stage {database {mode func} {slvt 0} {corners {SS FF}}} {
  global platform dont_use_cells slvt_cells signal_layers clock_layers routing_adjustment clock_estimate_layer
  read_db $database
  read_libraries $corners
  read_sdc constraints/isc_unit.$mode.sdc
  source $platform/setRC.tcl
  set_wire_rc -clock -layer $clock_estimate_layer
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_global_routing_layer_adjustment $signal_layers $routing_adjustment
  set_dont_use $dont_use_cells
  if {!$slvt} {
    set_dont_use $slvt_cells
  }
}

# Connect every supply pin, new cells too
proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
}

# Fail on a supply pin off VDD or VSS, and on a grid that misses a pin
proc check_supplies {} {
  set loose 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $expected} {
        puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        incr loose
      }
    }
  }
  if {$loose} {
    error "$loose supply pins are off VDD and VSS"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
  puts "CHECK supplies connected"
}

# Fail on a missing or unconstrained timing check
proc check_constraints {} {
  sta::redirect_string_begin
  check_setup -verbose
  set setup [string trim [sta::redirect_string_end]]
  if {$setup ne ""} {
    puts $setup
    error "check_setup reports problems"
  }
  puts "CHECK constraints clean"
}

# Fail on a macro off the grid, outside the core, overlapping or unfixed
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set tech [ord::get_db_tech]
  set grid [$tech getManufacturingGrid]
  set track [[$block findTrackGrid [$tech findLayer M4]] getGridY]
  set pitch [expr {[lindex $track 1] - [lindex $track 0]}]
  set origin [expr {[lindex $track 0] % $pitch}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      error "macro $name is not fixed"
    }
    if {$x0 % $grid || $y0 % $grid} {
      error "macro $name is off the manufacturing grid"
    }
    if {($y0 + 60 - $origin) % $pitch} {
      error "macro $name has its pins off the M4 tracks"
    }
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
      error "macro $name lies outside the core"
    }
    foreach {other ox0 oy0 ox1 oy1} $boxes {
      if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
        error "macros $name and $other overlap"
      }
    }
    lappend boxes $name $x0 $y0 $x1 $y1
  }
  puts "CHECK [expr {[llength $boxes] / 5}] macros legal"
}

# Find the clock nets above the leaves
# A net with a register's or an SRAM's clock pin is a leaf. A clock gate's clock pin makes none.
proc clock_trunk_nets {} {
  set nets {}
  foreach net [sta::find_all_clk_nets] {
    set leaf 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && ([[$iterm getMTerm] getName] eq "CLK" && \
          ![string match ICG* [[$inst getMaster] getName]] || [$inst isBlock])} {
        set leaf 1
        break
      }
    }
    if {!$leaf} {
      lappend nets $net
    }
  }
  return $nets
}

# Lift the long M4 and M5 guides of clock trunk nets to M6 and M7
# Left to the router, the trunk lands on the lowest clock layers, at about 21 ohm/um against M7's 12.5, and
# route-10's span from spine node 1 to node 2 took 71 ps against 21 ps estimated. A run of 10 um or more
# moves up three gcells wide, and the via guides at its ends are three gcells square, so that a via can land
# beside a supply strap. A run with a branch or a pin of its net in its inner gcells stays where it is.
proc lift_clock_trunks {nets} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]
  set grid [$block getGCellGrid]
  set g [expr {[lindex [$grid getGridY] 1] - [lindex [$grid getGridY] 0]}]
  set die [$block getDieArea]
  set layers {M1 M2 M3 M4 M5 M6 M7}
  set runs 0
  set kept 0
  set lifted {}
  foreach net $nets {
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [[$guide getLayer] getName] [[$guide getViaLayer] getName] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }

    # Take each pin at its centre, since one that reaches a few nm past its gcell is reached from there
    set pins {}
    foreach term [concat [$net getITerms] [$net getBTerms]] {
      set box [$term getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      lappend pins [list $x $y $x $y]
    }

    set new {}
    foreach guide $guides {
      lassign $guide layer via x1 y1 x2 y2
      set vertical [expr {$layer in {M3 M5}}]
      set span [expr {$vertical ? $y2 - $y1 : $x2 - $x1}]
      if {$layer ne $via || $layer ni {M4 M5} || $span < 10 * $dbu} {
        lappend new $guide
        continue
      }

      # Keep a run with a branch or pin inside
      if {$vertical} {
        lassign [list $x1 [expr {$y1 + $g}] $x2 [expr {$y2 - $g}]] ix1 iy1 ix2 iy2
      } else {
        lassign [list [expr {$x1 + $g}] $y1 [expr {$x2 - $g}] $y2] ix1 iy1 ix2 iy2
      }
      set inside 0
      foreach other [concat [lsearch -all -inline -not -exact $guides $guide] $pins] {
        lassign [lrange $other end-3 end] ox1 oy1 ox2 oy2
        if {$ox1 < $ix2 && $ox2 > $ix1 && $oy1 < $iy2 && $oy2 > $iy1 || \
            $ox1 == $ox2 && $ox1 >= $ix1 && $ox1 < $ix2 && $oy1 >= $iy1 && $oy1 < $iy2} {
          set inside 1
          break
        }
      }
      if {$inside} {
        incr kept
        lappend new $guide
        continue
      }

      # Move the run up, with via stacks at both ends
      if {$vertical} {
        set top M7
        set wx1 [expr {max($x1 - $g, [$die xMin])}]
        set wx2 [expr {min($x2 + $g, [$die xMax])}]
        lappend new [list $top $top $wx1 $y1 $wx2 $y2]
        set ends [list [list $wx1 [expr {max($y1 - $g, [$die yMin])}] $wx2 [expr {$y1 + 2 * $g}]] \
          [list $wx1 [expr {$y2 - 2 * $g}] $wx2 [expr {min($y2 + $g, [$die yMax])}]]]
      } else {
        set top M6
        set wy1 [expr {max($y1 - $g, [$die yMin])}]
        set wy2 [expr {min($y2 + $g, [$die yMax])}]
        lappend new [list $top $top $x1 $wy1 $x2 $wy2]
        set ends [list [list [expr {max($x1 - $g, [$die xMin])}] $wy1 [expr {$x1 + 2 * $g}] $wy2] \
          [list [expr {$x2 - 2 * $g}] $wy1 [expr {min($x2 + $g, [$die xMax])}] $wy2]]
      }
      foreach end $ends {
        for {set i [lsearch $layers $layer]} {$i < [lsearch $layers $top]} {incr i} {
          lappend new [concat [lrange $layers $i [expr {$i + 1}]] $end]
        }
      }
      incr runs
      if {$net ni $lifted} {
        lappend lifted $net
      }
    }
    $net clearGuides
    foreach guide $new {
      lassign $guide layer via x1 y1 x2 y2
      odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via] [odb::new_Rect $x1 $y1 $x2 $y2] 0
    }
  }
  puts "ROUTE $runs runs of [llength $lifted] clock nets lifted to M6 and M7, $kept left for a branch or pin inside"
  return $lifted
}

# Set the clock trunks' rules for detailed routing
# The double rule of global routing comes off every net: at double width the trunk's wires break the
# rectangle-only rule of M2 to M5 where they meet vias and pins (747 of 767 markers after ten passes of
# route-2, all on clock nets), and the router does not clear them. Lifted nets keep double spacing on M6
# and M7.
proc prepare_trunk_routing {} {
  global clock_trunk_lift
  set block [ord::get_db_block]
  set lifted {}
  if {$clock_trunk_lift} {
    set lifted [lift_clock_trunks [clock_trunk_nets]]
  }
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
    }
  }
  if {[llength $lifted]} {
    if {[$block findNonDefaultRule trunk_space] eq "NULL"} {
      create_ndr -name trunk_space -spacing {M6:M7 *2}
    }
    set rule [$block findNonDefaultRule trunk_space]
    foreach net $lifted {
      $net setNonDefaultRule $rule
    }
  }
}

# Narrow the lifted guides to one gcell for a global-route estimate
# The global router reads a guide three gcells wide as a few vias and no wire. On route-10's lifted guides
# estimate_parasitics -global_routing put spine node 3 at 91 ps, and trial t19 routed it at 187 ps. The
# middle gcell is the run that the router chose, now on M6 or M7. Use it for estimates only, because the
# detailed router needs the wide guides.
proc narrow_lifted_guides {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set grid [$block getGCellGrid]
  set g [expr {[lindex [$grid getGridY] 1] - [lindex [$grid getGridY] 0]}]
  set narrowed 0
  foreach net [$block getNets] {
    set guides {}
    set wide 0
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set layer [[$guide getLayer] getName]
      set via [[$guide getViaLayer] getName]
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
      set across_x [expr {$x2 - $x1 == 3 * $g}]
      set across_y [expr {$y2 - $y1 == 3 * $g}]
      if {$layer eq $via && $layer eq "M7" && $across_x || $layer ne $via && $across_x && $across_y} {
        set x1 [expr {$x1 + $g}]
        set x2 [expr {$x2 - $g}]
        set wide 1
      }
      if {$layer eq $via && $layer eq "M6" && $across_y || $layer ne $via && $across_x && $across_y} {
        set y1 [expr {$y1 + $g}]
        set y2 [expr {$y2 - $g}]
        set wide 1
      }
      lappend guides [list $layer $via $x1 $y1 $x2 $y2]
    }
    if {!$wide} continue
    $net clearGuides
    foreach guide $guides {
      lassign $guide layer via x1 y1 x2 y2
      odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via] [odb::new_Rect $x1 $y1 $x2 $y2] 0
    }
    incr narrowed
  }
  puts "ROUTE lifted guides of $narrowed nets narrowed to one gcell for the estimate"
}

# Report the late arrival at the output of each spine node and tap
# The tree is balanced on placement estimates, so each later stage shows how far its wire has moved them.
proc report_spine {stage} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[regexp {^clock_(spine|branch|gate_branch|tap|sram)_} $name]} {
      lappend names $name
    }
  }
  foreach name [lsort -dictionary $names] {
    puts [format "SPINE %s %-36s %6.1f ps" $stage $name [get_property [get_pins $name/Y] arrival_max_rise]]
  }
}
