# Routed ECO of isc_unit

source flow/load.tcl
set ::clock_tree_built 1
set step $::env(ECO)
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 0}]
set candidates $build/12_eco_candidates.tcl
set removals $build/12_eco_removals.tcl
set hold_fixes $build/12_eco_hold.tcl
set changed_nets $build/12_eco_nets.tcl
set skew_registers $build/12_eco_skew.tcl
set skew_hold $build/12_eco_skew_hold.tcl
set skew_cell BUFx4f_ASAP7_75t_SL
set skew_reach 15.0
set skew_stages 5
set skew_hold_target 10.0
set insertion_cap 340.0
set port_files $build/12_eco_ports.tcl
set port_target 30.0
# Nets are mended for slew down to this share of the limit, since the ECO's full route moves them: on route-21
# one net under 0.85 of the limit before it ended at 329 ps against 320.
set slew_target 0.75
# After the ECO's route, nets over this share of the limit are mended and routed again (up to two rounds), so
# that sign-off's extraction, which reads a little apart from OpenROAD's, finds them under the limit
set slew_route_target 0.95
set hold_cell BUFx2_ASAP7_75t_R
# Hold is repaired to this margin on the detailed route's parasitics, since the ECO's own route moves it:
# by +3.0 ps on run route-14, and by 6.4 ps or more the other way on run route-17, whose margin of 5 ps
# left three endpoints under zero at FF (worst u_rsum_port.u_east_rx.arrival_data[85], -1.4 ps), none
# of them on its list.
set hold_target 12.0
set setup_margin 5.0
# Hold left under this at FF after the ECO's route is mended by threshold-voltage swaps on the routed database
set hold_vt_margin 1.0
set repair_margin 20.0

# Time a routed database at one corner with its extracted parasitics
# The parasitics go in ahead of the constraints, as in sign-off, because the port budgets count from the
# register nearest the mean clock arrival at the time the constraints are read.
proc open_routed {database spef corner {mode func}} {
  rename ::read_sdc ::read_sdc_after_spef
  proc ::read_sdc {args} [format {read_spef %s; ::read_sdc_after_spef {*}$args} [list $spef]]
  open_stage $database $mode 1 $corner
  rename ::read_sdc ""
  rename ::read_sdc_after_spef ::read_sdc
  set_propagated_clock [all_clocks]
}

# Report the worst slack, the total negative slack and the failing endpoints
proc report_slack {min_max corner label} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $min_max]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $min_max]]
  set count [sta::endpoint_violation_count $min_max]
  set check [expr {$min_max eq "max" ? "setup" : "hold"}]
  puts [format "ECO %s %s at %s: worst %.1f ps, total %.1f ps, %d endpoints failing" \
    $label $check $corner $worst $total $count]
}

# Delay of a buffer at the session's corner, input to output, rising
proc buffer_delay {name kind} {
  set in [get_property [get_pins $name/A] arrival_${kind}_rise]
  set out [get_property [get_pins $name/Y] arrival_${kind}_rise]
  if {![finite_time $in] || ![finite_time $out]} {
    return 0.0
  }
  return [expr {$out - $in}]
}

# Whether an arrival is a number: a pin that no clock reaches reads empty or infinite
proc finite_time {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e20}]
}

# Median delay of the hold cell, read from the hold buffers already placed
proc hold_cell_delay {kind} {
  global hold_cell
  set delays {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $hold_cell || ![string match hold* [$inst getName]]} continue
    lappend delays [buffer_delay [$inst getName] $kind]
    if {[llength $delays] >= 400} break
  }
  set delays [lsort -real $delays]
  return [lindex $delays [expr {[llength $delays] / 2}]]
}

# Take a buffer out by moving its loads to its input net
# remove_buffers merges the two nets, and the incremental global router then stops with GRT-0703,
# because it cannot join routes loaded from the guides of a routed database at the buffer's pins.
# Connecting the loads one by one leaves the router an ordinary dirty net instead.
proc remove_buffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  if {[llength [$output getBTerms]]} {
    return ""
  }
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $input
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  return [$input getName]
}

# Put a buffer in front of one load pin
# insert_buffer -load_pins stops with signal 8 in the detailed placer (dpl::Opendp::pointOffMacro)
# when no placement has run in the session, so the buffer is made in the database.
proc add_buffer {iterm master name x y} {
  set block [ord::get_db_block]
  set net [$iterm getNet]
  set output [odb::dbNet_create $block ${name}_net]
  set inst [odb::dbInst_create $block $master $name]
  $iterm disconnect
  $iterm connect $output
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $output
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Put a buffer in front of an output port
# The port keeps its net, and the driver and every other load move to a new one.
proc add_port_buffer {bterm master name x y} {
  set block [ord::get_db_block]
  set net [$bterm getNet]
  set input [odb::dbNet_create $block ${name}_net]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $input
  }
  set inst [odb::dbInst_create $block $master $name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Register of a data pin, or none where the pin is not a register's D pin
proc register_of {pin_name} {
  set pin [get_pins -quiet $pin_name]
  if {![llength $pin] || [file tail $pin_name] ne "D"} {
    return ""
  }
  set inst [[sta::sta_to_db_pin $pin] getInst]
  if {[$inst findITerm CLK] eq "NULL"} {
    return ""
  }
  return $inst
}

# Worst slack of the paths into or out of a register, the register's own loops left out
# A loop from a register's output back to its input (the hold mux of an enable flop) moves with its clock, so
# only paths from and to other cells limit a later clock.
proc register_slack {inst direction min_max {skip {}}} {
  set worst 1e6
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {$name in [concat CLK $skip] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    if {$direction eq "input" && [$iterm isInputSignal]} {
      set ends [find_timing_paths -to [get_pins [$inst getName]/$name] -path_delay $min_max -group_path_count 20 \
        -endpoint_path_count 20 -unique_paths_to_endpoint]
    } elseif {$direction eq "output" && [$iterm isOutputSignal]} {
      set ends [find_timing_paths -from [get_pins [$inst getName]/CLK] -path_delay $min_max -group_path_count 20 \
        -endpoint_path_count 1]
    } else {
      continue
    }
    foreach end $ends {
      if {$direction eq "input"} {
        # A path lists its pins from the endpoint back to the clock source. Route-6 took the first, the
        # register's own D pin, read every path as a loop and kept the largest slack, so hold never bounded the
        # later clock there (final_z[58]: 351.9 ps read, 19.6 ps true at FF).
        set other [get_property $end startpoint]
      } else {
        set other [[$end vertex] pin]
      }
      set self [expr {![catch {[sta::sta_to_db_pin $other] getInst} owner] && $owner eq $inst}]
      if {!$self || $end eq [lindex $ends end]} {
        set worst [expr {min($worst, [sta::time_sta_ui [$end slack]])}]
        break
      }
    }
  }
  return $worst
}

# Driver of a clock pin's net, by instance and pin
proc clock_driver {inst} {
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list [$net getName] [[$iterm getInst] getName]]
    }
  }
  return [list [$net getName] ""]
}

