# Flat timing of the top with every partition linked in, one mode and corner a session

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
file mkdir $out

# Report sections, each under a title line
proc section {file title script} {
    with_output_to_variable text [list uplevel #0 $script]
    set channel [open $file a]
    puts $channel "== $title"
    puts -nonewline $channel $text
    puts $channel ""
    close $channel
}

set report $out/timing.txt
set channel [open $report w]
puts $channel "flat timing mode $mode corner $corner"
foreach input {FLAT_TOP_NETLIST FLAT_PARTITION_NETLIST FLAT_TOP_SPEF FLAT_PARTITION_SPEF FLAT_TOP_SDC FLAT_PARTITION_SDC} {
    set modified [clock format [file mtime $::env($input)] -format "%Y-%m-%d %H:%M:%S"]
    puts $channel "input $input $::env($input) modified $modified"
}
close $channel

# Libraries
# One corner a session. The macros have a typical view only, which both
# levels' constraints derate by 10%, and it is used as is at SS and FF.
foreach library $::env(FLAT_LIBERTY) {
    read_liberty $library
}

# Netlists
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_PARTITION_NETLIST)
if {![link_design -no_black_boxes ingress_packer]} {
    error "the netlists name cells that no Liberty file holds"
}

set instances [lsort [lmap cell [get_cells -filter {ref_name == port_deskew} *] { get_full_name $cell }]]
if {![llength $instances]} {
    error "no port_deskew instance in the top"
}

# Parasitics
read_spef $::env(FLAT_TOP_SPEF)
foreach instance $instances {
    read_spef -path $instance $::env(FLAT_PARTITION_SPEF)
}

# Drivers without parasitics
# Tie cells and adder carries whose output has no load come out of extraction
# without a net, so only drivers with a load count.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        error "unparsed line of the parasitics annotation report: $line"
    }
    if {[llength [get_pins -of_objects [get_nets -of_objects $pin]]] > 1} {
        lappend unannotated $name
    }
}
section $report parasitics {
    puts "drivers without parasitics [llength $unannotated]"
    foreach name $unannotated { puts "  $name" }
}

# Top constraints
# The SDC's port budgets count from the mean clock arrival at the registers,
# which the procedures it sources measure only once the tree is marked built.
set ::clock_tree_built 1
read_sdc $::env(FLAT_TOP_SDC)
set_propagated_clock [all_clocks]

# Partition constraints
# The partition's SDC is read unchanged in an interpreter of its own, where
# each command is only recorded. What the flat run takes from it:
#   set_max_delay, set_false_path, set_min_delay, set_multicycle_path: set for
#     every instance. Partition ports become -through the instance's pins,
#     cells and pins chosen by a filter are chosen among the instance's own
#     cells (the D pins of its scan flops in shift), and partition clocks
#     become the top clocks that reach the instance's clock pins (rx_clk_1
#     of u_port2 is the top's rx_clk_9). The lane clocks reach
#     registers of one instance only, so their crossings stay inside it. The
#     ring_clk and clk_core crossings reach the top's registers too and can't
#     be held inside one instance, so they are set design-wide, where the
#     top's SDC already sets the same bound on the same pair.
#   set_timing_derate: set as written, because the lane FIFO macros need their
#     10%. The design-wide values equal the top's.
# What it leaves out, and why:
#   create_clock: the top defines every clock at its own ports, and the
#     propagated clocks reach the partition pins through the root muxes and gates.
#   set_clock_uncertainty: the top sets the same 30 ps and 10 ps on every clock.
#   set_case_analysis: the partition's mode pins and, in shift, its lane clock
#     pins are driven from top ports that the top's SDC holds at the same values.
#   set_driving_cell, set_load: partition ports are inner nets here, driven and
#     loaded by placed cells and extracted wires.
#   set_input_delay, set_output_delay and the procedures they use: these are the
#     partition's port budgets, which the real paths through the top replace.
# Any other command stops the session.
set partition [interp create]
set recorded {}
proc record {command args} {
    lappend ::recorded [list $command $args]
    return ""
}
proc record_object {kind args} {
    set patterns {}
    set filter ""
    set of_objects ""
    for {set index 0} {$index < [llength $args]} {incr index} {
        set word [lindex $args $index]
        switch -- $word {
            -filter { set filter [lindex $args [incr index]] }
            -of_objects { set of_objects [lindex $args [incr index]] }
            default { lappend patterns $word }
        }
    }
    list ::flat_object $kind [join $patterns] $filter $of_objects
}
foreach command {create_clock set_clock_uncertainty set_case_analysis set_timing_derate set_driving_cell
    set_load set_input_delay set_output_delay set_max_delay set_min_delay set_false_path set_multicycle_path} {
    interp alias $partition $command {} record $command
}
foreach {command kind} {get_ports port get_clocks clock get_pins pin get_cells cell get_lib_cells lib_cell
    all_inputs inputs all_outputs outputs} {
    interp alias $partition $command {} record_object $kind
}
interp alias $partition all_clocks {} record_object clock *
interp alias $partition budget_source {} record source
$partition eval [list set budget_dir [file normalize $::env(FLAT_SDC_LIBRARY_DIR)]]
$partition eval {
    rename source tcl_source
    proc source {file} {
        if {[file dirname [file normalize $file]] eq $::budget_dir} {
            return [budget_source $file]
        }
        uplevel #0 [list tcl_source $file]
    }
    proc at_mean_arrival {clock} { list -clock $clock }
    proc mean_clock_arrival {clock {corner ""}} { return 0.0 }
    proc unknown {args} {
        error "partition constraints: [lindex $args 0] is neither taken nor left out by the flat run"
    }
}
$partition eval [list tcl_source $::env(FLAT_PARTITION_SDC)]
interp delete $partition

