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
