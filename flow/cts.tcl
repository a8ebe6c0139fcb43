# Clock tree of isc_unit

source flow/load.tcl
source flow/buffer_loops.tcl

# Open the placed design at the slow and fast corners
# The tree is balanced at both, because its spine wire scales less between them than its buffers do.
read_db $build/7_repair.odb
read_libraries {SS FF}

# Constrain core_clk alone while the tree is built and balanced
# With both corners loaded, the generated aclk would take the slow corner's latency at the fast one too.
# Without it, core_clk reaches the aclk registers through the divider's gate, as its edges do.
source /opt/signoff/sdc.tcl
create_clock -name core_clk -period $clock_period [get_ports core_clk]
set_case_analysis 0 [get_ports {scan_mode scan_en}]
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_estimate_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use [concat $dont_use_cells $slvt_cells]

# Free the SLVT clock buffers
# The delay buffers are SLVT too, so that a padded branch scales between SS and FF as the spine does. LVT
# ones left the padded north taps 40 ps early at FF against the south taps (run cts-3, trial t6). The spine
# repeaters are BUFx16f, since on an M7 span of 85 to 176 um a BUFx24 saves under 3 ps of drive and costs
# 9 ps more of its own delay. The last node drives its band's taps and is a BUFx24.
set spine_buffer BUFx16f_ASAP7_75t_SL
set trunk_buffer BUFx24_ASAP7_75t_SL
set tap_buffer BUFx16f_ASAP7_75t_SL
set leaf_buffer BUFx12f_ASAP7_75t_SL
set delay_buffer BUFx4_ASAP7_75t_SL
unset_dont_use [get_lib_cells [list $trunk_buffer $tap_buffer $leaf_buffer $delay_buffer]]
set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]

# Read the bands from the SRAMs
# The weight shelf and the accumulator shelf each hold four SRAMs, E1 and E2 back to back in the middle, so
# the spine runs over the shelves at the core's middle and its repeaters stand in the bands between them.
proc box_um {inst} {
  global micron
  set box [$inst getBBox]
  return [list [expr {[$box xMin] / double($micron)}] [expr {[$box yMin] / double($micron)}] \
    [expr {[$box xMax] / double($micron)}] [expr {[$box yMax] / double($micron)}]]
}
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  regexp {u_sram_([ewa][0-3]?)\.} [$inst getName] -> role
  dict set srams $role $inst
}
set core [$block getCoreArea]
set core_y1 [expr {[$core yMax] / double($micron)}]
lassign [box_um [dict get $srams e0]] - weight_y0 - weight_y1
lassign [box_um [dict get $srams e1]] middle_x0 - - -
lassign [box_um [dict get $srams e2]] - - middle_x1 -
lassign [box_um [dict get $srams a0]] - - - accumulator_y1
set spine_x [expr {($middle_x0 + $middle_x1) / 2.0}]
set datapath_y [expr {($accumulator_y1 + $weight_y0) / 2.0}]
puts [format "CTS spine at x %.1f um, bands: accumulator below %.1f, datapath to %.1f, weight shelf to %.1f, north to %.1f" \
  $spine_x $accumulator_y1 $weight_y0 $weight_y1 $core_y1]

# Name the band of a point
# Registers sort into ten register taps, one or two a band, so that every tap drives a tree of one to two
# thousand registers and the stock builder gives each the same depth.
proc band_of {x y} {
  global spine_x datapath_y accumulator_y1 weight_y0 weight_y1
  set side [expr {$x < $spine_x ? "west" : "east"}]
  if {$y >= $weight_y1} {
    return north_$side
  } elseif {$y >= $weight_y0} {
    return weight_$side
  } elseif {$y >= $datapath_y} {
    return upper_$side
  } elseif {$y >= $accumulator_y1} {
    return lower_$side
  }
  return accumulator_$side
}

# Spine node that feeds a band's taps
proc node_of {band} {
  return [dict get {north 1 weight 1 upper 2 lower 2 accumulator 3} [lindex [split $band _] 0]]
}

# Centre of a list of pins
proc centre {iterms} {
  global micron
  set xs 0.0
  set ys 0.0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    set xs [expr {$xs + $x}]
    set ys [expr {$ys + $y}]
  }
  set count [llength $iterms]
  return [list [expr {$xs / $count / $micron}] [expr {$ys / $count / $micron}]]
}

