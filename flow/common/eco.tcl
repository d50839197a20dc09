# ECO on the routed database: repair, route the changes, time again

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] stage_timing.tcl]

# A round in function mode reads the route's constraints. A second round in
# shift mode (ECO_SDC, ECO_REPORTS) repairs what the shift paths still miss.
set level $::env(LEVEL_BUILD)
set out [expr {[info exists ::env(ECO_REPORTS)] ? $::env(ECO_REPORTS) : "$level/eco"}]
set constraints [expr {[info exists ::env(ECO_SDC)] ? $::env(ECO_SDC) : "$::env(RESULTS_DIR)/5_route.sdc"}]
file mkdir $out

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT)
set ::clock_tree_built 1
read_sdc $constraints

# Slew limit
# Sign-off's extraction reads slews a little above the flow's: on the
# partition 18 pins came out at 0.330 ns against the kit's 0.32 ns, where the
# flow saw none. The ECO holds every pin to ECO_SLEW_LIMIT_PS instead.
if {[info exists ::env(ECO_SLEW_LIMIT_PS)]} {
  set_max_transition $::env(ECO_SLEW_LIMIT_PS) [current_design]
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Extraction, read once for each corner
proc load_extraction {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# DRC violation count
proc drc_count {report} {
  drt::check_drc -output_file $report
  if {![file exists $report]} {
    utl::error FLW 982 "The DRC check wrote no report $report."
  }
  set file [open $report]
  set count [regexp -all -line {^violation type:} [read $file]]
  close $file
  if {$count == 0 && [file size $report] > 0} {
    utl::error FLW 983 "$report holds lines that are not violations."
  }
  return $count
}

# Slacks (ps) and limit violator counts
proc timing_figures {} {
  set figures [dict create \
    setup_wns [sta::worst_slack -max] setup_tns [sta::total_negative_slack -max] \
    hold_wns [sta::worst_slack -min] hold_tns [sta::total_negative_slack -min] \
    max_slew [sta::max_slew_violation_count] \
    max_capacitance [sta::max_capacitance_violation_count] \
    max_fanout [sta::max_fanout_violation_count]]
  dict for {name value} $figures {
    if {![string is double -strict $value]} {
      utl::error FLW 971 "No figure for $name from the timer: '$value'."
    }
  }
  return $figures
}

# Nets with limit violations
proc limit_nets {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  set report [sta::redirect_string_end]
  set nets [dict create]
  foreach line [split $report \n] {
    if {![regexp {^(\S+)\s.*\(VIOLATED\)} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    } else {
      set net [[[ord::get_db_block] findBTerm $name] getNet]
    }
    dict set nets $net 1
  }
  if {[dict size $nets] == 0} {
    utl::error FLW 987 "Limit violators are counted, but the report names none."
  }
  return [dict keys $nets]
}

# Setup, hold and limit repair flags
proc repairs_needed {figures} {
  return [list \
    [expr {[dict get $figures setup_wns] < $::setup_trigger}] \
    [expr {[dict get $figures hold_wns] < $::hold_trigger}] \
    [expr {[dict get $figures max_slew] + [dict get $figures max_capacitance] \
      + [dict get $figures max_fanout] > 0}]]
}

# Hold at output ports
# Each output port under the target gets delay buffers on its own net, next
# to the port, one at a time until it meets the target. Hold repair at large
# put 1,367 buffers into the top for the five scan outputs of u_port0's lane
# chains, whose lane registers are clocked through the lane muxes 130 ps
# ahead of the mean scan_clk arrival that the port is held to.
proc port_hold_slacks {target} {
  sta::redirect_string_begin
  report_checks -path_delay min -group_path_count 1000 -endpoint_path_count 1 -format end -slack_max $target
  set report [sta::redirect_string_end]
  set slacks [dict create]
  foreach line [split $report \n] {
    if {[regexp {^(\S+) \(output\)\s+\S+\s+\S+\s+(-?[\d.]+)} $line -> port slack]} {
      dict set slacks $port $slack
    }
  }
  return $slacks
}

proc port_hold_buffers {target} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inserted 0
  dict for {port slack} [port_hold_slacks $target] {
    set bterm [$block findBTerm $port]
    lassign [$bterm getFirstPinLocation] found x y
    set core [$block getCoreArea]
    set x [expr {min(max($x, [$core xMin] + 2 * $dbu), [$core xMax] - 2 * $dbu) / double($dbu)}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax]) / double($dbu)}]
    set stem [string map {[ _ ] {}} $port]
    for {set count 0} {$count < 8 && $slack < $target} {incr count} {
      insert_buffer -net [[$bterm getNet] getName] -buffer_cell BUFx2_ASAP7_75t_R \
        -location [list $x $y] -buffer_name ${stem}_hold -net_name ${stem}_hold
      incr inserted
      set slacks [port_hold_slacks $target]
      set slack [expr {[dict exists $slacks $port] ? [dict get $slacks $port] : $target}]
    }
    utl::info FLW 993 "$port: $count hold buffers, [format %.2f $slack] ps."
  }
  return $inserted
}

