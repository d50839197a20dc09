# Core clock trunk of the top, built ahead of the tree builder

source [file join [file dirname [info script]] held_nets.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# The flow sources this file inside a procedure, so what the procedures
# below share is global.
set ::row_height [[[lindex [$block getRows] 0] getSite] getHeight]
# Every cell on the trunk is taken in the super low Vt form, which takes
# about a fifth off each stage against the low Vt one. The larger outline
# put the worst insertion near 610 ps with low Vt cells.
set ::repeater [[ord::get_db] findMaster BUFx24_ASAP7_75t_SL]
set input_buffer [[ord::get_db] findMaster BUFx6f_ASAP7_75t_SL]
set ::tap_driver [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set ::repeater_spacing [expr {130 * $dbu}]
set ::trunk_nets {}
set ::trunk_insts {}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc fed_by_port {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getBTerms]] > 0} {
      return 1
    }
  }
  return 0
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# Buffer at a place, driven from a net, driving a new net
# The net takes a suffix, because a netlist may not give a net and a cell one name.
proc add_buffer {master name x y input_net} {
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set output_net [new_net ${name}_net]
  [$inst findITerm Y] connect $output_net
  lappend ::trunk_insts $inst
  return $output_net
}

# A line of repeaters along one trunk row, from a buffer beside its driver
# to the tap driver at x_end
proc add_line {branch input_net x_start x_end y} {
  set length [expr {abs($x_end - $x_start)}]
  set count [expr {max(1, int(ceil($length / double($::repeater_spacing))))}]
  set net $input_net
  for {set i 0} {$i < $count} {incr i} {
    set x [expr {$x_start + ($x_end - $x_start) * $i / double($count)}]
    set net [add_buffer $::repeater trunk_${branch}_$i $x $y $net]
    lappend ::trunk_nets $net
  }
  return [add_buffer $::tap_driver trunk_${branch}_tap $x_end $y $net]
}

proc move_sinks {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

# Root pin, scan mux and gate bank
set clock_port [$block findBTerm clk_core]
set gates [dict create]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  if {[regexp {gen_port\\?\[(\d)\\?\]\.u_port_gate} [$inst getName] -> port]} {
    dict set gates port$port $inst
  } elseif {[string match *u_cluster_gate* [$inst getName]]} {
    dict set gates cluster $inst
  }
}
if {[dict size $gates] != 5} {
  utl::error FLW 950 "Expected five regional gates, found [dict keys $gates]."
}
set free_net [[[dict get $gates cluster] findITerm CLK] getNet]
set scan_mux [[driver_iterm $free_net] getInst]
foreach branch [dict keys $gates] {
  if {[[[dict get $gates $branch] findITerm CLK] getNet] ne $free_net} {
    utl::error FLW 951 "Gate $branch is not on the free clock net [$free_net getName]."
  }
}
# The regional gates are clock cells of the trunk too.
dict for {branch gate} $gates {
  regsub {_(R|L)$} [[$gate getMaster] getName] _SL fast_gate
  $gate swapMaster [[ord::get_db] findMaster $fast_gate]
}
utl::info FLW 952 "Scan mux [$scan_mux getName], free net [$free_net getName], [llength [$free_net getITerms]] pins."

# Where things stand
set core [$block getCoreArea]
set partition_top 0
set column_east [$core xMax]
set partitions [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "port_deskew" && [regexp {u_port(\d)$} [$inst getName] -> port]} {
    dict set partitions $port $inst
    set partition_top [expr {max($partition_top, [[$inst getBBox] yMax])}]
    set column_east [expr {min($column_east, [[$inst getBBox] xMin])}]
  }
}
# The trunk rows are the strip's lowest rows that run over the partitions,
# above the band of 1.3 um where the grid leaves the rails without vias
# (place_regions.tcl). Rows in the column and channels start lower.
set west_box [[dict get $partitions 0] getBBox]
set west_middle [expr {([$west_box xMin] + [$west_box xMax]) / 2}]
set ::trunk_bottom [$core yMax]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $partition_top + round(1.3 * $dbu) && [$box xMin] < $west_middle && [$box xMax] > $west_middle} {
    set ::trunk_bottom [expr {min($::trunk_bottom, [$box yMin])}]
  }
}
proc trunk_row {index} {
  return [expr {$::trunk_bottom + $index * $::row_height}]
}
lassign [[dict get $gates port0] getLocation] bank_x bank_y

