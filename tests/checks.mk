# Project checks beside sign-off: scan shift through every chain and the four-state run

CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SCAN_ODB ?= $(or $(FLOW_RESULTS),$(CHECKS_ROOT)/build/flow/results/asap7/columnar_iso/base)/3_place.odb
SCAN_CHAINS ?= $(dir $(SCAN_ODB))scan_chains.txt

.PHONY: scan-sim scan-sim-bad four-state four-state-bad

# Shift through all 16 chains of the placed netlist.
scan-sim:
	$(CHECKS_ROOT)/tests/scan/run_scan_sim.sh good $(SCAN_ODB) $(SCAN_CHAINS) $(CHECKS_ROOT)/build/scan/good

# The same simulation must fail on exactly the chains that a copy of the netlist breaks.
scan-sim-bad:
	$(CHECKS_ROOT)/tests/scan/run_scan_sim.sh bad $(SCAN_ODB) $(SCAN_CHAINS) $(CHECKS_ROOT)/build/scan/bad

# No control output unknown after reset, through one event and one BIST run.
four-state:
	$(CHECKS_ROOT)/tests/four_state/run_four_state.sh good $(CHECKS_ROOT)/build/four_state/good

# The same run must fail on a copy of the RTL with one reset removed.
four-state-bad:
	$(CHECKS_ROOT)/tests/four_state/run_four_state.sh bad $(CHECKS_ROOT)/build/four_state/bad
