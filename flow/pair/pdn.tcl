# Power grid of isc_pair

source flow/pair/load.tcl
read_pair_lefs
read_db $pair_build/3_pins.odb

# Connect every supply pin
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the margin's grid and the chip's M8 and M9 straps over the whole die
# The cells' rails rise through M5, M6 and M7 straps as in the unit. M8 and M9 stand in for the chip's grid.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0

# Centre a gap between VDD and VSS straps of M8 on the middle of the units' straps
# Sign-off's IR solver draws a unit's current at the middle of each of its M7 supply straps. With the gap there,
# both nets reach an M8 strap within 0.25 um of M7. The offset counts from the core's south edge to the centre of
# the first (VSS) strap.
set middle [unit_supply_middle]
set core_south [expr {[[[ord::get_db_block] getCoreArea] yMin] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
set m8_offset [expr {fmod($middle + $strap_pitch / 4 - $core_south, $strap_pitch)}]
puts [format "PDN M8 gap on the units' strap middle at %.3f um, offset %.3f um" $middle $m8_offset]
set strap_spacing [expr {$strap_pitch / 2 - $strap_width}]
add_pdn_stripe -grid core -layer M8 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8}

# Space the M6 to M7 and M8 to M9 cuts, because pdngen's default arrays break the deck's via spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Join each unit's M7 straps to the M8 straps above it
define_pdn_grid -name unit -voltage_domains CORE -macro -cells $unit_master -halo {0.54 0.27 0.54 0.27}
add_pdn_connect -grid unit -layers {M7 M8}

pdngen

# Fail on an unconnected supply
check_supplies

write_db $pair_build/4_pdn.odb
