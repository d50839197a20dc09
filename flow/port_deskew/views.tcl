# Timing view of one corner and the abstract of the placed partition
# The flow runs this once for each corner, alone in its session, because with
# several corners loaded the fast view takes the slow clock-to-output. The
# constraints are read without their driving cells, which the model would
# otherwise count into every arc.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
set ::views_without_drivers 1
read_sdc $::env(PROJECT_DIR)/constraints/port_deskew.func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set corner $::env(CORNERS)
set out $::env(LEVEL_BUILD)/views
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner -library_name port_deskew_$corner $out/port_deskew_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/port_deskew.lef
}