# Take every sink off core_clk
# Registers go to their band's tap, clock gates to their band's gate tap, and SRAMs to a tap for each
# half of a shelf.
set core_net [$block findNet core_clk]
set register_sinks {}
set gate_sinks {}
set sram_sinks {}
foreach iterm [$core_net getITerms] {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  lassign [$inst getLocation] x y
  set x [expr {$x / double($micron)}]
  set y [expr {$y / double($micron)}]
  if {$master eq $sram_master} {
    regexp {u_sram_([ewa])} [$inst getName] -> shelf
    set side [expr {$x < $spine_x ? "west" : "east"}]
    dict lappend sram_sinks [dict get {w north e weight a accumulator} $shelf]_$side $iterm
  } elseif {[string match ICG* $master]} {
    dict lappend gate_sinks [band_of $x $y] $iterm
  } else {
    dict lappend register_sinks [band_of $x $y] $iterm
  }
  $iterm disconnect
}

# Place a clock buffer on a new net
# Net names differ from instance names, so that the netlist can hold both.
proc clock_buffer {name master input x y} {
  global block db micron
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {round($x * $micron)}] [expr {round($y * $micron)}]
  $inst setPlacementStatus PLACED
  return $net
}

# Build the spine from the north pin
# Node 0 stands at the pin, 1 at the foot of the north band, 2 in the middle of the datapath and 3 at its
# foot. The spine crosses the weight shelf over E1 and E2, where no buffer can stand. Nodes 44 um apart
# made the spine 38 ps slower at the foot than these (run cts-3, trial t6).
set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $micron}]
set pin_y [expr {[$pin_box yMin] / double($micron)}]
set node_y [list [expr {$pin_y - 2.0}] [expr {$weight_y1 + 2.5}] $datapath_y [expr {$accumulator_y1 + 3.0}]]
set nodes {}
set source $core_net
foreach y $node_y {
  set x [expr {[llength $nodes] ? $spine_x : $pin_x}]
  set master [expr {[llength $nodes] == 3 ? $trunk_buffer : $spine_buffer}]
  set source [clock_buffer clock_spine_[llength $nodes] $master $source $x $y]
  lappend nodes $source
}

# Branch off the spine at nodes 1 and 2
# A spine buffer drives only the next one, its branch buffer, the SRAM taps and the gate branch of the next
# node, so the edge reaches the far end of the spine without the load of the bands on the way. Node 3 ends
# the spine and drives its taps itself, which took 20 ps off the accumulator's registers (run cts-4, trial
# b). The branch buffer stands four rows above the spine buffer, and the gate branch
# buffer eight, so that the buffers of a node draw on different ground rails: three BUFx24 side by side on
# one rail at node 2 dropped VSS by 1.03 % (run route-6, IR check).
set rows_apart [expr {4 * 0.27}]
set branches [dict create 3 [lindex $nodes 3]]
foreach node {1 2} {
  set net [clock_buffer clock_branch_$node $trunk_buffer [lindex $nodes $node] [expr {$spine_x + 1.0}] \
    [expr {[lindex $node_y $node] + $rows_apart}]]
  dict set branches $node $net
}

# Hang the register taps on the branches
# Each tap stands at the centre of its registers and is fed from the branch at its band.
set register_taps {}
dict for {band iterms} $register_sinks {
  lassign [centre $iterms] x y
  set net [clock_buffer clock_tap_$band $tap_buffer [dict get $branches [node_of $band]] $x $y]
  foreach iterm $iterms {
    $iterm connect $net
  }
  dict set register_taps $band $net
  puts [format "CTS tap %s: %d registers, at %.1f %.1f um from spine node %d" $band [llength $iterms] $x $y \
    [node_of $band]]
}

# Hang the clock gates on one gate tap a band while their trees are built
# The builder moves and clones the gates, so these taps are built again after it.
set gate_taps {}
dict for {band iterms} $gate_sinks {
  lassign [centre $iterms] x y
  set net [clock_buffer clock_gates_$band $tap_buffer [lindex $nodes [node_of $band]] $x $y]
  foreach iterm $iterms {
    $iterm connect $net
  }
  dict set gate_taps $band $net
  puts [format "CTS gate tap %s: %d clock gates, from spine node %d" $band [llength $iterms] [node_of $band]]
}

