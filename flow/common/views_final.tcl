# Timing view of one corner and the abstract of a routed level
# Each corner runs alone in its session, because with several loaded the
# fast view takes the slow clock-to-output. The constraints are read without
# their driving cells, which the model would otherwise count into every arc.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# The parasitics go in ahead of the constraints, so that the reference pins
# of the port budgets are picked on the extracted wires.
read_spef $::env(RESULTS_DIR)/6_final.spef
set ::views_without_drivers 1
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# A level with a view for each mode carries the mode in the library name.
set design $::env(DESIGN_NAME)
set library $design
if {[info exists ::env(VIEWS_MODE)]} {
    append library _$::env(VIEWS_MODE)
}
set corner $::env(CORNERS)
set out $::env(VIEWS_DIR)
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner -library_name ${library}_$corner $out/${library}_$corner.lib
if {$corner eq "slow" && ![file exists $out/$design.lef]} {
    write_abstract_lef -bloat_occupied_layers $out/$design.lef
}
