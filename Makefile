# Clementine-ISC build

SHELL := /bin/bash
PYTHON ?= python3
JOBS ?= 8

include flow/flow.mk
include flow/checks.mk
include flow/pair.mk
include flow/backend.mk
include flow/signoff.mk
include flow/handoff.mk

.PHONY: ci model cases bench bench-pair mutants proofs coverage early early-pair

# Check the reference model
model:
	$(PYTHON) model/check_model.py

# Regenerate the cases and compare them with the committed ones
cases:
	rm -rf build/cases
	$(PYTHON) model/gen_cases.py --out build/cases
	diff -r build/cases tests/cases

# Run the benches on the RTL under sign-off
bench:
	signoff run signoff/isc_unit.toml --only lock,design,bench -j $(JOBS) --out build/signoff/isc_unit.bench

bench-pair:
	signoff run signoff/isc_pair.toml --only lock,design,bench -j $(JOBS) --out build/signoff/isc_pair.bench

# Run the benches on the four-lane build
.PHONY: bench-lanes4 bench-pair-lanes4

bench-lanes4:
	signoff run signoff/isc_unit.toml -D variant=-lanes4 --only lock,design,bench -j $(JOBS) --out build/signoff/isc_unit-lanes4.bench

bench-pair-lanes4:
	signoff run signoff/isc_pair.toml -D variant=-lanes4 --only lock,design,bench -j $(JOBS) --out build/signoff/isc_pair-lanes4.bench

mutants:
	signoff run signoff/isc_unit.toml --only mutants -j $(JOBS) --out build/signoff/isc_unit.mutants

# Prove that the pair's two surviving mutants change no output
proofs:
	bash tests/formal/run.sh

coverage:
	signoff run signoff/isc_unit.toml --only coverage -j $(JOBS) --out build/signoff/isc_unit.coverage

# Judge constraints and taps before routing
early: $(ISC_BUILD)/5_place.odb
	signoff run signoff/isc_unit.toml --early $(ISC_BUILD)/5_place.odb -j $(JOBS) --out build/signoff/isc_unit.early

early-pair: build/isc_pair/1_synth.v
	signoff run signoff/isc_pair.toml --early build/isc_pair/1_synth.v -j $(JOBS) --out build/signoff/isc_pair.early

# Continuous integration
ci: model cases check-reset-x bench bench-pair bench-lanes4 bench-pair-lanes4 mutants proofs coverage isc_unit-place early early-pair isc_unit-check-place
