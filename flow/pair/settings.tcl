# Flow settings of isc_pair

source flow/settings.tcl

set pair_design isc_pair
set pair_build build/isc_pair
set unit_master isc_unit

# Views of the unit, given by make so that stand-ins and the routed unit's views swap in one place
foreach {name variable default} {
  UNIT_LEF unit_lef build/isc_unit/views/isc_unit.lef
  UNIT_LIB_SS unit_lib(SS) build/isc_unit/views/isc_unit_SS.lib
  UNIT_LIB_TT unit_lib(TT) build/isc_unit/views/isc_unit_TT.lib
  UNIT_LIB_FF unit_lib(FF) build/isc_unit/views/isc_unit_FF.lib
} {
  set $variable [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}

# Kit Liberty at the typical corner too
set libs(TT) {}
foreach vt {LVT RVT SLVT} {
  lappend libs(TT) \
    $lib_dir/asap7sc7p5t_AO_${vt}_TT_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_TT_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_TT_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
}

proc unit_libraries {corner} {
  global libs sram_lib
  return [concat $libs($corner) [list $sram_lib]]
}

# Floorplan
# The margin holds the port buffers, their rows and taps, and the pins of the west, east and north edges.
set pair_margin 14.0
set port_buffer BUFx2_ASAP7_75t_R
set shared_port_buffer BUFx6f_ASAP7_75t_R

# Power grid
# Straps of 0.9 um on M8 and M9 at a 2.8 um pitch leave 0.5 um between VDD and VSS, the technology LEF's spacing for
# straps under 1 um wide. Bumps of each rail stand 50 um apart under 16 um pads.
set strap_width 0.9
set strap_pitch 2.8
set bump_pitch 50.0
set bump_pad 16.0

# Clock tree
set clock_buffers {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}

# Routing
set pair_signal_layers M2-M7
set pair_clock_layers M4-M7
