# Chip constraints around isc_unit

# Check the instance lists
# Set isc_units to every isc_unit instance and isc_row_ends to the last instance of each row, then source this file
# after the chip's clocks.
foreach list {isc_units isc_row_ends} {
  if {![info exists $list]} {
    error "SDC: set $list before sourcing isc_unit.chip.sdc"
  }
}

# Collect a pin of every listed instance, and stop on a name that matches nothing
proc unit_pins {units patterns} {
  set found {}
  foreach unit $units {
    foreach pattern $patterns {
      set pins [get_pins -quiet "$unit/$pattern"]
      if {[llength $pins] == 0} {
        error "SDC: no pin matches $unit/$pattern"
      }
      lappend found {*}$pins
    }
  }
  return $found
}

set row_middles {}
foreach unit $isc_units {
  if {$unit ni $isc_row_ends} {
    lappend row_middles $unit
  }
}

# Test controls
set_case_analysis 0 [unit_pins $isc_units {scan_mode scan_en}]

# Row ends
# east_end is static, so tie it and time nothing through it.
set_case_analysis 1 [unit_pins $isc_row_ends east_end]
if {[llength $row_middles] > 0} {
  set_case_analysis 0 [unit_pins $row_middles east_end]
}

# Hold bit 0 of each AXI4-Lite response at 0, because the unit answers only OKAY or SLVERR and its model has no arc there.
set_case_analysis 0 [unit_pins $isc_units {axi_bresp[0] axi_rresp[0]}]

# AXI4-Lite
set axi_inputs [unit_pins $isc_units {axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready \
  axi_arvalid axi_araddr[*] axi_rready}]
set axi_outputs [unit_pins $isc_units {axi_awready axi_wready axi_bvalid axi_bresp[1] axi_arready axi_rvalid \
  axi_rdata[*] axi_rresp[1]}]

# Give AXI4-Lite inputs two core_clk cycles to their capture, because the unit samples them only on aclk edges.
set_multicycle_path -setup 2 -end -to $axi_inputs
set_multicycle_path -hold 1 -end -to $axi_inputs

# Give AXI4-Lite outputs two core_clk cycles from their launch, because the unit changes them only on aclk edges.
# A model's output pin is no startpoint, so the paths are named through it.
set_multicycle_path -setup 2 -start -through $axi_outputs
set_multicycle_path -hold 1 -start -through $axi_outputs

# Resets
# Drop the hold checks of both resets, because each unit synchronizes their assertion and release.
set_false_path -hold -to [unit_pins $isc_units {core_rst_n aresetn}]
