# Clock insertion delay and skew of isc_unit

source flow/settings.tcl

set check_name clocks
set corners {SS TT FF}
set modes {func shift}
set insertion_limit_ps {core_clk 350 aclk 420}
set skew_limit_ps 80
set tree_skew_limit_ps 80
set slew_limit_ps 60
set slew_corner TT
set session_seconds 1800

# Take a tighter or looser tree skew limit, or fewer corners and modes, for a test
if {[info exists ::env(CHECK_CLOCKS_TREE_SKEW_PS)]} {
  set tree_skew_limit_ps $::env(CHECK_CLOCKS_TREE_SKEW_PS)
}
if {[info exists ::env(CHECK_CLOCKS_CORNERS)]} {
  set corners $::env(CHECK_CLOCKS_CORNERS)
}
if {[info exists ::env(CHECK_CLOCKS_MODES)]} {
  set modes $::env(CHECK_CLOCKS_MODES)
}

# A net that clocks more registers than this directly has no tree above it.
set tree_fanout_limit 64

# Find the port registers by timed paths from every input but these, and to every output
# This is the sign-off's rule. The resets reach only the first stage of their synchronizers, through
# exceptions, and count no port register there. The functional SDC times scan_in and scan_out, so the
# registers at both ends of each scan chain count, which adds the two ends of chain 7 on route-7.
set excluded_inputs {core_clk core_rst_n aresetn}

# Recognize the routed ECO's clock delay stages by instance name
set eco_stage_pattern eco_skew*

set work build/checks/clocks
if {[info exists ::env(CHECK_CLOCKS_OUT)]} {
  set work $::env(CHECK_CLOCKS_OUT)
}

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

# Low, high, mean and spread of a list of latencies, or dashes for an empty list
proc spread {times} {
  if {![llength $times]} {
    return {- - - -}
  }
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [list [to_ps $low] [to_ps $high] [to_ps $mean] [to_ps [expr {$high - $low}]]]
}

