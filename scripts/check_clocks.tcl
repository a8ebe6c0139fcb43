# Clock insertion delay and port register skew of isc_unit

source flow/settings.tcl

set check_name clocks
set corners {SS TT FF}
set modes {func shift}
set insertion_limit_ps {core_clk 350 aclk 420}
set skew_limit_ps 80
set slew_limit_ps 60
set slew_corner TT
set session_seconds 1800

# A net that clocks more registers than this directly has no tree above it.
set tree_fanout_limit 64

# Trace the port registers from these ports
# Resets are asynchronous and scan ports carry no functional transfer, so their registers are left out.
set port_inputs {bcast_* rsum_* link_* nz_* axi_* aclk_phase east_end}
set port_outputs {bcast_* rsum_* link_* nz_* axi_*}

set database build/isc_unit/6_final.odb
if {[info exists ::env(CHECK_DATABASE)]} {
  set database $::env(CHECK_DATABASE)
}

set views build/isc_unit/views
if {[info exists ::env(CHECK_VIEWS)]} {
  set views $::env(CHECK_VIEWS)
}

# Take a corner's SPEF from CHECK_SPEF_<corner>, then CHECK_SPEF, then the hand-off views
proc spef_file {corner} {
  global views
  foreach key [list CHECK_SPEF_$corner CHECK_SPEF] {
    if {[info exists ::env($key)]} {
      return $::env($key)
    }
  }
  return $views/isc_unit_$corner.spef
}

proc to_ps {value} {
  return [format %.1f $value]
}

