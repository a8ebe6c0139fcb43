# Back end of isc_unit, from the clock tree to the hand-off views

ISC_VIEWS := $(ISC_BUILD)/views
ISC_PLATFORM := $(FLOW_HOME)/platforms/asap7
ISC_KLAYOUT_PYTHON ?= $(PYTHON_EXE)
ISC_LEFS := $(ISC_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(ISC_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(ISC_PLATFORM)/lef/fakeram_256x128.lef
ISC_CELL_GDS := $(foreach vt,L R SL,$(ISC_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
ISC_CORNERS := SS TT FF
ISC_MODES := func shift
ISC_HANDOFF := $(foreach corner,$(ISC_CORNERS),$(ISC_VIEWS)/isc_unit_$(corner).lib) \
  $(foreach mode,$(ISC_MODES),$(ISC_VIEWS)/isc_unit.$(mode).sdc) \
  $(ISC_VIEWS)/isc_unit.gds

.PHONY: isc_unit-cts isc_unit-groute isc_unit-route isc_unit-eco isc_unit-final isc_unit-gds isc_unit-image-routed isc_unit-views
.PHONY: isc_unit-image-tree

isc_unit-cts: $(ISC_BUILD)/9_cts_repair.odb
isc_unit-groute: $(ISC_BUILD)/10_groute.odb
isc_unit-route: $(ISC_BUILD)/11_route.odb
isc_unit-eco: $(ISC_BUILD)/12_eco_hold.rpt
isc_unit-final: $(ISC_BUILD)/6_final.odb
isc_unit-gds: $(ISC_BUILD)/6_final.gds
isc_unit-image-routed: $(ISC_BUILD)/routed.png
isc_unit-image-tree: $(ISC_BUILD)/tree.png
isc_unit-views: $(ISC_HANDOFF)

# Stage inputs
$(ISC_BUILD)/cts.stamp: $(ISC_BUILD)/7_repair.odb flow/cts.tcl flow/buffer_loops.tcl $(ISC_TCL)
$(ISC_BUILD)/cts_repair.stamp: $(ISC_BUILD)/8_cts.odb flow/cts_repair.tcl $(ISC_TCL) constraints/isc_unit.shift.sdc
$(ISC_BUILD)/groute.stamp: $(ISC_BUILD)/9_cts_repair.odb flow/global_route.tcl $(ISC_TCL)
$(ISC_BUILD)/route.stamp: $(ISC_BUILD)/10_groute.odb flow/route.tcl $(ISC_TCL)
$(ISC_BUILD)/eco.stamp: $(ISC_BUILD)/11_route.odb $(ISC_BUILD)/11_route.spef flow/eco.tcl $(ISC_TCL) \
  constraints/isc_unit.shift.sdc
$(ISC_BUILD)/final.stamp: $(ISC_BUILD)/12_eco.odb flow/finish.tcl $(ISC_TCL)
$(ISC_BUILD)/gds.stamp: $(ISC_BUILD)/6_final.def flow/gds.py
$(ISC_BUILD)/views.stamp: $(ISC_BUILD)/6_final.odb flow/views.tcl $(ISC_TCL) constraints/isc_unit.shift.sdc

# Stages
$(ISC_BUILD)/8_cts.odb: $(ISC_BUILD)/cts.stamp
	@$(call isc_run,8_cts,$(ISC_OPENROAD) flow/cts.tcl)

$(ISC_BUILD)/9_cts_repair.odb: $(ISC_BUILD)/cts_repair.stamp
	@$(call isc_run,9_cts_setup,REPAIR=setup $(ISC_OPENROAD) flow/cts_repair.tcl)
	@$(call isc_run,9_cts_hold,REPAIR=hold $(ISC_OPENROAD) flow/cts_repair.tcl)
	@$(call isc_run,9_cts_repair,REPAIR=shift $(ISC_OPENROAD) flow/cts_repair.tcl)

$(ISC_BUILD)/10_groute.odb: $(ISC_BUILD)/groute.stamp
	@$(call isc_run,10_groute,$(ISC_OPENROAD) flow/global_route.tcl)

$(ISC_BUILD)/11_route.odb: $(ISC_BUILD)/route.stamp
	@$(call isc_run,11_route,$(ISC_OPENROAD) flow/route.tcl)

$(ISC_BUILD)/11_route.spef: $(ISC_BUILD)/11_route.odb

# Take the surplus hold buffers off the paths that miss setup, clock late the registers that capture
# them where hold allows, mend hold and setup, and route again
# Each session times one corner: the slow one to find, apply and route, the fast one to read hold
# (in each mode), choose and check. A route that leaves markers moves the cells at them and exits with
# status 3, and up to two more rounds route again.
isc_round = { $(2) 2>&1; echo $$? > $(ISC_LOGS)/$(1).status; } | tee $(ISC_LOGS)/$(1).log; exit_status=$$(cat $(ISC_LOGS)/$(1).status); (exit $$exit_status)
$(ISC_BUILD)/12_eco.odb: $(ISC_BUILD)/eco.stamp
	@$(call isc_run,12_eco_find,ECO=find $(ISC_OPENROAD) flow/eco.tcl)
	@$(call isc_run,12_eco_skew_func,ECO=skew_func $(ISC_OPENROAD) flow/eco.tcl)
	@$(call isc_run,12_eco_skew_shift,ECO=skew_shift $(ISC_OPENROAD) flow/eco.tcl)
	@$(call isc_run,12_eco_choose,ECO=choose $(ISC_OPENROAD) flow/eco.tcl)
	@$(call isc_run,12_eco_apply,ECO=apply $(ISC_OPENROAD) flow/eco.tcl)
	@for round in 0 1 2; do \
	  $(call isc_round,12_eco_groute_$$round,ECO=groute ECO_ROUND=$$round $(ISC_OPENROAD) flow/eco.tcl) || exit 1; \
	  $(call isc_round,12_eco_route_$$round,ECO=route ECO_ROUND=$$round $(ISC_OPENROAD) flow/eco.tcl); \
	  status=$$?; [ $$status = 0 ] && break; [ $$status = 3 ] && [ $$round != 2 ] || exit 1; \
	done
	@$(call isc_run,12_eco_vt,ECO=vt $(ISC_OPENROAD) flow/eco.tcl)
	@$(call isc_run,12_eco_hold_func,ECO=hold_vt ECO_MODE=func $(ISC_OPENROAD) flow/eco.tcl)
	@$(call isc_run,12_eco_hold_shift,ECO=hold_vt ECO_MODE=shift $(ISC_OPENROAD) flow/eco.tcl)
	@$(call isc_run,12_eco_hold_setup,ECO=hold_setup $(ISC_OPENROAD) flow/eco.tcl)

$(ISC_BUILD)/12_eco.spef: $(ISC_BUILD)/12_eco.odb

$(ISC_BUILD)/12_eco_hold.rpt: $(ISC_BUILD)/12_eco.odb
	@$(call isc_run,12_eco_check,ECO=check $(ISC_OPENROAD) flow/eco.tcl)

$(ISC_BUILD)/6_final.odb: $(ISC_BUILD)/final.stamp | $(ISC_BUILD)/12_eco_hold.rpt
	@$(call isc_run,6_final,$(ISC_OPENROAD) flow/finish.tcl)

$(ISC_BUILD)/6_final.def $(ISC_BUILD)/6_final.v: $(ISC_BUILD)/6_final.odb

# Stream the layout with the kit's cells as instances, and draw it
$(ISC_BUILD)/6_final.gds: $(ISC_BUILD)/gds.stamp
	@$(call isc_run,6_gds,$(ISC_KLAYOUT_PYTHON) flow/gds.py --design isc_unit --def $(ISC_BUILD)/6_final.def \
	  --tech $(ISC_PLATFORM)/KLayout/asap7.lyt --lef $(ISC_LEFS) --gds $(ISC_CELL_GDS) \
	  --black-box fakeram_256x128 --out $@)

$(ISC_BUILD)/routed.png: $(ISC_BUILD)/6_final.gds flow/routed_image.py
	$(ISC_KLAYOUT_PYTHON) flow/routed_image.py $< $@

# Draw the clock tree over the floorplan: spine, taps, gates, delay and leaf buffers
$(ISC_BUILD)/tree.png: $(ISC_BUILD)/8_cts.odb flow/tree_image.py
	openroad -python -no_splash -exit flow/tree_image.py dump $< $(ISC_BUILD)/tree.json
	$(ISC_KLAYOUT_PYTHON) flow/tree_image.py draw $(ISC_BUILD)/tree.json $@

# Views, one session each
$(ISC_VIEWS)/isc_unit_%.lib: $(ISC_BUILD)/views.stamp
	@$(call isc_run,views_$*,VIEW=$* $(ISC_OPENROAD) flow/views.tcl)

$(ISC_VIEWS)/isc_unit.%.sdc: $(ISC_BUILD)/views.stamp
	@$(call isc_run,views_$*,VIEW=$* $(ISC_OPENROAD) flow/views.tcl)

$(ISC_VIEWS)/isc_unit_%.spef: $(ISC_VIEWS)/isc_unit_%.lib
$(ISC_VIEWS)/isc_unit_%.clock: $(ISC_VIEWS)/isc_unit_%.lib
$(ISC_VIEWS)/isc_unit.lef $(ISC_VIEWS)/isc_unit.v: $(ISC_VIEWS)/isc_unit.func.sdc

$(ISC_VIEWS)/isc_unit.gds: $(ISC_BUILD)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@
