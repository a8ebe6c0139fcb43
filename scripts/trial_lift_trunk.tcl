# Trunk-net route trials t17 and t19
#
# Run from the project's root on a build whose build/isc_unit/10_groute.odb is the global-routed database:
#   LIFT=0 openroad -no_init -no_splash -exit scripts/trial_lift_trunk.tcl   trunk nets alone, router's guides (t17)
#   LIFT=1 ...                                                               trunk nets alone, lifted (t17)
#   LIFT=2 FULL=1 ...                                                        every net, trunk lifted (t19)
# LIFT=1 is the first form of the lift, on the nets of the spine, branch, gate branch, tap and SRAM tap
# buffers. LIFT=2 is the second, on every clock net above the leaves (the nets that global routing gives the
# double rule, the gate taps' and the builder's upper levels among them), with longer runs only, wider
# guides and double spacing on M6 and M7 for the nets lifted.

# Lift the long guides of the trunk nets to M6 and M7
# Form 1: a guide on M5 or M4 longer than two gcells moves to M7 or M6, three gcells wide, with via guides
# up to it at both of its end gcells.
# Form 2: a run of at least 10 um moves up, three gcells wide and held inside the die, and the via guides at
# both ends are three gcells square, so that a via can land beside a supply strap. A run with a branch or
# a pin of its net inside its end gcells stays where it is. The lifted nets get double spacing on M6 and M7.
proc lift_trunk_guides {nets form} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]
  set grid [$block getGCellGrid]
  set g [expr {[lindex [$grid getGridY] 1] - [lindex [$grid getGridY] 0]}]
  set die [$block getDieArea]
  set names {M1 M2 M3 M4 M5 M6 M7}
  set lifted 0
  set kept 0
  set raised {}
  foreach net $nets {
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [[$guide getLayer] getName] [[$guide getViaLayer] getName] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set pins {}
    foreach iterm [$net getITerms] {
      # A pin counts at its centre, since one that reaches a few nm past its gcell is reached from there
      set box [$iterm getBBox]
      set cx [expr {([$box xMin] + [$box xMax]) / 2}]
      set cy [expr {([$box yMin] + [$box yMax]) / 2}]
      lappend pins [list $cx $cy $cx $cy]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      set cx [expr {([$box xMin] + [$box xMax]) / 2}]
      set cy [expr {([$box yMin] + [$box yMax]) / 2}]
      lappend pins [list $cx $cy $cx $cy]
    }
    set new {}
    foreach guide $guides {
      lassign $guide layer via x1 y1 x2 y2
      set vertical [expr {$layer in {M3 M5}}]
      set span [expr {$vertical ? $y2 - $y1 : $x2 - $x1}]
      set long [expr {$form == 1 ? $span > 2 * $g : $span >= 10.0 * $dbu}]
      if {$layer ne $via || $layer ni {M4 M5} || !$long} {
        lappend new $guide
        continue
      }
      # Form 2 keeps a run whose inner gcells hold another guide of the net (a branch) or one of its pins,
      # since the lifted run would leave them without a way down.
      if {$form == 2} {
        if {$vertical} {
          set inner [list $x1 [expr {$y1 + $g}] $x2 [expr {$y2 - $g}]]
        } else {
          set inner [list [expr {$x1 + $g}] $y1 [expr {$x2 - $g}] $y2]
        }
        lassign $inner ix1 iy1 ix2 iy2
        set blocked 0
        foreach other [concat [lsearch -all -inline -not -exact $guides $guide] $pins] {
          lassign [lrange $other end-3 end] ox1 oy1 ox2 oy2
          if {$ox1 < $ix2 && $ox2 > $ix1 && $oy1 < $iy2 && $oy2 > $iy1 || \
              $ox1 == $ox2 && $ox1 >= $ix1 && $ox1 < $ix2 && $oy1 >= $iy1 && $oy1 < $iy2} {
            set blocked 1
            break
          }
        }
        if {$blocked} {
          incr kept
          lappend new $guide
          continue
        }
      }
      set top [expr {$vertical ? "M7" : "M6"}]
      if {$vertical} {
        set wx1 [expr {$form == 1 ? $x1 - $g : max($x1 - $g, [$die xMin])}]
        set wx2 [expr {$form == 1 ? $x2 + $g : min($x2 + $g, [$die xMax])}]
        lappend new [list $top $top $wx1 $y1 $wx2 $y2]
        if {$form == 1} {
          set ends [list [list $x1 $y1 $x2 [expr {$y1 + $g}]] [list $x1 [expr {$y2 - $g}] $x2 $y2]]
        } else {
          set ends [list [list $wx1 [expr {max($y1 - $g, [$die yMin])}] $wx2 [expr {$y1 + 2 * $g}]] \
            [list $wx1 [expr {$y2 - 2 * $g}] $wx2 [expr {min($y2 + $g, [$die yMax])}]]]
        }
      } else {
        set wy1 [expr {$form == 1 ? $y1 - $g : max($y1 - $g, [$die yMin])}]
        set wy2 [expr {$form == 1 ? $y2 + $g : min($y2 + $g, [$die yMax])}]
        lappend new [list $top $top $x1 $wy1 $x2 $wy2]
        if {$form == 1} {
          set ends [list [list $x1 $y1 [expr {$x1 + $g}] $y2] [list [expr {$x2 - $g}] $y1 $x2 $y2]]
        } else {
          set ends [list [list [expr {max($x1 - $g, [$die xMin])}] $wy1 [expr {$x1 + 2 * $g}] $wy2] \
            [list [expr {$x2 - 2 * $g}] $wy1 [expr {min($x2 + $g, [$die xMax])}] $wy2]]
        }
      }
      foreach end $ends {
        lassign $end ex1 ey1 ex2 ey2
        for {set i [lsearch $names $layer]} {$i < [lsearch $names $top]} {incr i} {
          lappend new [list [lindex $names $i] [lindex $names [expr {$i + 1}]] $ex1 $ey1 $ex2 $ey2]
        }
      }
      incr lifted
      if {$net ni $raised} {
        lappend raised $net
      }
    }
    $net clearGuides
    foreach guide $new {
      lassign $guide layer via x1 y1 x2 y2
      odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via] [odb::new_Rect $x1 $y1 $x2 $y2] 0
    }
  }
  puts "TRIAL $lifted guides of [llength $raised] nets lifted to M6 and M7, $kept kept for a branch or pin inside"
  return $raised
}