# Pins and their places on each net
proc net_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

set input_violations [drc_count $out/drc_input.rpt]
load_extraction $out/input.spef
report_stage_timing $out/timing_before.txt
set before [timing_figures]
set after $before
utl::info FLW 972 [format "Input: setup %.2f ps, hold %.2f ps, %d slew, %d capacitance and %d fanout\
  violators, %d DRC violations." \
  [dict get $before setup_wns] [dict get $before hold_wns] [dict get $before max_slew] \
  [dict get $before max_capacitance] [dict get $before max_fanout] $input_violations]

# Triggers and targets (ps)
# A slack under its trigger is repaired, up to the flow's margin or the
# trigger, whichever is higher.
set setup_trigger [expr {[info exists ::env(ECO_SETUP_PS)] ? $::env(ECO_SETUP_PS) : 0}]
set hold_trigger [expr {[info exists ::env(ECO_HOLD_PS)] ? $::env(ECO_HOLD_PS) : 0}]
set setup_target [expr {max($setup_trigger, $::env(SETUP_SLACK_MARGIN))}]
# The shift round repairs to a margin of its own (ECO_HOLD_MARGIN_PS): the
# flow's margin there would buffer every scan link under 15 ps.
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN_PS)] ? $::env(ECO_HOLD_MARGIN_PS) : $::env(HOLD_SLACK_MARGIN)}]
set hold_target [expr {max($hold_trigger, $hold_margin)}]
# Output ports may be held to a margin of their own (ECO_PORT_HOLD_MARGIN_PS).
# Flat, a port's hold counts from the mean clock arrival of every register,
# the partitions' included, which lies 25 to 30 ps after the top's own mean.
set port_margin [expr {[info exists ::env(ECO_PORT_HOLD_MARGIN_PS)] ? $::env(ECO_PORT_HOLD_MARGIN_PS) : 0}]
set port_hold_target [expr {max($hold_target, $port_margin)}]

set added 0
set resized 0
set removed 0
set rerouted 0
set rounds 0
lassign [repairs_needed $before] repair_setup repair_hold repair_limits