# Hang the SRAMs on SRAM taps
set sram_taps {}
dict for {shelf iterms} $sram_sinks {
  lassign [centre $iterms] x y
  set node [dict get {north 0 weight 1 accumulator 3} [lindex [split $shelf _] 0]]
  set clock_pins {}
  foreach iterm $iterms {
    lappend clock_pins [$iterm getBBox]
  }
  set xs [lmap box $clock_pins {expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}}]
  set ys [lmap box $clock_pins {expr {[$box yMax] / double($micron)}}]
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {min([tcl::mathfunc::max {*}$ys] + 2.5, $core_y1 - 1.0)}]
  set net [clock_buffer clock_sram_$shelf $tap_buffer [lindex $nodes $node] $x $y]
  foreach iterm $iterms {
    $iterm connect $net
  }
  dict set sram_taps $shelf $net
}

# Swap every clock gate for an ICGx8DC in SLVT before its tree is built
# An ICGx1 driving the root buffer of its tree put 100 to 150 ps between the gate's clock pin and its
# registers (run route-7). The ICGx5 in RVT that replaced it still took 52 ps from clock to gated clock under
# the broadcast port's local gate, whose registers were the latest of the tree. The ICGx8DC in SLVT takes
# 22 ps there, which took 27 ps off the latest register at SS (run cts-5, trial a).
set gate_master ICGx8DC_ASAP7_75t_SL
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster [$db findMaster $gate_master]
  }
}

# Build the leaf trees under the register taps and the clock gates
# With the nets listed, the builder leaves the spine alone. It takes them as one string of database names. Leaves of up to 24 registers within 50 um keep the
# clock-pin slew under the limit.
set gated_nets {}
foreach net [dict values $gate_taps] {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lappend gated_nets [[[$iterm getInst] findITerm GCLK] getNet]
  }
}
set tree_nets [lmap net [concat [dict values $register_taps] $gated_nets] {$net getName}]
clock_tree_synthesis \
  -clk_nets [join $tree_nets " "] \
  -root_buf $tap_buffer \
  -buf_list [list $leaf_buffer] \
  -sink_clustering_enable \
  -sink_clustering_size 24 \
  -sink_clustering_max_diameter 50 \
  -apply_ndr none \
  -dont_use_dummy_load

# Move each register to the nearest leaf buffer of its own tree
# The builder's H-tree hands a few far registers to a leaf up to 165 um away, and those clock pins reached
# 107 ps of slew at TT (run route-4). Leaves of one tree sit at the same depth, so a register moved to a
# nearer one keeps its arrival and loses the wire.
proc tree_root {inst} {
  set net [[$inst findITerm A] getNet]
  while {[$net getFirstOutput] ne "NULL"} {
    set driver [[$net getFirstOutput] getInst]
    if {![string match clkbuf_* [$driver getName]]} break
    set net [[$driver findITerm A] getNet]
  }
  return [$net getName]
}
proc distance_um {a b} {
  global micron
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {(abs($ax - $bx) + abs($ay - $by)) / double($micron)}]
}
set leaves {}
set leaf_pins {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} continue
  set net [[$inst findITerm Y] getNet]
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && \
        ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      lappend pins $iterm
    }
  }
  if {![llength $pins]} continue
  dict lappend leaves [tree_root $inst] $inst
  dict set leaf_pins [$inst getName] [llength [$net getITerms]]
}
set moved 0
dict for {root insts} $leaves {
  if {[llength $insts] < 2} continue
  foreach leaf $insts {
    foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
      # Only register clock pins move: a buffer's input moved to the nearest leaf could land on its own
      # output net (route-22: two leaf buffers of the weight-west tap, 49 registers left unclocked)
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK" || \
          [string match ICG* [[[$iterm getInst] getMaster] getName]]} continue
      set register [$iterm getInst]
      set current [distance_um $register $leaf]
      if {$current < 20.0} continue
      set best $leaf
      set best_distance $current
      foreach other $insts {
        set distance [distance_um $register $other]
        if {$distance < $best_distance && [dict get $leaf_pins [$other getName]] < 32} {
          set best $other
          set best_distance $distance
        }
      }
      if {$best eq $leaf || $current - $best_distance < 10.0} continue
      $iterm disconnect
      $iterm connect [[$best findITerm Y] getNet]
      dict incr leaf_pins [$best getName]
      dict incr leaf_pins [$leaf getName] -1
      incr moved
    }
  }
}
puts "CTS $moved registers moved to a nearer leaf of their tree"
check_buffer_loops

