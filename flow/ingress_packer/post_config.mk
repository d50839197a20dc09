# ingress_packer settings from the clock tree on, by stage

include $(PROJECT_DIR)/flow/ingress_packer/config.mk

export TOP_FUNC_SDC = $(PROJECT_DIR)/constraints/ingress_packer.func.sdc
export SHIFT_SDC_FILE = $(PROJECT_DIR)/constraints/ingress_packer.shift.sdc
export TAP_PLAN     = $(LEVEL_DIR)/clock_taps.tsv

# Clock tree
# trunk.tcl builds the trunk and names the nets below its taps, where the
# tree builder adds the leaf trees. cts.tcl pads the taps and repairs. Hold
# in scan shift is repaired after the stage in a session of its own, by the
# partition's script.
export PRE_CTS_TCL  = $(LEVEL_DIR)/trunk.tcl
export POST_CTS_TCL = $(LEVEL_DIR)/cts.tcl
export CTS_ARGS     = -buf_list {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
	-max_skew 30 -apply_ndr none
export SKIP_CTS_REPAIR_TIMING = 1

# Repair margins (ps)
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN  = 15

# Routing
# The router's own repair at global route buffered 13,000 long wires with
# 28,700 buffers and took setup from +21 to -415 ps, so it is left out and
# global route is judged on the tree's repair alone.
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_GLOBAL_ROUTE_TCL  = $(LEVEL_DIR)/trunk_routing.tcl
export PRE_FILLCELL_TCL      = $(LEVEL_DIR)/fill_setup.tcl
export POST_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/route.tcl

# Finish
# The partitions' layout comes from their own final GDS.
export POST_FINAL_REPORT_TCL = $(LEVEL_DIR)/final.tcl
export ADDITIONAL_GDS        = $(PARTITION_GDS)

# Views
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(SLICE_LIB) $(PARTITION_VIEWS)/port_deskew_typical.lib