# Slews on held nets
# A net that the constraints hold constant carries no slew in the timer, so
# no repair sees it, while sign-off times its slew: on the partition the
# scan_en tree's last buffers drove 18 pins at 0.330 ns against 0.32 ns. With
# the case analysis lifted for a moment, every cell that drives such a pin
# over the limit is found, and it is sized up in the first round.
set held_ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "INPUT" && [$bterm getNet] ne "NULL"} {
    set value [sta::pin_sim_logic_value [sta::find_pin [$bterm getName]]]
    if {$value in {0 1}} {
      lappend held_ports [list [$bterm getName] $value]
    }
  }
}
set held_drivers {}
if {$held_ports ne ""} {
  foreach port $held_ports {
    unset_case_analysis [get_ports [lindex $port 0]]
  }
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set report [sta::redirect_string_end]
  foreach line [split $report \n] {
    if {![regexp {^(\S+)\s.*\(VIOLATED\)} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [lsearch -exact $held_drivers [$iterm getInst]] < 0} {
        lappend held_drivers [$iterm getInst]
      }
    }
  }
  foreach port $held_ports {
    set_case_analysis [lindex $port 1] [get_ports [lindex $port 0]]
  }
}
# Only the drivers on held nets are sized here; the rest are the limit
# repair's.
set held_fix {}
foreach inst $held_drivers {
  # Repeaters that the flow built by hand on held nets (the scan_mode chain,
  # the cluster gate's test enable) keep their size: one sized up and routed
  # again here shorted to u_port0's edge on M6.
  if {[$inst isDoNotTouch]} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {[regexp {^(BUF|INV)x\d+f?_ASAP7_75t_(\w+)$} $master -> kind vt]} {
    set strong [expr {$kind eq "BUF" ? "BUFx12f_ASAP7_75t_$vt" : "INVx8_ASAP7_75t_$vt"}]
    if {$strong ne $master && [[ord::get_db] findMaster $strong] ne "NULL"} {
      lappend held_fix [list $inst $strong]
    }
  }
}
utl::info FLW 992 "[llength $held_drivers] cells drive pins of held nets over the slew limit, [llength $held_fix] to be sized up."
set repair_held [expr {$held_fix ne ""}]
if {!$repair_hold && $port_margin > 0 && [dict size [port_hold_slacks $port_hold_target]] > 0} {
  set repair_hold 1
}

