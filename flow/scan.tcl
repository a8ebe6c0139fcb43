# Scan insertion of isc_unit

source flow/load.tcl
open_stage $build/5_place.odb
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Replace every flop with its scan twin under the same name, and tie its enable
# No flop may be left without a twin, because every chain shifts on the rising edge of core_clk.
set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFF|SDF|DHL|DLL)} $master]} continue
  if {![regsub {^DFFHQN(x[0-9]+_ASAP7_75t_[A-Z]+)$} $master {SDFH\1} twin]} {
    error "flop [$inst getName] ($master) has no scan twin"
  }
  set name [$inst getName]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block [$db findMaster $twin] $name]
  $inst setOrient $orient
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$inst findITerm $pin] connect $net
    }
  }
  [$inst findITerm SE] connect $scan_enable
  lappend flops $inst
}
connect_supplies
check_supplies
puts "SCAN swapped [llength $flops] flops"

# Find the loads of an output, through buffers and inverters
proc output_loads {net {depth 0}} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$depth < 2 && [regexp {^(BUF|INV|HB)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend loads {*}[output_loads [$output getNet] [expr {$depth + 1}]]
        }
      }
    } else {
      lappend loads $iterm
    }
  }
  if {[llength [$net getBTerms]]} {
    lappend loads port
  }
  return $loads
}

# Mark flops that feed one other flop alone, like a synchronizer's first stage
# A chain must not end there, or the stage would also drive scan_out.
set first_stages {}
foreach inst $flops {
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} continue
  set loads [output_loads $net]
  set load [lindex $loads 0]
  if {[llength $loads] == 1 && $load ne "port" && [[$load getMTerm] getName] eq "D"} {
    dict set first_stages $inst 1
  }
}
puts "SCAN [dict size $first_stages] flops feed a single flop and never end a chain"

# Order the flops into columns of equal count, west to east
# Each chain runs south in the west half of its column and back north in the east half, so it starts and ends
# near the north pins.
set located {}
foreach inst $flops {
  set box [$inst getBBox]
  lappend located [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set located [lsort -integer -index 1 $located]
set total [llength $located]
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $total / $scan_chains}]
  set last [expr {($chain + 1) * $total / $scan_chains - 1}]
  set column [lrange $located $first $last]
  set half [expr {[llength $column] / 2}]
  set south [lsort -integer -decreasing -index 2 [lrange $column 0 [expr {$half - 1}]]]
  set north [lsort -integer -index 2 [lrange $column $half end]]
  set order {}
  foreach entry [concat $south $north] {
    lappend order [lindex $entry 0]
  }

  # Move the last flop that may end a chain to the end
  for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
    if {![dict exists $first_stages [lindex $order $index]]} break
  }
  set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
  lappend chains $order
}

# Remove a net that drives nothing, with the cells that only fed it
proc remove_dead_net {net} {
  global block
  set driver ""
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} return
    set driver [$iterm getInst]
  }
  if {[llength [$net getBTerms]]} return
  odb::dbNet_destroy $net
  if {$driver eq ""} return
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} return
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $driver
  foreach input $inputs {
    remove_dead_net $input
  }
}

# Stitch each chain from scan_in to scan_out
set report [open $build/6_scan_chains.rpt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $port connect $net
  }
  set order [lindex $chains $chain]
  puts $report "chain $chain length [llength $order]"
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $net
    }
    puts $report "  [$inst getName]"
  }

  # Take scan_out from its tie-off and give it the last flop
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tie [$port getNet]
  $port disconnect
  if {$tie ne "NULL"} {
    remove_dead_net $tie
  }
  $port connect $net
  puts [format "SCAN chain %d: %d flops, ends on %s" $chain [llength $order] [[lindex $order end] getName]]
}
close $report

# Legalize the larger scan flops
detailed_placement
check_placement -verbose
check_macros
check_constraints

write_db $build/6_scan.odb