# Input buffer at the pin
set pin_net [$clock_port getNet]
lassign [lrange [$clock_port getFirstPinLocation] 1 2] pin_x pin_y
set mux_input ""
foreach iterm [$pin_net getITerms] {
  if {[$iterm getInst] eq $scan_mux} {
    lappend mux_input $iterm
  }
}
# A small input buffer keeps the load on the pin low. Both it and the mux
# sit in the SW corner beside the pin.
set input_net [add_buffer $input_buffer clock_input_buffer [expr {$pin_x + 2 * $dbu}] $pin_y $pin_net]
move_sinks $mux_input $input_net
lappend ::trunk_nets $pin_net $input_net
set mux_master [[$scan_mux getMaster] getName]
regsub {_(R|L)$} $mux_master _SL fast_mux
$scan_mux swapMaster [[ord::get_db] findMaster $fast_mux]

# Root column from the mux up to the gate bank
# One repeater beside the mux drives the column, and one at its top drives
# the gate bank.
lassign [$scan_mux getLocation] mux_x mux_y
set free_sinks [list]
foreach iterm [$free_net getITerms] {
  if {![$iterm isOutputSignal]} {
    lappend free_sinks $iterm
  }
}
set column_net [add_buffer $::repeater trunk_column_1 [expr {$mux_x + $dbu}] $mux_y $free_net]
set bank_net [add_buffer $::repeater trunk_column_2 [expr {$bank_x - 3 * $dbu}] $bank_y $column_net]
lappend ::trunk_nets $free_net $column_net $bank_net

# The root cells join the clock root group, whose region keeps other cells
# out of the west column.
set root_group [$scan_mux getGroup]
if {$root_group eq "NULL"} {
  utl::error FLW 956 "Scan mux [$scan_mux getName] is in no placement group."
}
foreach name {clock_input_buffer trunk_column_1 trunk_column_2} {
  $root_group addInst [$block findInst $name]
}

# Free branch sinks: west column leaf and strip leaf
set root_sinks {}
set strip_sinks {}
set strip_x {}
foreach iterm $free_sinks {
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  if {$x < $column_east} {
    lappend root_sinks $iterm
  } else {
    lappend strip_sinks $iterm
    lappend strip_x $x
  }
}
foreach gate [dict values $gates] {
  move_sinks [list [$gate findITerm CLK]] $bank_net
}

# Gated branches: each partition pin and the cluster
# Lines take trunk rows 0 to 4 from the far partition down, so no two share
# a row, and end in a tap driver above their pin or at the cluster centre.
set ::tap_nets [dict create]
set row 0
foreach port {3 2 1 0} {
  set gate [dict get $gates port$port]
  set pin [[dict get $partitions $port] findITerm clk_core]
  lassign [lrange [$pin getAvgXY] 1 2] tap_x tap_y
  set gate_net [[$gate findITerm GCLK] getNet]
  lappend ::trunk_nets $gate_net
  set tap_net [add_line port$port $gate_net $bank_x $tap_x [trunk_row $row]]
  move_sinks [list $pin] $tap_net
  lappend ::trunk_nets $tap_net
  dict set ::tap_nets port$port $tap_net
  incr row
}

