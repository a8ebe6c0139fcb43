# Scan shift constraints of isc_unit

source /opt/signoff/sdc.tcl

# Stop on a name that matches nothing
proc required_ports {patterns} {
  set found [get_ports -quiet $patterns]
  if {[llength $found] == 0} {
    error "SDC: no port matches $patterns"
  }
  return $found
}

proc required_lib_cells {patterns} {
  set found [get_lib_cells -quiet $patterns]
  if {[llength $found] == 0} {
    error "SDC: no library cell matches $patterns"
  }
  return $found
}

# Clock
create_clock -name core_clk -period 10000 [required_ports core_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the SRAM by 10% because it has only a typical view.
set_timing_derate -cell_delay -early 0.90 [required_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [required_lib_cells */fakeram_256x128]

# Bypass the divider, so the aclk domain shifts on core_clk.
# scan_en stays free, so shift and capture paths are both timed.
set_case_analysis 1 [required_ports scan_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs]
set_load 10 [all_outputs]

# Every port against the tester's core_clk
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 2000 [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max 2000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
