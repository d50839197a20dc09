# Hold in scan shift, on the built tree
# In shift every flop runs on scan_clk, so the settings paths from the ring
# node into the lanes, crossings in function mode, become hold paths between
# trees of different depth. The repair in function mode never sees them, so
# a session with the shift constraints alone repairs their hold.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_1_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

set report $::env(LEVEL_BUILD)/cts/shift_hold.txt
utl::redirectFileBegin $report
report_worst_slack -min
report_tns -min
utl::redirectFileEnd

repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement

utl::redirectFileAppendBegin $report
report_worst_slack -min
report_tns -min
report_worst_slack -max
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format end
utl::redirectFileEnd

write_db $::env(RESULTS_DIR)/4_cts.odb
