# At global route: the figures that decide whether the detailed route starts

source [file join [file dirname [info script]] clock_report.tcl]
set out $::env(LEVEL_BUILD)/grt
file mkdir $out

# Repair on the global routes
# The flow's own repair at this stage also buffers long wires, which took
# 28,700 buffers here, so only setup and hold are repaired.
report_stage_timing $out/timing_before_repair.txt
global_route -start_incremental
repair_timing_helper
detailed_placement
global_route -end_incremental -congestion_report_file $out/congestion_after_repair.rpt
estimate_parasitics -global_routing

write_block_arrivals $out/clock_arrivals.tsv
report_gate_enables $out/gate_enables.txt
report_stage_timing $out/timing.txt
