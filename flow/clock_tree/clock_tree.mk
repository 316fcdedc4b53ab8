# Release 1.2: release 1.1's function built anew, with a clk tree of its own

CT_DIR = flow/clock_tree
CT_VARIANT = clock_tree
CT_RESULTS = $(FLOW_WORK)/results/asap7/columnar_iso/$(CT_VARIANT)
CT_ECO_RESULTS = $(FLOW_WORK)/results/asap7/columnar_iso/$(CT_VARIANT)_eco
CT_FINAL = $(CT_ECO_RESULTS)/6_final.odb
CT_WORK = build/clock_tree
CT_CONFIG = signoff/columnar_iso_clock_tree.toml

# Flow variant
# The variant runs release 1.0's flow/config.mk with three hooks of its own, given on the
# flow's command line. config.mk takes its folders from DESIGN_CONFIG, so a config file of
# the variant that included it would look for release 1.0's hooks in flow/clock_tree. The
# thread count is pinned and stamped with the stages, since it changes their results.
CT_CORES = 8
CT_HOOKS = POST_GLOBAL_PLACE_TCL=$(ROOT)/$(CT_DIR)/plan.tcl \
	PRE_CTS_TCL=$(ROOT)/$(CT_DIR)/build.tcl \
	POST_CTS_TCL=$(ROOT)/$(CT_DIR)/post_cts.tcl
CT_FLOW = $(MAKE) --no-print-directory FLOW_VARIANT=$(CT_VARIANT) FLOW_CORES=$(CT_CORES) $(CT_HOOKS)

# The flow's synth rule goes by dates, and on a fresh checkout, where rtl/*.sv is newer than
# the copied netlist, it would synthesize release 1.0's RTL into the variant. The variant
# therefore runs only the flow's do- targets, and flow/stages.py redoes a stage, with every
# later one, when the content of its inputs, thread count or hooks changes.
ct_stamp = python3 flow/stages.py $(1) $(CT_RESULTS) $(2) clock_tree NUM_CORES=$(CT_CORES) $(CT_HOOKS)

# $(call ct_stage,STAGE,RESULT,TARGETS): the flow's do- TARGETS, one make each, when
# flow/stages.py has removed the stage's RESULT
define ct_stage
	$(call ct_stamp,prepare,$(1))
	if [ ! -f $(CT_RESULTS)/$(2) ]; then $(foreach target,$(3),$(CT_FLOW) flow-$(target) &&) true; fi
	$(call ct_stamp,record,$(1))
endef

.PHONY: ct-synth ct-floorplan ct-place ct-cts ct-route ct-finish ct-eco

# Release 1.1's synthesis, copied
CT_SYNTH_FILES = 1_2_yosys.v 1_2_yosys.sdc 1_synth.odb 1_synth.sdc clock_period.txt mem.json

ct-synth: nt-synth
	$(call ct_stamp,prepare,synth)
	if [ ! -f $(CT_RESULTS)/1_synth.odb ]; then \
		mkdir -p $(CT_RESULTS) && cp $(addprefix $(NT_SYNTH)/,$(CT_SYNTH_FILES)) $(CT_RESULTS)/; \
	fi
	$(call ct_stamp,record,synth)

ct-floorplan: ct-synth
	$(call ct_stage,floorplan,2_floorplan.odb,do-floorplan)

ct-place: ct-floorplan
	$(call ct_stage,place,3_place.odb,do-place)

ct-cts: ct-place
	$(call ct_stage,cts,4_cts.odb,do-cts)

ct-route: ct-cts
	$(call ct_stage,route,5_route.odb,do-route)

ct-finish: ct-route
	$(call ct_stage,finish,6_final.odb,do-finish do-gds)

# Release 1.0's hold ECO on the variant's routed block, as the variant clock_tree_eco, with
# its own content stamp. -o finish keeps release 1.0's flow out of it.
ct-eco: ct-finish
	$(MAKE) --no-print-directory -o finish eco ECO_SOURCE=$(CT_RESULTS) ECO_VARIANT=$(CT_VARIANT)_eco \
		ECO_CONSTRAINTS=constraints