# Whether a register captures from an input port or launches to an output port
proc port_register {inst} {
  set name [$inst getName]
  if {[llength [find_timing_paths -from [all_inputs -no_clocks] -to [get_pins $name/D] -group_path_count 1]]} {
    return 1
  }
  return [expr {[llength [find_timing_paths -from [get_pins $name/CLK] -to [all_outputs] -group_path_count 1]] > 0}]
}

# Clock latency of every port register of core_clk against the mean of all its registers, at the session's corner
# Latency and mean are the sign-off's: midway between early and late, from the same procedure that the port
# budgets count from. Returns {name deviation} pairs in ps.
proc port_latencies {} {
  lassign [::clock_arrival::measure core_clk] name pins means
  set mean [sta::time_sta_ui [lindex [dict values $means] 0]]
  set ports {}
  # The resets reach only their synchronizers' first stages, through exceptions, and the sign-off counts
  # those stages as no port registers.
  set inputs [lmap port [all_inputs] {get_full_name $port}]
  set inputs [lsearch -all -inline -not -regexp $inputs {^(core_clk|core_rst_n|aresetn)$}]
  foreach end [find_timing_paths -from [get_ports $inputs] -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint] {
    if {![catch {[sta::sta_to_db_pin [[$end vertex] pin]] getInst} inst]} {
      dict set ports [$inst getName] 1
    }
  }
  foreach end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1000] {
    if {![catch {[sta::sta_to_db_pin [get_property $end startpoint]] getInst} inst]} {
      dict set ports [$inst getName] 1
    }
  }
  set found {}
  dict for {pin corners} $pins {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[dict exists $ports [$inst getName]]} {
      lappend found [$inst getName] [expr {[sta::time_sta_ui [lindex [dict values $corners] 0]] - $mean}]
    }
  }
  puts [format "ECO %d port registers of core_clk, mean clock latency %.1f ps" [expr {[llength $found] / 2}] $mean]
  return $found
}

# Drivers of the nets whose slew exceeds a fraction of the limit at the session's corner
# The tighter limit is set for the query alone, and the kit's 320 ps after it (OpenSTA has no command to unset
# it). The limit set on the design binds the SRAMs' pins too, which the kit's views hold to no such limit (their
# write data pins take 0.35 ns on route-6 and pass sign-off), so pins of macros are left out. A net driven by a
# port has no driver here.
proc slew_drivers {fraction} {
  set limit [expr {$fraction * 320.0}]
  set_max_transition $limit [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set report [sta::redirect_string_end]
  set_max_transition 320.0 [current_design]
  set drivers {}
  foreach line [split $report \n] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {![llength $pin]} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    # Clock nets and the hold and delay cells keep their masters, since their delays were just set
    if {[$net getSigType] eq "CLOCK"} continue
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[regexp {^(hold|eco_|clkbuf|clock_)} [$inst getName]]} continue
      if {[$iterm isOutputSignal] && [lsearch -exact $drivers $inst] < 0} {
        lappend drivers $inst
      }
    }
  }
  return $drivers
}

# Give each driver of a net over a share of the slew limit the weakest stronger cell of its family, with the
# same pins, that brings every pin of its net under that share
# A driver with none left is reported, and a net driven by a port is left to the port's buffer. Returns the
# drivers upsized and the drivers left as they were.
proc upsize_for_slew {fraction} {
  set upsized {}
  set unmended {}
  set given_up {}
  set drivers [slew_drivers $fraction]
  for {set round 0} {$round < 3 && [llength $drivers]} {incr round} {
    foreach driver $drivers {
      set master [$driver getMaster]
      set mended 0
      foreach stronger [stronger_cells $master] {
        if {![replace_cell [$driver getName] $stronger]} continue
        if {$driver ni [slew_drivers $fraction]} {
          set mended 1
          break
        }
      }
      if {$mended} {
        lappend upsized $driver
        puts "ECO [$driver getName]: [$master getName] to [[$driver getMaster] getName] for slew"
      } else {
        replace_cell [$driver getName] [$master getName]
        lappend unmended "[$driver getName] ([$master getName])"
        lappend given_up $driver
      }
    }
    # Read the list again, since a stronger driver loads its own driver more
    set next {}
    foreach driver [slew_drivers $fraction] {
      if {$driver ni $given_up} {
        lappend next $driver
      }
    }
    set drivers $next
  }
  puts "ECO [llength $upsized] drivers upsized for slew, [llength $unmended] without a stronger cell: $unmended"
  return [list $upsized $given_up]
}

# Put a buffer at x y (database units) that drives every load of a driver's output net, and return it
# A net that a port drives or loads is left alone, and none is returned.
proc buffer_loads {driver name x y} {
  set block [ord::get_db_block]
  set net "NULL"
  set loads {}
  foreach iterm [$driver getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        lappend loads $load
      }
    }
  }
  if {![llength $loads] || [llength [$net getBTerms]]} {
    return {}
  }
  set output [odb::dbNet_create $block ${name}_net]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L] $name]
  foreach load $loads {
    $load disconnect
    $load connect $output
  }
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $output
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  puts "ECO $name drives the [llength $loads] loads of [$driver getName] for slew"
  return $inst
}

# Legalize the given cells with every other cell locked, the added ones kept two sites from their
# neighbours, and return the nets on their pins
# Abutted to an existing register, or one site from it, a buffer left the register's scan input without
# an access point for the router (DRT-1231 on route-6).
proc legalize_cells {changed added} {
  set moving {}
  foreach inst $changed {
    dict set moving [$inst getName] 1
  }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $moving [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  if {[llength $added]} {
    set_placement_padding -instances [get_cells [lmap inst $added {$inst getName}]] -left 2 -right 2
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  puts "ECO [llength $changed] new or resized cells legalized"
  set nets {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend nets [$net getName]
      }
    }
  }
  return [lsort -unique $nets]
}

