# Floorplan as DEF, for the pin check

source $::env(SCRIPTS_DIR)/load.tcl
load_design 2_floorplan.odb 2_floorplan.sdc
write_def $::env(FLOORPLAN_DEF)
