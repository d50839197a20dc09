# ingress_packer settings for the stock flow, by stage
# PROJECT_DIR, LEVEL_BUILD and PARTITION_VIEWS come from the top's make targets.

export PLATFORM        = asap7
export DESIGN_NAME     = ingress_packer
export DESIGN_NICKNAME = ingress_packer

LEVEL_DIR = $(PROJECT_DIR)/flow/ingress_packer

# Libraries and corners
# LVT first, so flops, ties, taps and fill come from LVT, as in the partition.
# The partition is a hard macro with its own abstract and one Liberty view a corner.
export ASAP7_USE_VT    = LVT RVT SLVT
export CORNERS         = slow fast
SLICE_LEF              = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
SLICE_LIB              = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
PARTITION_LEF          = $(PARTITION_VIEWS)/port_deskew.lef
PARTITION_SLOW_LIB     = $(PARTITION_VIEWS)/port_deskew_slow.lib
PARTITION_FAST_LIB     = $(PARTITION_VIEWS)/port_deskew_fast.lib
export ADDITIONAL_LEFS = $(SLICE_LEF) $(PARTITION_LEF)
export ADDITIONAL_LIBS = $(SLICE_LIB) $(PARTITION_SLOW_LIB)
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(SLICE_LIB) $(PARTITION_SLOW_LIB)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(SLICE_LIB) $(PARTITION_FAST_LIB)
export GDS_ALLOW_EMPTY = fake.*

# The platform resets this list after the design's settings are read, hence
# the override. DFFHQx4, the Q-output and set/reset flops have no scan twin.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* \
	DFFHQx4* DFFLQx4* DFFASRHQNx1* DHL* DLL*

# Synthesis (netlist made by the project's synthesis step)
export SYNTH_NETLIST_FILES = $(LEVEL_BUILD)/synth/ingress_packer.v
export SDC_FILE            = $(PROJECT_DIR)/constraints/ingress_packer.func.sdc

# Floorplan
# floorplan.py writes the outline and a script that places the partitions,
# the slice macros and every pin, and the rows' halo around the macros.
-include $(LEVEL_BUILD)/floorplan/floorplan.mk
export FOOTPRINT_TCL       = $(LEVEL_BUILD)/floorplan/floorplan.tcl
export PDN_TCL             = $(LEVEL_DIR)/pdn.tcl
export POST_PDN_TCL        = $(LEVEL_DIR)/pdn_clearance.tcl
# Both levels share the scan swap and stitch, since the top's scan domains
# and scan port names are the partition's.
COMMON_DIR                 = $(PROJECT_DIR)/flow/common
export POST_FLOORPLAN_TCL  = $(COMMON_DIR)/scan_swap.tcl
export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M7
export SKIP_REPORT_METRICS = 1

# Placement
# Input ports get their buffers from port_buffers.tcl, which fixes the lane
# pins' buffers under their pin groups, so the flow's own port buffering is off.
export DONT_BUFFER_PORTS      = 1
export PLACE_DENSITY          = 0.50
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_TCL   = $(LEVEL_DIR)/place_regions.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(COMMON_DIR)/scan_stitch.tcl
export POST_RESIZE_TCL        = $(LEVEL_DIR)/place_repair.tcl
