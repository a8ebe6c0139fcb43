# Flow settings

set design isc_unit
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

# Build folder, moved by ISC_BUILD as in make
set build build/isc_unit
if {[info exists ::env(ISC_BUILD)]} {
  set build $::env(ISC_BUILD)
}

# Kit views
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set sram_master fakeram_256x128
set sram_lef $platform/lef/$sram_master.lef
set sram_lib $lib_dir/$sram_master.lib
set cell_lefs [list \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]

# Liberty at the slow and fast corners
# The SRAM has a typical view only, so the same file serves both corners under its own derate.
foreach corner {SS FF} {
  set libs($corner) {}
  foreach vt {LVT RVT SLVT} {
    lappend libs($corner) \
      $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
}

# Synthesis
# LVT comes first, so flops and ties are LVT. SLVT is kept for timing repair.
set synth_vts {LVT RVT}
set clock_period 937
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*}
set slvt_cells {*_ASAP7_75t_SL}

# Floorplan
# The chip's rows fix the die height. The width is the fewest 1.728 um steps that keep the utilization, as
# the floorplan stage estimates it from the synthesized netlist, at or under the target. The growth
# allowance covers repair, the clock tree and hold buffers up to routing.
set die_height 439.020
set die_steps 63
set target_utilization 0.52
set repair_growth 0.08
set macro_halo 2.0
set sram_channel_min 10.0
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# Routing layers
# The long runs of the clock trunk nets are lifted to M6 and M7 after global routing (lift_clock_trunks).
set signal_layers M2-M7
set clock_layers M4-M7
set clock_trunk_lift 1

# Clock wire estimate
# The routed tree came out 25 to 45 ps faster than its estimate on M5's wire (run route-7), and its
# trunks route on M4 to M7 under the double rule, so the tree is estimated on M7's wire.
set clock_estimate_layer M7
set routing_adjustment 0.25

# Placement
set place_density 0.60

# Scan and repair
set scan_chains 8
set max_fanout 24
