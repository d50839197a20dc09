# Static drop of the top's grid, with the macros at a power of our choosing

set supply_v $::env(IR_SUPPLY_V)
set limit_pct $::env(IR_LIMIT_PCT)
set out $::env(IR_OUT)
file mkdir $out

# Layout
read_lef $::env(IR_TECH_LEF)
foreach lef $::env(IR_LEFS) {
    read_lef $lef
}
read_def $::env(IR_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Sheet resistances
# The platform gives a wire's resistance in kohm per um at the layer's least
# width and a via's in kohm a cut, where the solver takes ohms per square and
# ohms. M8, M9 and the pad layer have no value there and take M7's, and V9
# takes V8's, as in sign-off's drop check. Liberty is not read, because the
# solver would then put its own power on the cells in place of the table's.
set rc_file [open $::env(IR_RC)]
set rc [read $rc_file]
close $rc_file
set micron [$tech getDbUnitsPerMicron]
foreach {-> kind name kohm} [regexp -all -inline {set_layer_rc\s+-(layer|via)\s+(\S+)\s+-resistance\s+(\S+)} $rc] {
    set layer [$tech findLayer $name]
    if {$kind eq "layer"} {
        $layer setResistance [expr {$kohm * 1000 * [$layer getWidth] / double($micron)}]
    } else {
        $layer setResistance [expr {$kohm * 1000}]
    }
}
foreach {layer like} {M8 M7 M9 M7 Pad M7 V9 V8} {
    if {[[$tech findLayer $layer] getResistance] == 0} {
        [$tech findLayer $layer] setResistance [[$tech findLayer $like] getResistance]
    }
}
foreach layer [$tech getLayers] {
    set routing [expr {[$layer getType] eq "ROUTING"}]
    set via [expr {[$layer getType] eq "CUT" && [$layer getLowerLayer] ne "NULL" && [[$layer getLowerLayer] getType] eq "ROUTING"}]
    if {($routing || $via) && [$layer getResistance] <= 0} {
        puts "FAIL: [$layer getName] has no resistance after $::env(IR_RC)"
        exit 1
    }
}

# Power of each instance
# A table row is: instance, cell, internal, switching, leakage and total
# power in watts. A macro named in IR_MACRO_MW takes that power in place of
# its own, and one named in IR_MACRO_ADD_MW takes that much more.
set fixed_mw [dict create {*}$::env(IR_MACRO_MW)]
set added_mw [dict create {*}$::env(IR_MACRO_ADD_MW)]

proc read_power_table {path fixed_mw added_mw} {
    set table [dict create]
    set file [open $path]
    gets $file header
    if {![string match "instance\tcell\t*total_w" $header]} {
        puts "FAIL: $path is no instance power table"
        exit 1
    }
    while {[gets $file line] >= 0} {
        set fields [split $line \t]
        if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
            puts "FAIL: $path has an unreadable row: $line"
            exit 1
        }
        lassign $fields name cell
        set watts [lindex $fields 5]
        if {[dict exists $fixed_mw $cell]} {
            set watts [expr {[dict get $fixed_mw $cell] / 1000.0}]
        }
        if {[dict exists $added_mw $cell]} {
            set watts [expr {$watts + [dict get $added_mw $cell] / 1000.0}]
        }
        dict set table $name [list $cell $watts]
    }
    close $file
    return $table
}

# A hardened block draws the sum of its own table
set block_watts [dict create]
foreach {cell path} $::env(IR_BLOCK_TABLES) {
    set sum 0.0
    dict for {name row} [read_power_table $path $fixed_mw $added_mw] {
        set sum [expr {$sum + [lindex $row 1]}]
    }
    dict set block_watts $cell $sum
    puts [format "block %s: %.3f mW from %s" $cell [expr {$sum * 1000}] $path]
}

set powers [read_power_table $::env(IR_POWER_TABLE) $fixed_mw $added_mw]
set missing {}
set total 0.0
set by_cell [dict create]
foreach inst [$block getInsts] {
    set cell [[$inst getMaster] getName]
    set name [string map {\\ {}} [$inst getName]]
    if {[dict exists $block_watts $cell]} {
        set watts [dict get $block_watts $cell]
    } elseif {[dict exists $powers $name]} {
        set watts [lindex [dict get $powers $name] 1]
    } else {
        lappend missing $name
        continue
    }
    set_pdnsim_inst_power -inst [$inst getName] -power $watts
    set total [expr {$total + $watts}]
    if {[[$inst getMaster] isBlock]} {
        dict lappend by_cell $cell $watts
    }
}
if {[llength $missing] > 0} {
    puts "FAIL: the power table has no row for [llength $missing] instances, first [lindex $missing 0]"
    exit 1
}
puts [format "power: %.2f mW in all" [expr {$total * 1000}]]
dict for {cell watts} $by_cell {
    puts [format "power: %.2f mW in %d of %s" [expr {[tcl::mathop::+ {*}$watts] * 1000}] [llength $watts] $cell]
}

