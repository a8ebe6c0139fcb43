# Stage loading of isc_pair

source flow/pair/settings.tcl
set_thread_count 4

# Silence the kit's known Liberty differences between corners
suppress_message STA 1111
suppress_message STA 1140
suppress_message STA 1212

# Read the kit's and the unit's Liberty at the slow and fast corners, or at one
proc read_pair_libraries {{corners {SS FF}}} {
  global unit_lib
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [unit_libraries $corner] {
      read_liberty -corner $corner $lib
    }
    read_liberty -corner $corner $unit_lib($corner)
  }
}

# Read the technology, the cells and the unit's abstract
proc read_pair_lefs {} {
  global tech_lef cell_lefs unit_lef
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_lef $unit_lef
}

# Open a checkpoint with its views, constraints and wire estimates
# The SDC takes the units' insertion delay from one corner, so timing after the tree is judged one corner at a time.
proc open_pair_stage {database {corners {SS FF}}} {
  global platform dont_use_cells pair_signal_layers pair_clock_layers
  read_pair_lefs
  read_db $database
  read_pair_libraries $corners
  read_sdc constraints/isc_pair.func.sdc
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  set_routing_layers -signal $pair_signal_layers -clock $pair_clock_layers
  set_dont_use $dont_use_cells
}

# Connect every supply pin, the units' straps too
proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
}

# Find the middle of the units' M7 supply straps, in um from the die's south edge
proc unit_supply_middle {} {
  global unit_master
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set middles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $unit_master} continue
    foreach net {VDD VSS} {
      set box [[$inst findITerm $net] getBBox]
      lappend middles [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  set middles [lsort -unique -integer $middles]
  if {[llength $middles] != 1} {
    error "the units' supply straps have no common middle: $middles"
  }
  return [expr {[lindex $middles 0] / double($micron)}]
}

# Fail on an unconnected supply pin or a grid that misses one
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