# Sign-off of release 1.2, outside CI: the sign-off command on the ECO's layout and the
# project's own checks on its final netlist, from the tests of release 1.1's patched copy.
# The figures and power targets are in their own make files.
-include $(CT_DIR)/figures.mk $(CT_DIR)/power.mk

CT_CHECKS = ct-signoff-run ct-scan-sim ct-scan-sim-bad ct-bist-sim ct-bist-sim-bad \
	ct-four-state ct-four-state-netlist ct-four-state-bad ct-figures ct-figures-bad ct-power ct-power-bad

.PHONY: ct-signoff ct-signoff-run ct-scan-sim ct-scan-sim-bad ct-bist-sim ct-bist-sim-bad \
	ct-four-state ct-four-state-netlist ct-four-state-bad
ct-signoff: ct-eco nt-source
	@rm -f $(CT_WORK)/signoff/results.txt
	@mkdir -p $(CT_WORK)/signoff
	@for check in $(CT_CHECKS); do \
		if $(MAKE) --no-print-directory $$check; then \
			echo "pass $$check" >> $(CT_WORK)/signoff/results.txt; \
		else \
			echo "fail $$check" >> $(CT_WORK)/signoff/results.txt; \
		fi; \
	done
	@cat $(CT_WORK)/signoff/results.txt
	@echo "ct-signoff: $$(grep -c '^pass' $(CT_WORK)/signoff/results.txt) passed, $$(grep -c '^fail' $(CT_WORK)/signoff/results.txt) failed"
	@! grep -q '^fail' $(CT_WORK)/signoff/results.txt

ct-signoff-run: sram-view
	@mkdir -p $(CT_WORK)/signoff
	set -o pipefail; signoff run $(CT_CONFIG) $(SIGNOFF_ARGS) --out $(CT_WORK)/signoff/full -j 8 | tee $(CT_WORK)/signoff/run.log

ct-scan-sim:
	$(NT_TESTS)/scan/run_scan_sim.sh good $(CT_FINAL) $(CT_ECO_RESULTS)/scan_chains.txt $(ROOT)/$(CT_WORK)/scan/good

ct-scan-sim-bad:
	$(NT_TESTS)/scan/run_scan_sim.sh bad $(CT_FINAL) $(CT_ECO_RESULTS)/scan_chains.txt $(ROOT)/$(CT_WORK)/scan/bad

ct-bist-sim:
	$(NT_TESTS)/bist_netlist/run_bist_sim.sh good $(CT_FINAL) $(ROOT)/$(CT_WORK)/bist/good

ct-bist-sim-bad:
	$(NT_TESTS)/bist_netlist/run_bist_sim.sh bad $(CT_FINAL) $(ROOT)/$(CT_WORK)/bist/bad

# The RTL of release 1.1, and the final netlist with every cell's kit model
ct-four-state:
	$(NT_TESTS)/four_state/run_four_state.sh good $(ROOT)/$(CT_WORK)/four_state/good

ct-four-state-netlist:
	$(NT_TESTS)/four_state/run_four_state.sh netlist $(ROOT)/$(CT_WORK)/four_state/netlist $(CT_FINAL)

ct-four-state-bad:
	$(NT_TESTS)/four_state/run_four_state.sh bad $(ROOT)/$(CT_WORK)/four_state/bad

# Hand-off views of release 1.2 from the ECO's layout, with the LEF and stand-alone SDC
# checks and their bad inputs
CT_VIEWS = VIEWS_RESULTS=$(CT_ECO_RESULTS) FINAL=$(CT_FINAL) VIEWS=$(CT_WORK)/views \
	VIEWS_WORK=$(CT_WORK)/views_work VIEWS_SDC_OUT=$(CT_WORK)/views_sdc \
	VIEWS_BAD=$(CT_WORK)/check/views_bad VIEWS_CHECK=$(CT_WORK)/check

.PHONY: ct-views
ct-views: ct-eco
	$(MAKE) --no-print-directory views-write $(CT_VIEWS)
	$(MAKE) --no-print-directory views-bad $(CT_VIEWS)
	$(MAKE) --no-print-directory views-sdc $(CT_VIEWS)
	$(MAKE) --no-print-directory views-sdc-bad $(CT_VIEWS)
