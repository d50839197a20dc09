# Ahead of global route

# Lane FIFO pin columns
# The macro pins are 24 nm squares in one column at a 144 nm pitch. Where
# an M5 track runs through that column, the router drops a via on each pin
# and stacks the nets on the one track, which shorted them on the two macros
# whose pins face west. An M5 obstruction over each pin column makes every
# pin leave on M4, as it does on the macros whose pins miss the M5 tracks.
set block [ord::get_db_block]
set m5 [[[ord::get_db] getTech] findLayer M5]
set margin [expr {round(0.072 * [$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set left {}
    set right {}
    set bottom {}
    set top {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set box [$iterm getBBox]
        lappend left [$box xMin]
        lappend right [$box xMax]
        lappend bottom [$box yMin]
        lappend top [$box yMax]
    }
    odb::dbObstruction_create $block $m5 \
        [expr {[tcl::mathfunc::min {*}$left] - $margin}] [expr {[tcl::mathfunc::min {*}$bottom] - $margin}] \
        [expr {[tcl::mathfunc::max {*}$right] + $margin}] [expr {[tcl::mathfunc::max {*}$top] + $margin}]
}
