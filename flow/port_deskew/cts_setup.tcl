# Ahead of the clock tree

# Clock wire estimate
# The tree is routed on M5 (19 ohm/um), while the platform estimates clock
# wires at 51 ohm/um, which made the tree deeper than it needs to be.
set_wire_rc -clock -layer M5

# Clock port buffers
# The lane clocks and the scan clock meet the lane clock muxes straight from
# their pins, and every port that switches must see a buffer first. The tree
# builder takes clk_core and ring_clk on buffers of its own.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
foreach port {rx_clk_0 rx_clk_1 rx_clk_2 rx_clk_3 scan_clk} {
    set bterm [$block findBTerm $port]
    lassign [$bterm getFirstPinLocation] found x y
    set x [expr {min(max($x, [$core xMin]), [$core xMax]) / double($units)}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax]) / double($units)}]
    insert_buffer -net [[$bterm getNet] getName] -buffer_cell BUFx6f_ASAP7_75t_L \
        -location [list $x $y] -buffer_name ${port}_buffer -net_name ${port}_buffered
}

# Sinks kept off the tree
# The tree builder puts macros on a tree of their own, clocked well apart
# from the registers, so the lane FIFO clock pins are taken off here and
# hung on the register tree after it is built. A read clock pin comes from
# its FIFO's read gate, so the gate's clock pin is taken off in its place,
# and the gate is hung on the tree beside its macro. The lane pin registers
# get a shallow branch of their own after the tree for the same reason as
# the lane budgets: they are timed from the rx_clk pin.
set ::detached_clock_pins {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] isBlock]} {
        set pins {wclk}
    } elseif {[regexp {^u_fifo[0-3]\.u_read_gate\.u_icg$} $name]} {
        set pins {CLK}
    } elseif {[regexp {^u_lane[0-3]\.rx_(valid|data)_pin} $name]} {
        set pins {CLK}
    } else {
        continue
    }
    foreach pin $pins {
        set iterm [$inst findITerm $pin]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            utl::error FLW 941 "$name/$pin has no clock net."
        }
        lappend ::detached_clock_pins [list $name $pin [$net getName]]
        $iterm disconnect
    }
}
utl::info FLW 942 "[llength $::detached_clock_pins] clock pins kept off the tree."