# Keep the router's V1 cuts away from the V1 cuts inside clock-gate pins
# The deck asks 23 nm corner to corner between V1s (V1.S.2), and the kit's technology LEF gives V1 a spacing of
# 18 nm alone. On route-22 and route-23 the router put a VIA12 on the M1 part of an ICGx8DC's CLK pin 18.4 nm
# corner to corner from the cell's own V1. A V1 obstruction over each such cut, pin_cut_keepout nm wider on
# every side, keeps the router's cuts 18 nm from it and so 24 nm or more from the cut; the pin's M2 bar and the
# rest of its M1 stay open to the router. The obstructions last from the global route to the detailed route.
set pin_cut_keepout 6
proc block_pin_cuts {} {
  global pin_cut_keepout
  unblock_pin_cuts
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer V1]
  set grow [expr {round($pin_cut_keepout * [$block getDbUnitsPerMicron] / 1000.0)}]
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match ICG* [$master getName]]} continue
    set bb [$inst getBBox]
    set lx [$bb xMin]
    set ly [$bb yMin]
    set width [$master getWidth]
    set height [$master getHeight]
    set orient [$inst getOrient]
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "V1"} continue
          set x1 [$box xMin]
          set x2 [$box xMax]
          set y1 [$box yMin]
          set y2 [$box yMax]
          if {$orient in {MY R180}} {
            lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2
          } elseif {$orient ni {R0 MX}} {
            error "block_pin_cuts: [$inst getName] has orientation $orient"
          }
          if {$orient in {MX R180}} {
            lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2
          }
          odb::dbObstruction_create $block $layer [expr {$lx + $x1 - $grow}] [expr {$ly + $y1 - $grow}] \
            [expr {$lx + $x2 + $grow}] [expr {$ly + $y2 + $grow}]
          incr count
        }
      }
    }
  }
  puts "ECO $count V1 obstructions over clock-gate pin cuts"
  return $count
}

# Take every V1 obstruction away, and return how many there were
proc unblock_pin_cuts {} {
  set count 0
  foreach obstruction [[ord::get_db_block] getObstructions] {
    set layer [[$obstruction getBBox] getTechLayer]
    if {$layer ne "NULL" && [$layer getName] eq "V1"} {
      odb::dbObstruction_destroy $obstruction
      incr count
    }
  }
  return $count
}

# Swap a cell to the next threshold-voltage flavor, faster (RVT to LVT to SLVT) or slower, and return
# its name, old master and new master
proc swap_flavor {name direction} {
  set master [get_property [get_cells $name] ref_name]
  regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem flavor
  set order {R L SL}
  set index [expr {[lsearch -exact $order $flavor] + ($direction eq "faster" ? 1 : -1)}]
  set other $stem[lindex $order $index]
  replace_cell $name $other
  return "$name $master $other"
}

# Cells of a master's family and threshold voltage with the same pins and more drive, weakest first
# ASAP7 names drive after an x: x1, x2, xp5 (0.5), x1p5 (1.5), with an f for the fast variants.
proc stronger_cells {master} {
  if {![regexp {^(.+?)x(\d*p?\d+)(f?)_(ASAP7_75t_\w+)$} [$master getName] -> family drive fast suffix]} {
    return {}
  }
  set strength [expr {[string map {p .} [regsub {^p} $drive 0p]]}]
  set pins [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
  set found {}
  foreach lib [[ord::get_db] getLibs] {
    foreach other [$lib getMasters] {
      if {![regexp "^[string map {. \\.} $family]x(\\d*p?\\d+)f?_${suffix}\$" [$other getName] -> other_drive]} continue
      set other_strength [expr {[string map {p .} [regsub {^p} $other_drive 0p]]}]
      if {$other_strength <= $strength} continue
      set barred 0
      foreach pattern $::dont_use_cells {
        if {[string match $pattern [$other getName]]} {
          set barred 1
        }
      }
      if {$barred} continue
      if {[lsort [lmap mterm [$other getMTerms] {$mterm getName}]] ne $pins} continue
      lappend found [list [$other getName] $other_strength]
    }
  }
  return [lmap entry [lsort -real -index 1 $found] {lindex $entry 0}]
}

# Registers to read hold for: those listed for a later clock, and the port registers early at either corner
proc skew_candidates {} {
  global skew_registers port_files port_target
  set names {}
  set source [open $skew_registers]
  foreach line [split [string trim [read $source]] \n] {
    if {[llength $line]} {
      lappend names [lindex $line 0]
    }
  }
  close $source
  foreach corner {SS FF} {
    if {![file exists $port_files.$corner]} continue
    set source [open $port_files.$corner]
    foreach line [split [string trim [read $source]] \n] {
      if {[llength $line] && [lindex $line 1] < -$port_target} {
        lappend names [lindex $line 0]
      }
    }
    close $source
  }
  return [lsort -unique $names]
}

# Markers in a router's DRC report
proc drc_markers {file} {
  set report [open $file]
  set markers [llength [lsearch -all [split [read $report] \n] "*violation type:*"]]
  close $report
  return $markers
}

# Boxes and nets of the markers in a router's DRC report: a list of {x1 y1 x2 y2 nets} in um
proc marker_boxes {file} {
  set report [open $file]
  set lines [split [read $report] \n]
  close $report
  set boxes {}
  set nets {}
  foreach line $lines {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      set nets {}
      foreach source $sources {
        if {[string match net:* $source]} {
          lappend nets [string range $source 4 end]
        }
      }
    } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x1 y1 x2 y2]} {
      lappend boxes [list $x1 $y1 $x2 $y2 $nets]
      set nets {}
    } elseif {[string match "*violation type:*" $line]} {
      set nets {}
    }
  }
  return $boxes
}

# Move the logic cells at the router's markers
# Route-8's ECO route kept 150 markers through 20 passes at hold buffers stacked in adjacent rows under a
# register or beside a supply via. The cells of the core rows whose outline lies within reach um of a
# marker move two rows away from it, keep pad_sites sites free on each side and are legalized with every
# other cell locked; registers, clock gates and clock buffers stay. Returns the number of cells moved.
proc relocate_at_markers {file reach pad_sites} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set boxes [marker_boxes $file]
  set bucket 5.0
  set grid {}
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    for {set i [expr {int(floor(($x1 - $reach) / $bucket))}]} {$i <= int(floor(($x2 + $reach) / $bucket))} {incr i} {
      for {set j [expr {int(floor(($y1 - $reach) / $bucket))}]} {$j <= int(floor(($y2 + $reach) / $bucket))} {incr j} {
        dict lappend grid $i,$j $box
      }
    }
  }
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set moved {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$master isSequential]} continue
    if {[$inst isDoNotTouch]} continue
    set clock 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        set clock 1
      }
    }
    if {$clock} continue
    set bb [$inst getBBox]
    set ix1 [expr {[$bb xMin] / double($dbu)}]
    set iy1 [expr {[$bb yMin] / double($dbu)}]
    set ix2 [expr {[$bb xMax] / double($dbu)}]
    set iy2 [expr {[$bb yMax] / double($dbu)}]
    set key [expr {int(floor(($ix1 + $ix2) / 2 / $bucket))}],[expr {int(floor(($iy1 + $iy2) / 2 / $bucket))}]
    if {![dict exists $grid $key]} continue
    set hit {}
    foreach box [dict get $grid $key] {
      lassign $box x1 y1 x2 y2
      if {$ix1 <= $x2 + $reach && $ix2 >= $x1 - $reach && $iy1 <= $y2 + $reach && $iy2 >= $y1 - $reach} {
        set hit $box
        break
      }
    }
    if {![llength $hit]} continue
    lassign $hit x1 y1 x2 y2
    set up [expr {($iy1 + $iy2) >= ($y1 + $y2) ? 1 : -1}]
    $inst setLocation [$bb xMin] [expr {[$bb yMin] + 2 * $up * $row_height}]
    lappend moved $inst
  }
  if {![llength $moved]} {
    return 0
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $moved} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set names {}
  foreach inst $moved {
    lappend names [$inst getName]
  }
  set_placement_padding -instances [get_cells $names] -left $pad_sites -right $pad_sites
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  connect_supplies
  puts "ECO [llength $moved] cells moved from [llength $boxes] markers"
  return [llength $moved]
}

