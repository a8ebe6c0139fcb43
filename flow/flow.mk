# Physical design flow of isc_unit

ISC_BUILD := build/isc_unit
ISC_LOGS := $(ISC_BUILD)/logs
ISC_RTL := rtl/isc_pkg.sv $(filter-out rtl/isc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
ISC_TCL := flow/settings.tcl flow/load.tcl constraints/isc_unit.func.sdc
ISC_OPENROAD := openroad -no_init -no_splash -exit

.PHONY: isc_unit-synth isc_unit-floorplan isc_unit-pins isc_unit-pdn isc_unit-place isc_unit-scan isc_unit-placed
.PHONY: isc_unit-check isc_unit-check-place isc_unit-image isc-force

isc_unit-synth: $(ISC_BUILD)/1_synth.v
isc_unit-floorplan: $(ISC_BUILD)/4_pdn.odb
isc_unit-pins: $(ISC_BUILD)/3_pins.odb
isc_unit-pdn: $(ISC_BUILD)/4_pdn.odb
isc_unit-place: $(ISC_BUILD)/5_place.odb
isc_unit-scan: $(ISC_BUILD)/6_scan.odb
isc_unit-placed: $(ISC_BUILD)/7_repair.odb

# Rewrite a stage's stamp only when the hash of its inputs changes, so new dates alone rebuild nothing
$(ISC_BUILD)/%.stamp: isc-force
	@mkdir -p $(@D)
	@md5sum $(filter-out isc-force,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

isc-force:

# Run a stage with its log, and keep its exit status through tee
isc_run = mkdir -p $(ISC_LOGS) && rm -f $@ && { $(2) 2>&1; echo $$? > $(ISC_LOGS)/$(1).status; } | tee $(ISC_LOGS)/$(1).log \
  && exit $$(cat $(ISC_LOGS)/$(1).status)

# Stage inputs
$(ISC_BUILD)/synth.stamp: $(ISC_RTL) flow/synth.tcl flow/settings.tcl
$(ISC_BUILD)/floorplan.stamp: $(ISC_BUILD)/1_synth.v flow/floorplan.tcl $(ISC_TCL)
$(ISC_BUILD)/pins.stamp: $(ISC_BUILD)/2_floorplan.odb flow/pins.tcl flow/pin_order.csv $(ISC_TCL)
$(ISC_BUILD)/pdn.stamp: $(ISC_BUILD)/3_pins.odb flow/pdn.tcl $(ISC_TCL)
$(ISC_BUILD)/place.stamp: $(ISC_BUILD)/4_pdn.odb flow/place.tcl $(ISC_TCL)
$(ISC_BUILD)/scan.stamp: $(ISC_BUILD)/5_place.odb flow/scan.tcl $(ISC_TCL)
$(ISC_BUILD)/repair.stamp: $(ISC_BUILD)/6_scan.odb flow/repair.tcl $(ISC_TCL)

# Stages
$(ISC_BUILD)/1_synth.v: $(ISC_BUILD)/synth.stamp
	@$(call isc_run,1_synth,yosys -c flow/synth.tcl)

$(ISC_BUILD)/2_floorplan.odb: $(ISC_BUILD)/floorplan.stamp
	@$(call isc_run,2_floorplan,$(ISC_OPENROAD) flow/floorplan.tcl)

$(ISC_BUILD)/3_pins.odb: $(ISC_BUILD)/pins.stamp
	@$(call isc_run,3_pins,$(ISC_OPENROAD) flow/pins.tcl)

$(ISC_BUILD)/4_pdn.odb: $(ISC_BUILD)/pdn.stamp
	@$(call isc_run,4_pdn,$(ISC_OPENROAD) flow/pdn.tcl)

$(ISC_BUILD)/5_place.odb: $(ISC_BUILD)/place.stamp
	@$(call isc_run,5_place,$(ISC_OPENROAD) flow/place.tcl)

$(ISC_BUILD)/6_scan.odb: $(ISC_BUILD)/scan.stamp
	@$(call isc_run,6_scan,$(ISC_OPENROAD) flow/scan.tcl)

$(ISC_BUILD)/7_repair.odb: $(ISC_BUILD)/repair.stamp
	@$(call isc_run,7_repair,$(ISC_OPENROAD) flow/repair.tcl)

# Regenerate the committed pin table
flow/pin_order.csv: flow/pin_order.py
	python3 flow/pin_order.py > $@

# Hold the placed design to the floorplan and scan targets
isc_unit-check: $(ISC_BUILD)/7_repair.odb
	openroad -python -no_splash -exit scripts/check_floorplan.py $(ISC_BUILD)/7_repair.odb

# Hold the globally placed design to the same targets, chains aside, as CI builds it
isc_unit-check-place: $(ISC_BUILD)/5_place.odb
	openroad -python -no_splash -exit scripts/check_floorplan.py --before-scan $(ISC_BUILD)/5_place.odb

# Draw the placed design
isc_unit-image: $(ISC_BUILD)/placed.png

$(ISC_BUILD)/placed.png: $(ISC_BUILD)/7_repair.odb flow/image.tcl flow/image.py
	@$(call isc_run,image,$(ISC_OPENROAD) flow/image.tcl)
