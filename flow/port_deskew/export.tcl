# Placed layout out as DEF and netlist, with its timing at both corners

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set out $::env(LEVEL_BUILD)
write_def $out/placed.def
write_verilog -remove_cells {TAPCELL*} $out/placed.v

# Timing
set report $out/place/timing.txt
report_tns -max > $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -scenes slow -group_path_count 40 -sort_by_slack -format end >> $report
report_checks -path_delay max -scenes slow -group_path_count 10 -sort_by_slack \
    -fields {slew capacitance fanout} -digits 1 >> $report
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