if {![info exists ::env(CHECK_CLOCKS_SESSION)]} {

  # Measure each corner and mode in a session of its own
  # One corner per session keeps the divided clock's latency from mixing corners.
  if {![file exists $database]} {
    puts "CHECK $check_name FAIL: no database $database"
    exit 1
  }
  file mkdir $work
  foreach stale [glob -nocomplain $work/port_registers_*.txt] {
    file delete $stale
  }
  puts "clocks: database $database, lists in $work"
  set results {}
  set misses {}
  set keys {pins insertion registers low high mean spread ports port_low port_high port_skew srams sram_low
    sram_high lead_low lead_high eco stages eco_low eco_high after_low after_high tree tree_low tree_high tree_mean
    tree_spread}
  foreach corner $corners {
    foreach mode $modes {
      puts "clocks: $corner $mode, parasitics [spef_file $corner]"
      set ::env(CHECK_CLOCKS_SESSION) "$corner $mode"
      set session [open "|timeout $session_seconds openroad -no_init -no_splash -exit [info script] 2>@1" r]
      set measured {}
      while {[gets $session line] >= 0} {
        if {[regexp {^CLOCKS RESULT (\S+) (.*)$} $line -> clock fields]} {
          # Check every figure before it is used
          if {[catch {dict size $fields}]} {
            lappend misses "$corner $mode $clock: unreadable result line"
            continue
          }
          foreach key $keys {
            if {![dict exists $fields $key]} {
              lappend misses "$corner $mode $clock: no figure $key"
              dict set fields $key -
            } else {
              set value [dict get $fields $key]
              if {![string is double -strict $value] && $value ne "-"} {
                lappend misses "$corner $mode $clock: figure $key reads '$value'"
              }
            }
          }
          foreach {count group} {registers {low high mean spread} ports {port_low port_high port_skew}
                                 eco {eco_low eco_high after_low after_high} tree {tree_low tree_high tree_mean tree_spread}
                                 srams {sram_low sram_high lead_low lead_high}} {
            set empty [expr {[dict get $fields $count] in {0 -}}]
            foreach key $group {
              if {!$empty && [dict get $fields $key] eq "-"} {
                lappend misses "$corner $mode $clock: no figure $key for [dict get $fields $count] $count"
              }
            }
          }
          lappend results [list $corner $mode $clock $fields]
          lappend measured $clock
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
      }
      foreach clock [dict keys $insertion_limit_ps] {
        if {$clock ni $measured} {
          lappend misses "$corner $mode: no result for $clock"
        }
      }
    }
  }
  unset ::env(CHECK_CLOCKS_SESSION)

  # Summarize insertion and port skew
  puts [format "clocks: %-6s %-6s %-9s %10s %13s %9s %14s" corner mode clock "clock pins" "insertion ps" \
    "port regs" "port skew ps"]
  foreach result $results {
    lassign $result corner mode clock fields
    dict with fields {
      puts [format "clocks: %-6s %-6s %-9s %10s %13s %9s %14s" $corner $mode $clock $pins $insertion $ports $port_skew]
    }
  }

  # Summarize the spread of every register and of the tree without the ECO's registers
  puts [format "clocks: %-6s %-6s %-9s %9s %23s %9s %23s" corner mode clock registers "low high mean spread" \
    "tree regs" "low high mean spread"]
  foreach result $results {
    lassign $result corner mode clock fields
    dict with fields {
      puts [format "clocks: %-6s %-6s %-9s %9s %23s %9s %23s" $corner $mode $clock $registers \
        "$low $high $mean $spread" $tree "$tree_low $tree_high $tree_mean $tree_spread"]
    }
  }

  # Summarize the deliberate offsets against the register mean
  puts [format "clocks: %-6s %-6s %-9s %9s %21s %5s %15s %9s %21s" corner mode clock "port regs" \
    "port low high skew" SRAMs "SRAM lead ps" "ECO regs" "ECO after mean ps"]
  foreach result $results {
    lassign $result corner mode clock fields
    dict with fields {
      puts [format "clocks: %-6s %-6s %-9s %9s %21s %5s %15s %9s %21s" $corner $mode $clock $ports \
        "$port_low $port_high $port_skew" $srams "$lead_low to $lead_high" $eco "$after_low to $after_high"]
    }
  }

  # Hold the tree's own spread to the skew target
  # The specification states the 80 ps as a target, so a miss fails the check like the other limits. The
  # registers that the routed ECO clocks later carry a deliberate offset for setup, like the SRAMs' lead,
  # so the target holds the tree's balance without them, and the spread with them is listed beside it.
  set worst ""
  foreach result $results {
    lassign $result corner mode clock fields
    set spread [dict get $fields tree_spread]
    if {![string is double -strict $spread]} continue
    if {$worst eq "" || $spread > [lindex $worst 0]} {
      set worst [list $spread "$corner $mode $clock"]
    }
    if {$spread > $tree_skew_limit_ps} {
      lappend misses "$corner $mode: $clock skew over the tree's [dict get $fields tree] registers\
        $spread ps, above the target of $tree_skew_limit_ps ps ([dict get $fields spread] ps with the ECO's\
        [dict get $fields eco] later registers)"
    }
  }
  if {$worst ne ""} {
    puts "clocks: tree skew target $tree_skew_limit_ps ps over every register but the ECO's later ones, a\
      specification target that fails the check where unmet: worst [lindex $worst 0] ps at [lindex $worst 1]"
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
set registers {}
set fanout {}
foreach pin [all_registers -clock_pins] {
  set net [get_nets -quiet -of_objects $pin]
  if {$net in {"" NULL}} {
    miss "clock pin [get_full_name $pin] is not connected"
    continue
  }
  lappend registers $pin
  dict incr fanout [get_full_name $net]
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

# Latency of every clock pin's rising edge, late and midway between early and late
set late {}
set nominal {}
foreach pin $registers {
  set name [get_full_name $pin]
  set max [get_property $pin arrival_max_rise]
  set min [get_property $pin arrival_min_rise]
  if {![string is double -strict $max] || ![string is double -strict $min]
      || abs($max) > 1e20 || abs($min) > 1e20} {
    miss "no clock arrival at $name (late $max, early $min)"
    continue
  }
  dict set late $name $max
  dict set nominal $name [expr {($max + $min) / 2}]
  if {![dict exists $domain $name]} {
    dict set domain $name core_clk
  }
}

# Find the SRAM clock pins, which the tree deliberately clocks early
set srams {}
foreach cell [get_cells -quiet -hierarchical -filter "ref_name == $sram_master"] {
  dict set srams [get_full_name $cell] 1
}
set sram_pins {}
dict for {name time} $late {
  if {[dict exists $srams [regsub {/[^/]+$} $name ""]]} {
    dict set sram_pins $name 1
  }
}
puts "CLOCKS [dict size $srams] SRAMs of $sram_master, [dict size $sram_pins] of their clock pins timed"
if {![dict size $srams] || [dict size $sram_pins] != [dict size $srams]} {
  miss "[dict size $sram_pins] SRAM clock pins timed for [dict size $srams] SRAMs of $sram_master"
}

# Find the registers that the routed ECO clocks later, behind its delay stages
# A stage clocks registers, the next stage or both.
set stage_nets {}
set stage_load {}
foreach cell [get_cells -quiet $eco_stage_pattern] {
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
    dict set stage_nets [get_full_name [get_nets -of_objects $pin]] [get_full_name $cell]
  }
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
    dict incr stage_load [get_full_name [get_nets -of_objects $pin]]
  }
}
set eco_pins {}
foreach pin $registers {
  set net [get_full_name [get_nets -of_objects $pin]]
  if {[dict exists $stage_nets $net]} {
    dict set eco_pins [get_full_name $pin] 1
    dict incr stage_load $net
  }
}
puts "CLOCKS [dict size $eco_pins] registers on [dict size $stage_nets] ECO delay stages ($eco_stage_pattern)"
dict for {net stage} $stage_nets {
  if {![dict exists $stage_load $net]} {
    miss "ECO delay stage $stage clocks no register and no stage on $net"
  }
}

# Find the port registers, or take those of the functional session at this corner
# Scan shift times a path from scan_en to every register, so the functional set serves both modes.
set port_list $work/port_registers_$corner.txt
set port_cells {}
if {$mode eq "func"} {
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni $excluded_inputs} {
      lappend inputs $port
    }
  }
  foreach end [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                 -unique_paths_to_endpoint] {
    if {[catch {get_full_name [[[$end vertex] pin] instance]} cell_name]} continue
    if {[dict exists $register_cells $cell_name]} {
      dict set port_cells $cell_name 1
    }
  }
  foreach end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 \
                 -endpoint_path_count 1000] {
    if {[catch {get_full_name [[get_property $end startpoint] instance]} cell_name]} continue
    if {[dict exists $register_cells $cell_name]} {
      dict set port_cells $cell_name 1
    }
  }
  set out [open $port_list w]
  puts $out [join [lsort [dict keys $port_cells]] \n]
  close $out
  puts "CLOCKS [dict size $port_cells] port registers behind [llength $inputs] inputs and\
    [llength [all_outputs]] outputs, listed in $port_list"
} elseif {[file exists $port_list]} {
  set source [open $port_list]
  foreach name [split [string trim [read $source]] \n] {
    dict set port_cells $name 1
  }
  close $source
  puts "CLOCKS [dict size $port_cells] port registers from $port_list"
} else {
  miss "no list of port registers $port_list from the func session at $corner"
}