source flow/load.tcl
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set ::clock_tree_built 1
open_stage build/isc_unit/10_groute.odb func 1 SS
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set lift [expr {[info exists ::env(LIFT)] ? $::env(LIFT) : 0}]
set full [expr {[info exists ::env(FULL)] && $::env(FULL)}]
set name [expr {$full ? "t19_full$lift" : "t17_trunk$lift"}]
set keep {}
if {$lift == 2} {
  set keep [clock_trunk_nets]
} else {
  foreach inst [$block getInsts] {
    if {[regexp {^clock_(spine|branch|gate_branch|tap|sram)_} [$inst getName]]} {
      lappend keep [[$inst findITerm Y] getNet]
    }
  }
}
if {$lift} {
  set raised [lift_trunk_guides $keep $lift]
}
set dropped 0
foreach net [$block getNets] {
  if {!$full && $net ni $keep && [$net getSigType] ni {POWER GROUND}} {
    $net clearGuides
    incr dropped
  }
  if {[$net getNonDefaultRule] ne "NULL"} { $net setNonDefaultRule NULL }
}
if {$lift == 2} {
  create_ndr -name trunk_space -spacing {M6:M7 *2}
  set rule [$block findNonDefaultRule trunk_space]
  foreach net $raised { $net setNonDefaultRule $rule }
}
puts "TRIAL guides of $dropped nets dropped, [llength $keep] trunk nets kept"
detailed_route -output_drc build/isc_unit/reports/${name}_drc.rpt -drc_report_iter_step 5 \
  -droute_end_iter [expr {$full ? 20 : 10}] -verbose 1
# Count the router's markers and check for opens
set report [open build/isc_unit/reports/${name}_drc.rpt]
set markers [llength [lsearch -all [split [read $report] \n] "*violation type:*"]]
close $report
puts "TRIAL $markers DRC markers after the route"
puts "TRIAL routed [design_is_routed -verbose]"
write_db build/isc_unit/$name.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef build/isc_unit/$name.spef
read_spef build/isc_unit/$name.spef
report_spine trunk_route
foreach net [expr {$lift ? $raised : $keep}] {
  catch {report_wire_length -net [$net getName] -detailed_route -verbose}
}
if {$full} {
  report_wns
  report_tns
  report_worst_slack -max
  report_worst_slack -min
}
