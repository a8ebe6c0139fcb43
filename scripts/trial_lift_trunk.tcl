# Trunk-net route trial

# Lift the long guides of the trunk nets to M6 and M7
# A guide on M5 or M4 longer than two gcells moves to M7 or M6, three gcells wide, with via guides up to
# it at both of its end gcells.
proc lift_trunk_guides {pattern} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set grid [$block getGCellGrid]
  set g [expr {[lindex [$grid getGridY] 1] - [lindex [$grid getGridY] 0]}]
  set names {M1 M2 M3 M4 M5 M6 M7}
  set lifted 0
  set nets 0
  foreach inst [$block getInsts] {
    if {![regexp $pattern [$inst getName]]} continue
    set net [[$inst findITerm Y] getNet]
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [[$guide getLayer] getName] [[$guide getViaLayer] getName] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set new {}
    foreach guide $guides {
      lassign $guide layer via x1 y1 x2 y2
      set vertical [expr {$layer in {M3 M5}}]
      set long [expr {$vertical ? ($y2 - $y1) > 2 * $g : ($x2 - $x1) > 2 * $g}]
      if {$layer ne $via || $layer ni {M4 M5} || !$long} {
        lappend new $guide
        continue
      }
      set top [expr {$vertical ? "M7" : "M6"}]
      if {$vertical} {
        lappend new [list $top $top [expr {$x1 - $g}] $y1 [expr {$x2 + $g}] $y2]
        set ends [list [list $x1 $y1 $x2 [expr {$y1 + $g}]] [list $x1 [expr {$y2 - $g}] $x2 $y2]]
      } else {
        lappend new [list $top $top $x1 [expr {$y1 - $g}] $x2 [expr {$y2 + $g}]]
        set ends [list [list $x1 $y1 [expr {$x1 + $g}] $y2] [list [expr {$x2 - $g}] $y1 $x2 $y2]]
      }
      foreach end $ends {
        lassign $end ex1 ey1 ex2 ey2
        for {set i [lsearch $names $layer]} {$i < [lsearch $names $top]} {incr i} {
          lappend new [list [lindex $names $i] [lindex $names [expr {$i + 1}]] $ex1 $ey1 $ex2 $ey2]
        }
      }
      incr lifted
    }
    $net clearGuides
    foreach guide $new {
      lassign $guide layer via x1 y1 x2 y2
      odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via] [odb::new_Rect $x1 $y1 $x2 $y2] 0
    }
    incr nets
  }
  puts "TRIAL $lifted guides of $nets trunk nets lifted to M6 and M7"
}

source flow/load.tcl
set_thread_count 4
set ::clock_tree_built 1
open_stage build/isc_unit/10_groute.odb func 1 SS
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
# Route the trunk nets alone, lifted with LIFT=1, from build/isc_unit/10_groute.odb
set lift [expr {[info exists ::env(LIFT)] && $::env(LIFT)}]
if {$lift} {
  lift_trunk_guides {^clock_(spine|branch|gate_branch|tap|sram)_}
}
set keep {}
foreach inst [$block getInsts] {
  if {[regexp {^clock_(spine|branch|gate_branch|tap|sram)_} [$inst getName]]} {
    lappend keep [[$inst findITerm Y] getNet]
  }
}
set dropped 0
foreach net [$block getNets] {
  if {$net ni $keep && [$net getSigType] ni {POWER GROUND}} {
    $net clearGuides
    incr dropped
  }
  if {[$net getNonDefaultRule] ne "NULL"} { $net setNonDefaultRule NULL }
}
puts "TRIAL guides of $dropped nets dropped, [llength $keep] trunk nets kept"
detailed_route -output_drc build/isc_unit/reports/t17_drc$lift.rpt -droute_end_iter 10 -verbose 1
write_db build/isc_unit/t17_trunk$lift.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef build/isc_unit/t17_trunk$lift.spef
read_spef build/isc_unit/t17_trunk$lift.spef
report_spine trunk_route
foreach net $keep {
  catch {report_wire_length -net [$net getName] -detailed_route -verbose}
}
