# Picture of the credit31 ECO: its added cells and the nets it routed again
# over the routed top, cropped to the area that the change touched
#
# ECO_CHANGES is the ECO stage's changes.txt: "added NAME MASTER X Y" for each
# new cell and "routed NET" for each net whose wires were made again.

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set added {}
set routed {}
set file [open $::env(ECO_CHANGES)]
foreach line [split [read $file] \n] {
    if {[regexp {^added (\S+) } $line -> name]} {
        lappend added $name
    } elseif {[regexp {^routed (\S+)$} $line -> name]} {
        lappend routed $name
    }
}
close $file

# Every name must be in the database, or the picture would show less than
# the change.
set insts {}
foreach name $added {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ {}} $name]]
    }
    if {$inst eq "NULL"} {
        utl::error FLW 1030 "Added cell $name is not in [file tail $::env(PICTURE_DEF)]."
    }
    lappend insts $inst
}
set nets {}
foreach name $routed {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL"} {
        utl::error FLW 1031 "Routed net $name is not in [file tail $::env(PICTURE_DEF)]."
    }
    lappend nets $net
}
if {[llength $insts] == 0 || [llength $nets] == 0} {
    utl::error FLW 1032 "[llength $insts] added cells and [llength $nets] routed nets read from $::env(ECO_CHANGES)."
}

# Cells and wires dimmed to their outlines; the routed nets in the first
# highlight colour, the added cells in the fourth
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Rows/*" visible false
gui::set_display_controls "Tracks/*" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false
gui::set_display_controls "Shape Types/*" visible false
foreach net $nets {
    gui::highlight_net [$net getName] 0
}
foreach inst $insts {
    gui::highlight_inst [$inst getName] 3
}

# The area of the added cells, with a margin
set xs {}
set ys {}
foreach inst $insts {
    set box [$inst getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
}
set margin [expr {10.0 * $dbu}]
set die [$block getDieArea]
set x0 [expr {max([$die xMin], [tcl::mathfunc::min {*}$xs] - $margin) / double($dbu)}]
set y0 [expr {max([$die yMin], [tcl::mathfunc::min {*}$ys] - $margin) / double($dbu)}]
set x1 [expr {min([$die xMax], [tcl::mathfunc::max {*}$xs] + $margin) / double($dbu)}]
set y1 [expr {min([$die yMax], [tcl::mathfunc::max {*}$ys] + $margin) / double($dbu)}]
puts "ECO picture: [llength $insts] added cells, [llength $nets] routed nets, area $x0 $y0 $x1 $y1 um"
save_image -area [list $x0 $y0 $x1 $y1] \
    -resolution [expr {($x1 - $x0) / $::env(PICTURE_WIDTH)}] $::env(PICTURE_FILE)
