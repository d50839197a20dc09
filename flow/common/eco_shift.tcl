# Hold in scan shift after the ECO

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(LEVEL_BUILD)/eco.odb
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC_FILE)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(LEVEL_BUILD)/eco.spef
}

set report $::env(LEVEL_BUILD)/eco/shift_hold.txt
utl::redirectFileBegin $report
report_worst_slack -min
report_tns -min
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format end
utl::redirectFileEnd

set hold [sta::worst_slack -min]
if {![string is double -strict $hold]} {
  utl::error FLW 989 "No hold slack in scan shift from the timer: '$hold'."
}
utl::info FLW 990 [format "Scan shift: hold %.2f ps." $hold]
if {$hold < 0} {
  utl::error FLW 991 "Hold in scan shift misses by [format %.2f [expr {-$hold}]] ps after the ECO,\
    see $report."
}