# Give the registers still far from their leaf a buffer of their own
# Some gated trees have a few registers 100 um from all the rest (beat_data[124] to [127], 125 um from the
# nearest leaf of u_bcast_port.local_clk), and those clock pins reached 120 ps of slew at TT on placement
# estimates. A leaf buffer of its own in the middle of each such group takes the long wire off their clock
# pins. Fed from the leaf, it put a north port register 35 ps behind the mean at CTS, and fed beside the leaf,
# 25 ps, because the long wire then sits in front of it. So it is fed from one level further up, beside the
# leaf's own driver, where there is one.
set reach_distance 30.0
set reached 0
set reach_leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} continue
  set net [[$inst findITerm Y] getNet]
  set far {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && \
        [distance_um [$iterm getInst] $inst] > $reach_distance} {
      lappend far $iterm
    }
  }
  while {[llength $far]} {
    set first [lindex $far 0]
    set group {}
    set rest {}
    foreach iterm $far {
      if {[distance_um [$iterm getInst] [$first getInst]] <= 30.0} {
        lappend group $iterm
      } else {
        lappend rest $iterm
      }
    }
    set far $rest
    lassign [centre $group] x y
    set feed [[$inst findITerm A] getNet]
    set parent [$feed getFirstOutput]
    if {$parent ne "NULL" && [string match clkbuf_* [[$parent getInst] getName]]} {
      set feed [[[$parent getInst] findITerm A] getNet]
    }
    set reach [clock_buffer clock_reach_$reached $leaf_buffer $feed $x $y]
    dict set reach_leaves [$reach getName] [$net getName]
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $reach
    }
    puts [format "CTS reach buffer %d: %d registers of %s at %.1f %.1f um" $reached [llength $group] \
      [$net getName] $x $y]
    incr reached
  }
}

# Take out each tree's root buffer where it stands beside the tap or gate that drives it
# The builder starts every tree with a root buffer at the middle of its sinks, where the tap or the gate
# already stands, so the pair cost a stage of about 21 ps (run route-7). The tap or gate then drives the
# root buffer's loads itself, which took 16 ps off the register taps (run cts-4, trial e).
set roots 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_0_* [$inst getName]]} continue
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set driver [$input getFirstOutput]
  if {$driver eq "NULL" || [distance_um $inst [$driver getInst]] > 10.0} continue
  foreach iterm [$output getITerms] {
    if {[$iterm isOutputSignal]} continue
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  incr roots
}
puts "CTS $roots root buffers taken out beside their taps and gates"

# Take out the buffers that only pass the edge on to one or two buffers beside them
# The builder puts a buffer at each branching level of its H-tree, and where a level's segments are short,
# that buffer stands within a few um of the one or two that it drives and adds about 20 ps. Its driver then
# takes their loads itself, if that leaves it at most ten. This took a level out of the upper_west tap's tree
# and three gated trees, and 6 to 9 ps off the broadcast port's local gate, the latest (run cts-5, trial b).
set pass_distance 20.0
set pass_fanout 10
set drivers {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] || [regexp {^(clkbuf_|clock_tap_)} [$inst getName]]} {
    lappend drivers [$inst getName]
  }
}
set passed 0
foreach name $drivers {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  set output [$inst findITerm GCLK]
  if {$output eq "NULL"} {
    set output [$inst findITerm Y]
  }
  set net [$output getNet]
  set through {}
  set fanout 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set child [$iterm getInst]
    set loads {}
    if {[string match clkbuf_* [$child getName]]} {
      foreach load [[[$child findITerm Y] getNet] getITerms] {
        if {[$load isInputSignal]} {
          lappend loads $load
        }
      }
    }
    set short [expr {[llength $loads] && [llength $loads] <= 2}]
    foreach load $loads {
      if {![string match BUF* [[[$load getInst] getMaster] getName]] || \
          [distance_um [$load getInst] $child] > $pass_distance} {
        set short 0
      }
    }
    if {$short} {
      lappend through $child
      incr fanout [llength $loads]
    } else {
      incr fanout
    }
  }
  if {![llength $through] || $fanout > $pass_fanout} continue
  foreach child $through {
    set inner [[$child findITerm Y] getNet]
    foreach load [$inner getITerms] {
      if {![$load isInputSignal]} continue
      $load disconnect
      $load connect $net
    }
    odb::dbInst_destroy $child
    odb::dbNet_destroy $inner
    incr passed
  }
}
puts "CTS $passed buffers taken out that passed the edge to buffers beside them"

