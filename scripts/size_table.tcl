# Cell count of isc_unit by unit
#
# Runs the flow's synthesis with every module but the modular adder kept as a hierarchy level, so
# that stat counts each unit alone. A kept boundary stops the optimizer, so the total comes out
# above the flat synthesis of flow/synth.tcl; read the rows for the split only.
# Usage: ISC_BUILD=build/size yosys -c scripts/size_table.tcl

set script [read [open flow/synth.tcl]]

# Keep the hierarchy through elaboration and flattening
set script [string map [list \
  "read_slang -D SYNTHESIS" "read_slang -D SYNTHESIS --keep-hierarchy" \
  "hierarchy -check -top \$design\n" "hierarchy -check -top \$design\nsetattr -mod -set keep_hierarchy 1 isc_*\nsetattr -mod -unset keep_hierarchy isc_m31_add*\n" \
  "write_verilog -noattr -noexpr -nohex -nodec \$build/1_synth.v" "tee -o \$build/size_table.rpt stat -top \$design {*}\$liberty_args -liberty \$sram_lib"] $script]
eval $script
