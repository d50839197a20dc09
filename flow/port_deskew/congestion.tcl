# Trial global route of the placed partition, for its congestion map
# Nothing is saved: the route only tells whether the placement can be routed
# on M2 to M6 before the clock tree is built.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(FASTROUTE_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set out $::env(LEVEL_BUILD)/place
global_route -allow_congestion -congestion_report_file $out/congestion.rpt -verbose