if {![info exists ::env(CHECK_CLOCKS_SESSION)]} {

  # Measure each corner and mode in a session of its own
  # One corner per session keeps the divided clock's latency from mixing corners.
  if {![file exists $database]} {
    puts "CHECK $check_name FAIL: no database $database"
    exit 1
  }
  puts "clocks: database $database"
  set results {}
  set misses {}
  foreach corner $corners {
    foreach mode $modes {
      puts "clocks: $corner $mode, parasitics [spef_file $corner]"
      set ::env(CHECK_CLOCKS_SESSION) "$corner $mode"
      set session [open "|timeout $session_seconds openroad -no_init -no_splash -exit [info script] 2>@1" r]
      set measured 0
      while {[gets $session line] >= 0} {
        if {[regexp {^CLOCKS RESULT (.*)$} $line -> fields]} {
          lappend results $fields
          set measured 1
        } elseif {[regexp {^CLOCKS MISS (.*)$} $line -> reason]} {
          lappend misses "$corner $mode: $reason"
        } elseif {[regexp {^CLOCKS } $line]} {
          puts "  [string range $line 7 end]"
        } elseif {[regexp {^\[ERROR|^Error} $line]} {
          puts "  $line"
          lappend misses "$corner $mode: $line"
        }
      }
      if {[catch {close $session} message]} {
        lappend misses "$corner $mode: the session stopped ([lindex [split $message \n] end])"
      } elseif {!$measured} {
        lappend misses "$corner $mode: the session measured nothing"
      }
    }
  }
  unset ::env(CHECK_CLOCKS_SESSION)

  # Summarize
  puts [format "clocks: %-6s %-6s %-9s %9s %14s %9s %14s" corner mode clock registers "insertion ps" "port regs" "port skew ps"]
  foreach fields $results {
    lassign $fields corner mode clock registers insertion port_registers skew
    puts [format "clocks: %-6s %-6s %-9s %9d %14s %9d %14s" $corner $mode $clock $registers $insertion \
      $port_registers $skew]
  }
  if {[llength $misses]} {
    foreach miss $misses {
      puts "clocks: miss $miss"
    }
    puts "CHECK $check_name FAIL: [llength $misses] misses, first [lindex $misses 0]"
    exit 1
  }
  puts "CHECK $check_name PASS"
  exit 0
}

# One corner and mode
lassign $::env(CHECK_CLOCKS_SESSION) corner mode
set_thread_count 2
foreach id {1111 1140 1212} {
  suppress_message STA $id
}

proc miss {reason} {
  puts "CLOCKS MISS $reason"
}

# Load the design with the corner's Liberty
read_db $database
set corner_libs {}
foreach lib $libs(SS) {
  lappend corner_libs [string map [list _SS_ _${corner}_] $lib]
}
lappend corner_libs $sram_lib
foreach lib $corner_libs {
  if {![file exists $lib]} {
    miss "no Liberty $lib"
    exit 1
  }
  read_liberty $lib
}

# Check that a tree drives the registers
set registers [all_registers -clock_pins]
set fanout {}
foreach pin $registers {
  dict incr fanout [get_full_name [get_nets -of_objects $pin]]
}
set widest [lrange [lsort -integer -decreasing -stride 2 -index 1 $fanout] 0 1]
lassign $widest widest_net widest_count
puts "CLOCKS [llength $registers] register clock pins on [dict size $fanout] nets, at most $widest_count on $widest_net"
if {$widest_count > $tree_fanout_limit} {
  miss "the clock tree is not built: $widest_net clocks $widest_count registers directly"
}

# Read the extracted parasitics, or estimate them from placement and count the miss
set spef [spef_file $corner]
if {[file exists $spef]} {
  read_spef $spef
  puts "CLOCKS parasitics from $spef"
} else {
  miss "no SPEF $spef, latencies estimated from placement"
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# Read the constraints as after the tree
set ::clock_tree_built 1
read_sdc constraints/isc_unit.$mode.sdc
set_propagated_clock [all_clocks]

# Free scan_mode in shift
# The timer passes no rising edge through a clock gate whose test enable is held at 1, which would leave the
# aclk registers without a clock here. Free, the divider's gate passes core_clk as it does in shift.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_mode]
}

# Read the slew at every pin of the clock tree
# The clock pins of registers, gates and SRAMs are held to the limit at TT. Buffer and gate pins on the way
# are reported at every corner.
set seen {}
set sink_count 0
set tree_count 0
set worst_sink ""
set worst_tree ""
set slow_sinks {}
foreach clock [all_clocks] {
  foreach db_net [sta::find_clk_nets $clock] {
    if {[dict exists $seen [$db_net getName]]} continue
    dict set seen [$db_net getName] 1
    set net [get_nets -quiet [$db_net getName]]
    if {$net eq ""} {
      miss "clock net [$db_net getName] is unknown to the timer"
      continue
    }
    foreach pin [get_pins -of_objects $net] {
      set slew [get_property $pin slew_max]
      if {$slew eq ""} {
        miss "no slew at clock pin [get_full_name $pin]"
        continue
      }
      set sink [expr {[get_property $pin direction] eq "input" && [get_property $pin name] in {CLK clk}}]
      if {$sink} {
        incr sink_count
        if {$worst_sink eq "" || $slew > [lindex $worst_sink 1]} {
          set worst_sink [list [get_full_name $pin] $slew]
        }
        if {$slew > $slew_limit_ps} {
          lappend slow_sinks [list [get_full_name $pin] $slew]
        }
      } else {
        incr tree_count
        if {$worst_tree eq "" || $slew > [lindex $worst_tree 1]} {
          set worst_tree [list [get_full_name $pin] $slew]
        }
      }
    }
  }
}
if {$worst_sink eq ""} {
  miss "no clock pin found on the clock nets"
} else {
  puts [format "CLOCKS %s %s slew: %d clock pins, worst %.1f ps at %s, %d over %d ps" $corner $mode $sink_count \
    [lindex $worst_sink 1] [lindex $worst_sink 0] [llength $slow_sinks] $slew_limit_ps]
  puts [format "CLOCKS %s %s slew: %d other tree pins, worst %.1f ps at %s" $corner $mode $tree_count \
    [lindex $worst_tree 1] [lindex $worst_tree 0]]
  if {$corner eq $slew_corner && [llength $slow_sinks]} {
    miss [format "%d clock pins over %d ps of slew at %s, worst %.1f ps at %s" [llength $slow_sinks] \
      $slew_limit_ps $corner [lindex $worst_sink 1] [lindex $worst_sink 0]]
  }
}

# Find the aclk domain by tracing the divider's output through buffers and gates
set domain {}
set front [get_pins u_clock_divider.u_aclk_gate/GCLK]
set register_cells {}
foreach cell [all_registers -cells] {
  dict set register_cells [get_full_name $cell] 1
}
while {[llength $front]} {
  set next {}
  foreach pin $front {
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      if {[dict exists $register_cells [get_full_name $cell]]} {
        dict set domain [get_full_name $load] aclk
      } else {
        lappend next {*}[get_pins -quiet -of_objects $cell -filter "direction == output"]
      }
    }
  }
  set front $next
}

