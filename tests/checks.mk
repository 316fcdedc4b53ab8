# Project checks beside sign-off: scan shift through every chain, BIST on the netlist and
# the four-state run

CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SCAN_ODB ?= $(or $(FLOW_RESULTS),$(CHECKS_ROOT)/build/flow/results/asap7/columnar_iso/base)/3_place.odb
SCAN_CHAINS ?= $(dir $(SCAN_ODB))scan_chains.txt

.PHONY: scan-sim scan-sim-bad bist-sim bist-sim-bad four-state four-state-bad

# Shift through all 16 chains of the placed netlist.
scan-sim:
	$(CHECKS_ROOT)/tests/scan/run_scan_sim.sh good $(SCAN_ODB) $(SCAN_CHAINS) $(CHECKS_ROOT)/build/scan/good

# The same simulation must fail on exactly the chains that a copy of the netlist breaks.
scan-sim-bad:
	$(CHECKS_ROOT)/tests/scan/run_scan_sim.sh bad $(SCAN_ODB) $(SCAN_CHAINS) $(CHECKS_ROOT)/build/scan/bad

# BIST runs on the netlist, from the pin and from BIST_CONTROL, each passing every SRAM
# within the specification's bound.
bist-sim:
	$(CHECKS_ROOT)/tests/bist_netlist/run_bist_sim.sh good $(SCAN_ODB) $(CHECKS_ROOT)/build/bist/good

# The same bench must fail, with exactly the SRAMs named in BIST_FAIL that the SRAM model
# makes faulty: all 17, then grid bank 5 alone.
bist-sim-bad:
	$(CHECKS_ROOT)/tests/bist_netlist/run_bist_sim.sh bad $(SCAN_ODB) $(CHECKS_ROOT)/build/bist/bad

# No control output unknown after reset, through one event and one BIST run.
four-state:
	$(CHECKS_ROOT)/tests/four_state/run_four_state.sh good $(CHECKS_ROOT)/build/four_state/good

# The same run must fail on a copy of the RTL with one reset removed.
four-state-bad:
	$(CHECKS_ROOT)/tests/four_state/run_four_state.sh bad $(CHECKS_ROOT)/build/four_state/bad
