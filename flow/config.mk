# Flow settings of the snapshot cycler, read by OpenROAD-flow-scripts. flow.mk passes PROJECT_ROOT,
# FLOW_NETLIST and FLOW_FLOORPLAN_DIR.

export DESIGN_NAME = snap_cycler
export DESIGN_NICKNAME = snap_cycler
export PLATFORM = asap7
export FLOW_VARIANT ?= base

# synthesis
export SYNTH_NETLIST_FILES = $(FLOW_NETLIST)
export SDC_FILE = $(PROJECT_ROOT)/constraints/func.sdc
export FLOW_SDC_FILE = $(PROJECT_ROOT)/constraints/func.sdc
export FLOW_TEST_PATHS = 1

# libraries: three flavours, the slow corner for repair and the fast one for hold
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export ADDITIONAL_LIBS = $(MACRO_LIBS)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# floorplan: outline, macros and pins from flow/floorplan.py
include $(FLOW_FLOORPLAN_DIR)/floorplan.mk
export FOOTPRINT_TCL = $(PROJECT_ROOT)/flow/footprint.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_FLOORPLAN_DIR)/macros.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scan_swap.tcl

# The platform's macro halo of 10 um also keeps cells off the fixed macros, which emptied 6 um of every
# channel's rows; the rows already stop at the 2 um keep-out.
export MACRO_PLACE_HALO = 2 2
export TAPCELL_TCL = $(PROJECT_ROOT)/flow/tapcell.tcl
export PDN_TCL = $(PROJECT_ROOT)/flow/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/scan_stitch.tcl
export TNS_END_PERCENT = 100
# Setup read 40 to 46 ps worse on the extracted routed wires than at global route, so the repairs before
# routing aim 30 ps above zero.
export SETUP_SLACK_MARGIN = 30
export HOLD_SLACK_MARGIN = 10

# spare cells: share of the standard-cell area (flow/spares.tcl)
export SPARE_SHARE = 0.018
export SPARE_REACH_UM = 25

# clock tree
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/cts_pre.tcl
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/cts_post.tcl

# routing
export PRE_FINAL_REPORT_TCL = $(PROJECT_ROOT)/flow/final_pre.tcl
