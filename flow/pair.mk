# Physical design flow of isc_pair

PAIR_BUILD := build/isc_pair
PAIR_LOGS := $(PAIR_BUILD)/logs
PAIR_OPENROAD := openroad -no_init -no_splash -exit
PAIR_TCL := flow/settings.tcl flow/pair/settings.tcl flow/pair/load.tcl constraints/isc_pair.func.sdc
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

# Unit views: the routed unit's, or stand-ins from its placed database (UNIT_SOURCE=standin)
UNIT_SOURCE ?= unit
ifeq ($(UNIT_SOURCE),standin)
UNIT_VIEWS := $(PAIR_BUILD)/standin
UNIT_NETLIST := $(UNIT_VIEWS)/isc_unit.v
UNIT_GDS :=
else
UNIT_VIEWS ?= build/isc_unit/views
UNIT_NETLIST ?= build/isc_unit/6_final.v
UNIT_GDS ?= build/isc_unit/6_final.gds
endif
export UNIT_LEF := $(UNIT_VIEWS)/isc_unit.lef
export UNIT_LIB_SS := $(UNIT_VIEWS)/isc_unit_SS.lib
export UNIT_LIB_TT := $(UNIT_VIEWS)/isc_unit_TT.lib
export UNIT_LIB_FF := $(UNIT_VIEWS)/isc_unit_FF.lib
UNIT_SPEF := $(UNIT_VIEWS)/isc_unit_CORNER.spef
PAIR_UNIT_VIEWS := $(UNIT_LEF) $(UNIT_LIB_SS) $(UNIT_LIB_FF)

.PHONY: isc_pair isc_pair-synth isc_pair-floorplan isc_pair-pins isc_pair-pdn isc_pair-place isc_pair-cts
.PHONY: isc_pair-hold isc_pair-route isc_pair-final isc_pair-gds isc_pair-timing isc_pair-flat isc_pair-early
.PHONY: isc_pair-signoff isc_pair-standin pair-force

isc_pair: $(PAIR_BUILD)/6_final.gds
isc_pair-synth: $(PAIR_BUILD)/1_synth.v
isc_pair-floorplan: $(PAIR_BUILD)/2_floorplan.odb
isc_pair-pins: $(PAIR_BUILD)/3_pins.odb
isc_pair-pdn: $(PAIR_BUILD)/4_pdn.odb
isc_pair-place: $(PAIR_BUILD)/5_place.odb
isc_pair-cts: $(PAIR_BUILD)/5_cts.odb
isc_pair-hold: $(PAIR_BUILD)/5_hold.odb
isc_pair-route: $(PAIR_BUILD)/5_route.odb
isc_pair-final: $(PAIR_BUILD)/6_final.odb
isc_pair-gds: $(PAIR_BUILD)/6_final.gds

