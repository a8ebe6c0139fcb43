# Pin placement of isc_unit

source flow/load.tcl
read_db $build/2_floorplan.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set micron [$block getDbUnitsPerMicron]

# Read the pin table
set table [open flow/pin_order.csv]
set rows {}
while {[gets $table line] >= 0} {
  if {[string match "#*" $line] || [string match "edge,*" $line]} continue
  lassign [split $line ,] edge layer order name
  dict set rows $edge $order [list $layer $name]
}
close $table

# Fail on a port missing from the table or a name that is no port
set named {}
foreach edge [dict keys $rows] {
  dict for {order row} [dict get $rows $edge] {
    set name [lindex $row 1]
    if {[$block findBTerm $name] eq "NULL"} {
      error "pin table names $name, which is no port"
    }
    lappend named $name
  }
}
foreach port [$block getBTerms] {
  if {[$port getName] ni $named} {
    error "port [$port getName] is missing from the pin table"
  }
}

# Snap a coordinate to the nearest track of a layer
proc on_track {layer value axis} {
  global block tech micron
  set grid [$block findTrackGrid [$tech findLayer $layer]]
  set tracks [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
  set origin [lindex $tracks 0]
  set pitch [expr {[lindex $tracks 1] - $origin}]
  set steps [expr {round(($value * $micron - $origin) / double($pitch))}]
  return [expr {($origin + $steps * $pitch) / double($micron)}]
}

set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($micron)}]
set die_height [expr {[$die yMax] / double($micron)}]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($micron)}]
set core_x1 [expr {[$core xMax] / double($micron)}]
set pin_length 0.192
set pin_width(M4) 0.024
set pin_width(M5) 0.024
set pin_width(M6) 0.032

# Find the datapath band between the shelves
set band_bottom 0.0
set band_top $die_height
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  set box [$inst getBBox]
  if {[string match "u_sram_a*" [$inst getName]]} {
    set band_bottom [expr {max($band_bottom, [$box yMax] / double($micron))}]
  } elseif {[string match "u_sram_e*" [$inst getName]]} {
    set band_top [expr {min($band_top, [$box yMin] / double($micron))}]
  }
}
set band_bottom [expr {$band_bottom + $macro_halo}]
set band_top [expr {$band_top - $macro_halo}]
puts [format "PINS datapath band %.3f to %.3f um" $band_bottom $band_top]

# Place the chain pins
# Both edges use one formula, so partners share height, layer and order.
foreach edge {west east} {
  set count [dict size [dict get $rows $edge]]
  set pitch [expr {($band_top - $band_bottom) / $count}]
  set x [expr {$edge eq "west" ? $pin_length / 2 : $die_width - $pin_length / 2}]
  dict for {order row} [dict get $rows $edge] {
    lassign $row layer name
    set y [on_track $layer [expr {$band_bottom + ($order + 0.5) * $pitch}] y]
    place_pin -pin_name $name -layer $layer -location [list $x $y] \
      -pin_size [list $pin_length $pin_width($layer)] -force_to_die_boundary
  }
  puts [format "PINS %s edge: %d pins at a pitch of %.3f um on M4 and M6" $edge $count $pitch]
}

# Place the north pins, core_clk at the middle
set north [dict get $rows north]
set middle [on_track M5 [expr {$die_width / 2}] x]
set clock_order -1
dict for {order row} $north {
  if {[lindex $row 1] eq "core_clk"} {
    set clock_order $order
  }
}
set west_count $clock_order
set east_count [expr {[dict size $north] - $clock_order - 1}]
set west_pitch [expr {($middle - $core_x0) / ($west_count + 0.5)}]
set east_pitch [expr {($core_x1 - $middle) / ($east_count + 0.5)}]
set y [expr {$die_height - $pin_length / 2}]
dict for {order row} $north {
  lassign $row layer name
  if {$order <= $clock_order} {
    set x [expr {$middle - ($clock_order - $order) * $west_pitch}]
  } else {
    set x [expr {$middle + ($order - $clock_order) * $east_pitch}]
  }
  place_pin -pin_name $name -layer $layer -location [list [on_track $layer $x x] $y] \
    -pin_size [list $pin_width($layer) $pin_length] -force_to_die_boundary
}
puts [format "PINS north edge: %d pins, core_clk at x = %.3f um" [dict size $north] $middle]

write_db $build/3_pins.odb