# Sources
# Each source is a square as wide as the strap of the rail's top layer that
# it lands on, centred on the strap's middle line, as in sign-off's drop
# check. The bump points lie 0.25 um off that line, and a 2 um square centred
# on them fed other nodes of the VDD straps, which read 1.1 mV less than
# sign-off on the routed top of release 1.1. A rail without a source fails,
# because the solver would then feed it over all its pins.
set sources_file [open $::env(IR_SOURCES)]
set config [read $sources_file]
close $sources_file
set failed 0
foreach {rail rail_v} [list VDD $supply_v VSS 0] {
    set net [$block findNet $rail]
    set top_layer ""
    set boxes {}
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia]} {
                continue
            }
            lappend boxes $box
            if {$top_layer eq "" || [[$box getTechLayer] getRoutingLevel] > [$top_layer getRoutingLevel]} {
                set top_layer [$box getTechLayer]
            }
        }
    }
    set vsrc [open $out/$rail.vsrc w]
    set count 0
    set inside 0
    foreach line [split $config \n] {
        if {[regexp "^sources\\.$rail\\s*=" $line]} {
            set inside 1
        }
        if {!$inside} {
            continue
        }
        foreach {-> layer x y} [regexp -all -inline {\[\s*"(\w+)"\s*,\s*([-\d.]+)\s*,\s*([-\d.]+)\s*\]} $line] {
            if {$layer ne [$top_layer getName]} {
                puts "FAIL: a $rail source lies on $layer, where the rail's top layer is [$top_layer getName]"
                exit 1
            }
            set landed 0
            foreach box $boxes {
                if {[$box getTechLayer] eq $top_layer && [$box xMin] <= $x * $dbu && $x * $dbu <= [$box xMax]
                    && [$box yMin] <= $y * $dbu && $y * $dbu <= [$box yMax]} {
                    set landed 1
                    set size [expr {min([$box getDX], [$box getDY]) / double($dbu)}]
                    if {[$box getDY] > [$box getDX]} {
                        set x [expr {([$box xMin] + [$box xMax]) / (2.0 * $dbu)}]
                    } else {
                        set y [expr {([$box yMin] + [$box yMax]) / (2.0 * $dbu)}]
                    }
                    break
                }
            }
            if {!$landed} {
                puts "FAIL: the $rail source at ($x, $y) lies on no $layer wire of $rail"
                exit 1
            }
            puts $vsrc "$x, $y, $size, $rail_v"
            incr count
        }
        # The list ends at the first bracket that closes no source
        regsub -all {\[[^][]*\]} $line {} rest
        if {[string first "\]" $rest] >= 0} {
            break
        }
    }
    close $vsrc
    if {$count == 0} {
        puts "FAIL: $rail has no readable source in $::env(IR_SOURCES)"
        exit 1
    }

    # Solve
    set_pdnsim_net_voltage -net $rail -voltage $rail_v
    analyze_power_grid -net $rail -vsrc $out/$rail.vsrc -voltage_file $out/$rail.voltage.csv

    # Worst pin
    set voltages [open $out/$rail.voltage.csv]
    gets $voltages
    set worst_mv -1
    while {[gets $voltages line] >= 0} {
        lassign [split $line ,] name pin layer x y volts
        set drop_mv [expr {abs($rail_v - $volts) * 1000}]
        if {$drop_mv > $worst_mv} {
            set worst_mv $drop_mv
            set worst "$name ($x, $y)"
        }
    }
    close $voltages
    if {$worst_mv < 0} {
        puts "FAIL: $rail: no pin voltage in $out/$rail.voltage.csv"
        exit 1
    }
    set pct [expr {$worst_mv / ($supply_v * 10)}]
    set verdict [expr {$pct > $limit_pct ? "FAIL" : "pass"}]
    if {$pct > $limit_pct} {
        set failed 1
    }
    puts [format "%s drop/%s: %.3f %% (at most %s), %.2f mV at %s, %d sources" \
        $verdict $rail $pct $limit_pct $worst_mv $worst $count]
}

if {$failed} {
    puts "FAIL: static drop over $limit_pct %"
    exit 1
}
puts "PASS: static drop within $limit_pct % on every rail"
