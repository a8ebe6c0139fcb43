# Clock arrivals of every register and the clock path of the latest ones, in func
#
# Run from the project's root:
#   ODB=build/isc_unit/11_route.odb SPEF=build/isc_unit/11_route.spef openroad -no_init -no_splash -exit scripts/clock_path_compare.tcl
#   ODB=build/isc_unit/10_groute.odb openroad ... (no SPEF: placement estimates on the tree's M7 wire)
#   ODB=build/isc_unit/10_groute.odb GROUTE=1 openroad ... (global-route estimate from the guides in the database)
# TRUNKS=lift prepares the trunks as the flow does at the end of global routing, for a database written before
# the lift: lifted to M6 and M7, and the double rule of global routing taken off, which both estimates read as
# double-width wire. TRUNKS=unlifted takes the rule off alone. GROUTE=1 narrows lifted guides to one gcell
# first (narrow_lifted_guides), unless NARROW=0.
# Optional: CORNER=SS or FF (SS), OUT=file for every register's arrival, PATHS=number of latest registers
# traced (3), ALSO=a register's instance name to trace as well. Each traced pin prints a DIAGPATH line with
# its late arrival. With SPEF set, the script also prints setup at SS, or hold at FF, as the ECO reads them.
# TAP_GROUPS=1 prints the mean and latest arrival of the registers under each tap and clock gate, as the tree
# stage's "CTS balanced" lines give the mean at CTS.
source flow/load.tcl
set_thread_count 4
set ::clock_tree_built 1
set database $::env(ODB)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
if {[info exists ::env(SPEF)]} {
  read_db $database
  read_libraries $corner
  read_spef $::env(SPEF)
  read_sdc constraints/isc_unit.func.sdc
  set_propagated_clock [all_clocks]
  set source "extracted"
} else {
  open_stage $database func 1 $corner
  set_propagated_clock [all_clocks]
  if {[info exists ::env(TRUNKS)]} {
    set clock_trunk_lift [expr {$::env(TRUNKS) eq "lift"}]
    prepare_trunk_routing
  }
  if {[info exists ::env(GROUTE)] && $::env(GROUTE)} {
    if {![info exists ::env(NARROW)] || $::env(NARROW)} {
      narrow_lifted_guides
    }
    estimate_parasitics -global_routing
    set source "global-route estimate"
  } else {
    estimate_parasitics -placement
    set source "placement estimate"
  }
}
set block [ord::get_db_block]

# Every register's clock pin; clock gates and SRAMs are left out
set arrivals {}
foreach inst [$block getInsts] {
  if {[$inst findITerm CLK] eq "NULL" || [$inst isBlock] || [string match ICG* [[$inst getMaster] getName]]} continue
  set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF"} {
    error "no clock arrival at [$inst getName]/CLK"
  }
  lappend arrivals [list [$inst getName] $arrival]
}
set arrivals [lsort -real -decreasing -index 1 $arrivals]
set sum 0.0
foreach entry $arrivals { set sum [expr {$sum + [lindex $entry 1]}] }
puts [format "DIAG %s, %s at %s: %d registers, %.1f to %.1f ps, mean %.1f ps" $database $source $corner [llength $arrivals] \
  [lindex $arrivals end 1] [lindex $arrivals 0 1] [expr {$sum / [llength $arrivals]}]]
foreach limit {310 330 350 370 390} {
  set count 0
  foreach entry $arrivals { if {[lindex $entry 1] > $limit} { incr count } }
  puts [format "DIAG over %d ps: %d registers" $limit $count]
}
if {[info exists ::env(OUT)]} {
  set out [open $::env(OUT) w]
  foreach entry $arrivals { puts $out $entry }
  close $out
}

# Walk back from a register's clock pin through each driver to the clock port
proc trace_clock {name} {
  set block [ord::get_db_block]
  set iterm [[$block findInst $name] findITerm CLK]
  for {set depth 0} {$depth < 30} {incr depth} {
    set net [$iterm getNet]
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    puts [format "DIAGPATH %-56s %7.1f ps  net %s, %d pins" [get_full_name $pin] \
      [get_property $pin arrival_max_rise] [$net getName] [llength [$net getITerms]]]
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver $other }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    set out [get_pins [$inst getName]/[[$driver getMTerm] getName]]
    puts [format "DIAGPATH %-56s %7.1f ps  cell %s" [get_full_name $out] [get_property $out arrival_max_rise] \
      [[$inst getMaster] getName]]
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL"} { set iterm [$inst findITerm CLK] }
    if {$iterm eq "NULL"} break
  }
}
set paths [expr {[info exists ::env(PATHS)] ? $::env(PATHS) : 3}]
foreach entry [lrange $arrivals 0 [expr {$paths - 1}]] {
  puts "DIAG path to [lindex $entry 0]"
  trace_clock [lindex $entry 0]
}
if {[info exists ::env(ALSO)]} {
  puts "DIAG path to $::env(ALSO)"
  trace_clock $::env(ALSO)
}

# Group the registers by the tap or clock gate above them
proc feeder_of {name} {
  set iterm [[[ord::get_db_block] findInst $name] findITerm CLK]
  for {set depth 0} {$depth < 12} {incr depth} {
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
    if {$driver eq ""} { return "" }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master] || [regexp {^clock_(tap|sram)_} [$driver getName]]} {
      return [$driver getName]
    }
    set iterm [$driver findITerm A]
    if {$iterm eq "NULL"} { return "" }
  }
  return ""
}
if {[info exists ::env(TAP_GROUPS)] && $::env(TAP_GROUPS)} {
  set groups {}
  foreach entry $arrivals {
    lassign $entry name arrival
    dict lappend groups [feeder_of $name] $arrival
  }
  foreach feeder [lsort [dict keys $groups]] {
    set values [dict get $groups $feeder]
    set sum 0.0
    foreach value $values { set sum [expr {$sum + $value}] }
    set output ""
    if {$feeder ne ""} {
      set inst [[ord::get_db_block] findInst $feeder]
      set pin [expr {[$inst findITerm GCLK] ne "NULL" ? "GCLK" : "Y"}]
      set output [format %.1f [get_property [get_pins $feeder/$pin] arrival_max_rise]]
    }
    puts [format "DIAGGROUP %-48s %5d registers, mean %6.1f ps, latest %6.1f ps, feeder output %s ps" $feeder \
      [llength $values] [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values] $output]
  }
}

# Count the setup misses at SS, or the endpoints under 5 ps of hold at FF
if {[info exists ::env(SPEF)]} {
  if {$corner eq "FF"} {
    set ends [find_timing_paths -path_delay min -slack_max 5 -group_path_count 100000 -endpoint_path_count 1]
    puts [format "DIAG hold at FF: worst %.1f ps, %d endpoints under 5 ps" \
      [sta::time_sta_ui [sta::worst_slack_cmd min]] [llength $ends]]
  } else {
    set ends [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]
    puts [format "DIAG setup at %s: worst %.1f ps, total %.1f ps, %d endpoints failing" $corner \
      [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] [llength $ends]]
  }
}