# Latency of every register's rising edge, late and midway between early and late
set late {}
set nominal {}
foreach pin $registers {
  set name [get_full_name $pin]
  set max [get_property $pin arrival_max_rise]
  set min [get_property $pin arrival_min_rise]
  dict set late $name $max
  dict set nominal $name [expr {($max + $min) / 2}]
  if {![dict exists $domain $name]} {
    dict set domain $name core_clk
  }
}

# Find the registers directly behind the input pins and in front of the output pins
set inputs [get_ports -filter "direction == input" $port_inputs]
set outputs [get_ports -filter "direction == output" $port_outputs]
set port_cells {}
foreach cell [concat [get_fanout -from $inputs -flat -endpoints_only -only_cells] \
                [get_fanin -to $outputs -flat -startpoints_only -only_cells]] {
  set cell_name [get_full_name $cell]
  if {[dict exists $register_cells $cell_name]} {
    dict set port_cells $cell_name 1
  }
}
puts "CLOCKS [dict size $port_cells] port registers behind [llength $inputs] inputs and [llength $outputs] outputs"

# Judge each domain
dict for {clock limit} $insertion_limit_ps {
  set times {}
  set port_times {}
  set worst ""
  dict for {name time} $late {
    if {[dict get $domain $name] ne $clock} continue
    lappend times $time
    if {$worst eq "" || $time > [dict get $late $worst]} {
      set worst $name
    }
    if {[dict exists $port_cells [regsub {/[^/]+$} $name ""]]} {
      lappend port_times [dict get $nominal $name]
    }
  }
  if {![llength $times]} {
    miss "$clock reaches no register"
    continue
  }
  set insertion [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts [format "CLOCKS %s %s %s: %d registers, latency %.1f to %.1f ps, mean %.1f, late at %s" $corner $mode \
    $clock [llength $times] [tcl::mathfunc::min {*}$times] $insertion $mean $worst]
  if {$insertion > $limit} {
    miss "$clock insertion delay [to_ps $insertion] ps at $worst, above $limit ps"
  }
  set skew 0.0
  if {[llength $port_times]} {
    set skew [expr {[tcl::mathfunc::max {*}$port_times] - [tcl::mathfunc::min {*}$port_times]}]
    puts [format "CLOCKS %s %s %s: %d port registers, latency %.1f to %.1f ps, skew %.1f ps" $corner $mode \
      $clock [llength $port_times] [tcl::mathfunc::min {*}$port_times] [tcl::mathfunc::max {*}$port_times] $skew]
    if {$skew > $skew_limit_ps} {
      miss "$clock port register skew [to_ps $skew] ps, above $skew_limit_ps ps"
    }
  } else {
    miss "$clock has no port registers"
  }
  puts "CLOCKS RESULT $corner $mode $clock [llength $times] [to_ps $insertion] [llength $port_times] [to_ps $skew]"
}