set left_out {
    create_clock "the top defines every clock at its own ports"
    set_clock_uncertainty "the top sets the same uncertainty on every clock"
    set_case_analysis "the top holds the ports that drive these pins"
    set_driving_cell "partition ports are inner nets, driven by placed cells"
    set_load "partition ports are inner nets, loaded by placed cells"
    set_input_delay "port budget, replaced by the paths through the top"
    set_output_delay "port budget, replaced by the paths through the top"
    source "procedures for the port budgets"
}

# Partition clock names and the ports they are defined on
set clock_ports {}
foreach entry $recorded {
    lassign $entry command arguments
    if {$command ne "create_clock"} continue
    set ports {}
    foreach word $arguments {
        if {[lindex $word 0] eq "::flat_object"} {
            lappend ports {*}[lindex $word 2]
        }
    }
    set at [lsearch -exact $arguments -name]
    set name [expr {$at >= 0 ? [lindex $arguments $at+1] : [lindex $ports 0]}]
    dict lappend clock_ports $name {*}$ports
}

# Top clocks that stand for partition clocks in one instance
proc instance_clocks {instance patterns} {
    set names {}
    foreach pattern $patterns {
        set matched 0
        dict for {clock ports} $::clock_ports {
            if {![string match $pattern $clock]} continue
            set matched 1
            foreach port $ports {
                foreach top_clock [get_property [get_pins $instance/$port] clocks] {
                    lappend names [get_full_name $top_clock]
                }
            }
        }
        if {!$matched} {
            error "partition constraints: no partition clock matches $pattern"
        }
    }
    set names [lsort -unique $names]
    if {![llength $names]} {
        error "partition constraints: no top clock reaches the pins of $patterns in $instance"
    }
    return $names
}

# A partition object query as it reads in one instance
proc instance_objects {instance command word} {
    lassign $word tag kind patterns filter of_objects
    set options [expr {$filter eq "" ? "" : " -filter {$filter}"}]
    if {$of_objects ne ""} {
        if {$kind ni {port pin} || [lindex $of_objects 1] ne "cell" || $patterns ne ""} {
            error "partition constraints: $command takes [lindex $of_objects 1] objects of $kind, which the flat run can't map"
        }
        return "\[get_pins -of_objects [instance_objects $instance $command $of_objects]$options\]"
    }
    switch $kind {
        clock {
            return "\[get_clocks {[instance_clocks $instance $patterns]}\]"
        }
        port - pin {
            set pins [lmap pattern $patterns { string cat $instance/$pattern }]
            return "\[get_pins$options {$pins}\]"
        }
        cell {
            set cells [lmap pattern $patterns { string cat $instance/$pattern }]
            return "\[get_cells$options {$cells}\]"
        }
        lib_cell {
            return "\[get_lib_cells$options {$patterns}\]"
        }
    }
    error "partition constraints: $command on [join $patterns] ($kind) has no meaning inside an instance"
}

