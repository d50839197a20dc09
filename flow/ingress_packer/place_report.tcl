# Timing, area and congestion of the placed top at the slow corner

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
set out $::env(PLACE_REPORT_DIR)

write_def $out/../placed.def
write_verilog $out/../placed.v

estimate_parasitics -placement

proc paths {file args} {
  report_checks -scenes slow -path_delay max -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 {*}$args > $file
}

# Summary
report_worst_slack -max -digits 1 > $out/summary.txt
report_tns -max -digits 1 >> $out/summary.txt
report_design_area >> $out/summary.txt

# Worst paths overall and by interface
paths $out/worst.txt -group_path_count 10
paths $out/write_bus.txt -through [get_pins u_port*/pack_data*] -to [get_pins -hierarchical *u_ram/wdata_in*]
paths $out/cluster_enable.txt -to [get_pins -hierarchical u_clock_root.u_cluster_gate.u_icg/ENA]
paths $out/read_address.txt -to [get_pins -hierarchical {*u_ram/raddr_in* *u_ram/ren_in}]
paths $out/read_data.txt -through [get_pins -hierarchical *u_ram/rdata_out*]
paths $out/output_bus.txt -to [get_ports out_*]
paths $out/credit.txt -from [get_ports credit_return*]

# Congestion, from a trial global route that is not kept
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -congestion_report_file $out/congestion.rpt -verbose
