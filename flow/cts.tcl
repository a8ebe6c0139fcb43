# Clock tree of isc_unit

source flow/load.tcl

# Open the placed design at the slow corner alone
# With two corners loaded, the timer mixes them in the latency of the divided clock, which is balanced here.
read_db $build/7_repair.odb
foreach lib $libs(SS) {
  read_liberty $lib
}
read_liberty $sram_lib
read_sdc constraints/isc_unit.func.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use [concat $dont_use_cells $slvt_cells]

# Free the SLVT clock buffers
# They take about 45 ps off the mean insertion delay at the slow corner, for a few hundred cells.
set clock_buffers {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
unset_dont_use [get_lib_cells $clock_buffers]
set block [ord::get_db_block]

# Print the clock arrival at the registers of each clock, all of them and those on port paths
# Arrivals are midway between early and late, as the port budgets count them. The divider register is
# left out, because it is clocked early on purpose.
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
        if {[get_full_name [$pin instance]] eq "u_clock_divider.u_aclk_reg"} continue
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

# Take the SRAM clock pins off core_clk
# The tree builder would give the nine SRAMs a macro tree of their own, well ahead of the flops, so they
# join the register tree once it is built.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  set clock_pin [$inst findITerm clk]
  lappend srams $inst
  $clock_pin disconnect
}
puts "CTS [llength $srams] SRAM clock pins held back"

# Take the divider's scan bypass off core_clk
# The tree builder would treat the mux input as a macro pin and balance the whole register tree against it.
# It only matters in scan mode, and joins the divider register's net after the tree is built.
set bypass_pin [[$block findInst u_clock_divider.u_aclk_mux] findITerm B1]
$bypass_pin disconnect
set micron [$block getDbUnitsPerMicron]

# Build the tree from the north pin
# Clock wires are estimated on M5, not the platform's 51 ohm/um. Leaves of up to 30 registers keep the
# tree one level shallower than the default clusters.
clock_tree_synthesis \
  -root_buf BUFx16f_ASAP7_75t_SL \
  -buf_list {BUFx12f_ASAP7_75t_SL} \
  -sink_clustering_enable \
  -sink_clustering_size 30 \
  -sink_clustering_max_diameter 60 \
  -apply_ndr none \
  -dont_use_dummy_load

# Drive the trunk from a BUFx24 at the north pin
# The tree's root lies at the middle of the registers, so the trunk runs south from the pin over the weight
# shelf, and the port's own driver would otherwise see all of it.
set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set entry_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $micron}]
set entry_y [expr {[$pin_box yMin] / double($micron) - 2.0}]
insert_buffer -buffer_cell BUFx24_ASAP7_75t_SL -net core_clk -location [list $entry_x $entry_y] \
  -buffer_name clock_entry -net_name core_clk_trunk

# Hang each SRAM on the leaf net that clocks most of its wrapper registers
# Those registers face the macro across the channel, so the SRAM gets their arrival and a short wire.
foreach sram $srams {
  set wrapper [string range [$sram getName] 0 [string last . [$sram getName]]]
  set counts {}
  foreach inst [$block getInsts] {
    if {![string match "${wrapper}*" [$inst getName]] || $inst eq $sram} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
    dict incr counts [[$clock_pin getNet] getName]
  }
  set best ""
  dict for {net count} $counts {
    if {$best eq "" || $count > [dict get $counts $best]} {
      set best $net
    }
  }
  if {$best eq ""} {
    error "no clock leaf found for [$sram getName]"
  }
  [$sram findITerm clk] connect [$block findNet $best]
  puts "CTS [$sram getName] clocked from $best ([dict get $counts $best] wrapper registers)"
}

# Time the tree with placement parasitics
set ::clock_tree_built 1
read_sdc constraints/isc_unit.func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_arrivals