# A partition command as it is set in one instance
proc instance_command {instance command arguments} {
    set flags {}
    set from {}
    set through_first {}
    set throughs {}
    set through_last {}
    set to {}
    set option ""
    foreach word $arguments {
        if {[lindex $word 0] ne "::flat_object"} {
            if {$word in {-from -through -to}} {
                set option $word
            } elseif {$option ne ""} {
                error "partition constraints: $command $option $word names no object the flat run can map"
            } else {
                lappend flags $word
            }
            continue
        }
        set objects [instance_objects $instance $command $word]
        set kind [lindex $word 1]
        switch -- $option {
            -from {
                if {$kind eq "port"} { set through_first $objects } else { set from $objects }
            }
            -to {
                if {$kind eq "port"} { set through_last $objects } else { set to $objects }
            }
            -through {
                lappend throughs $objects
            }
            default {
                lappend flags $objects
            }
        }
        set option ""
    }
    set text [join [list $command {*}$flags]]
    if {$from ne ""} { append text " -from $from" }
    foreach objects [list $through_first {*}$throughs $through_last] {
        if {$objects ne ""} { append text " -through $objects" }
    }
    if {$to ne ""} { append text " -to $to" }
    return $text
}

# Registers of each clock, to tell which exceptions stay inside one instance
set clock_owners {}
foreach clock [all_clocks] {
    set owners [lsort -unique [lmap cell [all_registers -clock $clock -cells] {
        lindex [split [get_full_name $cell] /] 0
    }]]
    dict set clock_owners [get_full_name $clock] $owners
}

set channel [open $out/constraints.txt w]
puts $channel "partition constraints from $::env(FLAT_PARTITION_SDC), mode $mode"
set applied {}
set left_count {}
foreach entry $recorded {
    lassign $entry command arguments
    if {[dict exists $left_out $command]} {
        dict incr left_count $command
        continue
    }
    foreach instance $instances {
        set text [instance_command $instance $command $arguments]
        if {[dict exists $applied $text]} continue
        eval $text
        dict set applied $text 1

        set scope "design-wide"
        if {[string first "$instance/" $text] >= 0} {
            set scope "inside $instance"
        }
        foreach {match names} [regexp -all -inline {get_clocks \{([^\}]*)\}} $text] {
            foreach name $names {
                if {[dict get $clock_owners $name] eq [list $instance]} { set scope "inside $instance" }
            }
        }
        puts $channel "applied $scope: $text"
    }
}
dict for {command count} $left_count {
    puts $channel "left out: $count x $command, [dict get $left_out $command]"
}
close $channel

# Reports
# The first search warns about clock pairs here, so it runs before any
# section is captured.
report_worst_slack -max
report_worst_slack -min

section $report units { report_units }

section $report setup {
    report_worst_slack -max
    report_tns -max
    puts "violating endpoints max [sta::endpoint_violation_count max]"
}
section $report hold {
    report_worst_slack -min
    report_tns -min
    puts "violating endpoints min [sta::endpoint_violation_count min]"
}

