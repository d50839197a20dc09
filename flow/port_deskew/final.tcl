# Final timing on the extracted layout, one parasitics load per corner

source [file join [file dirname [info script]] clock_report.tcl]
set out $::env(LEVEL_BUILD)/final
file mkdir $out

# The stock report reads the extracted parasitics once for all corners,
# which left hold at the fast corner a few ps off, so each corner gets its own.
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

report_stage_timing $out/timing.txt
report_clock_spread $out/clock_arrivals.tsv $out/clock.txt
report_gate_enables $out/gate_enables.txt
