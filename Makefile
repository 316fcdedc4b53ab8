# COLUMNAR-ISO build, test and sign-off targets

SHELL := /bin/bash
.DEFAULT_GOAL := ci
ROOT := $(abspath .)
SIGNOFF_CONFIG = signoff/columnar_iso.toml
PLACED = $(FLOW_RESULTS)/3_place.odb

include flow/flow.mk
include tests/checks.mk
include eco/neutral_thresholds/eco.mk
include flow/clock_tree/clock_tree.mk

.PHONY: views-sdc views-sdc-bad
.PHONY: ci function flow-ci early floorplan-check floorplan-check-bad cases signoff signoff-1-0 sram-view signoff-run figures figures-bad views views-write views-bad eco layout-image

# Test command of the project, run by continuous integration. Three groups run side by
# side, each with its own build folder: the 1.0 bench with coverage and mutants; the 1.1
# bench and the four-state runs; the flow through global placement at four threads, and
# then the five checks on its database side by side. Each check's log follows once all
# have ended, and its result line gives its wall time.
CI_GROUPS = ci-group-function ci-group-function-1-1 ci-group-layout
CI_CHECKS = function function_1_1 four_state four_state_bad_input flow early floorplan \
	floorplan_bad_input scan_shift scan_shift_bad_input
CI_AFTER_FLOW = early:early floorplan-check:floorplan floorplan-check-bad:floorplan_bad_input \
	scan-sim:scan_shift scan-sim-bad:scan_shift_bad_input
.PHONY: $(CI_GROUPS) ci-check

ci:
	@rm -rf build/ci/groups build/ci/results.txt
	@mkdir -p build/ci/groups
	@$(MAKE) --no-print-directory sram-view
	@pids=""; for group in $(CI_GROUPS); do \
		$(MAKE) --no-print-directory $$group > build/ci/groups/$$group.log 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || true; done
	@for check in $(CI_CHECKS); do echo "===== $$check"; cat build/ci/groups/$$check.log; done
	@for check in $(CI_CHECKS); do \
		if [ -f build/ci/groups/$$check.result ]; then cat build/ci/groups/$$check.result; \
		else echo "fail $$check (no result)"; fi; \
	done > build/ci/results.txt
	@cat build/ci/results.txt
	@echo "ci: $$(grep -c '^pass' build/ci/results.txt) passed, $$(grep -c '^fail' build/ci/results.txt) failed"
	@! grep -q '^fail' build/ci/results.txt

# One check: CI_TARGET's output goes to the log of CI_NAME, its result and seconds to
# the result file of CI_NAME. CI_SKIP names prerequisites that are already made.
ci-check:
	@start=$$(date +%s); \
	if $(MAKE) --no-print-directory $(CI_SKIP) $(CI_TARGET) > build/ci/groups/$(CI_NAME).log 2>&1; then result=pass; else result=fail; fi; \
	echo "$$result $(CI_NAME) $$(( $$(date +%s) - start )) s" > build/ci/groups/$(CI_NAME).result

CI_CHECK = $(MAKE) --no-print-directory ci-check

ci-group-function:
	$(CI_CHECK) CI_TARGET=function CI_NAME=function

ci-group-function-1-1:
	$(CI_CHECK) CI_TARGET=nt-function CI_NAME=function_1_1
	$(CI_CHECK) CI_TARGET=four-state CI_NAME=four_state
	$(CI_CHECK) CI_TARGET=four-state-bad CI_NAME=four_state_bad_input