# One line a path: slack, startpoint and endpoint
proc path_lines {ends} {
    foreach end $ends {
        puts [format "path %.2f %s -> %s" [get_property $end slack] \
            [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
    puts "paths listed [llength $ends]"
}

# Ten worst paths each way, listed and in full
foreach {side title file} {max "setup paths" setup_paths.txt min "hold paths" hold_paths.txt} {
    set ends [lrange [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 10 \
        -endpoint_path_count 1] 0 9]
    section $report $title { path_lines $ends }
    with_output_to_variable text { sta::report_path_ends $ends }
    set channel [open $out/$file w]
    puts -nonewline $channel $text
    close $channel
}

# Failing hold endpoints by instance and pin
section $report "failing hold" {
    set failing {}
    foreach end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
        if {[get_property $end slack] >= 0} continue
        set parts [split [get_full_name [get_property $end endpoint]] /]
        set place [expr {[llength $parts] > 2 ? [lindex $parts 0] : "top"}]
        set pin [expr {[llength $parts] > 1 ? [lindex $parts end] : "port"}]
        dict incr failing "$place $pin"
    }
    puts "failing hold endpoints [tcl::mathop::+ 0 {*}[dict values $failing]]"
    foreach key [lsort [dict keys $failing]] {
        puts "failing hold at $key [dict get $failing $key]"
    }
}

# Scan enable at the scan flops
# The shift mode's false paths to the D pins hold only while scan_en reaches
# every scan flop at 1, as the function mode's timing holds only at 0.
set scan_enable [dict get {func 0 shift 1} $mode]
section $report "scan enable" {
    set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDFH*" *]
    set other {}
    foreach flop $scan_flops {
        set value [sta::pin_sim_logic_value [get_pins -of_objects $flop -filter "lib_pin_name == SE"]]
        if {$value ne $scan_enable} { lappend other "[get_full_name $flop] $value" }
    }
    puts "scan flops [llength $scan_flops]"
    puts "scan flops with scan_en not at $scan_enable: [llength $other]"
    foreach line [lrange $other 0 9] { puts "  $line" }
}

# Three worst paths each way
# The start is the launch clock and clock to output at a register, or the
# input delay at a port. The capture is the clock edge at the end register,
# or at the mean arrival for a port. The margin is the setup or hold time, or
# the output delay, and the common clock path's derate comes back as crpr.
section $report "worst paths" {
    foreach {side check} {max setup min hold} {
        set ends [lrange [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 3 \
            -endpoint_path_count 1] 0 2]
        set rank 0
        foreach end $ends {
            set points [get_property $end points]
            set start [get_property [lindex $points 0] arrival]
            set arrival [get_property [lindex $points end] arrival]
            set clocks [lmap clock [list [get_property $end startpoint_clock] [get_property $end endpoint_clock]] {
                expr {$clock eq "" ? "none" : [get_full_name $clock]}
            }]
            puts [format "worst %s %d slack %.2f from %s to %s clocks %s start %.2f data %.2f capture %.2f margin %.2f crpr %.2f" \
                $check [incr rank] [get_property $end slack] [get_full_name [get_property $end startpoint]] \
                [get_full_name [get_property $end endpoint]] [join $clocks ,] $start [expr {$arrival - $start}] \
                [sta::time_sta_ui [$end target_clk_arrival]] [sta::time_sta_ui [$end margin]] \
                [sta::time_sta_ui [$end crpr]]]
        }
        puts "worst $check paths [llength $ends]"
    }
}

# Scan ports
# Hold from every scan input and to every scan output, which both modes
# keep.
section $report "scan input hold" {
    path_lines [lrange [find_timing_paths -path_delay min -from [get_ports scan_in_*] -sort_by_slack \
        -group_path_count 3 -endpoint_path_count 1] 0 2]
}
section $report "scan output hold" {
    path_lines [lrange [find_timing_paths -path_delay min -to [get_ports scan_out_*] -sort_by_slack \
        -group_path_count 3 -endpoint_path_count 1] 0 2]
}

# Lane inputs
# From the rx_valid and rx_data pins to the partitions' input registers,
# which the top sees only as the partition's Liberty pins. In shift they end
# only at D pins, so none is timed there.
set lane_ports [get_ports {rx_valid_* rx_data_*}]
section $report "lane input hold" {
    set lane_ends [find_timing_paths -path_delay min -from $lane_ports -sort_by_slack \
        -group_path_count 2000 -endpoint_path_count 1]
    set failing 0
    foreach end $lane_ends {
        if {[get_property $end slack] < 0} { incr failing }
    }
    path_lines [lrange $lane_ends 0 9]
    puts "lane input endpoints [llength $lane_ends]"
    puts "lane input endpoints failing hold $failing"
}
section $report "lane input setup" {
    path_lines [lrange [find_timing_paths -path_delay max -from $lane_ports -sort_by_slack \
        -group_path_count 10 -endpoint_path_count 1] 0 9]
}
report_checks -path_delay min -from $lane_ports -format full_clock_expanded > $out/lane_input_hold.txt

section $report checks { check_setup -verbose }
section $report end { puts "complete" }