# Cluster gate at the cluster
# The cluster enable is decoded every cycle from the four partitions and the
# scheduler, and from the gate bank its inputs would be 520 um away from a
# gate clocked some 350 ps before them. The gate and its decode are moved to
# the cluster tap instead, out of the clock root group, and the free trunk
# runs to its clock pin.
#
# Below the cluster gate the slices' write clock pins and read clock pins have
# a gate each. The slice pins, the sinks of the branch, are the loads of those
# gates, and any other load of the cluster gate.
set gate [dict get $gates cluster]
set gate_net [[$gate findITerm GCLK] getNet]
set slice_gates {}
set slice_pins {}
set slice_x {}
set slice_y {}
foreach iterm [$gate_net getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    lappend slice_gates [$iterm getInst]
    set loads {}
    foreach load [[[[$iterm getInst] findITerm GCLK] getNet] getITerms] {
      if {![$load isOutputSignal]} {
        lappend loads $load
      }
    }
  } else {
    set loads [list $iterm]
  }
  foreach load $loads {
    lappend slice_pins $load
    lappend slice_x [lindex [$load getAvgXY] 1]
    lappend slice_y [lindex [$load getAvgXY] 2]
  }
}
if {[llength $slice_gates] != 2} {
  utl::error FLW 957 "Expected a write gate and a read gate below the cluster gate, found [llength $slice_gates]."
}
set cluster_x [expr {([tcl::mathfunc::min {*}$slice_x] + [tcl::mathfunc::max {*}$slice_x]) / 2}]
set tap_net [add_line cluster $bank_net $bank_x $cluster_x [trunk_row $row]]
move_sinks [list [$gate findITerm CLK]] $tap_net
lappend ::trunk_nets $tap_net
set gate_y [expr {[trunk_row $row] + $::row_height}]
set decode [list $gate {*}$slice_gates]
# The search also takes the last logic cell in front of the enable's
# buffers, which combines the decode's terms, without going past it. It
# starts from the cluster gate alone: searched from the slice gates too, it
# took the read term's inverter to the cluster and left the cell combining
# the terms 90 um away, so the enable crossed that distance twice (+7.6 ps at
# SS on the routed top, against +159.1 ps with this search).
set frontier [list [list [$gate findITerm ENA] 1]]
while {$frontier ne ""} {
  lassign [lindex $frontier 0] iterm buffers_only
  set frontier [lrange $frontier 1 end]
  set driver [driver_iterm [$iterm getNet]]
  if {$driver eq ""} {
    continue
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  set buffer [regexp {^(BUF|INV)} [$master getName]]
  set local [expr {[string match u_clock_root.* [$inst getName]] || $buffer}]
  if {[$master isBlock] || [$master isSequential] || $inst in $decode || [fed_by_port $inst]} {
    continue
  }
  if {!$local && !$buffers_only} {
    continue
  }
  lappend decode $inst
  if {!$local} {
    continue
  }
  foreach input [$inst getITerms] {
    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
      lappend frontier [list $input [expr {$buffers_only && $buffer}]]
    }
  }
}
foreach inst $decode {
  if {[$inst getGroup] ne "NULL"} {
    [$inst getGroup] removeInst $inst
  }
  $inst setLocation [expr {round($cluster_x)}] [expr {round($gate_y)}]
}
# The slice gates stand one row above the cluster gate, west and east of it,
# in the super low Vt form at five times drive like the partition's read
# gates: each drives the root of its slice tree.
set slice_gate_master [[ord::get_db] findMaster ICGx5_ASAP7_75t_SL]
set side -1
foreach slice_gate $slice_gates {
  $slice_gate swapMaster $slice_gate_master
  $slice_gate setLocation [expr {round($cluster_x + $side * 2 * $dbu)}] [expr {round($gate_y + $::row_height)}]
  set side 1
}
utl::info FLW 955 "Cluster gate, [llength $slice_gates] slice gates and [expr {[llength $decode] - 1 - [llength $slice_gates]}] decode cells moved to the cluster."

# The cluster gate's test enable
# The constraints hold scan_en in every mode, so no repair sees the slew of
# its net, which now runs 250 um to the cluster. One buffer beside the net's
# driver still left 362 ps of slew at SS in one build, so the gate's SE pin
# takes two, one beside the driver and one halfway to the gate.
set enable_net [[$gate findITerm SE] getNet]
set enable_driver [driver_iterm $enable_net]
if {$enable_driver eq ""} {
  set enable_location [lrange [[lindex [$enable_net getBTerms] 0] getFirstPinLocation] 1 2]
} else {
  set enable_location [[$enable_driver getInst] getLocation]
}
lassign $enable_location enable_x enable_y
set half_x [expr {($enable_x + $cluster_x) / 2.0 / $dbu}]
set half_y [expr {($enable_y + $gate_y) / 2.0 / $dbu}]
held_net_repeaters BUFx8_ASAP7_75t_L cluster_gate_enable [list \
  [list [list [$gate getName]/SE] [list $half_x $half_y]] \
  [list {} [list [expr {double($enable_x) / $dbu}] [expr {double($enable_y) / $dbu}]]]]
