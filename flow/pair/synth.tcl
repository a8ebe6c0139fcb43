# Synthesis of isc_pair

yosys -import
source flow/pair/settings.tcl
file mkdir $pair_build

# Read the kit cells that the RTL instantiates as black boxes
foreach lib [list $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $lib_dir/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz $sram_lib] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# Read the RTL with the unit as a black box
# Its ports come from its RTL, so the netlist builds before the unit's views exist.
set sources [list rtl/isc_pkg.sv]
foreach file [lsort [glob rtl/*.sv]] {
  if {$file ni $sources} {
    lappend sources $file
  }
}
read_slang -D SYNTHESIS --top $pair_design --ignore-assertions --blackboxed-module $unit_master {*}$sources
hierarchy -check -top $pair_design
yosys proc

# Drop the unit's package constants from its instances
# The macro takes no parameters, but the black box keeps the unit's LANES constant on each instance.
setparam -unset LANES t:$unit_master
opt -purge

# Tie the west unit's row-end input low with a kit cell
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
check -assert

# Write the netlist
tee -o $pair_build/1_synth_cells.rpt stat
write_verilog -noattr -noexpr -nohex -nodec $pair_build/1_synth.v
