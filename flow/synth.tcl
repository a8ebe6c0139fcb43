# Synthesis of isc_unit

yosys -import
source flow/settings.tcl
file mkdir $build

# Collect the slow-corner cells for mapping
set map_libs {}
foreach lib $libs(SS) {
  foreach vt $synth_vts {
    if {[string match "*_${vt}_SS_*" [file tail $lib]]} {
      lappend map_libs $lib
    }
  }
}
set flop_lib [lsearch -inline -glob $map_libs "*SEQ_[lindex $synth_vts 0]_SS*"]
set liberty_args {}
foreach lib $map_libs {
  lappend liberty_args -liberty $lib
}
set dont_use_args {}
foreach cell $dont_use_cells {
  lappend dont_use_args -dont_use $cell
}

# Read the kit cells and the SRAM as black boxes
foreach lib [concat $map_libs [list $sram_lib]] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# Read the RTL, package first
set sources [list rtl/isc_pkg.sv]
foreach file [lsort [glob rtl/*.sv]] {
  if {$file ni $sources} {
    lappend sources $file
  }
}
read_slang -D SYNTHESIS --top $design --ignore-assertions {*}$sources
setattr -unset init
hierarchy -check -top $design

# Elaborate and flatten
# Booth multipliers and Kogge-Stone carry logic keep the arithmetic shallow, and no adder cells are mapped.
synth -top $design -flatten -booth -noabc -run :fine -extra-map +/choices/kogge-stone.v
synth -top $design -flatten -booth -noabc -run fine: -extra-map +/choices/kogge-stone.v
opt -purge

# Name every flop after the register it holds
splitnets
yosys rename -wire t:*DFF*

# Map flops
# DFFHQx4 has no scan twin, so the flops become DFFHQN with an inverter.
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt

# Map logic for delay against the clock period
setundef -zero
set abc_script "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c {D};dnsize -c {D}"
set constraints $build/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell BUFx2_ASAP7_75t_L"
puts $channel "set_load 3.898"
close $channel
abc -D $clock_period -script $abc_script {*}$liberty_args {*}$dont_use_args -constr $constraints

# Clean up names, constants and feedthroughs
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
check -assert -mapped

# Report and write the netlist
tee -o $build/1_synth_cells.rpt stat {*}$liberty_args -liberty $sram_lib
write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
set cells [llength [split [string trim [tee -q -s result.string select -list t:*]] "\n"]]
puts "SYNTH cells $cells"
