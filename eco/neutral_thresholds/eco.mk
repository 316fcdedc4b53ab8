# Release 1.1: separate thresholds for neutral candidates, as a functional ECO on the 1.0 layout

NT_DIR = eco/neutral_thresholds
NT_WORK = build/eco/neutral_thresholds
NT_SOURCE = $(NT_WORK)/src
NT_CONFIG = signoff/columnar_iso_neutral_thresholds.toml

.PHONY: nt-source nt-function

# The patched copy of rtl/, tb/, model/, tests/ and the design file, made anew each time.
nt-source:
	$(NT_DIR)/make_source.sh $(ROOT)/$(NT_SOURCE)

nt-function: nt-source sram-view
	signoff run $(NT_CONFIG) --only lock,design,bench --out $(NT_WORK)/function -j 4

# The patched RTL through the release's own synthesis, as the flow variant
# neutral_thresholds. Its netlist is the ECO's reference and files.synth of its sign-off.
NT_SYNTH = $(FLOW_WORK)/results/asap7/columnar_iso/neutral_thresholds
NT_SYNTH_INPUTS = flow/config.mk flow/flow.mk constraints/release_1_0/func.sdc

NT_RTL = $(NT_WORK)/synth_source

.PHONY: nt-synth
nt-synth:
	$(NT_DIR)/make_source.sh $(ROOT)/$(NT_RTL) rtl
	@rtl=$$(ls $(ROOT)/$(NT_RTL)/rtl/*.sv | LC_ALL=C sort); \
	stamp=$$(cat $$rtl $(NT_SYNTH_INPUTS) | sha256sum | cut -d' ' -f1); \
	if [ -f $(NT_SYNTH)/1_2_yosys.v ] && [ "$$(cat $(NT_SYNTH)/stamp 2>/dev/null)" = "$$stamp" ]; then \
		echo "nt-synth: up to date"; exit 0; \
	fi; \
	rm -rf $(NT_SYNTH) && \
	$(MAKE) --no-print-directory flow-synth FLOW_VARIANT=neutral_thresholds \
		RTL_FILES="$$(echo $$rtl)" && \
	echo $$stamp > $(NT_SYNTH)/stamp

# The functional patch between the two synthesis netlists
NT_RESULTS = $(FLOW_WORK)/results/asap7/columnar_iso/neutral_thresholds_eco
NT_LOGS = $(FLOW_WORK)/logs/asap7/columnar_iso/neutral_thresholds_eco
NT_PATCH = $(NT_RESULTS)/patch.tcl

.PHONY: nt-patch nt-eco
nt-patch: nt-synth synth
	@mkdir -p $(NT_RESULTS)
	python3 $(NT_DIR)/patch_netlist.py $(FLOW_RESULTS)/1_2_yosys.v $(NT_SYNTH)/1_2_yosys.v \
		$(NT_DIR)/rewired.txt $(NT_PATCH).new --liberty $(FLOW_HOME)/platforms/asap7/lib/NLDM
	@if cmp -s $(NT_PATCH).new $(NT_PATCH); then rm $(NT_PATCH).new; else mv $(NT_PATCH).new $(NT_PATCH); fi

# The ECO on the signed-off 1.0 layout, in two stages, each redone when the content of
# its inputs changes. The patch stage (eco.tcl, then flow/eco_hold.tcl's route step)
# works in NT_PATCHED. The hold stage then runs the hold ECO of release 1.0
# (flow/eco_hold.tcl: extraction, hold and slew repair at SS and FF on the routed
# parasitics, route) on its result, and the flow variant neutral_thresholds_eco takes
# that to the final report and GDS.
NT_PATCHED = $(NT_RESULTS)/patch
NT_HOLD = $(NT_RESULTS)/hold
NT_ECO_INPUTS = $(ECO_RESULTS)/stamp $(NT_PATCH) $(NT_DIR)/eco.tcl $(NT_DIR)/spef_without.py \
	flow/eco_hold.tcl constraints/release_1_0/func.sdc constraints/release_1_0/bist.sdc \
	constraints/release_1_0/scan_shift.sdc
NT_ECO = FLOW_HOME=$(FLOW_HOME) ECO_MARGIN=$(ECO_MARGIN) ECO_THREADS=$(ECO_THREADS) \
	ECO_CONSTRAINTS=$(ROOT)/constraints/release_1_0 \
	ECO_IN=$(ECO_RESULTS)/6_final.odb ECO_SPEF=$(ECO_RESULTS)/6_final.spef \
	ECO_PATCH=$(NT_PATCH) ECO_CHAINS=$(ECO_RESULTS)/scan_chains.txt ECO_OUT=$(NT_PATCHED)/6_1_fill.odb
NT_ECO_HOLD = FLOW_HOME=$(FLOW_HOME) ECO_MARGIN=$(ECO_MARGIN) ECO_THREADS=$(ECO_THREADS) \
	ECO_CONSTRAINTS=$(ROOT)/constraints/release_1_0 \
	ECO_IN=$(NT_PATCHED)/6_1_fill.odb ECO_OUT=$(NT_HOLD)/6_1_fill.odb

# $(call nt_route,LOGS,ENV): flow/eco_hold.tcl's route step, run again after DRT-1231
define nt_route
	for attempt in 1 2 3 4 5 6; do \
		ECO_STEP=route $(2) openroad -no_init -threads $(ECO_THREADS) -exit flow/eco_hold.tcl \
			> $(1)_$$attempt.log 2>&1; \
		code=$$?; \
		if [ $$code -eq 0 ]; then break; fi; \
		if [ $$code -ne 3 ] || [ $$attempt -eq 6 ]; then echo "nt-eco: route failed, see $(1)_$$attempt.log"; exit 1; fi; \
	done
endef

.PHONY: nt-eco-patch
nt-eco-patch: eco nt-patch
	@mkdir -p $(NT_LOGS) $(NT_PATCHED)
	@stamp=$$(echo $(ECO_MARGIN) | cat - $(NT_ECO_INPUTS) | sha256sum | cut -d' ' -f1); \
	if [ -f $(NT_PATCHED)/6_1_fill.odb ] && [ "$$(cat $(NT_PATCHED)/stamp 2>/dev/null)" = "$$stamp" ]; then \
		echo "nt-eco-patch: up to date"; exit 0; \
	fi; \
	rm -rf $(NT_PATCHED) $(NT_LOGS)/eco_*.log && mkdir -p $(NT_PATCHED) && \
	$(NT_ECO) openroad -no_init -threads $(ECO_THREADS) -exit $(NT_DIR)/eco.tcl > $(NT_LOGS)/eco_patch.log 2>&1 && \
	$(call nt_route,$(NT_LOGS)/eco_route,$(NT_ECO)) && \
	echo $$stamp > $(NT_PATCHED)/stamp

nt-eco: nt-eco-patch
	@mkdir -p $(NT_LOGS) $(FLOW_WORK)/reports/asap7/columnar_iso/neutral_thresholds_eco
	@stamp=$$(echo $(ECO_MARGIN) | cat - $(NT_PATCHED)/stamp flow/eco_hold.tcl | sha256sum | cut -d' ' -f1); \
	if [ -f $(NT_RESULTS)/6_final.gds ] && [ "$$(cat $(NT_RESULTS)/stamp 2>/dev/null)" = "$$stamp" ]; then \
		echo "nt-eco: up to date"; exit 0; \
	fi; \
	find $(NT_RESULTS) -maxdepth 1 -type f ! -name 'patch.tcl' -delete; \
	rm -rf $(NT_HOLD) $(NT_LOGS)/hold_*.log && mkdir -p $(NT_HOLD) && \
	ECO_STEP=extract $(NT_ECO_HOLD) openroad -no_init -threads $(ECO_THREADS) -exit flow/eco_hold.tcl \
		> $(NT_LOGS)/hold_extract.log 2>&1 && \
	ECO_STEP=repair $(NT_ECO_HOLD) openroad -no_init -threads $(ECO_THREADS) -exit flow/eco_hold.tcl \
		> $(NT_LOGS)/hold_repair.log 2>&1 && \
	$(call nt_route,$(NT_LOGS)/hold_route,$(NT_ECO_HOLD)) && \
	cp $(NT_HOLD)/6_1_fill.odb $(NT_PATCHED)/scan_chains.txt $(ECO_RESULTS)/5_route.sdc $(ECO_RESULTS)/6_1_fill.sdc \
		$(NT_RESULTS)/ && \
	$(MAKE) --no-print-directory flow-do-6_final.sdc flow-do-6_report flow-do-gds FLOW_VARIANT=neutral_thresholds_eco && \
	echo $$stamp > $(NT_RESULTS)/stamp

# The patch applied to the 1.0 synthesis netlist must equal the 1.1 netlist, proved by ABC
# with flops, clock gates and SRAMs cut at their names.
NT_CHECK = $(NT_WORK)/patch_check
NT_CHECK_ARGS = $(FLOW_RESULTS)/1_2_yosys.v $(NT_SYNTH)/1_2_yosys.v

.PHONY: nt-patch-check nt-patch-check-bad
nt-patch-check: nt-patch
	python3 $(NT_DIR)/check_patch.py $(NT_CHECK_ARGS) $(NT_PATCH) $(NT_CHECK)/good \
		--liberty $(FLOW_HOME)/platforms/asap7/lib/NLDM

# The same check must fail on a patch whose result bit 50 is tied low.
nt-patch-check-bad: nt-patch
	@mkdir -p $(NT_CHECK)/bad
	sed 's/^{port} {res_data\[50\]} .*/{port} {res_data[50]} {const 0}/' $(NT_PATCH) > $(NT_CHECK)/bad/patch.tcl
	! cmp -s $(NT_PATCH) $(NT_CHECK)/bad/patch.tcl
	python3 $(NT_DIR)/check_patch.py $(NT_CHECK_ARGS) $(NT_CHECK)/bad/patch.tcl $(NT_CHECK)/bad \
		--liberty $(FLOW_HOME)/platforms/asap7/lib/NLDM > $(NT_CHECK)/bad/check.log 2>&1; test $$? -eq 1
	grep -q '^check_patch: FAIL' $(NT_CHECK)/bad/check.log

# Release 1.1 sign-off, outside CI: the sign-off command on the ECO's layout, the patch
# proof and the project's own checks on its final netlist, from the patched copy's tests.
NT_FINAL = $(NT_RESULTS)/6_final.odb
NT_TESTS = $(ROOT)/$(NT_SOURCE)/tests
NT_CHECKS = nt-signoff-run nt-patch-check nt-patch-check-bad nt-scan-sim nt-scan-sim-bad \
	nt-bist-sim nt-bist-sim-bad nt-four-state nt-four-state-netlist nt-four-state-bad \
	nt-figures nt-figures-bad nt-sram-checks nt-sram-checks-bad

.PHONY: nt-signoff nt-signoff-run $(NT_CHECKS)
nt-signoff: nt-eco nt-source
	@rm -f $(NT_WORK)/signoff/results.txt
	@mkdir -p $(NT_WORK)/signoff
	@for check in $(NT_CHECKS); do \
		if $(MAKE) --no-print-directory $$check; then \
			echo "pass $$check" >> $(NT_WORK)/signoff/results.txt; \
		else \
			echo "fail $$check" >> $(NT_WORK)/signoff/results.txt; \
		fi; \
	done
	@cat $(NT_WORK)/signoff/results.txt
	@echo "nt-signoff: $$(grep -c '^pass' $(NT_WORK)/signoff/results.txt) passed, $$(grep -c '^fail' $(NT_WORK)/signoff/results.txt) failed"
	@! grep -q '^fail' $(NT_WORK)/signoff/results.txt

nt-signoff-run: sram-view
	@mkdir -p $(NT_WORK)/signoff
	set -o pipefail; signoff run $(NT_CONFIG) $(SIGNOFF_ARGS) --out $(NT_WORK)/signoff/full -j 8 | tee $(NT_WORK)/signoff/run.log

nt-scan-sim:
	$(NT_TESTS)/scan/run_scan_sim.sh good $(NT_FINAL) $(NT_RESULTS)/scan_chains.txt $(ROOT)/$(NT_WORK)/scan/good

nt-scan-sim-bad:
	$(NT_TESTS)/scan/run_scan_sim.sh bad $(NT_FINAL) $(NT_RESULTS)/scan_chains.txt $(ROOT)/$(NT_WORK)/scan/bad

nt-bist-sim:
	$(NT_TESTS)/bist_netlist/run_bist_sim.sh good $(NT_FINAL) $(ROOT)/$(NT_WORK)/bist/good

nt-bist-sim-bad:
	$(NT_TESTS)/bist_netlist/run_bist_sim.sh bad $(NT_FINAL) $(ROOT)/$(NT_WORK)/bist/bad

# The patched RTL, and the ECO's final netlist with every cell's kit model
nt-four-state:
	$(NT_TESTS)/four_state/run_four_state.sh good $(ROOT)/$(NT_WORK)/four_state/good

nt-four-state-netlist:
	$(NT_TESTS)/four_state/run_four_state.sh netlist $(ROOT)/$(NT_WORK)/four_state/netlist $(NT_FINAL)

nt-four-state-bad:
	$(NT_TESTS)/four_state/run_four_state.sh bad $(ROOT)/$(NT_WORK)/four_state/bad

NT_FIGURES = FLOW_HOME=$(FLOW_HOME) FIGURES_ODB=$(NT_FINAL) FIGURES_SPEF=$(NT_RESULTS)/6_final.spef \
	FIGURES_SDC=$(ROOT)/constraints/func.sdc

nt-figures:
	@mkdir -p $(NT_WORK)/figures
	$(NT_FIGURES) FIGURES_CORNER=slow FIGURES_OUT=$(NT_WORK)/figures/slow.txt openroad -no_init -exit flow/figures.tcl
	$(NT_FIGURES) FIGURES_CORNER=fast FIGURES_OUT=$(NT_WORK)/figures/fast.txt openroad -no_init -exit flow/figures.tcl

nt-figures-bad:
	@mkdir -p $(NT_WORK)/figures
	$(NT_FIGURES) FIGURES_BAD=1 FIGURES_CORNER=slow FIGURES_OUT=$(NT_WORK)/figures/bad.txt \
		openroad -no_init -exit flow/figures.tcl > $(NT_WORK)/figures/bad.log 2>&1; test $$? -eq 1
	grep -q '^FAIL	slvt_share' $(NT_WORK)/figures/bad.txt
	grep -q '^FAIL	clock_match' $(NT_WORK)/figures/bad.txt

# The SRAM's derated setup and hold checks on the ECO's layout
NT_SRAM_CHECKS = CHECKS_ODB=$(NT_FINAL) CHECKS_SPEF=$(NT_RESULTS)/6_final.spef SRAM_CHECKS_OUT=$(NT_WORK)/sram_checks

.PHONY: nt-sram-checks nt-sram-checks-bad
nt-sram-checks:
	$(MAKE) --no-print-directory sram-checks $(NT_SRAM_CHECKS)

nt-sram-checks-bad:
	$(MAKE) --no-print-directory sram-checks-bad $(NT_SRAM_CHECKS)

# Hand-off views of release 1.1 from the ECO's layout, with the LEF and stand-alone SDC
# checks and their bad inputs
NT_VIEWS = VIEWS_RESULTS=$(NT_RESULTS) FINAL=$(NT_FINAL) VIEWS=$(NT_WORK)/views VIEWS_WORK=$(NT_WORK)/views_work \
	VIEWS_SDC_OUT=$(NT_WORK)/views_sdc VIEWS_BAD=$(NT_WORK)/check/views_bad

.PHONY: nt-views
nt-views: nt-eco
	$(MAKE) --no-print-directory views-write $(NT_VIEWS)
	$(MAKE) --no-print-directory views-bad $(NT_VIEWS)
	$(MAKE) --no-print-directory views-sdc $(NT_VIEWS)
	$(MAKE) --no-print-directory views-sdc-bad $(NT_VIEWS)

# The [frozen] except list of the sign-off configuration, from the ECO's own lists
.PHONY: nt-frozen-list
nt-frozen-list: nt-eco
	python3 $(NT_DIR)/frozen_except.py $(NT_CONFIG) $(NT_PATCHED) $(ECO_RESULTS)/6_final.def $(NT_RESULTS)/6_final.def

# Pictures of release 1.1: the routed layout, and the cells that the ECO added over the
# placement of the 1.0 layout
.PHONY: nt-layout-image
nt-layout-image: nt-eco
	@mkdir -p $(NT_WORK)/image
	QT_QPA_PLATFORM=offscreen IMAGE_ODB=$(NT_FINAL) IMAGE_PNG=$(ROOT)/$(NT_WORK)/image/routed.png IMAGE_VIEW=routed \
		openroad -no_init -exit flow/layout_image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_ODB=$(NT_FINAL) IMAGE_START=$(ECO_RESULTS)/6_final.odb \
		IMAGE_PNG=$(ROOT)/$(NT_WORK)/image/eco_cells.png openroad -no_init -exit $(NT_DIR)/eco_image.tcl
