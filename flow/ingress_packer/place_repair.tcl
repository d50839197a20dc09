# Setup repair on the placement at the slow corner, ahead of legalization
# Hold waits for the clock tree.

estimate_parasitics -placement
repair_timing -setup -repair_tns 100
report_worst_slack -max
report_tns
