# Picture of the top's clock trunk alone over its floorplan

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Trunk cells and regional gates
# The trunk's cells keep the names that the trunk and the tap padding gave
# them, with the branch as the second word (trunk_port2_1 is on port2, the
# pin's input buffer is on the root column). The gates are the clock root's
# ICGs.
set cells [dict create]
set gates [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {$name eq "clock_input_buffer"} {
        dict set cells $inst column
    } elseif {[regexp {^trunk_([a-z]+\d?)_} $name -> branch]} {
        dict set cells $inst $branch
    } elseif {[string match ICG* [[$inst getMaster] getName]]} {
        if {[regexp {gen_port\\?\[(\d)\\?\]\.u_port_gate} $name -> port]} {
            dict set gates port$port $inst
        } elseif {[string match *u_cluster_gate* $name]} {
            dict set gates cluster $inst
        }
    }
}
if {[dict size $gates] != 5 || [dict size $cells] == 0} {
    utl::error FLW 960 "Found gates [dict keys $gates] and [dict size $cells] trunk cells, not a built trunk."
}

# Trunk nets
# Every signal net on a trunk cell is a trunk net: the pin, the root column,
# the gate bank, the gates' outputs to their lines, each line, its pads and
# its tap. A net takes the branch of the trunk cell that drives it, or else
# of the one that it feeds.
set nets [dict create]
foreach direction {output input} {
    dict for {inst branch} $cells {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [dict exists $nets [$net getName]]} {
                continue
            }
            if {($direction eq "output") == [$iterm isOutputSignal]} {
                dict set nets [$net getName] $branch
            }
        }
    }
}

# Floorplan without cells and wires, then the trunk over it
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Rows/*" visible false
gui::set_display_controls "Tracks/*" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false
gui::set_display_controls "Misc/Instances/Blockages" visible false
gui::set_display_controls "Shape Types/*" visible false
gui::set_display_controls "Blockages/*" visible false

set colour [dict create column 0 port0 1 port1 2 port2 3 port3 4 cluster 5 free 6 root 7]
dict for {name branch} $nets {
    gui::highlight_net $name [dict get $colour $branch]
}
dict for {inst branch} $cells {
    gui::highlight_inst [$inst getName] [dict get $colour $branch]
}
dict for {branch gate} $gates {
    gui::highlight_inst [$gate getName] [dict get $colour $branch]
}

# Labels
proc label_at {inst text dy anchor} {
    set box [$inst getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu + $dy}]
    add_label -position [list $x $y] -anchor $anchor -color white -size 14 $text
}
foreach port {0 1 2 3} {
    label_at [$block findInst trunk_port${port}_tap] "G$port tap" 4 {bottom center}
}
label_at [$block findInst trunk_cluster_tap] "GC tap and gate" 4 {bottom center}
label_at [$block findInst trunk_free_tap] "F strip tap" -3 {top center}
label_at [$block findInst trunk_root_tap] "F root tap" -3 {top left}
label_at [dict get $gates port0] "gate bank G0 to G3" 12 {bottom left}
label_at [$block findInst clock_input_buffer] "clk_core" 3 {bottom left}

set die [$block getDieArea]
save_image -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
    -resolution [expr {[$die dx] / double($dbu) / $::env(PICTURE_WIDTH)}] $::env(PICTURE_FILE)
