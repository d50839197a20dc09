# Timing and clock figures at global route

source [file join [file dirname [info script]] clock_report.tcl]
set out $::env(LEVEL_BUILD)/grt
file mkdir $out

report_stage_timing $out/timing.txt
report_clock_spread $out/clock_arrivals.tsv $out/clock.txt
