# After the tree: taps balanced to one sink arrival, then repair

source [file join [file dirname [info script]] clock_report.tcl]
source [file join [file dirname [info script]] held_nets.tcl]
set out $::env(LEVEL_BUILD)/cts
file mkdir $out

# Constraints with the built tree
# Port budgets count from the mean register arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(TOP_FUNC_SDC)
set_propagated_clock [all_clocks]

# Trial global route
# The taps are balanced on global routes, because the placement estimate
# put the trunk's long lines 50 to 75 ps early. The routing setup goes in
# here, ahead of the first route, and stays in the database.
source [file join [file dirname [info script]] route_setup.tcl]
source [file join [file dirname [info script]] trunk_routing.tcl]
global_route -allow_congestion
estimate_parasitics -global_routing

# Leaf insertion below each tap
# A partition's leaf is the mean clk_core arrival inside the routed
# partition. The others are the trees just built below the taps.
set partition_leaf [partition_insertion slow]
set ::leaf [dict create]
dict for {branch tap} $::branch_taps {
  set tap_arrival [clock_arrival $tap slow]
  if {[dict exists $::branch_sinks $branch]} {
    set sinks [lmap pin [dict get $::branch_sinks $branch] {clock_arrival $pin slow}]
    dict set ::leaf $branch [expr {[mean $sinks] - $tap_arrival}]
  } else {
    dict set ::leaf $branch $partition_leaf
  }
}

proc sink_arrival {branch} {
  return [expr {[clock_arrival [dict get $::branch_taps $branch] slow] + [dict get $::leaf $branch]}]
}

# Padding
# Every branch is padded toward the latest one with small buffers in front of
# its tap driver while it is short of it. The first pad, at the end of a long
# trunk line, adds 25 to 42 ps and the next ones about 26. A pad that would
# leave its branch further past the latest than it was short comes out again.
# The detailed route later moves each tap against this stage's estimate, by
# -29 to +17 ps between the routed tops so far, and the ECO stage's tap trim
# (tap_trim.tcl) swaps pad Vt flavours at any tap left more than 20 ps off
# the plan.
set target 0
dict for {branch tap} $::branch_taps {
  set target [expr {max($target, [sink_arrival $branch])}]
}
# Pads stand in the top trunk row, west of their tap driver.
set pad_row [expr {($::trunk_bottom + 7 * $::row_height) / 1000.0}]
set before [dict create]
set pads [dict create]
dict for {branch tap} $::branch_taps {
  dict set before $branch [sink_arrival $branch]
  set driver trunk_${branch}_tap
  lassign [[[ord::get_db_block] findInst $driver] getLocation] x y
  set count 0
  set short [expr {$target - [sink_arrival $branch]}]
  while {$short > 0 && $count < 24} {
    unset_dont_touch [get_cells $driver]
    global_route -start_incremental
    set pad [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins $driver/A] \
      -location [list [expr {$x / 1000.0 - $count - 1}] $pad_row] \
      -buffer_name trunk_${branch}_pad -net_name trunk_${branch}_pad_net]
    set_dont_touch [get_cells $driver]
    set_dont_touch $pad
    set pad_net [get_full_name [get_nets -of_objects [get_pins [get_full_name $pad]/Y]]]
    assign_ndr -ndr clock_trunk -net $pad_net
    set_net_routing -layers M5-M6 -max_length 20 [get_nets $pad_net]
    global_route -end_incremental -allow_congestion
    estimate_parasitics -global_routing
    set now [expr {$target - [sink_arrival $branch]}]
    if {-$now > $short} {
      # The pad took the branch further past the latest than it was short of
      # it, so it comes out again.
      set pad_name [get_full_name $pad]
      if {$pad_name eq ""} {
        utl::error FLW 958 "Pad of branch $branch has no name."
      }
      unset_dont_touch $pad
      unset_dont_touch [get_cells $driver]
      global_route -start_incremental
      remove_buffers [list $pad_name]
      set_dont_touch [get_cells $driver]
      global_route -end_incremental -allow_congestion
      estimate_parasitics -global_routing
      break
    }
    set short $now
    incr count
  }
  dict set pads $branch $count

  # The tap driver's size takes up what is left of a pad's step.
  set best ""
  unset_dont_touch [get_cells $driver]
  foreach size {BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} {
    [[ord::get_db_block] findInst $driver] swapMaster [[ord::get_db] findMaster $size]
    estimate_parasitics -global_routing
    set miss [expr {abs($target - [sink_arrival $branch])}]
    if {$best eq "" || $miss < $best_miss} {
      set best $size
      set best_miss $miss
    }
  }
  [[ord::get_db_block] findInst $driver] swapMaster [[ord::get_db] findMaster $best]
  set_dont_touch [get_cells $driver]
  estimate_parasitics -global_routing
}
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing

set table [open $out/taps.txt w]
puts $table [format "%-8s %10s %8s %10s %10s %5s" branch tap_ps leaf_ps sink_ps before_ps pads]
dict for {branch tap} $::branch_taps {
  puts $table [format "%-8s %10.1f %8.1f %10.1f %10.1f %5d" $branch [clock_arrival $tap slow] \
    [dict get $::leaf $branch] [sink_arrival $branch] [dict get $before $branch] [dict get $pads $branch]]
}
close $table
puts [exec cat $out/taps.txt]
report_stage_timing $out/timing_before_repair.txt
report_gate_enables $out/gate_enables_before_repair.txt

# Scan mode repeaters
# The constraints hold scan_mode in each mode, so repair neither sees the
# slew of its net nor keeps the buffers on it: repair_timing removed them, and
# the far partition's pin had 892 ps of slew at SS. A repair of the design
# with the held ports included buffered 12,000 long wires besides. A chain of
# buffers, one beside each partition's pin and kept from repair, drives the
# partitions instead. They are BUFx8: with BUFx4 the 125 um hop between
# partitions of the new outline read 0.335 ns of slew at SS in sign-off.
proc scan_mode_chain {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set stops {}
  foreach port {3 2 1 0} {
    lassign [[[$block findInst u_port$port] findITerm scan_mode] getAvgXY] found x y
    if {!$found} {
      error "u_port$port/scan_mode has no pin shape to place its repeater by"
    }
    lappend stops [list [list u_port$port/scan_mode] \
      [list [expr {double($x) / $dbu - 2.0}] [expr {double($y) / $dbu}]]]
  }
  held_net_repeaters BUFx8_ASAP7_75t_L scan_mode_repeater $stops
}

# Setup and hold repair at both corners
global_route -start_incremental
scan_mode_chain
repair_timing_helper
detailed_placement
global_route -end_incremental -allow_congestion
check_placement -verbose

# Trunk cells stay where they are from here on.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match trunk_* [$inst getName]] || [$inst getName] eq "clock_input_buffer"} {
    $inst setPlacementStatus FIRM
  }
}
estimate_parasitics -global_routing

write_block_arrivals $out/clock_arrivals.tsv
report_gate_enables $out/gate_enables.txt
report_stage_timing $out/timing.txt
