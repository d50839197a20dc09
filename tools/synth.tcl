# Synthesis of one level at the slow corner

lassign $argv top source_list sdc_file out_dir threads sdc_dir
set macro_views [lrange $argv 6 end]

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

# Slow corner libraries, every threshold voltage
# The first file sets the units (ps, fF), and the macro views come last.
foreach vt {LVT RVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# Macros and hardened blocks
# Each cell of a macro's Liberty view stays a box in the netlist.
set boxes {}
foreach view $macro_views {
    if {[file extension $view] eq ".lef"} {
        read_lef $view
        continue
    }
    read_liberty $view
    set view_file [open $view]
    foreach {match cell} [regexp -all -inline {\mcell\s*\(\s*"?([A-Za-z_][A-Za-z0-9_]*)"?\s*\)} [read $view_file]] {
        lappend boxes $cell
    }
    close $view_file
}

# Cells left out
# Flops without a scan twin (DFFHQx4, DFFLQx4, the set/reset flop) and latches
# are barred, so the swap after the floorplan finds a twin for every flop, and
# scan flops come only from that swap. The fractional-drive cells are barred
# as in the platform, for routing.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    SDF* DFFHQx4* DFFLQx4* DFFASRHQNx1* DHL* DLL*
}

# Sources
set list_file [open $source_list]
set sources [split [string trim [read $list_file]]]
close $list_file
set box_options {}
foreach box [lsort -unique $boxes] {
    lappend box_options -blackbox $box
}
read_rtl -top $top {*}$box_options {*}$sources

# Registers
# Registers keep their names and polarity, constant and equal ones included,
# so that the sign-off RTL check and the equivalence check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_thread_count $threads

read_sdc -read_dir $sdc_dir $sdc_file

# Clock gates
# The instantiated gates stay, also one whose enable is constant.
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*" *]
if {[llength $clock_gates] > 0} {
    set_dont_touch $clock_gates
}

# Rewrites that the equivalence checker cannot prove without help are left
# out. Without that, the deskew controller's flag registers came out in a form
# that the check could not relate to the RTL within 20 minutes.
synthesize -provable -stages $out_dir/stages

# Reports and netlist
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_register_record $out_dir/registers.tsv
write_netlist $out_dir/$top.v
