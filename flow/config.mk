# columnar_iso on ASAP7, read by OpenROAD-flow-scripts

FLOW_DIR := $(abspath $(dir $(DESIGN_CONFIG)))
PROJECT_ROOT := $(abspath $(FLOW_DIR)/..)
ASAP7_DIR = $(FLOW_HOME)/platforms/asap7

export PLATFORM = asap7
export DESIGN_NAME = columnar_iso
export DESIGN_NICKNAME = columnar_iso

# sources
RTL_FILES ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(RTL_FILES)
# Releases 1.0 and 1.1 are built with the constraints they were released with
# (constraints/release_1_0), so that their layouts rebuild unchanged; sign-off and the own
# checks time them with the mode SDCs in constraints/. A new implementation, such as
# release 1.2's flow variant clock_tree, builds with the mode SDCs themselves.
BUILD_CONSTRAINTS = $(PROJECT_ROOT)/constraints$(if $(filter base neutral_thresholds,$(FLOW_VARIANT)),/release_1_0)
export SDC_FILE = $(BUILD_CONSTRAINTS)/func.sdc

# SRAM views
export ADDITIONAL_LEFS = $(ASAP7_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(ASAP7_DIR)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY = fake.*

# libraries and corners
# The platform's default corner is the fast one, so synthesis is pointed at the slow one.
# The first Vt named gives the flops, clock buffers and ties.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# synthesis
# The stock adder map (FAx1, HAxp5) gives slow carry chains at 1 GHz, so adders are left to
# Yosys' own mapping and ABC runs once, in the flow's mapping step.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# floorplan, macros, pins and power grid
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/pin_place.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/post_place.tcl

# clock tree
# Timing repair waits for POST_CTS_TCL, which reads the SDC again once the tree exists.
# The tree builder's default puts BUFx24 at every level, at 40 to 48 ps a stage at SS.
# BUFx12f and BUFx16f under a BUFx24 root took 12 ps off the mean insertion on the same
# placement, with as many buffers.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
	-buf_list {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} -root_buf BUFx24_ASAP7_75t_L
export PRE_CTS_TCL = $(FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_SDC = $(SDC_FILE)
# With a 20 ps hold margin the short shift paths alone took over 8,000 buffers and hit the
# repair's limit, so the margin is 5 ps on top of the 8 ps uncertainty.
export HOLD_SLACK_MARGIN = 5

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# finish
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_report.tcl