# Route every net again globally
# The global router routes only the nets without wires, and it counts none of the others' detailed wires,
# so the ECO's incremental global routes crowded gcells that the other nets' guides already filled. Routed
# from those guides, route-8 kept 150 markers and route-10 160, in the same places after the cells there
# had moved. A global route of every net of the ECO's placement had no overflow (24 s).
proc eco_global_route {} {
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }

  # Reserve double tracks for the clock trunks, as in global routing
  if {[$block findNonDefaultRule clock_double] eq "NULL"} {
    create_ndr -name clock_double -width {*2} -spacing {*2}
  }
  set rule [$block findNonDefaultRule clock_double]
  foreach net [clock_trunk_nets] {
    $net setNonDefaultRule $rule
  }
  set_global_routing_layer_adjustment M2 0.45
  set_global_routing_layer_adjustment M3 0.35
  pin_access
  global_route -congestion_iterations 50 -verbose
  prepare_trunk_routing
}


# Median delay of the leaf clock buffers, input to output, late
proc clock_buffer_delay {} {
  set delays {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf_leaf_* [$inst getName]]} continue
    set name [$inst getName]
    if {![finite_time [get_property [get_pins $name/A] arrival_max_rise]]
        || ![finite_time [get_property [get_pins $name/Y] arrival_max_rise]]} {
      puts "ECO clock buffer $name has no finite arrival, left out of the median"
      continue
    }
    lappend delays [buffer_delay $name max]
    if {[llength $delays] >= 200} break
  }
  set delays [lsort -real $delays]
  return [lindex $delays [expr {[llength $delays] / 2}]]
}

# Register that drives a scan input, through any buffers, or none
proc scan_source {inst} {
  set iterm [$inst findITerm SI]
  for {set depth 0} {$depth < 8 && $iterm ne "NULL"} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} break
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} break
    if {[$driver findITerm CLK] ne "NULL"} {
      return $driver
    }
    set iterm [$driver findITerm A]
  }
  return ""
}

