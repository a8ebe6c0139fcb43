# Hand-off views of isc_unit

HANDOFF_DIR := build/handoff
HANDOFF_RUN ?=
HANDOFF_COMMIT ?= HEAD

.PHONY: handoff

# Copy the built views as they are, with the run and commit in each, then hold the pin order to the abstract
# Nothing here rebuilds the flow, so a missing view fails the target instead of starting a layout run. A pin order
# that disagrees with the abstract removes the hand-off.
handoff:
	@test -n "$(HANDOFF_RUN)" || { echo "HANDOFF FAIL: name the run that built $(ISC_BUILD), as in make handoff HANDOFF_RUN=NAME"; exit 1; }
	$(PYTHON) flow/handoff.py --build $(ISC_BUILD) --out $(HANDOFF_DIR) --run "$(HANDOFF_RUN)" --commit $(HANDOFF_COMMIT)
	$(PYTHON) scripts/check_pin_order.py --lef $(HANDOFF_DIR)/isc_unit.lef --pins $(HANDOFF_DIR)/isc_unit.pins.csv \
	  || { rm -rf $(HANDOFF_DIR); exit 1; }
