# Layout picture of isc_unit

source flow/settings.tcl
read_db $build/7_repair.odb

# Write the placed design as DEF and draw it with KLayout
write_def $build/placed.def
exec $::env(PYTHON_EXE) flow/image.py $build/placed.def $build/placed.png \
  $tech_lef {*}$cell_lefs $sram_lef >@ stdout 2>@ stderr