# Judge each domain
set ends {}
dict for {clock limit} $insertion_limit_ps {
  set times {}
  set worst ""
  set groups {all {} port {} sram {} eco {} tree {}}
  dict for {name time} $late {
    if {[dict get $domain $name] ne $clock} continue
    lappend times $time
    if {$worst eq "" || $time > [dict get $late $worst]} {
      set worst $name
    }
    set latency [dict get $nominal $name]
    if {[dict exists $sram_pins $name]} {
      dict lappend groups sram $latency
      continue
    }
    dict lappend groups all $latency
    if {![dict exists $ends $clock]} {
      dict set ends $clock [list early $name late $name]
    } elseif {$latency < [dict get $nominal [dict get $ends $clock early]]} {
      dict set ends $clock early $name
    } elseif {$latency > [dict get $nominal [dict get $ends $clock late]]} {
      dict set ends $clock late $name
    }
    if {[dict exists $port_cells [regsub {/[^/]+$} $name ""]]} {
      dict lappend groups port $latency
    }
    if {[dict exists $eco_pins $name]} {
      dict lappend groups eco $latency
    } else {
      dict lappend groups tree $latency
    }
  }
  if {![llength $times]} {
    miss "$clock reaches no register"
    continue
  }

  # Insertion delay over every clock pin, late
  set insertion [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts [format "CLOCKS %s %s %s: %d clock pins, late latency %.1f to %.1f ps, mean %.1f, latest at %s" $corner \
    $mode $clock [llength $times] [tcl::mathfunc::min {*}$times] $insertion $mean $worst]
  if {$insertion > $limit} {
    miss "$clock insertion delay [to_ps $insertion] ps at $worst, above $limit ps"
  }

  # Spread of every register, nominal
  set result [list pins [llength $times] insertion [to_ps $insertion]]
  set all [dict get $groups all]
  lassign [spread $all] low high register_mean skew
  lappend result registers [llength $all] low $low high $high mean $register_mean spread $skew
  puts "CLOCKS $corner $mode $clock: [llength $all] registers, latency $low to $high ps, mean $register_mean,\
    spread $skew ps against the target of $tree_skew_limit_ps ps"
  if {[llength $all]} {
    puts "CLOCKS $corner $mode $clock: earliest register [dict get $ends $clock early],\
      latest [dict get $ends $clock late]"
  } else {
    miss "$clock reaches no register"
  }

  # Port registers
  set ports [dict get $groups port]
  lassign [spread $ports] port_low port_high port_mean port_skew
  lappend result ports [llength $ports] port_low $port_low port_high $port_high port_skew $port_skew
  if {[llength $ports]} {
    puts "CLOCKS $corner $mode $clock: [llength $ports] port registers, latency $port_low to $port_high ps,\
      skew $port_skew ps"
    if {$port_skew > $skew_limit_ps} {
      miss "$clock port register skew $port_skew ps, above $skew_limit_ps ps"
    }
  } else {
    miss "$clock has no port registers"
  }

  # SRAM clock pins, with their lead on the register mean
  set sram_times [dict get $groups sram]
  lassign [spread $sram_times] sram_low sram_high
  set lead_low -
  set lead_high -
  if {[llength $sram_times] && [llength $all]} {
    set lead_low [to_ps [expr {$register_mean - $sram_high}]]
    set lead_high [to_ps [expr {$register_mean - $sram_low}]]
    puts "CLOCKS $corner $mode $clock: [llength $sram_times] SRAM clock pins, latency $sram_low to $sram_high ps,\
      $lead_low to $lead_high ps ahead of the register mean"
  }
  lappend result srams [llength $sram_times] sram_low $sram_low sram_high $sram_high lead_low $lead_low \
    lead_high $lead_high

  # Registers behind the ECO's delay stages, with their delay after the register mean
  set eco_times [dict get $groups eco]
  lassign [spread $eco_times] eco_low eco_high
  set after_low -
  set after_high -
  if {[llength $eco_times]} {
    set after_low [to_ps [expr {$eco_low - $register_mean}]]
    set after_high [to_ps [expr {$eco_high - $register_mean}]]
    puts "CLOCKS $corner $mode $clock: [llength $eco_times] registers behind the ECO's delay stages, latency\
      $eco_low to $eco_high ps, $after_low to $after_high ps after the register mean"
  }
  lappend result eco [llength $eco_times] stages [dict size $stage_nets] eco_low $eco_low eco_high $eco_high \
    after_low $after_low after_high $after_high

  # Balance of the tree itself, the ECO's registers left out
  set tree_times [dict get $groups tree]
  lassign [spread $tree_times] tree_low tree_high tree_mean tree_spread
  puts "CLOCKS $corner $mode $clock: [llength $tree_times] registers without the ECO's, latency $tree_low to\
    $tree_high ps, mean $tree_mean, spread $tree_spread ps"
  lappend result tree [llength $tree_times] tree_low $tree_low tree_high $tree_high tree_mean $tree_mean \
    tree_spread $tree_spread

  puts "CLOCKS RESULT $clock $result"
}