# Hang the clock gates again where the builder left them
# The builder moves each clock gate to the middle of its registers, and clones some, up to 250 um from where
# placement had it (run route-4), and the gate taps' wires then reached 0.41 ns of slew at SS. So the taps
# are built again, from the gates' new places, in groups at most 40 um across, each straight from the
# spine node of its band.
set gates {}
dict for {band net} $gate_taps {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set tap [$iterm getInst]
      continue
    }
    lappend gates [$iterm getInst]
    $iterm disconnect
  }
  odb::dbInst_destroy $tap
  odb::dbNet_destroy $net
}
set gate_groups {}
foreach inst [lsort -command {apply {{a b} {
  expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}
}}} $gates] {
  lassign [$inst getLocation] x y
  set x [expr {$x / double($micron)}]
  set y [expr {$y / double($micron)}]
  set band [band_of $x $y]
  set placed 0
  set index 0
  foreach group [dict get [dict merge [list $band {}] $gate_groups] $band] {
    lassign $group x0 y0 x1 y1 members
    if {max($x1, $x) - min($x0, $x) <= 40.0 && max($y1, $y) - min($y0, $y) <= 40.0} {
      set group [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] \
        [expr {max($y1, $y)}] [concat $members [list $inst]]]
      dict set gate_groups $band [lreplace [dict get $gate_groups $band] $index $index $group]
      set placed 1
      break
    }
    incr index
  }
  if {!$placed} {
    dict lappend gate_groups $band [list $x $y $x $y [list $inst]]
  }
}

# Feed the gate taps of each node from a gate branch buffer beside it, on the node's input net, so that the
# spine node drives only the next node and its band. On node 2 the datapath gate taps made node 3 15 ps later
# at SS (run route-5, trial of the tree on route-4's placement).
set gate_branches {}
foreach node [lsort -unique [lmap band [dict keys $gate_groups] {node_of $band}]] {
  set spine [$block findInst clock_spine_$node]
  lassign [$spine getLocation] x y
  set net [clock_buffer clock_gate_branch_$node $trunk_buffer [[$spine findITerm A] getNet] \
    [expr {$x / double($micron) - 1.0}] [expr {$y / double($micron) + 2 * $rows_apart}]]
  dict set gate_branches $node $net
}
set gate_taps {}
dict for {band groups} $gate_groups {
  set index 0
  foreach group $groups {
    set iterms [lmap inst [lindex $group 4] {$inst findITerm CLK}]
    lassign [centre $iterms] x y
    set name clock_gates_${band}_$index
    set net [clock_buffer $name $tap_buffer [dict get $gate_branches [node_of $band]] $x $y]
    foreach iterm $iterms {
      $iterm connect $net
    }
    dict set gate_taps ${band}_$index $net
    puts [format "CTS gate tap %s: %d clock gates, at %.1f %.1f um from spine node %d" $name [llength $iterms] \
      $x $y [node_of $band]]
    incr index
  }
}

