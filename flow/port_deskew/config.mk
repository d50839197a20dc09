# port_deskew settings for the stock flow, by stage
# PROJECT_DIR and LEVEL_BUILD come from the project's Makefile.

export PLATFORM        = asap7
export DESIGN_NAME     = port_deskew
export DESIGN_NICKNAME = port_deskew

LEVEL_DIR = $(PROJECT_DIR)/flow/port_deskew

# Libraries and corners
# LVT first, so flops, ties, taps and fill come from LVT.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNERS      = slow fast
export MACRO_LEF    = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export MACRO_LIB    = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export ADDITIONAL_LEFS = $(MACRO_LEF)
export ADDITIONAL_LIBS = $(MACRO_LIB)
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(MACRO_LIB)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(MACRO_LIB)
export GDS_ALLOW_EMPTY = fake.*

# The platform resets this list after the design's settings are read, hence
# the override. DFFHQx4, the Q-output and set/reset flops have no scan twin.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* \
	DFFHQx4* DFFLQx4* DFFASRHQNx1* DHL* DLL*

# Synthesis (netlist made by the project's synthesis step)
export SYNTH_NETLIST_FILES = $(LEVEL_BUILD)/synth/port_deskew.v
export SDC_FILE            = $(PROJECT_DIR)/constraints/port_deskew.func.sdc

# Floorplan
# The outline, macro places and pin places are written by floorplan.py.
-include $(LEVEL_BUILD)/floorplan/outline.mk
export MACRO_PLACEMENT_TCL = $(LEVEL_BUILD)/floorplan/macros.tcl
export FOOTPRINT_TCL       = $(LEVEL_BUILD)/floorplan/pins.tcl
export MACRO_ROWS_HALO_X   = 1.5
export MACRO_ROWS_HALO_Y   = 1.08
export PDN_TCL             = $(LEVEL_DIR)/pdn.tcl
export POST_FLOORPLAN_TCL  = $(PROJECT_DIR)/flow/common/scan_swap.tcl
export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M6
export SKIP_REPORT_METRICS = 1

# Placement
export PLACE_DENSITY         = 0.62
export GPL_TIMING_DRIVEN     = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_TCL  = $(LEVEL_DIR)/place_regions.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/common/scan_stitch.tcl
export POST_RESIZE_TCL       = $(LEVEL_DIR)/place_repair.tcl

# Clock tree
# The lane FIFO clock pins and the lane pin registers are taken off their
# clock nets while the tree is built and joined again afterwards, see
# cts_setup.tcl and cts.tcl. Hold in scan shift is repaired after the
# stage in a session of its own, see cts_shift.tcl.
export PRE_CTS_TCL   = $(LEVEL_DIR)/cts_setup.tcl
export POST_CTS_TCL  = $(LEVEL_DIR)/cts.tcl
export CTS_ARGS      = -buf_list {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
	-max_skew 30 -repair_clock_nets -sink_clustering_enable -sink_clustering_size 40 \
	-sink_clustering_max_diameter 40
export SKIP_CTS_REPAIR_TIMING = 1
export FUNC_SDC_FILE = $(PROJECT_DIR)/constraints/port_deskew.func.sdc
export SHIFT_SDC_FILE = $(PROJECT_DIR)/constraints/port_deskew.shift.sdc

# Repair margins (ps), for the tree, global route and the flat top
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN  = 15

# Routing
export PRE_GLOBAL_ROUTE_TCL  = $(LEVEL_DIR)/route_setup.tcl
export POST_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/route.tcl

# Finish and views
export POST_FINAL_REPORT_TCL = $(LEVEL_DIR)/final.tcl
export TYPICAL_LIB_FILES     = $(TC_NLDM_LIB_FILES) $(MACRO_LIB)