if {$step eq "find"} {
  # List the hold buffers on every path that misses setup at the slow corner
  # Hold repair at the fast corner, timed with placement estimates, strung up to 12 buffers on some
  # paths, which then miss setup once routed.
  open_routed $build/11_route.odb $build/11_route.spef SS
  report_slack max SS before
  report_slack min SS before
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

  # List the registers that capture a failing path, for a later clock
  # Each line gives the register, its D slack and the worst slack of the paths that it launches at SS,
  # its clock net and driver, and its place.
  # Port registers keep their clock, because the unit's port budgets hold them to a window around the mean.
  set out [open $skew_registers w]
  set count 0
  set ports 0
  foreach entry $failing {
    lassign $entry endpoint slack buffers
    set inst [register_of $endpoint]
    if {$inst eq ""} continue
    if {[port_register $inst]} {
      incr ports
      continue
    }
    lassign [$inst getLocation] x y
    puts $out [list [$inst getName] $slack [register_slack $inst output max] {*}[clock_driver $inst] $x $y]
    incr count
  }
  close $out
  puts "ECO $count failing endpoints are D pins of registers inside the unit, $ports of port registers"

  # List each port register's clock latency against the mean, with what a later clock needs at SS
  # The sign-off holds every port register to a window around the mean at each corner. One early beyond
  # port_target gets a later clock like the registers above, bounded by hold and by the window's other side.
  set out [open $port_files.SS w]
  foreach {name deviation} [port_latencies] {
    set inst [[ord::get_db_block] findInst $name]
    lassign [$inst getLocation] x y
    puts $out [list $name $deviation [register_slack $inst output max] {*}[clock_driver $inst] $x $y]
  }
  close $out
} elseif {$step in {"skew_func" "skew_shift"}} {
  # Read the hold slack at the fast corner of every input of each register listed for a later clock
  # Scan paths are timed only in shift mode, so each mode has its session.
  set mode [string range $step 5 end]
  open_routed $build/11_route.odb $build/11_route.spef FF $mode
  if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_mode]
  } else {
    set out [open $skew_hold.ratio w]
    puts $out [clock_buffer_delay]
    close $out
    set out [open $port_files.FF w]
    foreach {name deviation} [port_latencies] {
      puts $out [list $name $deviation]
    }
    close $out
  }
  set block [ord::get_db_block]
  set lines [skew_candidates]
  set out [open $skew_hold.$mode w]
  foreach name $lines {
    set inst [$block findInst $name]
    set scan [expr {[$inst findITerm SI] eq "NULL" ? 1e6 : [register_slack $inst input min {D SE}]}]
    puts $out [list $name [register_slack $inst input min SI] $scan]
  }
  close $out
  puts "ECO hold read in $mode mode for [llength $lines] registers"
} elseif {$step eq "choose"} {
  # Keep enough hold buffers on each failing path to hold 25 ps of hold slack at the fast corner
  open_routed $build/11_route.odb $build/11_route.spef FF
  report_slack min FF before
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

  # List the endpoints under the hold target with the delay that each needs at the fast corner
  set delay [hold_cell_delay min]
  set out [open $hold_fixes w]
  puts $out [list $hold_cell $delay]
  set count 0
  foreach end [find_timing_paths -path_delay min -slack_max $hold_target -group_path_count 10000 -endpoint_path_count 1] {
    set pin [get_full_name [[$end vertex] pin]]
    puts $out [list $pin [expr {$hold_target - [sta::time_sta_ui [$end slack]]}]]
    incr count
  }
  close $out
  puts [format "ECO %d endpoints under %.1f ps of hold at FF, %s takes %.1f ps there" $count $hold_target $hold_cell $delay]
} elseif {$step eq "apply"} {
  # Open the slow corner with the extracted parasitics
  # Nets that change are estimated from their new global routes, and every other net keeps its extracted model.
  open_routed $build/11_route.odb $build/11_route.spef SS
  est::set_parasitics_src global_routing
  set block [ord::get_db_block]
  set source [open $removals]
  set names [string trim [read $source]]
  close $source
  set source [open $hold_fixes]
  set hold_lines [split [string trim [read $source]] \n]
  close $source
  lassign [lindex $hold_lines 0] hold_cell fast_delay
  set hold_lines [lrange $hold_lines 1 end]
  set early_ports 0
  foreach corner {SS FF} {
    set source [open $port_files.$corner]
    foreach line [split [string trim [read $source]] \n] {
      if {[llength $line] && [lindex $line 1] < -$port_target} {
        incr early_ports
      }
    }
    close $source
  }
  if {![llength $names] && ![llength $hold_lines] && [sta::worst_slack_cmd max] >= 0 && !$early_ports \
    && ![llength [slew_drivers $slew_target]]} {
    puts "ECO nothing to change"
    set out [open $changed_nets w]
    close $out
    write_db $build/12_eco_placed.odb
    exit 0
  }

  # Note each cell's master, so that only new and resized cells are legalized
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  set touched {}
  global_route -start_incremental

  # Delay the clock of registers that capture failing paths, within their hold and launch slack
  # Each stage is a buffer beside a group of registers on one clock net, fed from that net or from
  # the stage before; a register stays on the stage whose delay its need asks for and its slack allows.
  # The hold slack read at the fast corner is scaled to the slow one by the late delays of the leaf clock
  # buffers at both corners, and 10 ps of it stays, for the wires of the new nets that are not yet routed.
  set source [open $skew_hold.ratio]
  set ratio [expr {[string trim [read $source]] / [clock_buffer_delay]}]
  close $source
  puts [format "ECO clock buffers at FF take %.2f of their delay at SS" $ratio]

  # Leave out the registers whose failing paths lose a hold buffer, since that spends their hold too
  set source [open $candidates]
  set spent {}
  foreach line [split [string trim [read $source]] \n] {
    lassign $line endpoint slack buffers
    foreach entry $buffers {
      if {[lindex $entry 0] in $names} {
        dict set spent [file dirname $endpoint] 1
      }
    }
  }
  close $source
  set hold {}
  foreach mode {func shift} {
    set source [open $skew_hold.$mode]
    foreach line [split [string trim [read $source]] \n] {
      lassign $line name slack scan
      if {$name eq ""} continue
      if {[dict exists $hold $name]} {
        lassign [dict get $hold $name] before before_scan
        set slack [expr {min($slack, $before)}]
        set scan [expr {min($scan, $before_scan)}]
      }
      dict set hold $name [list $slack $scan]
    }
    close $source
  }
  set entries {}
  set source [open $skew_registers]
  foreach line [split [string trim [read $source]] \n] {
    lassign $line name slack launch net driver x y
    if {$name eq "" || [dict exists $hold $name] == 0 || [dict exists $spent [string map {\\ ""} $name]]} continue
    lappend entries [list $name [expr {$setup_margin - $slack}] $launch 1e9 $net $x $y]
  }
  close $source

  # Port registers early at either corner need the clock that brings them within port_target of the mean at
  # both, and may take no more than keeps them that far on the late side. The fast corner's figures are
  # scaled to the slow one by the same ratio as hold.
  set early {}
  set source [open $port_files.FF]
  foreach line [split [string trim [read $source]] \n] {
    dict set early [lindex $line 0] [lindex $line 1]
  }
  close $source
  set source [open $port_files.SS]
  set ports 0
  foreach line [split [string trim [read $source]] \n] {
    lassign $line name deviation launch net driver x y
    if {$name eq "" || ![dict exists $early $name] || ![dict exists $hold $name]} continue
    if {[dict exists $spent [string map {\\ ""} $name]]} continue
    set fast [dict get $early $name]
    set need [expr {max(-$port_target - $deviation, (-$port_target - $fast) / $ratio)}]
    if {$need <= 0} continue
    set window [expr {min($port_target - $deviation, ($port_target - $fast) / $ratio)}]
    set index [lsearch -exact -index 0 $entries $name]
    if {$index >= 0} {
      # A register that also captures a failing path takes the larger need and the port's window
      set need [expr {max($need, [lindex $entries $index 1])}]
      set entries [lreplace $entries $index $index]
    }
    lappend entries [list $name $need $launch $window $net $x $y]
    incr ports
    puts [format "ECO port register %s: %.1f ps early at SS, %.1f ps at FF, %.1f ps later wanted" $name \
      [expr {-$deviation}] [expr {-$fast}] $need]
  }
  close $source
  puts "ECO $ports port registers early beyond $port_target ps"

  set groups {}
  set skipped 0
  foreach entry $entries {
    lassign $entry name need launch window net x y
    set allow [expr {min($launch - $setup_margin, $window, \
      ([lindex [dict get $hold $name] 0] - $skew_hold_target) / $ratio)}]
    # A port register that cannot reach port_target may still move while it ends within 10 ps more
    if {$allow < 5.0 || $allow < $need - 10.0 && $window < 1e9} {
      incr skipped
      puts [format "ECO %s: no room for a later clock, %.1f ps allowed, %.1f ps wanted" $name $allow $need]
      continue
    }
    # Join the first group on the same net within reach
    set placed 0
    dict for {key members} $groups {
      lassign $key group_net gx gy
      if {$group_net eq $net && abs($x - $gx) + abs($y - $gy) <= $skew_reach * 1000} {
        dict lappend groups $key [list $name $need $allow]
        set placed 1
        break
      }
    }
    if {!$placed} {
      dict set groups [list $net $x $y] [list [list $name $need $allow]]
    }
  }
  set skew_master [[ord::get_db] findMaster $skew_cell]
  set stages 0
  set index 0
  set arrival {}
  dict for {key members} $groups {
    set net_name [lindex $key 0]
    foreach member $members {
      set name [lindex $member 0]
      dict set arrival $name [get_property [get_pins $name/CLK] arrival_max_rise]
    }
    set feed [$block findNet $net_name]
    set waiting $members
    for {set stage 1} {$stage <= $skew_stages && [llength $waiting]} {incr stage} {
      # Put a buffer at the middle of the waiting registers and move their clock pins to it
      set xs {}
      set ys {}
      foreach member $waiting {
        lassign [[$block findInst [lindex $member 0]] getLocation] x y
        lappend xs $x
        lappend ys $y
      }
      set x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
      set y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
      set buffer eco_skew$index
      incr index
      set output [odb::dbNet_create $block ${buffer}_net]
      $output setSigType CLOCK
      set inst [odb::dbInst_create $block $skew_master $buffer]
      [$inst findITerm A] connect $feed
      [$inst findITerm Y] connect $output
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      foreach member $waiting {
        set clock [[$block findInst [lindex $member 0]] findITerm CLK]
        $clock disconnect
        $clock connect $output
      }
      lappend touched [$feed getName] [$output getName]

      # Keep each register where its need is met or its slack ends
      # No register is clocked later than 10 ps inside the insertion target of 350 ps at SS. The bound reads
      # the late arrival, as the insertion check does, which leaves about 26 ps on the sign-off's midway
      # latency.
      set next {}
      set kept 0
      set shifts {}
      foreach member $waiting {
        lassign $member name need allow
        set late [get_property [get_pins $name/CLK] arrival_max_rise]
        set shift [expr {$late - [dict get $arrival $name]}]
        lappend shifts $shift
        if {$shift > $allow || $late > $insertion_cap || \
            [register_slack [$block findInst $name] output max] < $setup_margin} {
          set clock [[$block findInst $name] findITerm CLK]
          $clock disconnect
          $clock connect $feed
        } else {
          incr kept
          if {$shift < $need} {
            lappend next $member
          }
        }
      }
      puts [format "ECO %s on %s: %d of %d registers kept, clock %.1f to %.1f ps later" $buffer $net_name $kept \
        [llength $waiting] [tcl::mathfunc::min {*}$shifts] [tcl::mathfunc::max {*}$shifts]]
      if {!$kept} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        set touched [lrange $touched 0 end-1]
        break
      }
      incr stages
      set feed $output
      set waiting $next
    }
  }
  set delayed 0
  foreach net [$block getNets] {
    if {[string match eco_skew*_net [$net getName]]} {
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          incr delayed
        }
      }
    }
  }
  puts "ECO $delayed registers on $stages clock delay stages in [dict size $groups] groups, $skipped without room for a later clock"

  # Delay the scan input of each later register by what its scan source did not move with it
  # Scan hops carry no function and keep most of the period in both modes, so their hold is mended with buffers.
  set shift {}
  dict for {name before} $arrival {
    dict set shift $name [expr {[get_property [get_pins $name/CLK] arrival_max_rise] - $before}]
  }
  set master [[ord::get_db] findMaster $hold_cell]
  set scan_buffers 0
  dict for {name moved} $shift {
    set inst [$block findInst $name]
    set source [scan_source $inst]
    set source_moved 0.0
    if {$source ne "" && [dict exists $shift [$source getName]]} {
      set source_moved [dict get $shift [$source getName]]
    }
    set need [expr {($moved - $source_moved) * $ratio - ([lindex [dict get $hold $name] 1] - $skew_hold_target)}]
    if {$need <= 0} continue
    set iterm [$inst findITerm SI]
    set box [$iterm getBBox]
    for {set i 0} {$i < int(ceil($need / $fast_delay))} {incr i} {
      add_buffer $iterm $master eco_hold_scan$scan_buffers [$box xCenter] [$box yCenter]
      lappend touched eco_hold_scan${scan_buffers}_net
      incr scan_buffers
    }
  }
  puts "ECO $scan_buffers hold buffers on the scan inputs of later registers"
  report_slack max SS skewed

  # Remove the chosen hold buffers
  set kept 0
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "no buffer $name"
    }
    set net [remove_buffer $inst]
    if {$net eq ""} {
      incr kept
    } else {
      lappend touched $net
    }
  }
  puts "ECO [expr {[llength $names] - $kept}] hold buffers removed, $kept kept on ports"

  # Delay each endpoint under the hold target by buffers at its pin, as far as its setup slack allows
  # Where the pin's setup slack is too short, the buffers go further back on the hold path, at the
  # first input pin whose own setup slack takes them all, or else the one that takes the most. On
  # route-7, current_tag[0] missed hold by 4.2 ps at FF with 14.3 ps of setup at its D pin, while its
  # hold path came from an early register on a branch of its own.
  set slow_delay [hold_cell_delay max]
  set master [[ord::get_db] findMaster $hold_cell]
  set added 0
  set short 0
  set moved_back 0
  set index 0
  foreach line $hold_lines {
    lassign $line endpoint need
    set pin [get_pins -quiet $endpoint]
    if {[llength $pin]} {
      set setup [get_property $pin slack_max]
    } else {
      set port [get_ports $endpoint]
      set setup [get_property $port slack_max]
    }
    set wanted [expr {int(ceil($need / $fast_delay))}]
    set allowed [expr {int(floor(($setup - $setup_margin) / $slow_delay))}]
    set target $pin
    if {[llength $pin] && $allowed < $wanted} {
      set path_pins {}
      foreach end [find_timing_paths -to $pin -path_delay min -group_path_count 1 -endpoint_path_count 1] {
        set path_pins [[$end path] pins]
      }
      foreach other [lrange $path_pins 1 end] {
        set iterm [sta::sta_to_db_pin $other]
        if {$iterm eq "NULL" || [[$iterm getInst] findITerm CLK] ne "NULL"} break
        if {![$iterm isInputSignal]} continue
        set through [get_property $other slack_max]
        if {![string is double -strict $through]} continue
        set here [expr {int(floor(($through - $setup_margin) / $slow_delay))}]
        if {$here > $allowed} {
          set allowed $here
          set target $other
        }
        if {$allowed >= $wanted} break
      }
      if {$target ne $pin} {
        incr moved_back
        puts [format "ECO %s: buffers at %s, %d allowed there" $endpoint [get_full_name $target] $allowed]
      }
    }
    set count [expr {min($wanted, max($allowed, 0))}]
    if {$count < $wanted} {
      incr short
      puts [format "ECO %s: %d of %d buffers, setup %.1f ps at SS" $endpoint $count $wanted $setup]
    }
    for {set i 0} {$i < $count} {incr i} {
      if {[llength $pin]} {
        set iterm [sta::sta_to_db_pin $target]
        set box [$iterm getBBox]
        add_buffer $iterm $master eco_hold$index [$box xCenter] [$box yCenter]
      } else {
        set bterm [sta::sta_to_db_port $port]
        set box [$bterm getBBox]
        add_port_buffer $bterm $master eco_hold$index [$box xCenter] [$box yCenter]
      }
      incr index
      incr added
    }
  }
  puts "ECO $moved_back endpoints buffered further back on their hold paths"
  puts "ECO $added hold buffers added, $short endpoints short of the hold target"

  # Repair setup at the slow corner, with every hold buffer left as it is
  # Pin swaps and gate clones move loads between nets of cells that keep their master, which the
  # rerouting below would miss, so both are left out. Rebuffering builds its trees from the global
  # routes, and on route-5 it stopped with RSZ-0074 on a net whose guides did not reach all its pins:
  # the repair here sizes and swaps threshold voltages only. It aims 20 ps above zero: trial t19's ECO
  # repaired to +10.6 ps on global-route parasitics, and after its full route setup read -3.1 ps.
  set_dont_touch [get_cells {hold* eco_hold*}]
  repair_timing -setup -setup_margin $repair_margin -repair_tns 100 \
    -skip_buffer_removal -skip_pin_swap -skip_gate_cloning -skip_buffering
  unset_dont_touch [get_cells {hold* eco_hold*}]
  report_slack max SS repaired

  # Give each net over the slew target a stronger driver of the same family, and buffer the loads of a
  # driver that has none
  # Once routed, a few long nets miss the slew limit that the placement estimates met (route-6: _128031_, an
  # AO21x1 on 65 um, 0.338 ns at SS against 0.32). Route-21 left three such pins 9 ps over the limit at
  # sign-off (OA21x2 drivers, which have no larger size), so a stronger buffer beside such a driver takes
  # over the long wire.
  lassign [upsize_for_slew $slew_target] upsized given_up
  set buffered 0
  foreach driver $given_up {
    set location [$driver getLocation]
    if {[llength [buffer_loads $driver slew_buffer_$buffered {*}$location]]} {
      incr buffered
    }
  }
  if {$buffered} {
    report_slack max SS "slew buffers placed"
  }

  # Legalize only the new and resized cells, and drop the wires of every changed net, so that the detailed
  # router connects it again
  set changed {}
  set added {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
      lappend changed $inst
      lappend added $inst
    } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    }
  }
  set touched [lsort -unique [concat $touched [legalize_cells $changed $added]]]
  foreach name $touched {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "ECO [llength $touched] nets to route again"
  global_route -end_incremental
  connect_supplies
  set out [open $changed_nets w]
  puts $out $touched
  close $out
  write_db $build/12_eco_placed.odb
} elseif {$step eq "groute"} {
  # Route every net again globally, in a session of its own
  # The detailed router keeps the design that pin_access read for the global router, with the double
  # rule still on the trunk nets, so a detailed route in the same session began at 26,643 violations
  # where the flow's own began at 18,535 (trial t19's ECO) and converged slowly (route-11).
  open_stage $build/12_eco_placed.odb func 1 SS
  set_propagated_clock [all_clocks]
  set source [open $changed_nets]
  set touched [string trim [read $source]]
  close $source
  if {![llength $touched]} {
    puts "ECO nothing to route"
    exit 0
  }
  puts "ECO [llength $touched] nets changed, every net routed again (round $round)"
  block_pin_cuts
  eco_global_route
  write_db $build/12_eco_groute.odb
} elseif {$step eq "route"} {
  set source [open $changed_nets]
  set touched [string trim [read $source]]
  close $source
  if {![llength $touched]} {
    open_stage $build/12_eco_placed.odb func 1 SS
    puts "ECO nothing to route"
    write_db $build/12_eco_routed.odb
    file copy -force $build/11_route.spef $build/12_eco.spef
    exit 0
  }

  # Route in detail from the global route
  # This step needs about the memory of the first detailed route (over 30 GB).
  open_stage $build/12_eco_groute.odb func 1 SS
  set_propagated_clock [all_clocks]
  set report [expr {$round ? "$build/reports/12_eco_drc_$round.rpt" : "$build/reports/12_eco_drc.rpt"}]
  detailed_route -output_drc $report -drc_report_iter_step 5 -droute_end_iter 20 -verbose 1
  puts "ECO [unblock_pin_cuts] V1 obstructions taken away"
  set markers [drc_markers $report]
  puts "ECO $markers DRC markers after round $round"

  # Move the cells at any markers left, for a new route
  # Exit status 3 asks the make recipe for another round.
  if {$markers && $round < 2} {
    write_db $build/12_eco_first.odb
    if {[relocate_at_markers $report [expr {0.3 * ($round + 1)}] [expr {3 + $round}]]} {
      write_db $build/12_eco_placed.odb
      exit 3
    }
  }
  check_antennas -report_file $build/reports/12_eco_antennas.rpt
  if {![design_is_routed -verbose]} {
    error "the design has unrouted nets"
  }
  write_db $build/12_eco_routed.odb

  # Time the result at the slow corner with extracted parasitics
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/12_eco.spef
  read_spef $build/12_eco.spef
  report_slack max SS after
  if {$markers} {
    error "$markers DRC markers after the ECO route"
  }

  # Mend the nets over the slew limit, for a new route
  # The route of every net moves their wires: on route-23 it took net _019330_ from 20.4 fF of wire to 34.4 fF,
  # along the clock spine, after the step above had judged it on the first detailed route, and left its OA21x2
  # driver, which has no stronger size and no faster flavor, at 0.3254 ns against 0.32 at SS. A driver over the
  # limit takes a stronger cell, or else a buffer halfway between it and its loads drives them; the next round
  # routes again. In the last round the steps below swap drivers to a faster flavor alone.
  if {$round < 2 && [llength [slew_drivers $slew_route_target]]} {
    set block [ord::get_db_block]
    lassign [upsize_for_slew $slew_route_target] upsized given_up
    set added {}
    foreach driver $given_up {
      set sum_x 0
      set sum_y 0
      set loads 0
      foreach iterm [$driver getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
          if {[$load isInputSignal]} {
            lassign [[$load getInst] getLocation] x y
            incr sum_x $x
            incr sum_y $y
            incr loads
          }
        }
      }
      if {!$loads} continue
      lassign [$driver getLocation] x y
      set x [expr {($x + $sum_x / $loads) / 2}]
      set y [expr {($y + $sum_y / $loads) / 2}]
      set inst [buffer_loads $driver slew_buffer_r${round}_[llength $added] $x $y]
      if {[llength $inst]} {
        lappend added $inst
      }
    }
    if {[llength $upsized] || [llength $added]} {
      set nets [legalize_cells [concat $upsized $added] $added]
      connect_supplies
      set source [open $changed_nets]
      set touched [string trim [read $source]]
      close $source
      set out [open $changed_nets w]
      puts $out [lsort -unique [concat $touched $nets]]
      close $out
      write_db $build/12_eco_placed.odb
      puts "ECO [llength $upsized] drivers upsized and [llength $added] buffers placed for slew, to route again"
      exit 3
    }
  }
} elseif {$step eq "vt"} {
  # Swap cells on the paths still short of setup to a faster threshold voltage
  # The route moves setup by up to 21 ps from the figure that the ECO sized to (route-14: +19.8 ps on
  # global-route parasitics, -1.4 ps extracted). A cell of the next flavor (RVT to LVT, LVT to SLVT) has the
  # same outline and pins, so the routed wires stay as they are and the parasitics stay valid. Registers,
  # clock cells and hold buffers keep their flavor, because a faster one takes hold from the paths through them.
  open_routed $build/12_eco_routed.odb $build/12_eco.spef SS
  report_slack max SS routed
  set swapped {}
  for {set pass 0} {$pass < 6} {incr pass} {
    set ends [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 200 -endpoint_path_count 1]
    if {![llength $ends]} break
    set cells {}
    foreach end $ends {
      foreach pin [[$end path] pins] {
        set inst [$pin instance]
        if {$inst eq "NULL" || $inst eq ""} continue
        set name [get_full_name $inst]
        set master [get_property $inst ref_name]
        if {[regexp {^(DFF|SDF|ICG|DHL|DLL)} $master] || [regexp {^(clock_|clkbuf_|clkload|hold|eco_)} $name]} continue
        if {[regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem flavor] && $name ni $cells} {
          lappend cells $name
        }
      }
    }
    if {![llength $cells]} break
    foreach name $cells {
      lappend swapped [swap_flavor $name faster]
    }
    puts "ECO pass $pass: [llength $cells] cells on [llength $ends] paths under $setup_margin ps swapped to a faster flavor"
  }
  # Swap the drivers of nets still near the slew limit the same way
  # Route-14's route left two pins over the limit at SS (_127971_/B at 0.330 ns against 0.32) on a net that
  # the ECO's sizing had brought under 90 % of it on global-route parasitics.
  for {set pass 0} {$pass < 2} {incr pass} {
    set faster_drivers 0
    foreach driver [slew_drivers $slew_target] {
      set name [$driver getName]
      set master [[$driver getMaster] getName]
      if {[regexp {^(DFF|SDF|ICG|DHL|DLL)} $master] || ![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem flavor]} continue
      set faster $stem[expr {$flavor eq "R" ? "L" : "SL"}]
      replace_cell $name $faster
      lappend swapped "$name $master $faster"
      incr faster_drivers
    }
    puts "ECO slew pass $pass: $faster_drivers drivers swapped to a faster flavor"
    if {!$faster_drivers} break
  }
  set remaining [llength [slew_drivers 1.0]]
  puts "ECO $remaining drivers over the slew limit at SS after the swaps"

  set out [open $build/12_eco_vt.txt w]
  puts $out [join $swapped \n]
  close $out
  puts "ECO [llength $swapped] threshold-voltage swaps"
  report_slack max SS swapped
  write_db $build/12_eco_vt.odb
} elseif {$step eq "hold_vt"} {
  # Swap cells on the paths still short of hold at FF to a slower threshold voltage, in one mode
  # The ECO's route routes every net again, the clock's leaf nets too, and so moves clock arrivals: on
  # route-18 the scan hop from u_scatter_accumulate.stage_column[52] to stage_column[41] lost 13.8 ps of
  # hold, since the capture clock came 17.7 ps later and the launch clock 4.9 ps later, and missed by
  # 0.08 ps. A slower flavor (SLVT to LVT, LVT to RVT) has the same outline and pins, so, as in the step
  # above, the wires and parasitics stay. Each pass swaps one cell on each path, nearest the endpoint
  # first and the launching register last; clock cells, clock gates and the cells that the step above
  # made faster keep their flavor. The next step times setup at SS and takes back any swap on a path
  # that then misses it.
  set mode $::env(ECO_MODE)
  set database [expr {$mode eq "func" ? "$build/12_eco_vt.odb" : "$build/12_eco_hold.odb"}]
  open_routed $database $build/12_eco.spef FF $mode

  # Free scan_mode in shift, as the skew step does
  # Held at 1, it stops every edge at the divider's clock gate, and the aclk registers go untimed.
  if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_mode]
  }
  report_slack min FF "$mode before the swaps"
  set list_file $build/12_eco_hold_vt.txt
  set swapped {}
  set kept {}
  if {$mode ne "func"} {
    set source [open $list_file]
    set swapped [split [string trim [read $source]] \n]
    close $source
    foreach line $swapped {
      dict set kept [lindex $line 0] 1
    }
  }
  set source [open $build/12_eco_vt.txt]
  foreach line [split [string trim [read $source]] \n] {
    dict set kept [lindex $line 0] 1
  }
  close $source
  for {set pass 0} {$pass < 6} {incr pass} {
    set ends [find_timing_paths -path_delay min -slack_max $hold_vt_margin -group_path_count 200 -endpoint_path_count 1]
    if {![llength $ends]} break
    set cells {}
    foreach end $ends {
      set chosen ""
      # Walk from the endpoint back toward the launch
      # A path lists its pins from the endpoint's back to the clock source. The first pin is the capturing
      # register's, which keeps its flavor, and the clock cells behind the launching register are skipped.
      foreach pin [lrange [[$end path] pins] 1 end] {
        set inst [$pin instance]
        if {$inst eq "NULL" || $inst eq ""} continue
        set name [get_full_name $inst]
        set master [get_property $inst ref_name]
        if {[regexp {^ICG} $master] || [regexp {^(clock_|clkbuf_|clkload|eco_skew)} $name]} continue
        if {[dict exists $kept $name] || $name in $cells} continue
        if {[regexp {^(.*_ASAP7_75t_)(SL|L)$} $master]} {
          set chosen $name
          break
        }
      }
      if {$chosen ne ""} {
        lappend cells $chosen
      }
    }
    if {![llength $cells]} break
    foreach name $cells {
      lappend swapped [swap_flavor $name slower]
      dict set kept $name 1
    }
    puts "ECO hold pass $pass ($mode): [llength $cells] cells on [llength $ends] paths under $hold_vt_margin ps swapped to a slower flavor"
  }
  set out [open $list_file w]
  puts $out [join $swapped \n]
  close $out
  report_slack min FF "$mode after the swaps"
  write_db $build/12_eco_hold.odb
} elseif {$step eq "hold_setup"} {
  # Take back the hold swaps on paths that miss setup at SS, and on nets that they brought over the slew target
  open_routed $build/12_eco_hold.odb $build/12_eco.spef SS
  report_slack max SS "after the hold swaps"
  set source [open $build/12_eco_hold_vt.txt]
  set swaps {}
  foreach line [split [string trim [read $source]] \n] {
    if {[llength $line]} {
      dict set swaps [lindex $line 0] [lindex $line 1]
    }
  }
  close $source
  set undone 0
  for {set pass 0} {$pass < 3} {incr pass} {
    set names {}
    foreach end [find_timing_paths -path_delay max -slack_max 0.0 -group_path_count 200 -endpoint_path_count 1] {
      foreach pin [[$end path] pins] {
        set inst [$pin instance]
        if {$inst eq "NULL" || $inst eq ""} continue
        set name [get_full_name $inst]
        if {[dict exists $swaps $name] && $name ni $names} {
          lappend names $name
        }
      }
    }
    foreach driver [slew_drivers 1.0] {
      set name [$driver getName]
      if {[dict exists $swaps $name] && $name ni $names} {
        lappend names $name
      }
    }
    if {![llength $names]} break
    foreach name $names {
      replace_cell $name [dict get $swaps $name]
      dict unset swaps $name
      incr undone
    }
  }
  puts "ECO $undone hold swaps taken back for setup or slew, [dict size $swaps] kept"
  set out [open $build/12_eco_hold_vt.txt w]
  dict for {name master} $swaps {
    puts $out [list $name $master]
  }
  close $out
  report_slack max SS "hold swaps kept"
  puts "ECO [llength [slew_drivers 1.0]] drivers over the slew limit at SS"
  write_db $build/12_eco.odb
} else {
  # Time the result at the fast corner
  open_routed $build/12_eco.odb $build/12_eco.spef FF
  report_slack min FF after
  set deviations [dict values [port_latencies]]
  puts [format "ECO port registers at FF from %.1f to %.1f ps of the mean latency" \
    [tcl::mathfunc::min {*}$deviations] [tcl::mathfunc::max {*}$deviations]]
  report_checks -path_delay min -group_path_count 20 -format end > $build/12_eco_hold.rpt
}