# Time the tree with placement parasitics
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Find the tap, gate or SRAM tap that feeds a clock pin
proc feeder {iterm} {
  set net [$iterm getNet]
  while {[$net getFirstOutput] ne "NULL"} {
    set driver [[$net getFirstOutput] getInst]
    set name [$driver getName]
    if {[string match clock_tap_* $name] || [string match clock_sram_* $name] || \
        [string match ICG* [[$driver getMaster] getName]]} {
      return $name
    }
    if {[$driver findITerm A] eq "NULL"} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Mean register arrival under each tap and gate, and SRAM arrival under each SRAM tap, at SS and FF
# An SRAM pin's arrival property is the slow one, so its FF figure is left empty.
proc group_arrivals {} {
  global sram_taps
  set groups {}
  lassign [::clock_arrival::measure core_clk] name pins
  dict for {pin corners} $pins {
    dict lappend groups [feeder [sta::sta_to_db_pin $pin]] \
      [list [expr {[dict get $corners SS] * 1e12}] [expr {[dict get $corners FF] * 1e12}]]
  }
  dict for {shelf net} $sram_taps {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      dict lappend groups clock_sram_$shelf [list [get_property $pin arrival_max_rise] ""]
    }
  }
  return [dict map {group times} $groups {
    set slow [expr {[tcl::mathop::+ {*}[lmap time $times {lindex $time 0}]] / [llength $times]}]
    set fast [lmap time $times {lindex $time 1}]
    if {"" in $fast} {
      list $slow ""
    } else {
      list $slow [expr {[tcl::mathop::+ {*}$fast] / [llength $fast]}]
    }
  }]
}

# Insert delay buffers in series in front of a pin
proc delay_pin {iterm count} {
  global block db delay_buffer
  set location [[$iterm getInst] getLocation]
  set name [string map {. _} [[$iterm getInst] getName]]_[[$iterm getMTerm] getName]
  for {set index 0} {$index < $count} {incr index} {
    set suffix 0
    while {[$block findInst clock_delay_${name}_$suffix] ne "NULL"} {
      incr suffix
    }
    set buffer [odb::dbInst_create $block [$db findMaster $delay_buffer] clock_delay_${name}_$suffix]
    set net [odb::dbNet_create $block clock_delay_${name}_${suffix}_clk]
    $net setSigType CLOCK
    set source [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
  }
}

# Print the arrival of each group
proc report_groups {title} {
  set arrivals [group_arrivals]
  foreach group [lsort [dict keys $arrivals]] {
    lassign [dict get $arrivals $group] slow fast
    puts [format "CTS %s %-45s SS %6.1f ps, FF %s" $title $group $slow \
      [expr {$fast eq "" ? "not measured" : [format "%.1f ps" $fast]}]]
  }
  return $arrivals
}
report_worst_slack -max
set arrivals [report_groups built]

# Feed a reach buffer whose registers come early from its leaf's own input net
# Fed one level up, a reach buffer makes up for a long wire, but where the wire is short its registers came
# 23 to 33 ps ahead of the rest of their tree (run cts-5, trial f), among them port registers of the nonzero
# stream under the north_west tap. Such a buffer moves one level down and keeps its place.
set reach_refeed 15.0
set refed 0
dict for {reach leaf} $reach_leaves {
  set net [$block findNet $reach]
  set times {}
  set group ""
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lappend times [get_property [get_pins [[$iterm getInst] getName]/CLK] arrival_max_rise]
    set group [feeder $iterm]
  }
  if {$group eq "" || ![llength $times]} continue
  set lead [expr {[lindex [dict get $arrivals $group] 0] - [tcl::mathop::+ {*}$times] / [llength $times]}]
  if {$lead < $reach_refeed} continue
  set driver [[[$block findNet $leaf] getFirstOutput] getInst]
  set input [[$block findInst [string range $reach 0 end-4]] findITerm A]
  $input disconnect
  $input connect [[$driver findITerm A] getNet]
  puts [format "CTS reach buffer %s fed beside its leaf, its registers were %.1f ps ahead of %s" \
    [string range $reach 0 end-4] $lead $group]
  incr refed
}
if {$refed} {
  estimate_parasitics -placement
  set arrivals [report_groups refed]
}

# Set the target 15 ps inside the latest tap or gate
# The gated trees end 20 to 30 ps behind the register taps (run cts-4, trial e). Port registers sit under
# both, so the register taps are delayed to within 15 ps of the latest gate, which keeps the port registers
# inside their window without delaying every register to the latest branch.
set late_allowance 15.0
set target_slow 0.0
set target_fast 0.0
set earliest ""
dict for {group time} $arrivals {
  if {$group eq "" || [string match clock_sram_* $group]} continue
  lassign $time slow fast
  set target_slow [expr {max($target_slow, $slow)}]
  set target_fast [expr {max($target_fast, $fast)}]
  if {[string match clock_tap_* $group] && \
      ($earliest eq "" || $slow < [lindex [dict get $arrivals $earliest] 0])} {
    set earliest $group
  }
}
set target_fast [expr {$target_fast * (1.0 - $late_allowance / $target_slow)}]
set target_slow [expr {$target_slow - $late_allowance}]

# Measure the delay of one buffer on the earliest register tap, at both corners
set sram_lead 100.0
delay_pin [[$block findInst $earliest] findITerm A] 1
estimate_parasitics -placement
lassign [dict get [group_arrivals] $earliest] slow fast
set step_slow [expr {$slow - [lindex [dict get $arrivals $earliest] 0]}]
set step_fast [expr {$fast - [lindex [dict get $arrivals $earliest] 1]}]
puts [format "CTS target %.1f ps at SS and %.1f ps at FF, one delay buffer %.1f and %.1f ps" \
  $target_slow $target_fast $step_slow $step_fast]

# Delay every early tap and gate to the latest register tap, and each SRAM tap to lead it
# A tap is delayed at its input and a gate at its clock pin, so that only the late branch is slowed. Where
# both corners are measured, the count splits the remaining error evenly between them. An SRAM clocked
# with its registers would need its 50 ps of hold on every address and data pin from hold buffers, and
# the read paths have about 450 ps to spare, so the SRAMs take their edge up to 100 ps ahead. A buffer's
# delay depends on what it drives, so a second pass takes up what the first left.
foreach pass {1 2} {
  dict for {group time} $arrivals {
    lassign $time slow fast
    if {$group eq ""} {
      puts [format "CTS registers under no tap or gate at %.1f ps" $slow]
      continue
    }
    set pin [expr {[string match clock_\[ts\]* $group] ? "A" : "CLK"}]
    set lead [expr {[string match clock_sram_* $group] ? $sram_lead : 0.0}]
    set early_slow [expr {$target_slow - $lead - $slow}]
    if {$fast eq ""} {
      set count [expr {int(round($early_slow / $step_slow))}]
      set early_fast "not measured"
    } else {
      set early [expr {$target_fast - $fast}]
      set count [expr {int(round(($early_slow + $early) / ($step_slow + $step_fast)))}]
      set early_fast [format "%.1f ps" $early]
    }
    set count [expr {$count - ($pass == 1 && $group eq $earliest)}]
    if {$count > 0} {
      delay_pin [[$block findInst $group] findITerm $pin] $count
    }
    puts [format "CTS pass %d: %s %.1f ps early at SS, %s at FF, %d delay buffers" $pass $group $early_slow \
      $early_fast [expr {max($count, 0) + ($pass == 1 && $group eq $earliest)}]]
  }
  estimate_parasitics -placement
  set arrivals [group_arrivals]
}

# Settle each branch at the fast corner with one more delay buffer of a chosen strength
# Delay buffers slow down more from FF to SS than the spine's wire does, so a padded north tap or gate that is
# on target at SS can come 11 to 14 ps early at FF, and its registers then launch into the datapath's with that
# much less hold (run cts-5, trial b: 3,672 hold buffers against 2,127 in trial a). Each branch may therefore
# take one more buffer, a BUFx4, BUFx12, BUFx2 or BUFx6f (15 to 23 ps at SS), where that brings it nearer the
# target at FF and leaves it at SS no later than the latest gate, which set the target.
set extra_buffers [list $delay_buffer BUFx12_ASAP7_75t_SL BUFx2_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL]
unset_dont_use [get_lib_cells $extra_buffers]
set added {}
set choices {}
dict for {group time} $arrivals {
  lassign $time slow fast
  if {$group eq "" || $fast eq ""} continue
  set pin [expr {[string match clock_tap_* $group] ? "A" : "CLK"}]
  set iterm [[$block findInst $group] findITerm $pin]
  delay_pin $iterm 1
  dict set added $group [[[$iterm getNet] getFirstOutput] getInst]
  dict set choices $group [list [list keep $slow $fast]]
}
foreach master $extra_buffers {
  dict for {group inst} $added {
    $inst swapMaster [$db findMaster $master]
  }
  estimate_parasitics -placement
  set trial [group_arrivals]
  dict for {group inst} $added {
    dict lappend choices $group [list $master {*}[dict get $trial $group]]
  }
}
dict for {group inst} $added {
  set best [lindex [dict get $choices $group] 0]
  foreach choice [lrange [dict get $choices $group] 1 end] {
    lassign $choice master slow fast
    if {$slow > $target_slow + $late_allowance} continue
    if {abs($target_fast - $fast) < abs($target_fast - [lindex $best 2])} {
      set best $choice
    }
  }
  lassign $best master slow fast
  if {$master eq "keep"} {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $input
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    continue
  }
  $inst swapMaster [$db findMaster $master]
  lassign [lindex [dict get $choices $group] 0] - before_slow before_fast
  puts [format "CTS %s: one more delay buffer %s, SS %.1f to %.1f ps, FF %.1f to %.1f ps" $group $master \
    $before_slow $slow $before_fast $fast]
}
estimate_parasitics -placement

report_groups balanced

# Keep the spine and the taps as built
foreach net [concat $nodes [dict values $branches] [dict values $gate_branches] [dict values $gate_taps] \
    [dict values $sram_taps]] {
  set_dont_touch [get_nets [$net getName]]
}

# Read the constraints of the flow for the report
read_sdc constraints/isc_unit.func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Report the arrivals and the skew
proc report_arrivals {} {
  set inputs [get_ports -filter "direction == input" {bcast_* rsum_* link_* nz_* axi_* aclk_phase east_end}]
  set outputs [get_ports -filter "direction == output" {bcast_* rsum_* link_* nz_* axi_*}]
  set port_cells [concat \
    [get_fanout -from $inputs -flat -endpoints_only -only_cells] \
    [get_fanin -to $outputs -flat -startpoints_only -only_cells]]
  set on_port {}
  foreach cell $port_cells {
    dict set on_port [get_full_name $cell] 1
  }
  foreach clock {core_clk aclk} {
    lassign [::clock_arrival::measure $clock] name pins means
    foreach group {all port} {
      set times {}
      dict for {pin corners} $pins {
        if {$group eq "port" && ![dict exists $on_port [get_full_name [$pin instance]]]} continue
        lappend times [expr {[lindex $corners 1] * 1e12}]
      }
      if {![llength $times]} continue
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      set low [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      puts [format "CLOCK %s %s registers %d: arrival %.1f to %.1f ps, mean %.1f, spread %.1f, off the mean %.1f" \
        $clock $group [llength $times] $low $high $mean [expr {$high - $low}] \
        [expr {max($high - $mean, $mean - $low)}]]
    }
  }
}
report_arrivals
report_spine cts
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# Find the flop whose scan input a net feeds, through port and repair buffers
proc scan_load {net {depth 0}} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      return [$iterm getInst]
    }
  }
  if {$depth < 4} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        set found [scan_load [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
        if {$found ne ""} {
          return $found
        }
      }
    }
  }
  return ""
}

