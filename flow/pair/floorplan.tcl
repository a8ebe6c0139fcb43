# Floorplan of isc_pair

source flow/pair/load.tcl

# Read the netlist
read_pair_lefs
read_pair_libraries
read_verilog $pair_build/1_synth.v
link_design $pair_design
read_sdc constraints/isc_pair.func.sdc
check_constraints

# Size the die from the unit's abstract
# The margin is a whole number of 1.728 um steps, which lands the west unit on the site grid and on the tracks of
# M1 to M7. Rows are 0.27 um, so the north margin is a whole number of rows.
set db [ord::get_db]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set unit [$db findMaster $unit_master]
set unit_width [expr {[$unit getWidth] / double($micron)}]
set unit_height [expr {[$unit getHeight] / double($micron)}]
set step 1.728
set row_height 0.27
set west_margin [expr {round($pair_margin / $step) * $step}]
set north_margin [expr {round($pair_margin / $row_height) * $row_height}]
set die_width [expr {2 * $west_margin + 2 * $unit_width}]
set die_height [expr {$unit_height + $north_margin}]
puts [format "FLOORPLAN unit %.3f x %.3f um, margins %.3f (west, east) and %.3f um (north)" \
  $unit_width $unit_height $west_margin $north_margin]
puts [format "FLOORPLAN die %.3f x %.3f um" $die_width $die_height]

# Start the rows one row inside the south and north edges, so pdngen keeps the vias of the outer rails.
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $row_height $die_width [expr {$die_height - $row_height}]]
source $platform/openRoad/make_tracks.tcl

# Abut the units on the die's south edge, below the first row, west unit first
set east_x [expr {$west_margin + $unit_width}]
foreach {name x} [list u_unit0 $west_margin u_unit1 $east_x] {
  set inst [$block findInst $name]
  $inst setOrient R0
  $inst setLocation [expr {round($x * $micron)}] 0
  $inst setPlacementStatus FIRM
}
set west_box [[$block findInst u_unit0] getBBox]
set east_box [[$block findInst u_unit1] getBBox]
if {[$west_box xMax] != [$east_box xMin] || [$west_box yMin] != [$east_box yMin]} {
  error "units are not abutted"
}

# Add M5 tracks under any unit whose north pins miss the platform's
# A unit width that is not a whole number of M5 pitches puts the east unit's pins between two tracks. A second
# pattern of tracks at that phase gives the router access to them. At 63 steps both units' pins are on track.
set grid [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
set tracks [$grid getGridX]
set origin [lindex $tracks 0]
set pitch [expr {[lindex $tracks 1] - $origin}]
foreach name {u_unit0 u_unit1} {
  set box [[[$block findInst $name] findITerm core_clk] getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  set off [expr {($centre - $origin) % $pitch}]
  puts [format "FLOORPLAN %s north pins %d nm off the M5 tracks" $name $off]
  if {$off} {
    $grid addGridPatternX [expr {$origin + $off}] [expr {([[$block getDieArea] xMax] - $origin - $off) / $pitch + 1}] $pitch
  }
}

# Keep rows and taps to the margin
cut_rows -halo_width_x 0.54 -halo_width_y 0.27
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x 0.54 -halo_width_y 0.27

write_db $pair_build/2_floorplan.odb