dict set ::tap_nets cluster $gate_net
incr row

# Free branch to the strip registers, from the gate bank net
set strip_x [lsort -integer $strip_x]
set strip_middle [lindex $strip_x [expr {[llength $strip_x] / 2}]]
set tap_net [add_line free $bank_net $bank_x $strip_middle [trunk_row $row]]
move_sinks $strip_sinks $tap_net
dict set ::tap_nets free $tap_net

# Free leaf of the clock root registers
# A line back from the strip tap to the west column feeds them, so their
# clock passes through as many repeaters and as much trunk wire as the
# others and follows them across corners. A chain of pads beside the bank
# was 105 ps early at FF where it matched at SS.
set return_net [[[$block findInst trunk_free_tap] findITerm A] getNet]
set tap_net [add_line root $return_net $strip_middle [expr {$bank_x - 6 * $dbu}] [trunk_row [incr row]]]
move_sinks $root_sinks $tap_net
dict set ::tap_nets root $tap_net

# Taps and the sinks below them, for the balance after the tree
set ::branch_taps [dict create port0 u_port0/clk_core port1 u_port1/clk_core port2 u_port2/clk_core \
  port3 u_port3/clk_core cluster trunk_cluster_tap/Y free trunk_free_tap/Y root trunk_root_tap/Y]
set ::branch_sinks [dict create]
foreach {branch iterms} [list cluster $slice_pins free $strip_sinks root $root_sinks] {
  dict set ::branch_sinks $branch [lmap iterm $iterms {
    string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
  }]
}

utl::info FLW 953 "Trunk: [llength $::trunk_insts] buffers, [llength $root_sinks] clock root sinks, [llength $strip_sinks] strip sinks, [llength $slice_pins] slice pins."

# Trunk wires
# Double width and spacing on M5 and M6 only, so pin access below keeps the
# kit's own rules.
create_ndr -name clock_trunk -width {M5 *2 M6 *2} -spacing {M5 *2 M6 *2}
foreach net $::trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
# The trunk's layers and length limits are set with the rest of the routing
# setup (route_setup.tcl), so that every routing session sees them.

foreach inst $::trunk_insts {
  set_dont_touch [get_cells [$inst getName]]
}

# Clock wire estimate
# The trunk is routed on M5 and M6, and the platform's clock wire estimate
# of 51 ohm/um would make it look three times slower than it is.
set_wire_rc -clock -layer M6

# Trees below the taps, and on the ring clock
# The ring clock's trees start below the cells that its input buffer drives.
set ring_source [[$block findBTerm ring_clk] getNet]
set ring_loads [$ring_source getITerms]
if {[llength $ring_loads] == 1 && [string match BUF* [[[[lindex $ring_loads 0] getInst] getMaster] getName]]} {
  set ring_source [[[[lindex $ring_loads 0] getInst] findITerm Y] getNet]
}
set ring_nets {}
foreach iterm [$ring_source getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  foreach output [[$iterm getInst] getITerms] {
    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
      lappend ring_nets [[$output getNet] getName]
    }
  }
}
set ring_nets [lsort -unique $ring_nets]
# The cluster gate's own net reaches only the two slice gates beside it, so
# the slice trees start below those gates.
set slice_nets [lmap slice_gate $slice_gates {[[$slice_gate findITerm GCLK] getNet] getName}]
set tree_nets [list {*}$slice_nets [[dict get $::tap_nets free] getName] \
  [[dict get $::tap_nets root] getName] {*}$ring_nets]
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets $tree_nets]]
utl::info FLW 954 "Trees on: $tree_nets"

detailed_placement
foreach inst $::trunk_insts {
  lassign [$inst getLocation] x y
  puts [format "trunk cell %-22s at %8.2f %7.2f" [$inst getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
