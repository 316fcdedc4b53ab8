# COLUMNAR-ISO build, test and sign-off targets

SHELL := /bin/bash
.DEFAULT_GOAL := ci
ROOT := $(abspath .)
SIGNOFF_CONFIG = signoff/columnar_iso.toml
PLACED = $(FLOW_RESULTS)/3_place.odb

include flow/flow.mk
include tests/checks.mk

.PHONY: ci function flow-ci early floorplan-check floorplan-check-bad cases signoff

# Test command of the project, run by continuous integration.
ci:
	@rm -f build/ci/results.txt
	@mkdir -p build/ci
	-@$(MAKE) --no-print-directory function && echo "pass function" >> build/ci/results.txt || echo "fail function" >> build/ci/results.txt
	-@$(MAKE) --no-print-directory flow-ci && echo "pass flow" >> build/ci/results.txt || echo "fail flow" >> build/ci/results.txt
	-@$(MAKE) --no-print-directory early && echo "pass early" >> build/ci/results.txt || echo "fail early" >> build/ci/results.txt
	-@$(MAKE) --no-print-directory floorplan-check && echo "pass floorplan" >> build/ci/results.txt || echo "fail floorplan" >> build/ci/results.txt
	-@$(MAKE) --no-print-directory floorplan-check-bad && echo "pass floorplan_bad_input" >> build/ci/results.txt || echo "fail floorplan_bad_input" >> build/ci/results.txt
	-@$(MAKE) --no-print-directory scan-sim && echo "pass scan_shift" >> build/ci/results.txt || echo "fail scan_shift" >> build/ci/results.txt
	-@$(MAKE) --no-print-directory scan-sim-bad && echo "pass scan_shift_bad_input" >> build/ci/results.txt || echo "fail scan_shift_bad_input" >> build/ci/results.txt
	-@$(MAKE) --no-print-directory four-state && echo "pass four_state" >> build/ci/results.txt || echo "fail four_state" >> build/ci/results.txt
	-@$(MAKE) --no-print-directory four-state-bad && echo "pass four_state_bad_input" >> build/ci/results.txt || echo "fail four_state_bad_input" >> build/ci/results.txt
	@cat build/ci/results.txt
	@echo "ci: $$(grep -c '^pass' build/ci/results.txt) passed, $$(grep -c '^fail' build/ci/results.txt) failed"
	@! grep -q '^fail' build/ci/results.txt

# Bench, coverage and mutants on the RTL.
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/ci/function -j 4

# The flow through global placement. It stops on an unconstrained endpoint, a constraint
# that matches nothing, an illegal macro or an unconnected supply.
flow-ci: place
	cd $(ROOT) && FLOW_RESULTS=$(FLOW_RESULTS) openroad -no_init -threads 4 -exit flow/check_placed.tcl

early: flow-ci
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED) --out build/ci/early -j 4

floorplan-check: flow-ci
	CHECK_ODB=$(PLACED) CHECK_CONFIG=flow/config.mk openroad -no_init -exit flow/check_floorplan.tcl

# The floorplan check must fail on a database broken on purpose.
floorplan-check-bad: flow-ci
	@mkdir -p build/check
	CHECK_ODB=$(PLACED) BAD_ODB=$(ROOT)/build/check/bad.odb openroad -no_init -exit flow/make_bad_floorplan.tcl
	CHECK_ODB=build/check/bad.odb CHECK_CONFIG=flow/config.mk openroad -no_init -exit flow/check_floorplan.tcl \
		> build/check/bad.log 2>&1; test $$? -eq 1
	grep -q '^FAIL  north_pins' build/check/bad.log
	grep -q '^FAIL  channels' build/check/bad.log

# Bench cases from the reference model.
cases:
	python3 model/generate_cases.py
