# Floorplan of isc_unit

source flow/load.tcl

# Read the netlist
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $sram_lef
read_libraries
read_verilog $build/1_synth.v
link_design $design
read_sdc constraints/isc_unit.func.sdc
check_constraints

# Sum the synthesized area
set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]
set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($micron * $micron)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regsub {^DFFHQN} [$master getName] SDFH twin]} {
    set scan_master [$db findMaster $twin]
    set scan_area [expr {$scan_area + [$scan_master getWidth] * [$scan_master getHeight] / double($micron * $micron) - $area}]
    incr flops
  }
}

# Take the outline from the settings
# The die width is a multiple of 1.728 um, the least common multiple of the site width and the
# M1, M3, M5 and M7 pitches, so that an abutted copy stays on the site grid and on every track.
set row_height 0.27
set site_width 0.054
set margin 1.08
set abutment_pitch 1.728
set die_width [expr {$die_steps * $abutment_pitch}]
set core_width [expr {$die_width - 2 * $margin}]
set core_height [expr {$die_height - 2 * $margin}]
foreach {length unit} [list $core_width $site_width $core_height $row_height] {
  if {abs($length / $unit - round($length / $unit)) > 1e-6} {
    error [format "core of %.3f x %.3f um is not a whole number of sites and rows" $core_width $core_height]
  }
}

# Estimate the utilization after placement on this outline
set placed_area [expr {($cell_area + $scan_area) * (1.0 + $repair_growth)}]
set tap_area [expr {($core_height / $row_height) * ($core_width / $tap_distance + 2) * 0.108 * $row_height}]
set used_area [expr {$placed_area + $macro_area + $tap_area}]
set utilization [expr {$used_area / ($core_width * $core_height)}]

# Find the fewest steps that keep the estimate at or under the target
set fit_width [expr {$used_area / $target_utilization / $core_height + 2 * $margin}]
set fit_steps [expr {int(ceil($fit_width / $abutment_pitch - 1e-6))}]
puts [format "FLOORPLAN cells %.0f um2 (%d flops), scan swap +%.0f um2, repair allowance %.0f%%, placed cells %.0f um2" \
  $cell_area $flops $scan_area [expr {100 * $repair_growth}] $placed_area]
puts [format "FLOORPLAN SRAMs %.0f um2, taps about %.0f um2, cells + SRAMs + taps %.0f um2" \
  $macro_area $tap_area $used_area]
puts [format "FLOORPLAN die %d steps, %.3f x %.3f um, core %.3f x %.3f um (height/width %.2f)" \
  $die_steps $die_width $die_height $core_width $core_height [expr {$core_height / $core_width}]]
puts [format "FLOORPLAN utilization %.2f%% on %d steps, the fewest steps for at most %.0f%% are %d (%.3f um)" \
  [expr {100 * $utilization}] $die_steps [expr {100 * $target_utilization}] $fit_steps \
  [expr {$fit_steps * $abutment_pitch}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# Find the SRAMs by master and path
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($micron)}]
set core_y0 [expr {[$core yMin] / double($micron)}]
set core_x1 [expr {[$core xMax] / double($micron)}]
set core_y1 [expr {[$core yMax] / double($micron)}]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  if {![regexp {u_sram_([ew][0-3]?|a[0-3])\.} [$inst getName] -> role]} {
    error "SRAM [$inst getName] is not one of u_sram_e0..e3, a0..a3, w"
  }
  dict set srams $role $inst
}
if {[dict size $srams] != 9} {
  error "found [dict size $srams] SRAMs, expected 9"
}
set sram_width [expr {[[[dict get $srams w] getMaster] getWidth] / double($micron)}]
set sram_height [expr {[[[dict get $srams w] getMaster] getHeight] / double($micron)}]

# Place an SRAM with its pin column on an M5 track and its pins on M4 tracks
# Upright, the pins are on the west edge and the origin is on a track. Mirrored (MY), the pins face east and
# the origin lies 8 nm past a track. The origin moves by less than a pitch, away from the named edges.
proc place_sram {inst x y orient x_edge y_edge} {
  set offset [expr {$orient eq "MY" ? 0.008 : 0.0}]
  set steps [expr {($x - $offset) / 0.048}]
  set steps [expr {$x_edge eq "west" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
  set x [expr {$steps * 0.048 + $offset}]
  set steps [expr {$y / 0.048}]
  set steps [expr {$y_edge eq "south" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
  set y [expr {$steps * 0.048}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# Place the witness SRAM in the north-west corner, pins east
set north_y [expr {$core_y1 - $sram_height}]
place_sram [dict get $srams w] $core_x0 $north_y MY west north

# Place the weight shelf under it
# E0 and E3 are flush with the core edges, E1 and E2 back to back in the middle, pins facing two channels.
set middle [expr {$core_x0 + $core_width / 2}]
set shelf_x [dict create \
  0 [list $core_x0 MY west] \
  1 [list [expr {$middle - $sram_width}] R0 east] \
  2 [list $middle MY west] \
  3 [list [expr {$core_x1 - $sram_width}] R0 east]]
set weight_y [expr {$north_y - $macro_halo - $sram_height}]
foreach bank {0 1 2 3} {
  lassign [dict get $shelf_x $bank] x orient side
  place_sram [dict get $srams e$bank] $x $weight_y $orient $side north
  place_sram [dict get $srams a$bank] $x $core_y0 $orient $side south
}

# Check the channel widths
set edges {}
foreach bank {0 1 2 3} {
  set box [[dict get $srams e$bank] getBBox]
  lappend edges [expr {[$box xMin] / double($micron)}] [expr {[$box xMax] / double($micron)}]
}
set channels [list [expr {[lindex $edges 2] - [lindex $edges 1]}] [expr {[lindex $edges 6] - [lindex $edges 5]}]]
foreach channel $channels {
  if {$channel < $sram_channel_min} {
    error [format "SRAM channel of %.2f um is under %.1f um" $channel $sram_channel_min]
  }
}
set weight_y [expr {[[[dict get $srams e0] getBBox] yMin] / double($micron)}]
set accumulator_y [expr {[[[dict get $srams a0] getBBox] yMin] / double($micron)}]
puts [format "FLOORPLAN SRAM channels %.3f and %.3f um, back-to-back gap %.3f um" {*}$channels \
  [expr {[lindex $edges 4] - [lindex $edges 3]}]]
puts [format "FLOORPLAN bands north %.1f, weight shelf %.1f, datapath %.1f, accumulator shelf %.1f um" \
  [expr {$core_y1 - $weight_y - $sram_height}] $sram_height \
  [expr {$weight_y - $accumulator_y - $sram_height}] [expr {$accumulator_y + $sram_height - $core_y0}]]
check_macros

# Cut rows around the SRAMs and insert taps
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

write_db $build/2_floorplan.odb
