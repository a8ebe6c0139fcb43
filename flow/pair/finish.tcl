# Fill, extraction and final views of isc_pair

source flow/pair/load.tcl
open_pair_stage $pair_build/5_route.odb SS
set_propagated_clock [all_clocks]

# Fill the margin's rows in every threshold flavor
set fillers {}
foreach vt {R L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
check_placement -verbose
connect_supplies
check_supplies

# List the feed points on M9 for static IR drop
# Bumps of each rail stand on a 50 um grid, in rows 50 um apart, with VDD and VSS alternating 25 um apart along
# each row. Each bump feeds every M9 strap of its net under its 16 um pad, at four points along the strap.
# One row lies on the middle of the units' straps, where sign-off's solver draws the units' current.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die xMax] / double($micron)}]
set height [expr {[$die yMax] / double($micron)}]
set half_pad [expr {$bump_pad / 2}]
set middle [unit_supply_middle]
set first_row [expr {$middle - floor(($middle - $half_pad) / $bump_pitch) * $bump_pitch}]

# Lay the columns out from the abutment line, VDD a quarter pitch west of it and VSS a quarter pitch east
# Counted from the die's west edge instead, the columns would shift with the unit's width. At 63 steps the last
# VSS column would miss the die by 0.124 um, and the east unit's outer VSS straps would lie 35 um from a bump.
set abutment [expr {[[[$block findInst u_unit0] getBBox] xMax] / double($micron)}]
set sources [open $pair_build/power_sources.toml w]
foreach net {VDD VSS} side {-1 1} {
  set start [expr {$abutment + $side * $bump_pitch / 4}]
  set start [expr {$start - floor(($start - $half_pad) / $bump_pitch) * $bump_pitch}]
  puts [format "FINISH %s bump columns from x = %.3f um, rows from y = %.3f um" $net $start $first_row]
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} continue
      lappend straps [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $micron}]
    }
  }
  set points {}
  for {set x $start} {$x + $half_pad <= $width} {set x [expr {$x + $bump_pitch}]} {
    for {set y $first_row} {$y + $half_pad <= $height} {set y [expr {$y + $bump_pitch}]} {
      foreach strap [lsort -unique -real $straps] {
        if {abs($strap - $x) > $half_pad} continue
        foreach step {-6 -2 2 6} {
          lappend points [format {["M9", %.3f, %.3f]} $strap [expr {$y + $step}]]
        }
      }
    }
  }
  puts "FINISH $net: [llength $points] feed points"
  puts $sources "sources.$net = \[[join $points {, }]\]"
}
close $sources

# Write the database, the DEF and the netlist before extraction, which drops the router's patches
write_db $pair_build/6_final.odb
write_def $pair_build/6_final.def
write_verilog $pair_build/6_final.v

# Extract parasitics for the flat timing
# M8 and M9 carry no resistance in the platform, so they get the extraction rules' values first.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0.0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0.0
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $pair_build/6_final.spef

# Report timing from the units' models, one corner a session
# The SDC takes the units' latency from the extracted clock wires, so the SPEF is read before it. It is read
# again after it, because the SDC's port loads are timed wrongly on parasitics read before them.
set ::clock_tree_built 1
read_spef $pair_build/6_final.spef
read_sdc constraints/isc_pair.func.sdc
read_spef $pair_build/6_final.spef
report_clock_latency -clock core_clk
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
