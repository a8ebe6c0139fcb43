# Power grid of isc_unit

source flow/load.tcl
read_db $build/3_pins.odb

# Connect every supply pin
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid
# The M7 straps are the macro's supply pins. M8 and M9 belong to the chip.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the M6 to M7 cuts 80 nm apart, because pdngen's default array breaks the deck's V6 spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# Cross the SRAMs' M4 rails with M5 straps
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_master \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.6
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# Fail on an unconnected supply
check_supplies

write_db $build/4_pdn.odb
