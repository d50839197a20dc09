# Clock insertion and spread of each clock at every corner

# Arrivals come from the project's table writer, so the figures here are
# the same ones that the clock target check reads. The lane pin registers
# sit on their own shallow branch and are shown apart from the lane tree.
proc report_clock_spread {arrivals_file report_file} {
    set ::env(CLOCK_ARRIVALS) $arrivals_file
    source $::env(PROJECT_DIR)/scripts/write_clock_arrivals.tcl

    set groups [dict create]
    set table [open $arrivals_file]
    gets $table
    while {[gets $table line] >= 0} {
        lassign [split $line \t] pin clock arrival corner
        set group $clock
        if {[regexp {^u_lane[0-3]\.rx_(valid|data)_pin} $pin]} {
            set group "$clock pin registers"
        }
        dict lappend groups "$corner\t$group" $arrival
    }
    close $table

    set report [open $report_file w]
    puts $report [format "%-6s %-26s %6s %8s %8s %8s %8s" corner clock sinks min_ps mean_ps max_ps spread_ps]
    foreach key [lsort [dict keys $groups]] {
        lassign [split $key \t] corner group
        set values [dict get $groups $key]
        set low [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        puts $report [format "%-6s %-26s %6d %8.1f %8.1f %8.1f %8.1f" \
            $corner $group [llength $values] $low $mean $high [expr {$high - $low}]]
    }
    close $report
    puts [exec cat $report_file]
}

source $::env(PROJECT_DIR)/flow/common/gate_enables.tcl
source $::env(PROJECT_DIR)/flow/common/stage_timing.tcl
