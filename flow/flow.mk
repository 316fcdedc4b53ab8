# OpenROAD-flow-scripts stages for columnar_iso, runs under build/flow

FLOW_HOME ?= /opt/orfs/flow
FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_WORK ?= $(FLOW_ROOT)/build/flow
FLOW_VARIANT ?= base
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/columnar_iso/$(FLOW_VARIANT)

# Thread count is pinned so that a stage repeats exactly.
FLOW_CORES ?= 4

# The platform sets DONT_USE_CELLS with '=', so only make's command line can change it.
# This list keeps the platform's weak cells out, frees the scan flops and clock gates, and
# drops DFFHQx4, which has no scan twin.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk \
	WORK_HOME=$(FLOW_WORK) \
	FLOW_VARIANT=$(FLOW_VARIANT) \
	NUM_CORES=$(FLOW_CORES) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)'

.PHONY: synth floorplan place cts route finish place-report
synth floorplan place cts route finish:
	python3 $(FLOW_ROOT)/flow/stages.py prepare $(FLOW_RESULTS) $@
	$(ORFS) $@
	python3 $(FLOW_ROOT)/flow/stages.py record $(FLOW_RESULTS) $@

# Any other target of the flow, such as flow-clean_place or flow-gui_3_place.odb.
flow-%:
	$(ORFS) $*

# Placed timing at the slow corner in functional mode, and a picture of the placement.
place-report: place
	cd $(FLOW_ROOT) && QT_QPA_PLATFORM=offscreen FLOW_RESULTS=$(FLOW_RESULTS) FLOW_REPORTS=$(FLOW_WORK) \
		openroad -no_init -threads 4 -exit flow/place_report.tcl
