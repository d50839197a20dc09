# Flow checks on the placed layout
# An unconstrained endpoint, a constraint that matches nothing, an illegal
# macro or an unconnected supply fails the flow.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

set faults {}

# Constraints that match nothing
# The stock flow keeps only what matched, so the project's own file is read
# again here. Warnings of the libraries, read as timing first needs them, are
# left out.
utl::redirectStringBegin
read_sdc $::env(PROJECT_DIR)/constraints/port_deskew.func.sdc
foreach line [split [utl::redirectStringEnd] \n] {
    if {[regexp {\[(WARNING|ERROR) [A-Z]+-[0-9]+\]} $line] && ![regexp {library|\.lib\M|linked cell} $line]} {
        lappend faults "constraints: $line"
    }
}

# Unconstrained endpoints
# check_setup also lists pins timed only by a path delay (rx_rst_n to its
# first synchronizer stage), so each listed pin must have no timed path at all.
utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints
set messages [utl::redirectStringEnd]
foreach line [split $messages \n] {
    if {![regexp {^\s+(\S+/\S+)\s*$} $line -> pin]} {
        continue
    }
    utl::redirectStringBegin
    report_checks -to [get_pins $pin] -format end
    set paths [utl::redirectStringEnd]
    if {![regexp {slack|MET|VIOLATED} $paths]} {
        lappend faults "endpoints: $pin is not timed"
    }
}

# Placement, macros included
if {[catch {check_placement -verbose} message]} {
    lappend faults "placement: $message"
}

# Supplies
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend faults "supply: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend faults "supply: $net: $message"
    }
}

foreach fault $faults {
    puts "FAULT $fault"
}
if {[llength $faults] > 0} {
    utl::error FLW 931 "[llength $faults] faults in the placed layout."
}
puts "Flow checks: no fault."
