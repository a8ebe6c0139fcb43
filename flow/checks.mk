# Own checks of isc_unit

CHECK_DATABASE ?= build/isc_unit/6_final.odb
CHECK_NETLIST ?= build/isc_unit/6_final.v
CHECK_CHAINS ?= build/isc_unit/8_cts_chains.rpt
CHECK_VIEWS ?= build/isc_unit/views
CHECK_OPENROAD := openroad -no_init -no_splash -exit

CHECK_TARGETS := check-reset-x check-scan check-vt check-utilization check-clocks check-liberty

.PHONY: checks $(CHECK_TARGETS)

checks: $(CHECK_TARGETS)

# Four-state reset simulation of the RTL
check-reset-x:
	scripts/reset_x_sim.sh

# Scan shift through every chain of the netlist (a .v, or an .odb to write it from)
check-scan:
	scripts/scan_shift_sim.sh $(CHECK_NETLIST) $(CHECK_CHAINS)

# SLVT share of the standard cells
check-vt:
	openroad -python -no_splash -exit scripts/check_vt.py $(CHECK_DATABASE)

# Standard cells, taps and SRAMs against the core area
check-utilization:
	openroad -python -no_splash -exit scripts/check_utilization.py $(CHECK_DATABASE)

# Insertion delay and port register skew at each corner and mode, with the views' SPEF
check-clocks:
	CHECK_DATABASE=$(CHECK_DATABASE) CHECK_VIEWS=$(CHECK_VIEWS) $(CHECK_OPENROAD) scripts/check_clocks.tcl

# Liberty views against the routed macro's extracted port timing
check-liberty:
	CHECK_DATABASE=$(CHECK_DATABASE) CHECK_VIEWS=$(CHECK_VIEWS) $(CHECK_OPENROAD) scripts/check_liberty.tcl