if {!$repair_setup && !$repair_hold && !$repair_limits && !$repair_held} {
  utl::info FLW 973 "Nothing to repair, the routed design is written out unchanged."
  file copy -force $out/timing_before.txt $out/timing.txt
  file copy -force $out/input.spef $level/eco.spef
} else {
  # Held nets and the clock network
  # Both are kept from repair. The held nets (constant input ports and the
  # buffers and inverters behind them) carry repeaters placed by hand, one of
  # which setup repair once removed, and the top's tree is balanced to plan.
  set held_nets {}
  set held_cells {}
  set queue {}
  foreach port $held_ports {
    lappend queue [[$block findBTerm [lindex $port 0]] getNet]
  }
  while {$queue ne ""} {
    set queue [lassign $queue net]
    if {$net in $held_nets} {
      continue
    }
    lappend held_nets $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
      if {![$iterm isInputSignal] || $cell eq ""
          || !([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
        continue
      }
      lappend held_cells $inst
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  set clock_nets [sta::find_all_clk_nets]
  set kept [concat $held_nets $held_cells $clock_nets]
  foreach net $clock_nets {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend kept [$iterm getInst]
      }
    }
  }
  set touched {}
  foreach object $kept {
    if {![$object isDoNotTouch]} {
      $object setDoNotTouch 1
      lappend touched $object
    }
  }
  utl::info FLW 974 "[llength $held_nets] held nets and [llength $clock_nets] clock nets kept from repair."

  set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

  # Detailed route options, as in the flow
  set route_args {}
  append_env_var route_args dbProcessNode -db_process_node 1
  append_env_var route_args OR_SEED -or_seed 1
  append_env_var route_args OR_K -or_k 1
  append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  lappend route_args -output_drc $out/route_drc.rpt -verbose 1

  set max_rounds [expr {[info exists ::env(ECO_ROUNDS)] ? $::env(ECO_ROUNDS) : 3}]
  set max_cells [expr {[info exists ::env(ECO_MAX_CELLS)] ? $::env(ECO_MAX_CELLS) : 1000}]
  while {($repair_setup || $repair_hold || $repair_limits || $repair_held) && $rounds < $max_rounds} {
    incr rounds
    set kinds {}
    foreach {flag kind} [list $repair_setup setup $repair_hold hold $repair_limits limits $repair_held "held net slews"] {
      if {$flag} {
        lappend kinds $kind
      }
    }
    utl::info FLW 975 "Round $rounds repairs [join $kinds {, }]."

    remove_fillers
    # A level may keep areas free of new cells (ECO_PLACE_SETUP_TCL) and
    # clear them again ahead of the fill (ECO_FILL_SETUP_TCL).
    if {[info exists ::env(ECO_PLACE_SETUP_TCL)]} {
      source $::env(ECO_PLACE_SETUP_TCL)
    }
    set masters [dict create]
    set status [dict create]
    foreach inst [$block getInsts] {
      dict set masters [$inst getName] [[$inst getMaster] getName]
      dict set status [$inst getName] [$inst getPlacementStatus]
    }
    set signatures [net_signatures]

    # Limit repair
    # Every other net is held for it. Left free on the top with one slew
    # violator to mend, it buffered 1,209 long wires with 2,005 buffers and
    # lost another 65 ps of setup.
    global_route -start_incremental
    if {$repair_limits} {
      set violators [limit_nets]
      set confined {}
      foreach net [$block getNets] {
        if {![$net isSpecial] && ![$net isDoNotTouch] && $net ni $violators} {
          $net setDoNotTouch 1
          lappend confined $net
        }
      }
      utl::info FLW 988 "Limit repair on [llength $violators] nets."
      repair_design_helper
      foreach net $confined {
        $net setDoNotTouch 0
      }
    }

    foreach fix $held_fix {
      lassign $fix inst strong
      set kept [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $inst swapMaster [[ord::get_db] findMaster $strong]
      $inst setDoNotTouch $kept
    }
    set held_fix {}
    set repair_held 0

    # Setup and hold repair
    # Logic and pins keep their form and no buffer is taken out, so the change
    # is sizing, new buffers and hold cells alone.
    set repair_args [list -setup_margin $setup_target -hold_margin $hold_target \
      -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -verbose]
    if {$repair_setup} {
      repair_timing -setup {*}$repair_args
    }
    if {$repair_hold} {
      port_hold_buffers $port_hold_target
      if {[sta::worst_slack -min] < $hold_trigger} {
        repair_timing -hold {*}$repair_args
      }
    }


    # Changed cells
    set changed {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {![dict exists $masters $name]} {
        incr added
        dict set changed $name 1
      } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
        incr resized
        dict set changed $name 1
      }
    }
    set gone 0
    dict for {name master} $masters {
      if {[$block findInst $name] eq "NULL"} {
        incr gone
      }
    }
    incr removed $gone
    set round_changes [expr {[dict size $changed] + $gone}]
    utl::info FLW 976 "Round $rounds changed $round_changes cells: $added added, $resized resized and\
      $removed removed so far."
    if {$added + $resized + $removed > $max_cells} {
      utl::error FLW 977 "The ECO changed [expr {$added + $resized + $removed}] cells, over its limit of\
        $max_cells: a change that large belongs in the flow's own stages."
    }

    # Legalization of the changed cells
    # The other cells are locked around it and then get their own status back.
    dict for {name original} $status {
      if {$original in {PLACED FIRM} && ![dict exists $changed $name]} {
        set inst [$block findInst $name]
        if {$inst ne "NULL"} {
          $inst setPlacementStatus LOCKED
        }
      }
    }
    detailed_placement
    dict for {name original} $status {
      set inst [$block findInst $name]
      if {$inst ne "NULL" && [$inst getPlacementStatus] ne $original} {
        $inst setPlacementStatus $original
      }
    }
    check_placement -verbose

    # Routing
    # Nets whose pins changed or moved lose their wires, so that the router
    # makes them anew rather than keeping wires that miss the pins.
    set round_nets 0
    dict for {name pins} [net_signatures] {
      if {[dict exists $signatures $name] && [dict get $signatures $name] eq $pins} {
        continue
      }
      set wire [[$block findNet $name] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      incr round_nets
    }
    incr rerouted $round_nets
    utl::info FLW 978 "Round $rounds routes $round_nets nets again."
    global_route -end_incremental -congestion_report_file $out/congestion.rpt

    # A pin without an access point (DRT-1231) can stop the route on nets
    # that were not touched. Every signal net is then routed again from its
    # guides, which are kept.
    if {[catch {detailed_route {*}$route_args} message]} {
      if {![string match *DRT-1231* $message]} {
        error $message
      }
      utl::warn FLW 979 "Detailed route stopped on a pin without access, so every signal net is routed again."
      foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
      detailed_route {*}$route_args
    }

    # Violations left by the incremental route
    # It left two spacing violations on M6 at u_port0's edge on a scan output
    # that the shift round had buffered. Nets named in a violation lose their
    # wires and are routed again from their guides, at most twice.
    for {set retry 1} {$retry <= 2} {incr retry} {
      set retry_report $out/route_retry_${rounds}_$retry.rpt
      drt::check_drc -output_file $retry_report
      set report_file [open $retry_report]
      set report_text [read $report_file]
      close $report_file
      set violating {}
      foreach {-> name} [regexp -all -inline {net:(\S+)} $report_text] {
        if {$name ni $violating} {
          lappend violating $name
        }
      }
      if {$violating eq ""} {
        break
      }
      utl::warn FLW 994 "Round $rounds: [llength $violating] nets with DRC violations are routed again."
      foreach name $violating {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
      detailed_route {*}$route_args
    }
    if {!$::env(SKIP_ANTENNA_REPAIR_POST_DRT)
        && [env_var_exists_and_non_empty MAX_REPAIR_ANTENNAS_ITER_DRT]} {
      set antenna_rounds 0
      while {[check_antennas] && $antenna_rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
        repair_antennas
        detailed_route {*}$route_args
        incr antenna_rounds
      }
    }
    check_antennas -report_file $out/antennas.log

    # Fill, supplies and timing
    if {[info exists ::env(ECO_FILL_SETUP_TCL)]} {
      source $::env(ECO_FILL_SETUP_TCL)
    }
    filler_placement $::env(FILL_CELLS)
    check_placement
    global_connect

    load_extraction $level/eco.spef
    set after [timing_figures]
    utl::info FLW 980 [format "Round %d: setup %.2f ps, hold %.2f ps, %d slew, %d capacitance and %d\
      fanout violators." \
      $rounds [dict get $after setup_wns] [dict get $after hold_wns] [dict get $after max_slew] \
      [dict get $after max_capacitance] [dict get $after max_fanout]]
    lassign [repairs_needed $after] repair_setup repair_hold repair_limits
    if {$round_changes == 0} {
      utl::warn FLW 986 "Round $rounds found no change that helps, so the ECO ends here."
      break
    }
  }

  foreach object $touched {
    $object setDoNotTouch 0
  }
  report_stage_timing $out/timing.txt
}

# Outputs
# They are written ahead of the checks, so that a failed run can be examined.
write_db $level/eco.odb
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $level/eco.def
write_verilog $level/eco.v -remove_cells [find_physical_only_masters]
file delete $out/input.spef

# Routing checks
if {![design_is_routed]} {
  utl::error FLW 981 "Nets are left without routes."
}
set violations [drc_count $out/drc.rpt]

# Summary
set summary [open $out/summary.txt w]
puts $summary [format "%-26s %10s %10s" figure input eco]
foreach name {setup_wns setup_tns hold_wns hold_tns} {
  puts $summary [format "%-26s %10.2f %10.2f" ${name}_ps [dict get $before $name] [dict get $after $name]]
}
foreach name {max_slew max_capacitance max_fanout} {
  puts $summary [format "%-26s %10d %10d" ${name}_violators [dict get $before $name] [dict get $after $name]]
}
puts $summary [format "%-26s %10d %10d" drc_violations $input_violations $violations]
puts $summary [format "%-26s %10s %10d" rounds - $rounds]
foreach name {added resized removed} {
  puts $summary [format "%-26s %10s %10d" cells_$name - [set $name]]
}
puts $summary [format "%-26s %10s %10d" nets_routed_again - $rerouted]
close $summary
puts [exec cat $out/summary.txt]

if {$violations > 0} {
  utl::error FLW 984 "Routing ends with $violations DRC violations, see $out/drc.rpt."
}
lassign [repairs_needed $after] setup_left hold_left limits_left
if {$setup_left || $hold_left || $limits_left} {
  utl::warn FLW 985 "Misses are left after $rounds rounds, see $out/summary.txt."
}