ci-group-layout:
	$(CI_CHECK) CI_TARGET=flow-ci CI_NAME=flow
	@pids=""; for pair in $(CI_AFTER_FLOW); do \
		$(CI_CHECK) CI_TARGET=$${pair%%:*} CI_NAME=$${pair#*:} CI_SKIP="-o flow-ci -o place -o sram-view" & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || true; done

# Bench, coverage and mutants on the RTL.
function: sram-view
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/ci/function -j 4

# The flow through global placement. It stops on an unconstrained endpoint, a constraint
# that matches nothing, an illegal macro or an unconnected supply.
flow-ci: place
	cd $(ROOT) && FLOW_RESULTS=$(FLOW_RESULTS) openroad -no_init -threads 4 -exit flow/check_placed.tcl

early: flow-ci sram-view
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
	grep -q '^FAIL  frozen_outline' build/check/bad.log

# The SRAM view that sign-off reads, written from the kit's at each run. make signoff writes
# it once and sets SRAM_VIEW_WRITTEN for the release chains that run side by side, so that
# their own sign-off runs don't write it again while another reads it.
sram-view:
ifeq ($(SRAM_VIEW_WRITTEN),)
	@mkdir -p build/sram
	python3 flow/sram_power_view.py $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib build/sram/fakeregfile_64x64.lib.$$$$ \
		&& mv -f build/sram/fakeregfile_64x64.lib.$$$$ build/sram/fakeregfile_64x64.lib
endif

# Bench cases from the reference model.
cases:
	python3 model/generate_cases.py

# Hold ECO on the routed block, as its own flow variant: extraction, the repair at both
# corners, and each route attempt in a session of its own. It is redone when the routed
# block, the script or the constraints change. ECO_SOURCE and ECO_VARIANT name another
# routed block and the variant of its ECO.
ECO_SOURCE = $(FLOW_RESULTS)
ECO_VARIANT = eco
ECO_RESULTS = $(FLOW_WORK)/results/asap7/columnar_iso/$(ECO_VARIANT)
# ECO_CONSTRAINTS names the mode SDCs that the layout is built with (flow/config.mk).
ECO_CONSTRAINTS = constraints/release_1_0
ECO_INPUTS = $(ECO_SOURCE)/stamps/finish flow/eco_hold.tcl $(ECO_CONSTRAINTS)/func.sdc $(ECO_CONSTRAINTS)/bist.sdc \
	$(ECO_CONSTRAINTS)/scan_shift.sdc
# Hold margin in ps, for the wires of the changed nets, which are routed after the repair.
ECO_MARGIN = 8
ECO_THREADS = 8
ECO = FLOW_HOME=$(FLOW_HOME) ECO_MARGIN=$(ECO_MARGIN) ECO_THREADS=$(ECO_THREADS) ECO_CONSTRAINTS=$(ROOT)/$(ECO_CONSTRAINTS) \
	ECO_IN=$(ECO_SOURCE)/6_final.odb ECO_OUT=$(ECO_RESULTS)/6_1_fill.odb \
	openroad -no_init -threads $(ECO_THREADS) -exit flow/eco_hold.tcl

eco: finish
	@mkdir -p $(ECO_RESULTS) $(FLOW_WORK)/logs/asap7/columnar_iso/$(ECO_VARIANT) $(FLOW_WORK)/reports/asap7/columnar_iso/$(ECO_VARIANT)
	@stamp=$$(echo $(ECO_MARGIN) | cat - $(ECO_INPUTS) | sha256sum | cut -d' ' -f1); \
	if [ -f $(ECO_RESULTS)/6_final.gds ] && [ "$$(cat $(ECO_RESULTS)/stamp 2>/dev/null)" = "$$stamp" ]; then \
		echo "eco: up to date"; exit 0; \
	fi; \
	rm -f $(ECO_RESULTS)/*; \
	cp $(ECO_SOURCE)/5_route.sdc $(ECO_SOURCE)/6_1_fill.sdc $(ECO_SOURCE)/scan_chains.txt $(ECO_RESULTS)/ && \
	ECO_STEP=extract $(ECO) > $(FLOW_WORK)/logs/asap7/columnar_iso/$(ECO_VARIANT)/eco_extract.log 2>&1 && \
	ECO_STEP=repair $(ECO) > $(FLOW_WORK)/logs/asap7/columnar_iso/$(ECO_VARIANT)/eco_repair.log 2>&1 && \
	for attempt in 1 2 3 4 5 6; do \
		ECO_STEP=route $(ECO) > $(FLOW_WORK)/logs/asap7/columnar_iso/$(ECO_VARIANT)/eco_route_$$attempt.log 2>&1; \
		code=$$?; \
		if [ $$code -eq 0 ]; then break; fi; \
		if [ $$code -ne 3 ] || [ $$attempt -eq 6 ]; then echo "eco: route failed, see eco_route_$$attempt.log"; exit 1; fi; \
	done && \
	$(MAKE) --no-print-directory flow-do-6_final.sdc flow-do-6_report flow-do-gds FLOW_VARIANT=$(ECO_VARIANT) && \
	echo $$stamp > $(ECO_RESULTS)/stamp

# Sign-off of release 1.0 alone, outside CI: the flow from a clean checkout to GDS, the
# sign-off command and the project's own checks on the final database. signoff/pending
# lists what is open.
FINAL = $(ECO_RESULTS)/6_final.odb
SIGNOFF_CHECKS = signoff-run scan-sim scan-sim-bad bist-sim bist-sim-bad four-state four-state-bad figures figures-bad \
	sram-checks sram-checks-bad

signoff-1-0: eco
	@rm -f build/signoff/results.txt
	@mkdir -p build/signoff
	@for check in $(SIGNOFF_CHECKS); do \
		if $(MAKE) --no-print-directory $$check SCAN_ODB=$(FINAL); then \
			echo "pass $$check" >> build/signoff/results.txt; \
		else \
			echo "fail $$check" >> build/signoff/results.txt; \
		fi; \
	done
	@cat build/signoff/results.txt
	@echo "signoff: $$(grep -c '^pass' build/signoff/results.txt) passed, $$(grep -c '^fail' build/signoff/results.txt) failed"
	@! grep -q '^fail' build/signoff/results.txt

# Every release from a clean checkout, outside CI: release 1.0 and then release 1.1's ECO on
# its layout, and beside them release 1.2, which needs only release 1.1's synthesis. Release
# 1.1 is not tried without the layout of release 1.0. Each release keeps its own result
# lines, and the summary follows once both chains have ended.
RELEASES = build/releases
RELEASE_RESULTS = 1.0:build/signoff/results.txt 1.1:$(NT_WORK)/signoff/results.txt \
	1.2:$(CT_WORK)/signoff/results.txt

# The SRAM view and release 1.1's copies are shared, so they are made before the chains start
# and not again in them. -o holds only at a chain's top level, and the sign-off runs' own
# make calls want the SRAM view again, so SRAM_VIEW_WRITTEN holds that one.
RELEASE_MAKE = $(MAKE) --no-print-directory -o nt-source -o nt-synth SRAM_VIEW_WRITTEN=1

# $(call release,NAME,TARGET): TARGET into the log of release NAME, and its result line
release = if $(RELEASE_MAKE) $(2) >> $(RELEASES)/$(1).log 2>&1; \
	then echo "pass release $(1)"; else echo "fail release $(1)"; fi > $(RELEASES)/$(1).result

signoff: sram-view nt-source nt-synth
	@rm -rf $(RELEASES)
	@for pair in $(RELEASE_RESULTS); do rm -f $${pair#*:}; done
	@mkdir -p $(RELEASES)
	@echo "signoff: release 1.0 then 1.1, and release 1.2 beside them; logs in $(RELEASES)"
	@( if $(RELEASE_MAKE) eco > $(RELEASES)/1.0.log 2>&1; then \
		$(call release,1.0,signoff-1-0); \
		$(call release,1.1,nt-signoff); \
	else \
		echo "fail release 1.0 (no layout)" > $(RELEASES)/1.0.result; \
		echo "fail release 1.1 (no layout of release 1.0)" > $(RELEASES)/1.1.result; \
	fi ) & first=$$!; \
	( $(call release,1.2,ct-signoff) ) & second=$$!; \
	wait $$first; wait $$second
	@for pair in $(RELEASE_RESULTS); do \
		echo "===== release $${pair%%:*}"; \
		cat $${pair#*:} 2>/dev/null || echo "no result lines"; \
	done
	@for name in 1.0 1.1 1.2; do \
		cat $(RELEASES)/$$name.result 2>/dev/null || echo "fail release $$name (no result)"; \
	done > $(RELEASES)/results.txt
	@cat $(RELEASES)/results.txt
	@echo "signoff: $$(grep -c '^pass' $(RELEASES)/results.txt) of 3 releases passed"
	@! grep -q '^fail' $(RELEASES)/results.txt

# SIGNOFF OPEN, with every miss listed in signoff/pending, exits 0. SIGNOFF_ARGS=--record
# renews runs/signoff.csv.
signoff-run: sram-view
	set -o pipefail; signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) --out build/signoff/full -j 8 | tee build/signoff/run.log

# SLVT share, utilization, clock insertion and skew, one corner per session.
FIGURES = FLOW_HOME=$(FLOW_HOME) FIGURES_ODB=$(FINAL) FIGURES_SPEF=$(ECO_RESULTS)/6_final.spef \
	FIGURES_SDC=$(ROOT)/constraints/func.sdc

figures:
	@mkdir -p build/figures
	$(FIGURES) FIGURES_CORNER=slow FIGURES_OUT=build/figures/slow.txt openroad -no_init -exit flow/figures.tcl
	$(FIGURES) FIGURES_CORNER=fast FIGURES_OUT=build/figures/fast.txt openroad -no_init -exit flow/figures.tcl

# The same script must fail on the final database with every cell swapped to SLVT and
# a delay chain at the axi_clk root.
figures-bad:
	@mkdir -p build/figures
	$(FIGURES) FIGURES_BAD=1 FIGURES_CORNER=slow FIGURES_OUT=build/figures/bad.txt \
		openroad -no_init -exit flow/figures.tcl > build/figures/bad.log 2>&1; test $$? -eq 1
	grep -q '^FAIL	slvt_share' build/figures/bad.txt
	grep -q '^FAIL	clock_match' build/figures/bad.txt

# The SRAM's setup and hold checks in every mode at SS and FF must read the derated 55 ps
# (flow/sram_checks.tcl). CHECKS_ODB, CHECKS_SPEF and SRAM_CHECKS_OUT name the layout.
CHECKS_ODB = $(FINAL)
CHECKS_SPEF = $(ECO_RESULTS)/6_final.spef
SRAM_CHECKS_OUT = build/sram_checks
SRAM_CHECKS = FLOW_HOME=$(FLOW_HOME) CHECKS_ODB=$(CHECKS_ODB) CHECKS_SPEF=$(CHECKS_SPEF)

.PHONY: sram-checks sram-checks-bad
sram-checks:
	@mkdir -p $(SRAM_CHECKS_OUT)
	@failed=0; for mode in func scan_shift bist; do for corner in slow fast; do \
		$(SRAM_CHECKS) CHECKS_SDC=$(ROOT)/constraints/$$mode.sdc CHECKS_CORNER=$$corner \
			CHECKS_OUT=$(SRAM_CHECKS_OUT)/$${mode}_$$corner.rpt \
			openroad -no_init -exit flow/sram_checks.tcl > $(SRAM_CHECKS_OUT)/$${mode}_$$corner.log 2>&1 || failed=1; \
		grep -h '^PASS\|^FAIL' $(SRAM_CHECKS_OUT)/$${mode}_$$corner.rpt 2>/dev/null | sed "s/^/$$mode $$corner: /" \
			|| { echo "$$mode $$corner: no report"; failed=1; }; \
	done; done; test $$failed -eq 0

# The same check must fail when the SDC lacks its check derate.
sram-checks-bad:
	@mkdir -p $(SRAM_CHECKS_OUT)/bad
	$(SRAM_CHECKS) CHECKS_BAD=1 CHECKS_SDC=$(ROOT)/constraints/func.sdc CHECKS_CORNER=fast \
		CHECKS_OUT=$(SRAM_CHECKS_OUT)/bad/func_fast.rpt \
		openroad -no_init -exit flow/sram_checks.tcl > $(SRAM_CHECKS_OUT)/bad/func_fast.log 2>&1; test $$? -eq 1
	grep -q '^FAIL  hold  library hold time 50.00 ps at FF' $(SRAM_CHECKS_OUT)/bad/func_fast.rpt
	grep -q '^FAIL  setup  library setup time 50.00 ps at FF' $(SRAM_CHECKS_OUT)/bad/func_fast.rpt

# Hand-off views: GDS, abstract LEF, Liberty at each corner, netlist, SPEF, and an SDC of
# each mode at each corner that reads without the sign-off installation's script. The
# timing models are written from the functional SDC without its driving cell, which
# would otherwise be counted into every arc. A session log with any warning beyond the kit's Liberty notes
# (STA-1212) stops the target, since a constraint that matches nothing is only a warning.
VIEWS = build/views
VIEWS_WORK = build/views_work
VIEWS_MODES = func scan_shift bist
VIEWS_SESSION = FLOW_HOME=$(FLOW_HOME) VIEWS_ODB=$(FINAL) VIEWS_SPEF=$(VIEWS_RESULTS)/6_final.spef VIEWS_DIR=$(VIEWS)

views: eco
	@$(MAKE) --no-print-directory views-write

# The views of any final layout: VIEWS_RESULTS holds its GDS and SPEF.
VIEWS_RESULTS = $(ECO_RESULTS)
views-write:
	@rm -rf $(VIEWS) $(VIEWS_WORK)
	@mkdir -p $(VIEWS)/constraints $(VIEWS_WORK)
	cp $(VIEWS_RESULTS)/6_final.gds $(VIEWS)/columnar_iso.gds
	cp $(VIEWS_RESULTS)/6_final.spef $(VIEWS)/columnar_iso.spef
	grep -v '^set_driving_cell' constraints/func.sdc > $(VIEWS_WORK)/model.sdc
	for corner in lef slow fast; do \
		$(VIEWS_SESSION) VIEWS_SDC=$(VIEWS_WORK)/model.sdc VIEWS_CORNER=$$corner \
		openroad -no_init -exit flow/write_views.tcl > $(VIEWS_WORK)/$$corner.log 2>&1 || exit 1; \
	done
	for mode in $(VIEWS_MODES); do \
		for corner in slow fast; do \
			$(VIEWS_SESSION) VIEWS_SDC=constraints/$$mode.sdc VIEWS_MODE=$$mode VIEWS_CORNER=$$corner \
			openroad -no_init -exit flow/write_sdc.tcl > $(VIEWS_WORK)/sdc_$${mode}_$$corner.log 2>&1 || exit 1; \
		done; \
	done
	@if grep -v 'STA-1212' $(VIEWS_WORK)/*.log | grep -E 'WARNING|ERROR|Error'; then exit 1; fi
	tclsh flow/check_lef.tcl $(VIEWS)/columnar_iso.lef
	ls -l $(VIEWS) $(VIEWS)/constraints

# The LEF check must fail on a copy of the abstract with vtx_data[0] and vtx_data[1]
# swapped.
VIEWS_CHECK = build/check
views-bad:
	@mkdir -p $(VIEWS_CHECK)
	sed -e 's/^\(  PIN\|  END\) vtx_data\[0\]$$/\1 swapped/' \
		-e 's/^\(  PIN\|  END\) vtx_data\[1\]$$/\1 vtx_data[0]/' \
		-e 's/^\(  PIN\|  END\) swapped$$/\1 vtx_data[1]/' \
		$(VIEWS)/columnar_iso.lef > $(VIEWS_CHECK)/bad.lef
	tclsh flow/check_lef.tcl $(VIEWS_CHECK)/bad.lef > $(VIEWS_CHECK)/bad_lef.log; test $$? -eq 1
	grep -q "^FAIL  north_order: position 66 from the west holds 'vtx_data\[1\]'" $(VIEWS_CHECK)/bad_lef.log

# The stand-alone SDCs in a plain OpenSTA session: each must read without a warning and,
# with the netlist view and SPEF, give the worst slacks, overall and at the ports, that
# the committed SDC gives on the final database, to within 0.01 ps. Run after make views.
VIEWS_SDC_OUT = build/views_sdc
VIEWS_TIMING = FLOW_HOME=$(FLOW_HOME) VIEWS_DIR=$(ROOT)/$(VIEWS) VIEWS_ODB=$(FINAL)

views-sdc:
	@rm -rf $(VIEWS_SDC_OUT)
	@mkdir -p $(VIEWS_SDC_OUT)
	@for mode in $(VIEWS_MODES); do \
		for corner in slow fast; do \
			$(VIEWS_TIMING) VIEWS_MODE=$$mode VIEWS_CORNER=$$corner VIEWS_SDC=constraints/$$mode.sdc \
				VIEWS_RESULT=$(VIEWS_SDC_OUT)/committed_$${mode}_$$corner.txt \
				openroad -no_init -threads 1 -exit flow/views_timing.tcl \
				> $(VIEWS_SDC_OUT)/committed_$${mode}_$$corner.log 2>&1 & \
			$(VIEWS_TIMING) VIEWS_MODE=$$mode VIEWS_CORNER=$$corner \
				VIEWS_RESULT=$(VIEWS_SDC_OUT)/standalone_$${mode}_$$corner.txt \
				sta -no_splash -exit flow/views_timing.tcl \
				> $(VIEWS_SDC_OUT)/standalone_$${mode}_$$corner.log 2>&1 & \
		done; \
		wait; \
	done
	tclsh flow/compare_views_timing.tcl $(VIEWS_SDC_OUT) $(VIEWS_MODES) | tee $(VIEWS_SDC_OUT)/compare.txt; \
		test $${PIPESTATUS[0]} -eq 0

# The same comparison must fail when the stand-alone SDC of func at SS has every input
# delay -max taken down by 20 ps. Run after make views-sdc.
VIEWS_BAD = build/check/views_bad
views-sdc-bad:
	@rm -rf $(VIEWS_BAD)
	@mkdir -p $(VIEWS_BAD)/views/constraints $(VIEWS_BAD)/result
	ln -s $(ROOT)/$(VIEWS)/columnar_iso.v $(ROOT)/$(VIEWS)/columnar_iso.spef $(VIEWS_BAD)/views/
	awk '/^set_input_delay / && / -max / {$$2 = sprintf("%.4f", $$2 - 20)} {print}' \
		$(VIEWS)/constraints/func_slow.sdc > $(VIEWS_BAD)/views/constraints/func_slow.sdc
	! cmp -s $(VIEWS)/constraints/func_slow.sdc $(VIEWS_BAD)/views/constraints/func_slow.sdc
	cp $(VIEWS_SDC_OUT)/committed_func_*.txt $(VIEWS_SDC_OUT)/standalone_func_fast.* $(VIEWS_BAD)/result/
	FLOW_HOME=$(FLOW_HOME) VIEWS_DIR=$(ROOT)/$(VIEWS_BAD)/views VIEWS_MODE=func VIEWS_CORNER=slow \
		VIEWS_RESULT=$(VIEWS_BAD)/result/standalone_func_slow.txt \
		sta -no_splash -exit flow/views_timing.tcl > $(VIEWS_BAD)/result/standalone_func_slow.log 2>&1
	tclsh flow/compare_views_timing.tcl $(VIEWS_BAD)/result func > $(VIEWS_BAD)/compare.txt; test $$? -eq 1
	grep -q '^FAIL  func_slow in_setup: ' $(VIEWS_BAD)/compare.txt

# Picture of the signed-off layout, committed as runs/layout.png
layout-image: eco
	@mkdir -p build/image
	for view in routed placement; do \
		QT_QPA_PLATFORM=offscreen IMAGE_ODB=$(FINAL) IMAGE_PNG=$(ROOT)/build/image/$$view.png IMAGE_VIEW=$$view \
			openroad -no_init -exit flow/layout_image.tcl || exit 1; \
	done
