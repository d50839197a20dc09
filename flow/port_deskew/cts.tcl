# After the clock tree

source [file join [file dirname [info script]] clock_report.tcl]
set block [ord::get_db_block]
set out $::env(LEVEL_BUILD)/cts
file mkdir $out

# Nets of the tree below a root that drive registers
proc clock_leaf_nets {net} {
    set leaves {}
    set drives_sinks 0
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
            continue
        }
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                    lappend leaves {*}[clock_leaf_nets [$output getNet]]
                }
            }
        } else {
            set drives_sinks 1
        }
    }
    if {$drives_sinks} {
        lappend leaves $net
    }
    return $leaves
}

proc net_driver_xy {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return [lrange [$iterm getAvgXY] 1 2]
        }
    }
    foreach bterm [$net getBTerms] {
        return [lrange [$bterm getFirstPinLocation] 1 2]
    }
    error "net [$net getName] has no driver"
}

# Lane FIFO clock pins
# Each macro clock pin gets a buffer of its own beside the pin, fed from the
# net above the nearest leaf of its clock, so the macro is clocked at the
# depth of the registers around it. Hung straight on a leaf, the pin's load
# made that leaf 37 ps late at SS where two macros met on one leaf.
#
# A lane FIFO's read clock pin is driven by its read gate, which takes the
# place of that pin's buffer: the gate stands beside the pin and is fed from
# the same net. It is taken in the super low Vt form at five times drive,
# about 53 ps at SS into the pin from an 80 ps slew, where the kit's RVT gate
# at twice drive takes about 120 ps. The eight times drive gate is faster
# (34 ps) but its clock pin is 5.9 fF against 2.2 fF: the four of them on
# the net above the deskew controller's leaves made those leaves the block's
# latest sinks, 53 ps of spread at SS in the first placed tree.
set macro_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set read_gate_master [[ord::get_db] findMaster ICGx5_ASAP7_75t_SL]
set pin_registers [dict create]
foreach detached $::detached_clock_pins {
    lassign $detached inst_name pin net_name
    set inst [$block findInst $inst_name]
    set iterm [$inst findITerm $pin]
    set gate ""
    if {[string match ICG* [[$inst getMaster] getName]]} {
        # The read gate: placed by its macro's read clock pin
        set gate $inst
        set macro_pin ""
        foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
            if {[[[$load getInst] getMaster] isBlock]} {
                set macro_pin $load
            }
        }
        if {$macro_pin eq ""} {
            utl::error FLW 946 "Read gate $inst_name drives no macro pin."
        }
        lassign [lrange [$macro_pin getAvgXY] 1 2] x y
    } elseif {$pin eq "CLK"} {
        dict lappend pin_registers $net_name $iterm
        continue
    } else {
        lassign [lrange [$iterm getAvgXY] 1 2] x y
    }
    set nearest ""
    foreach leaf [clock_leaf_nets [$block findNet $net_name]] {
        lassign [net_driver_xy $leaf] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $leaf
            set best $distance
        }
    }
    set parent ""
    foreach leaf_iterm [$nearest getITerms] {
        if {[$leaf_iterm getIoType] eq "OUTPUT"} {
            set parent [[[$leaf_iterm getInst] findITerm A] getNet]
        }
    }
    if {$parent eq "" || $parent eq "NULL"} {
        utl::error FLW 945 "Leaf [$nearest getName] of $inst_name/$pin has no buffer above it."
    }
    if {$gate ne ""} {
        $gate swapMaster $read_gate_master
        $gate setLocation $x $y
        $gate setPlacementStatus PLACED
        $iterm connect $parent
        utl::info FLW 947 "$inst_name as [$read_gate_master getName] beside [[$macro_pin getInst] getName]/[[$macro_pin getMTerm] getName], from [$parent getName]."
        continue
    }
    set name "[string map {. _} $inst_name]_${pin}_buffer"
    set buffer [odb::dbInst_create $block $macro_buffer $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set branch [odb::dbNet_create $block "[string map {. _} $inst_name]_${pin}"]
    $branch setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $branch
    $iterm connect $branch
    utl::info FLW 943 "$inst_name/$pin on its own buffer from [$parent getName], beside leaf [$nearest getName]."
}

# Lane pin register branches
# One buffer at the centre of each lane's pin registers, right behind the
# lane clock mux, so these registers see the clock well ahead of the lane
# tree and the 60 ps minimum input delay needs little padding.
set branch_buffer [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
dict for {net_name iterms} $pin_registers {
    regexp {^u_lane([0-3])\.} [[[lindex $iterms 0] getInst] getName] -> lane
    set x 0
    set y 0
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] inst_x inst_y
        incr x $inst_x
        incr y $inst_y
    }
    set count [llength $iterms]
    set buffer [odb::dbInst_create $block $branch_buffer "rx_pin_clock_buffer_$lane"]
    $buffer setLocation [expr {$x / $count}] [expr {$y / $count}]
    $buffer setPlacementStatus PLACED
    set branch [odb::dbNet_create $block "rx_pin_clock_$lane"]
    $branch setSigType CLOCK
    [$buffer findITerm A] connect [$block findNet $net_name]
    [$buffer findITerm Y] connect $branch
    foreach iterm $iterms {
        $iterm connect $branch
    }
    utl::info FLW 944 "Lane branch rx_pin_clock_$lane from $net_name: $count pin registers."
}
global_connect
detailed_placement
estimate_parasitics -placement

# Constraints with the built tree
# Port budgets count from the mean arrival of the registers, which exists
# only now, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_spread $out/clock_arrivals_tree.tsv $out/clock_tree.txt
report_stage_timing $out/timing_before_repair.txt

# Setup and hold repair at both corners
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_clock_spread $out/clock_arrivals.tsv $out/clock.txt
report_stage_timing $out/timing.txt
report_gate_enables $out/gate_enables.txt
