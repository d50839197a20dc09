# Setup repair on the placement, ahead of legalization
# The worst corner is the slow one. Hold waits for the clock tree.

estimate_parasitics -placement
repair_timing -setup -repair_tns 100
report_worst_slack -max
report_tns