# Rewrite a stage's stamp only when the hash of its inputs changes, so new dates alone rebuild nothing
$(PAIR_BUILD)/%.stamp: pair-force
	@mkdir -p $(@D)
	@md5sum $(filter-out pair-force,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

pair-force:

# Run a stage with its log, and keep its exit status through tee
pair_run = mkdir -p $(PAIR_LOGS) && rm -f $@ && { $(2) 2>&1; echo $$? > $(PAIR_LOGS)/$(1).status; } | tee $(PAIR_LOGS)/$(1).log \
  && exit $$(cat $(PAIR_LOGS)/$(1).status)

# Stage inputs
$(PAIR_BUILD)/synth.stamp: $(sort $(wildcard rtl/*.sv)) flow/pair/synth.tcl flow/pair/settings.tcl
$(PAIR_BUILD)/floorplan.stamp: $(PAIR_BUILD)/1_synth.v flow/pair/floorplan.tcl $(PAIR_TCL) $(PAIR_UNIT_VIEWS)
$(PAIR_BUILD)/pins.stamp: $(PAIR_BUILD)/2_floorplan.odb flow/pair/pins.tcl $(PAIR_TCL)
$(PAIR_BUILD)/pdn.stamp: $(PAIR_BUILD)/3_pins.odb flow/pair/pdn.tcl $(PAIR_TCL)
$(PAIR_BUILD)/place.stamp: $(PAIR_BUILD)/4_pdn.odb flow/pair/place.tcl $(PAIR_TCL)
$(PAIR_BUILD)/cts.stamp: $(PAIR_BUILD)/5_place.odb flow/pair/cts.tcl $(PAIR_TCL)
$(PAIR_BUILD)/hold.stamp: $(PAIR_BUILD)/5_cts.odb flow/pair/hold.tcl $(PAIR_TCL)
$(PAIR_BUILD)/route.stamp: $(PAIR_BUILD)/5_hold.odb flow/pair/route.tcl $(PAIR_TCL)
$(PAIR_BUILD)/finish.stamp: $(PAIR_BUILD)/5_route.odb flow/pair/finish.tcl $(PAIR_TCL)

# Stages
$(PAIR_BUILD)/1_synth.v: $(PAIR_BUILD)/synth.stamp
	@$(call pair_run,1_synth,yosys -c flow/pair/synth.tcl)

$(PAIR_BUILD)/2_floorplan.odb: $(PAIR_BUILD)/floorplan.stamp
	@$(call pair_run,2_floorplan,$(PAIR_OPENROAD) flow/pair/floorplan.tcl)

$(PAIR_BUILD)/3_pins.odb: $(PAIR_BUILD)/pins.stamp
	@$(call pair_run,3_pins,$(PAIR_OPENROAD) flow/pair/pins.tcl)

$(PAIR_BUILD)/4_pdn.odb: $(PAIR_BUILD)/pdn.stamp
	@$(call pair_run,4_pdn,$(PAIR_OPENROAD) flow/pair/pdn.tcl)

$(PAIR_BUILD)/5_place.odb: $(PAIR_BUILD)/place.stamp
	@$(call pair_run,5_place,$(PAIR_OPENROAD) flow/pair/place.tcl)

$(PAIR_BUILD)/5_cts.odb: $(PAIR_BUILD)/cts.stamp
	@$(call pair_run,5_cts,$(PAIR_OPENROAD) flow/pair/cts.tcl)

$(PAIR_BUILD)/5_hold.odb: $(PAIR_BUILD)/hold.stamp
	@$(call pair_run,5_hold,$(PAIR_OPENROAD) flow/pair/hold.tcl)

$(PAIR_BUILD)/5_route.odb: $(PAIR_BUILD)/route.stamp
	@$(call pair_run,5_route,$(PAIR_OPENROAD) flow/pair/route.tcl)

# Fail when the feed points that sign-off reads differ from the bumps that the finish stage placed
$(PAIR_BUILD)/6_final.odb: $(PAIR_BUILD)/finish.stamp
	@$(call pair_run,6_finish,$(PAIR_OPENROAD) flow/pair/finish.tcl)
	@if diff <(grep '^sources\.' $(PAIR_BUILD)/power_sources.toml) <(grep '^sources\.' signoff/isc_pair.toml) > /dev/null; \
	then echo "CHECK feed points of signoff/isc_pair.toml match the finish stage's bumps"; \
	else echo "CHECK feed points of signoff/isc_pair.toml differ from $(PAIR_BUILD)/power_sources.toml"; rm -f $@; exit 1; fi

# Stream the GDS from the DEF with the kit's cells and the unit's layout
# The technology file is rewritten with absolute LEF paths, because KLayout reads them relative to the DEF.
$(PAIR_BUILD)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt $(UNIT_LEF)
	sed 's#<lef-files>.*</lef-files>#$(foreach lef,$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(abspath $(UNIT_LEF)),<lef-files>$(lef)</lef-files>)#' $< > $@

$(PAIR_BUILD)/6_final.gds: $(PAIR_BUILD)/6_final.odb $(PAIR_BUILD)/klayout.lyt $(UNIT_GDS)
	@$(call pair_run,6_gds,GDS_ALLOW_EMPTY='fakeram_256x128$(if $(UNIT_GDS),,|isc_unit)' klayout -zz -rd design_name=isc_pair \
	  -rd in_def=$(PAIR_BUILD)/6_final.def -rd tech_file=$(PAIR_BUILD)/klayout.lyt -rd layer_map= -rd seal_file= \
	  -rd in_files="$(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(UNIT_GDS)" \
	  -rd out_file=$@ -r $(FLOW_HOME)/util/def2stream.py)

# Report timing from the units' models, a session for each mode and corner
isc_pair-timing: $(PAIR_BUILD)/6_final.odb
	@for mode in func shift; do for corner in SS FF; do \
	  $(call pair_run,timing_$${mode}_$${corner},MODE=$$mode CORNER=$$corner $(PAIR_OPENROAD) flow/pair/timing.tcl) || exit 1; \
	done; done

# Time both units and the pair flat, against the models
isc_pair-flat: $(PAIR_BUILD)/6_final.odb
	@$(call pair_run,flat_timing,UNIT_NETLIST=$(UNIT_NETLIST) UNIT_SPEF=$(UNIT_SPEF) \
	  UNIT_LIB=$(UNIT_VIEWS)/isc_unit_CORNER.lib sta -no_init -no_splash -threads 4 -exit scripts/flat_timing.tcl)

# Judge the constraints on the synthesized netlist, as CI does
isc_pair-early: $(PAIR_BUILD)/1_synth.v
	signoff run signoff/isc_pair.toml --early $(PAIR_BUILD)/1_synth.v -j 4

isc_pair-signoff: $(PAIR_BUILD)/6_final.gds
	signoff run signoff/isc_pair.toml --out build/signoff/isc_pair.full -j 4

# Build stand-in views from the placed unit: a rough clock tree, an abstract and a model for each corner
isc_pair-standin: build/isc_unit/7_repair.odb flow/pair/standin.tcl
	mkdir -p $(PAIR_BUILD)/standin
	cp build/isc_unit/7_repair.odb $(PAIR_BUILD)/standin/isc_unit_7_repair.odb
	rm -f $(PAIR_BUILD)/standin/isc_unit_cts.odb
	@$(call pair_run,standin_SS,CORNER=SS $(PAIR_OPENROAD) flow/pair/standin.tcl)
	@$(call pair_run,standin_TT,CORNER=TT $(PAIR_OPENROAD) flow/pair/standin.tcl)
	@$(call pair_run,standin_FF,CORNER=FF $(PAIR_OPENROAD) flow/pair/standin.tcl)
