# Setup and hold over both corners, and the electrical limits
proc report_stage_timing {report_file} {
    utl::redirectFileBegin $report_file
    report_worst_slack -max
    report_tns -max
    report_worst_slack -min
    report_tns -min
    report_checks -path_delay max -scene slow -group_path_count 20 -sort_by_slack -format end
    report_checks -path_delay min -scene fast -group_path_count 20 -sort_by_slack -format end
    report_checks -path_delay max -scene slow -fields {slew capacitance fanout} -digits 1
    report_checks -path_delay min -scene fast -fields {slew capacitance fanout} -digits 1
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    report_design_area
    utl::redirectFileEnd
}
