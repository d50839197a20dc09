# Hand-off constraints of a routed level, one mode a session

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HANDOFF_DB)

# The parasitics go in ahead of the constraints, so that the mean clock
# arrivals that pick the reference pins are measured on the routed wires, as
# sign-off measures them.
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)

# Timing figures
# Worst slack at each corner, then the unconstrained endpoints and the slack
# of every endpoint. The worst slack comes first, so that the timer's
# warnings of its first update stay out of the reports.
set figures {}
foreach side {max min} {
    foreach corner $::env(CORNERS) {
        lappend figures "worst slack $side $corner [format %.6f [sta::worst_slack -$side -scene $corner]]"
    }
}

with_output_to_variable text { check_setup -verbose -unconstrained_endpoints }
set lines [split [string trim $text] \n]
set count 0
if {[llength $lines] && ![regexp {^Warning: There (?:is|are) (\d+) unconstrained endpoints?\.$} [lindex $lines 0] -> count]} {
    error "unparsed line of check_setup: [lindex $lines 0]"
}
set endpoints [lrange $lines 1 end]
if {[llength $endpoints] != $count} {
    error "check_setup counts $count unconstrained endpoints and lists [llength $endpoints]"
}
lappend figures "unconstrained endpoints $count" {*}$endpoints

foreach side {max min} {
    foreach corner $::env(CORNERS) {
        with_output_to_variable text [list report_checks -path_delay $side -scene $corner \
            -group_path_count 100000000 -endpoint_path_count 1 -format end -digits 6]
        lappend figures "endpoint slack $side $corner" {*}[split [string trim $text] \n]
    }
}

set channel [open $::env(HANDOFF_TIMING) w]
puts $channel [join $figures \n]
close $channel
puts [join [lrange $figures 0 4] \n]

if {[info exists ::env(HANDOFF_WRITE)]} {
    # Write
    set file $::env(HANDOFF_WRITE)
    write_sdc -no_timestamp -digits 6 $file

    # write_sdc names the slow library in every set_driving_cell, and a
    # session that loads one corner's Liberty stops there. The name is
    # dropped, so that the cell is found by its own name, as the project's
    # constraints find it.
    set channel [open $file]
    set text [read $channel]
    close $channel
    regsub -all -line {^set_driving_cell -library \S+ } $text {set_driving_cell } text
    set channel [open $file w]
    puts -nonewline $channel $text
    close $channel
    puts "wrote $file"
} else {
    # Check
    # The written constraints are read without the sign-off command's SDC
    # procedures, so none of them may exist here.
    foreach name {at_mean_arrival mean_clock_arrival} {
        if {[info commands $name] ne ""} {
            error "$name is defined after reading $::env(HANDOFF_SDC)"
        }
    }

    set channel [open $::env(HANDOFF_EXPECT)]
    set expected [split [string trimright [read $channel] \n] \n]
    close $channel
    if {[llength $expected] != [llength $figures]} {
        error "[llength $figures] timing lines from $::env(HANDOFF_SDC) against [llength $expected] in $::env(HANDOFF_EXPECT)"
    }
    foreach line $figures wanted $expected {
        if {$line ne $wanted} {
            error "timing differs from $::env(HANDOFF_EXPECT): '$line' where '$wanted' was read"
        }
    }
    puts "same timing as $::env(HANDOFF_EXPECT), [llength $figures] lines"
}