# Order flops by nearest neighbour from a point
proc nearest_order {insts x y} {
  set order {}
  while {[llength $insts]} {
    set best 0
    set best_distance ""
    set index 0
    foreach inst $insts {
      lassign [$inst getLocation] ix iy
      set distance [expr {abs($ix - $x) + abs($iy - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set inst [lindex $insts $best]
    lappend order $inst
    set insts [lreplace $insts $best $best]
    lassign [$inst getLocation] x y
  }
  return $order
}

# Restitch each scan chain leaf by leaf
# Stitched by location before the tree, a chain hops between leaves of different arrival, and most of those
# hops then missed hold at FF (2,735 of the 3,596 hold endpoints of run cts-3 were scan inputs). Each chain
# keeps its flops, its length and its last flop, which never sits on a synchronizer's first stage, and
# takes the rest one leaf at a time, each leaf and each flop in it nearest first.
set report [open $build/8_cts_chains.rpt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set head [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  set net $head
  while {[set inst [scan_load $net]] ne ""} {
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      error "scan chain $chain stops at [$inst getName] with no QN net"
    }
  }
  if {[llength $flops] < 2} {
    error "scan chain $chain: found [llength $flops] flops from scan_in\[$chain\]"
  }
  set last [lindex $flops end]
  set leaves {}
  foreach inst [lrange $flops 0 end-1] {
    set leaf [[[$inst findITerm CLK] getNet] getName]
    if {[dict exists $reach_leaves $leaf]} {
      set leaf [dict get $reach_leaves $leaf]
    }
    dict lappend leaves $leaf $inst
  }
  lassign [[lindex $flops 0] getLocation] x y
  set order {}
  while {[dict size $leaves]} {
    set best ""
    set best_distance ""
    dict for {leaf insts} $leaves {
      foreach inst $insts {
        lassign [$inst getLocation] ix iy
        set distance [expr {abs($ix - $x) + abs($iy - $y)}]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best $leaf
          set best_distance $distance
        }
      }
    }
    set leaf_order [nearest_order [dict get $leaves $best] $x $y]
    lappend order {*}$leaf_order
    lassign [[lindex $leaf_order end] getLocation] x y
    dict unset leaves $best
  }
  lappend order $last

  # Rewire the scan inputs in the new order
  set source [[[lindex $flops 0] findITerm SI] getNet]
  foreach inst $flops {
    [$inst findITerm SI] disconnect
  }
  set net $source
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
  }

  # Remove the repair buffers that the old order left without loads
  set removed 1
  while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      set net [[$inst findITerm Y] getNet]
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} continue
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      set removed 1
    }
  }
  set hops 0
  set previous ""
  foreach inst $order {
    set leaf [[[$inst findITerm CLK] getNet] getName]
    if {$leaf ne $previous} {
      incr hops
    }
    set previous $leaf
  }
  puts $report "chain $chain length [llength $order]"
  foreach inst $order {
    puts $report "  [$inst getName]"
  }
  puts [format "CTS scan chain %d: %d flops on %d leaf runs" $chain [llength $order] $hops]
}
close $report

# Legalize the clock buffers
detailed_placement
check_placement -verbose
connect_supplies
check_supplies

write_db $build/8_cts.odb
