# Scan stitch by location after a first global placement
# Each chain holds flops of one clock domain only: clk_core on scan_in_core,
# rx_clk_l on scan_in_rx[l], ring_clk on scan_in_ring. A domain is split into
# horizontal bands, one chain each, and a chain runs east along the lower half
# of its band and back west along the upper half, so both ends lie near the
# scan ports on the west edge. No chain ends on a synchronizer's first stage.

set block [ord::get_db_block]
set max_chain 1000

# First placement
# The floorplan fixes every pin, so the stock step has placed nothing yet.
set unplaced 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        incr unplaced
    }
}
if {$unplaced > 0} {
    global_placement -skip_io -density [place_density_with_lb_addon]
}

# Clock domain of each scan flop
# The clock pin is traced back through buffers, muxes and the CLK pin of
# clock gates to the clock ports.
set clock_ports {clk_core ring_clk rx_clk_0 rx_clk_1 rx_clk_2 rx_clk_3}
set ::clock_roots_of_net [dict create]

proc clock_roots {net depth} {
    if {$net eq "NULL" || $depth > 24} {
        return {}
    }
    set key [$net getName]
    if {[dict exists $::clock_roots_of_net $key]} {
        return [dict get $::clock_roots_of_net $key]
    }
    set roots {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            lappend roots [$bterm getName]
        }
    }
    foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} {
            continue
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(DFF|SDF|DHL|DLL|TIE|fakeregfile)} $master]} {
            continue
        }
        foreach input [$inst getITerms] {
            if {![$input isInputSignal]} {
                continue
            }
            if {[string match ICG* $master] && [[$input getMTerm] getName] ne "CLK"} {
                continue
            }
            lappend roots {*}[clock_roots [$input getNet] [expr {$depth + 1}]]
        }
    }
    set roots [lsort -unique $roots]
    dict set ::clock_roots_of_net $key $roots
    return $roots
}

set flops_of_domain [dict create]
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    set roots [clock_roots [[$inst findITerm CLK] getNet] 0]
    set domain {}
    foreach root $roots {
        if {$root in $clock_ports} {
            lappend domain $root
        }
    }
    if {[llength $domain] != 1} {
        utl::error FLW 911 "Scan flop [$inst getName] has clock roots {$roots}, not one domain."
    }
    lassign [$inst getLocation] x y
    dict lappend flops_of_domain $domain [list $inst $x $y]
}

# Chains of each domain
set chains {}
dict for {domain flops} $flops_of_domain {
    switch -glob $domain {
        clk_core {
            set ports {}
            foreach bterm [$block getBTerms] {
                if {[regexp {^scan_in_core\[([0-9]+)\]$} [$bterm getName] -> index]} {
                    lappend ports [list "scan_in_core\[$index\]" "scan_out_core\[$index\]"]
                }
            }
            set ports [lsort -dictionary -index 0 $ports]
        }
        rx_clk_* {
            set lane [string range $domain 7 end]
            set ports [list [list "scan_in_rx\[$lane\]" "scan_out_rx\[$lane\]"]]
        }
        ring_clk {
            set ports [list [list scan_in_ring scan_out_ring]]
        }
    }
    set count [llength $ports]
    set total [llength $flops]
    if {$total > $count * $max_chain} {
        utl::error FLW 912 "$total flops on $domain do not fit $count chains of $max_chain."
    }

    set by_height [lsort -real -index 2 $flops]
    for {set chain 0} {$chain < $count} {incr chain} {
        set first [expr {$chain * $total / $count}]
        set last [expr {($chain + 1) * $total / $count - 1}]
        set band [lrange $by_height $first $last]
        set half [expr {[llength $band] / 2}]
        set lower [lsort -real -index 1 [lrange $band 0 [expr {$half - 1}]]]
        set upper [lsort -real -decreasing -index 1 [lrange $band $half end]]
        set order [lmap flop [concat $lower $upper] {lindex $flop 0}]

        # A chain must not end on a synchronizer's first stage
        set end [expr {[llength $order] - 1}]
        while {$end >= 0 && [string match *stage1* [[lindex $order $end] getName]]} {
            incr end -1
        }
        if {$end < 0} {
            utl::error FLW 913 "Chain on $domain holds only synchronizer first stages."
        }
        set tail [lindex $order $end]
        set order [concat [lreplace $order $end $end] [list $tail]]

        lassign [lindex $ports $chain] in_port out_port
        lappend chains [list $domain $in_port $out_port $order]
    }
}

# Stitch
proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "scan_[incr ::scan_net_count]"]
        $iterm connect $net
    }
    return $net
}
set ::scan_net_count 0

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set freed {}
foreach chain $chains {
    lassign $chain domain in_port out_port order

    set in_bterm [$block findBTerm $in_port]
    set net [$in_bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $in_port]
        $in_bterm connect $net
    }
    foreach flop $order {
        [$flop findITerm SI] connect $net
        set net [output_net $flop QN]
    }

    # The RTL ties the scan outputs low until the chain takes them.
    set out_bterm [$block findBTerm $out_port]
    set old [$out_bterm getNet]
    if {$old ne "NULL"} {
        $out_bterm disconnect
        lappend freed $old
    }
    $out_bterm connect $net

    puts $report "$in_port $out_port $domain [llength $order] [[lindex $order end] getName]"
}
close $report

# Ties and nets left without a load
foreach net [lsort -unique $freed] {
    if {[llength [$net getBTerms]] > 0} {
        continue
    }
    set loads 0
    set ties {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
            lappend ties [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads == 0} {
        foreach tie $ties {
            odb::dbInst_destroy $tie
        }
        odb::dbNet_destroy $net
    }
}

utl::info FLW 914 "Scan stitch: [llength $chains] chains, see scan_chains.txt."
