# Pin placement of isc_pair

source flow/pair/load.tcl
read_pair_lefs
read_db $pair_build/2_floorplan.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [$die xMax]
set die_height [$die yMax]
set pin_length [expr {round(0.192 * $micron)}]

# Find the unit pin that a pair port faces
# Each port reaches exactly one unit pin, except the shared inputs, which reach both.
proc unit_pins {port} {
  set pins {}
  foreach iterm [[$port getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend pins $iterm
    }
  }
  return $pins
}

# Return the layer and box of a unit pin
# The units are upright, so a pin moves by the unit's origin alone.
proc pin_shape {iterm} {
  lassign [[$iterm getInst] getLocation] x y
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      return [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
  }
  error "[$iterm getName] has no shape"
}

# Place a pin on an edge
proc put_pin {port layer x0 y0 x1 y1} {
  set bpin [odb::dbBPin_create $port]
  odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] $x0 $y0 $x1 $y1
  $bpin setPlacementStatus FIRM
}

# Place the chain pins at their partners' heights, and each unit's north pins above its own
set shared {}
set counts [dict create west 0 east 0 north 0]
foreach port [$block getBTerms] {
  set pins [unit_pins $port]
  if {[llength $pins] != 1} {
    lappend shared $port
    continue
  }
  lassign [pin_shape [lindex $pins 0]] layer x0 y0 x1 y1
  set box [[[lindex $pins 0] getInst] getBBox]
  if {$y1 == [$box yMax]} {
    put_pin $port $layer $x0 [expr {$die_height - $pin_length}] $x1 $die_height
    dict incr counts north
  } elseif {$x0 == [$box xMin]} {
    put_pin $port $layer 0 $y0 $pin_length $y1
    dict incr counts west
  } else {
    put_pin $port $layer [expr {$die_width - $pin_length}] $y0 $die_width $y1
    dict incr counts east
  }
}
puts "PINS west [dict get $counts west], east [dict get $counts east], north [dict get $counts north] at their units' pins"

# Place the shared pins at the north centre, core_clk in the middle
# They sit between the two units' north pins, on M5 tracks.
set grid [$block findTrackGrid [$tech findLayer M5]]
set tracks [$grid getGridX]
set origin [lindex $tracks 0]
set pitch [expr {[lindex $tracks 1] - $origin}]
set middle [expr {$origin + round(($die_width / 2.0 - $origin) / $pitch) * $pitch}]
set half_width [expr {round(0.012 * $micron)}]
set order {scan_mode aclk_phase core_clk scan_en}
if {[lsort [lmap port $shared {$port getName}]] ne [lsort $order]} {
  error "shared ports [lmap port $shared {$port getName}] differ from $order"
}
foreach name $order slot {-2 -1 0 1} {
  set x [expr {$middle + $slot * 9 * $pitch}]
  put_pin [$block findBTerm $name] M5 [expr {$x - $half_width}] [expr {$die_height - $pin_length}] \
    [expr {$x + $half_width}] $die_height
}
puts [format "PINS shared pins at the north centre, core_clk at x = %.3f um" [expr {$middle / double($micron)}]]

write_db $pair_build/3_pins.odb