# Insert buffers in series in front of a clock pin, next to its cell
# The buffers are made in the database, because insert_buffer -load_pins crashes on these pins.
proc delay_clock_pin {iterm count} {
  global block
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set location [[$iterm getInst] getLocation]
  set name [string map {. _} [[$iterm getInst] getName]]_[[$iterm getMTerm] getName]
  for {set i 0} {$i < $count} {incr i} {
    set index [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] clock_delay_${name}_*]]
    set buffer [odb::dbInst_create $block $master clock_delay_${name}_$index]
    set net [odb::dbNet_create $block clock_delay_${name}_$index]
    set source [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
  }
  estimate_parasitics -placement
}

# Tap the divider register and the scan bypass from the trunk at the pin
# aclk reaches its registers through the divider's clock-to-output, the mux and a tree of its own, so the
# divider must be clocked well ahead of the core_clk registers, and the pin is the earliest point near it.
set entry_output [[[lindex [[$block findNet core_clk] getITerms] 0] getInst] findITerm Y]
set tap [$entry_output getNet]
set divider_pin [[$block findInst u_clock_divider.u_aclk_reg] findITerm CLK]
$divider_pin disconnect
$divider_pin connect $tap
$bypass_pin connect $tap
estimate_parasitics -placement

# Delay the divider until aclk arrives with core_clk
# One buffer first gives its delay, from which the rest are counted.
set early [expr {[mean_clock_arrival core_clk] - [mean_clock_arrival aclk]}]
delay_clock_pin $divider_pin 1
set step [expr {$early - ([mean_clock_arrival core_clk] - [mean_clock_arrival aclk])}]
set count [expr {max(0, round(($early - $step) / $step))}]
delay_clock_pin $divider_pin $count
puts [format "CTS aclk was %.1f ps early, divider delayed by %d buffers of %.1f ps" $early [expr {$count + 1}] $step]

# Delay the scan bypass to the divider's output, so aclk keeps its arrival in scan mode
set lag [expr {[get_property [get_pins u_clock_divider.u_aclk_mux/A1] arrival_max_rise] - \
  [get_property [get_pins u_clock_divider.u_aclk_mux/B1] arrival_max_rise]}]
set count [expr {max(0, round($lag / $step))}]
delay_clock_pin $bypass_pin $count
puts [format "CTS scan bypass delayed by %d buffers for %.1f ps" $count $lag]

# Delay each clock gate whose registers arrive early
# The tree builder balances the gated branches only coarsely. A later gate clock also widens the window of
# its enable. One buffer on the earliest gate gives the step for the rest.
set gate_times {}
lassign [::clock_arrival::measure core_clk] name pins
dict for {pin corners} $pins {
  set net [[[sta::sta_to_db_inst [$pin instance]] findITerm CLK] getNet]
  while {[$net getFirstOutput] ne "NULL"} {
    set driver [[$net getFirstOutput] getInst]
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      dict lappend gate_times [$driver getName] [expr {[lindex $corners 1] * 1e12}]
      break
    }
    if {![string match BUF* $master]} break
    set net [[$driver findITerm A] getNet]
  }
}
set core_mean [mean_clock_arrival core_clk]
set gates {}
dict for {gate times} $gate_times {
  lappend gates [list $gate [expr {$core_mean - [tcl::mathop::+ {*}$times] / [llength $times]}]]
}
set gates [lsort -real -decreasing -index 1 $gates]
set gate [lindex $gates 0 0]
set clock_pin [[$block findInst $gate] findITerm CLK]
set before [get_property [get_pins $gate/CLK] arrival_max_rise]
delay_clock_pin $clock_pin 1
set step [expr {[get_property [get_pins $gate/CLK] arrival_max_rise] - $before}]
foreach entry $gates {
  lassign $entry gate early
  set count [expr {round($early / $step) - ($entry eq [lindex $gates 0])}]
  if {$count > 0} {
    delay_clock_pin [[$block findInst $gate] findITerm CLK] $count
  }
  puts [format "CTS gate %s: registers %.1f ps early, %d buffers of %.1f ps" $gate $early \
    [expr {max(0, $count) + ($entry eq [lindex $gates 0])}] $step]
}

report_arrivals
report_clock_skew

# Legalize the clock buffers
detailed_placement
check_placement -verbose
connect_supplies
check_supplies

write_db $build/8_cts.odb
