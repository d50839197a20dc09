# Functional ECO on the routed top: credit counters of 31, from the cones of the new netlist

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set out $::env(ECO_OUT)
file mkdir $out
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
set db [ord::get_db]

set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

# Names in the database escape the brackets of the netlist.
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} {
    utl::error FLW 1001 "No instance $name in the routed database."
  }
  return $inst
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_buffer {inst} {
  return [regexp {^BUFx} [[$inst getMaster] getName]]
}

proc is_register {master} {
  return [regexp {^(DFF|SDF|ICG|DHL|DLL)} [$master getName]]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Cone list
set registers {}
set inputs {}
set cells {}
set endpoints {}
set file [open $::env(ECO_CONES)]
foreach line [split [read $file] \n] {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    register { lappend registers [lrange $words 1 end] }
    input { lappend inputs [lrange $words 1 end] }
    cell { lappend cells [lrange $words 1 end] }
    endpoint { lappend endpoints [lrange $words 1 end] }
    "" - "#" {}
    default { utl::error FLW 1002 "Unreadable line in $::env(ECO_CONES): $line" }
  }
}
close $file
if {$cells eq "" || $endpoints eq ""} {
  utl::error FLW 1003 "$::env(ECO_CONES) lists no cells or no endpoints."
}
utl::info FLW 1004 "Cones: [llength $registers] new registers, [llength $cells] cells,\
  [llength $inputs] inputs, [llength $endpoints] endpoints."

# Endpoint and changed register pins
set endpoint_pins {}
set changed_registers {}
foreach endpoint $endpoints {
  lassign $endpoint kind name pin
  if {$kind ne "pin"} {
    utl::error FLW 1005 "Endpoint $name is a $kind, which the ECO does not handle."
  }
  lappend endpoint_pins "[db_name $name]/$pin"
  lappend changed_registers [db_name $name]
}

# Timing of the touched paths and of the whole design: worst slack into the
# changed registers, from them, and anywhere
proc worst_slack {args} {
  set worst ""
  foreach path [find_timing_paths {*}$args -sort_by_slack -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {![string is double -strict $worst]} {
    utl::error FLW 1006 "No slack from the timer for $args."
  }
  return $worst
}

proc touched_timing {endpoint_pins registers} {
  set figures {}
  foreach corner {slow fast} {
    foreach {kind delay} {setup max hold min} {
      dict set figures $corner $kind [list \
        [worst_slack -to [get_pins $endpoint_pins] -path_delay $delay -corner $corner] \
        [worst_slack -from [get_cells $registers] -path_delay $delay -corner $corner] \
        [worst_slack -path_delay $delay -corner $corner]]
    }
  }
  return $figures
}

proc read_parasitics {spef} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# Pins and registers of the change that the database holds at the time
proc existing_pins {pins} {
  set found {}
  foreach pin $pins {
    if {[[ord::get_db_block] findInst [file dirname $pin]] ne "NULL"} {
      lappend found $pin
    }
  }
  return $found
}

proc report_touched {pins file} {
  sta::redirect_file_begin $file
  report_checks -to [get_pins $pins] -path_delay min_max -format end -endpoint_path_count 1 -group_path_count 100
  sta::redirect_file_end
}

read_parasitics $::env(ECO_SPEF)
set old_pins [existing_pins $endpoint_pins]
set timing_before [touched_timing $old_pins [lmap pin $old_pins {file dirname $pin}]]
report_touched $old_pins $out/timing_before.txt

# Snapshot of the layout outside the change
set snapshot [dict create]
foreach inst [$block getInsts] {
  dict set snapshot [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
    [$inst getOrient] [$inst getPlacementStatus]]
}

# Wires of a net: length, count and extent, or the boxes of a supply
proc wire_signature {net} {
  if {[$net isSpecial]} {
    set count 0
    set sum 0
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        incr count
        incr sum [expr {[$box xMin] + 3 * [$box yMin] + 5 * [$box xMax] + 7 * [$box yMax]}]
      }
    }
    return [list $count $sum]
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return none
  }
  set box [$wire getBBox]
  return [list [$wire getLength] [$wire length] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set wires_before [dict create]
foreach net [$block getNets] {
  dict set wires_before [$net getName] [wire_signature $net]
}

# Net of a boundary input
# A register or port output is often buffered before its loads. We take the
# net in its buffer tree whose driver lies nearest to the cells that read it,
# leaving out nets that feed scan inputs alone, so that the new gates neither
# load the root of a wide tree nor hang on a scan link.
proc tree_nets {root} {
  set nets [list $root]
  set pending [list $root]
  while {$pending ne ""} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_buffer $inst]} {
        set next [[$inst findITerm Y] getNet]
        if {$next ne "NULL" && $next ni $nets} {
          lappend nets $next
          lappend pending $next
        }
      }
    }
  }
  return $nets
}

# Loads other than scan inputs, also behind buffers
proc functional_loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {SI SE}} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer $inst] && [[$inst findITerm Y] getNet] ne "NULL"} {
      incr count [functional_loads [[$inst findITerm Y] getNet]]
    } else {
      incr count
    }
  }
  return $count
}

proc nearest_net {root x y} {
  set best $root
  set best_distance ""
  foreach net [tree_nets $root] {
    if {[functional_loads $net] == 0} {
      continue
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      set term [lindex [$net getBTerms] 0]
      lassign [$term getFirstPinLocation] found dx dy
    } else {
      lassign [center [$driver getInst]] dx dy
    }
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# Where the change lies
# The new cells start at the middle of the changed registers and move
# towards what they connect to before legalization.
set xs {}
set ys {}
foreach name $changed_registers {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    lassign [center $inst] x y
    lappend xs $x
    lappend ys $y
  }
}
set middle_x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
set middle_y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]

# Fill
# The fill comes out whole, as the band blockages may not cover it, and
# goes back after the route. The filler names its cells by row and place,
# so the fill away from the change comes back as it was.
remove_fillers

global_route -start_incremental

# New registers
# Each new bit takes the clock net and scan enable of the register below it
# (credit_count[3] of the same port), joins that register's scan chain just
# ahead of it and starts at its place.
set new_nets [dict create]
set added {}
set chain_inserts {}
foreach register $registers {
  lassign $register name master_name pin net_name
  if {![regexp {^(.*)\[(\d+)\](\$.*)$} $name -> stem bit suffix]} {
    utl::error FLW 1008 "Can't tell the neighbour of $name."
  }
  set neighbour [find_inst "$stem\[[expr {$bit - 1}]\]$suffix"]
  regexp {^DFF([HL])QNx(\d+)_ASAP7_75t_(\w+)$} $master_name -> edge drive vt
  set master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  if {$master eq "NULL"} {
    utl::error FLW 1009 "No scan twin for $master_name."
  }
  set inst [odb::dbInst_create $block $master [db_name $name]]
  lappend added $inst
  lassign [$neighbour getLocation] x y
  $inst setLocation $x $y
  $inst setOrient [$neighbour getOrient]
  $inst setPlacementStatus PLACED
  [$inst findITerm CLK] connect [[$neighbour findITerm CLK] getNet]
  [$inst findITerm SE] connect [[$neighbour findITerm SE] getNet]
  set scan_input [$neighbour findITerm SI]
  [$inst findITerm SI] connect [$scan_input getNet]
  $scan_input disconnect
  set output [odb::dbNet_create $block eco_credit31_$net_name]
  [$inst findITerm $pin] connect $output
  $scan_input connect $output
  dict set new_nets $net_name $output
  lappend chain_inserts [list $inst $neighbour]
}

# Boundary inputs
set boundary [dict create]
foreach input $inputs {
  lassign $input net_name kind name pin
  switch -- $kind {
    register {
      set root [[find_inst $name] findITerm $pin]
      if {[$root getNet] eq "NULL"} {
        utl::error FLW 1010 "$name/$pin is not connected."
      }
      dict set boundary $net_name [$root getNet]
    }
    new_register {
      dict set boundary $net_name [dict get $new_nets $net_name]
    }
    port {
      set term [$block findBTerm [db_name $name]]
      if {$term eq "NULL" || [$term getNet] eq "NULL"} {
        utl::error FLW 1011 "No net on port $name."
      }
      dict set boundary $net_name [$term getNet]
    }
    block {
      set net [[[find_inst $name] findITerm [db_name $pin]] getNet]
      if {$net eq "NULL"} {
        utl::error FLW 1012 "$name/$pin is not connected."
      }
      dict set boundary $net_name $net
    }
    default {
      utl::error FLW 1013 "Input $net_name comes from a $kind, which the ECO does not handle."
    }
  }
}

# Cone cells and their own nets
set cone_nets {}
foreach cell $cells {
  set connections [lassign $cell name master_name]
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 1014 "No master $master_name."
  }
  set inst [odb::dbInst_create $block $master eco_credit31_[string trim $name _]]
  $inst setLocation $middle_x $middle_y
  $inst setPlacementStatus PLACED
  lappend added $inst
  foreach {pin net_name} $connections {
    if {![dict exists $boundary $net_name] && ![dict exists $new_nets $net_name]} {
      dict set new_nets $net_name [odb::dbNet_create $block eco_credit31_$net_name]
    }
  }
}

# Rough placement: each new cell moves to the middle of what it connects to,
# the rest staying where they are.
proc cell_nets {cell} {
  return [lmap {pin net_name} [lrange $cell 2 end] {set net_name}]
}
set positions [dict create]
foreach cell $cells {
  dict set positions [lindex $cell 0] [list $middle_x $middle_y]
}
set readers [dict create]
foreach cell $cells {
  foreach net_name [cell_nets $cell] {
    dict lappend readers $net_name [lindex $cell 0]
  }
}
foreach endpoint $endpoints {
  lassign $endpoint kind name pin net_name
  dict lappend readers $net_name @[db_name $name]
}
foreach input $inputs {
  lassign $input net_name kind name
  if {$kind in {register new_register}} {
    dict lappend readers $net_name @[db_name $name]
  }
}
for {set pass 0} {$pass < 20} {incr pass} {
  foreach cell $cells {
    set name [lindex $cell 0]
    set sum_x 0
    set sum_y 0
    set count 0
    foreach net_name [cell_nets $cell] {
      foreach other [dict get $readers $net_name] {
        if {$other eq $name} {
          continue
        }
        if {[string index $other 0] eq "@"} {
          lassign [center [$block findInst [string range $other 1 end]]] x y
        } else {
          lassign [dict get $positions $other] x y
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    if {$count > 0} {
      dict set positions $name [list [expr {round($sum_x / double($count))}] [expr {round($sum_y / double($count))}]]
    }
  }
}
foreach cell $cells {
  set name [lindex $cell 0]
  set inst [$block findInst eco_credit31_[string trim $name _]]
  $inst setLocation {*}[dict get $positions $name]
}

# Endpoints move to the new cones. Their old nets seed the sweep, which
# comes ahead of the boundary connections, so that it sees which inputs
# keep loads of the old logic.
set dead_candidates {}
foreach endpoint $endpoints {
  lassign $endpoint kind name pin net_name
  set iterm [[find_inst $name] findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    lappend dead_candidates [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect [dict get $new_nets $net_name]
}

# Sweep
# A net left without loads loses its driver if that is plain logic, and the
# driver's inputs are looked at in turn. Registers, blocks, clock gates and
# cells that the flow keeps untouched stay.
set removed {}
set removed_nets 0
set shortened {}
set pending [lmap net $dead_candidates {$net getName}]
while {$pending ne ""} {
  set pending [lassign $pending net_name]
  set net [$block findNet $net_name]
  if {$net eq "NULL" || [$net isSpecial]} {
    continue
  }
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads > 0} {
    lappend shortened $net_name
    continue
  }
  set driver [driver_of $net]
  if {$driver ne ""} {
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[is_register $master] || [$master isBlock] || [$inst isDoNotTouch] || $inst in $added} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        lappend pending [[$iterm getNet] getName]
      }
    }
    lappend removed [list [$inst getName] [$master getName]]
    odb::dbInst_destroy $inst
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr removed_nets
  }
}
# Boundary nets
# Each input takes the nearest net of its buffer tree. Where that net still
# has loads of the old logic, the new cells hang on a buffer of their own
# beside its driver: on the first trial the copied grant logic loaded the
# credit and request registers so much that the slice read address, which
# they also feed, lost 60 ps.
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set isolated 0
foreach net_name [dict keys $boundary] {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach reader [dict get $readers $net_name] {
    if {[string index $reader 0] ne "@"} {
      lassign [dict get $positions $reader] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  if {$count == 0 || [dict exists $new_nets $net_name]} {
    continue
  }
  set net [nearest_net [dict get $boundary $net_name] [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  if {[functional_loads $net] > 0} {
    set buffer [odb::dbInst_create $block $buffer_master eco_credit31_${net_name}_buffer]
    set driver [driver_of $net]
    if {$driver ne ""} {
      $buffer setLocation {*}[[$driver getInst] getLocation]
    } else {
      $buffer setLocation {*}[lrange [[lindex [$net getBTerms] 0] getFirstPinLocation] 1 2]
    }
    $buffer setPlacementStatus PLACED
    lappend added $buffer
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block eco_credit31_$net_name]
    [$buffer findITerm Y] connect $net
    incr isolated
  }
  dict set boundary $net_name $net
}
utl::info FLW 1024 "$isolated inputs of the new cones take a buffer of their own."

# Connections
foreach cell $cells {
  set connections [lassign $cell name master_name]
  set inst [$block findInst eco_credit31_[string trim $name _]]
  foreach {pin net_name} $connections {
    set net [expr {[dict exists $boundary $net_name] ? [dict get $boundary $net_name] : [dict get $new_nets $net_name]}]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      utl::error FLW 1015 "$master_name has no pin $pin."
    }
    $iterm connect $net
  }
}

utl::info FLW 1016 "[llength $added] cells added, [llength $removed] removed, $removed_nets nets removed."

# Legalization of the new cells
# The rest are locked around it and then get their own status back.
proc legalize {snapshot} {
  set block [ord::get_db_block]
  set status [dict create]
  foreach inst [$block getInsts] {
    if {[dict exists $snapshot [$inst getName]] && [$inst getPlacementStatus] in {PLACED FIRM}} {
      dict set status [$inst getName] [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  dict for {name original} $status {
    [$block findInst $name] setPlacementStatus $original
  }
  check_placement -verbose
}

source $::env(ECO_PLACE_SETUP_TCL)
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
legalize $snapshot

# Timing repair of the new logic
# Every other cell and net is kept from it, so it sizes and buffers only
# within the new cones and on the nets that they read. The cones come from
# synthesis in one threshold voltage and with nothing known of the wires,
# and the first trial missed setup by 366 ps without it. The margin
# (ECO_SETUP_MARGIN_PS) stands for the gap between placement estimates and
# the routed extraction.
estimate_parasitics -placement
set open_nets [dict create]
foreach inst $added {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set open_nets [[$iterm getNet] getName] 1
    }
  }
}
set kept {}
foreach inst [$block getInsts] {
  if {[dict exists $snapshot [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend kept $inst
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $open_nets [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend kept $net
  }
}
repair_design
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN_PS) -verbose
foreach object $kept {
  $object setDoNotTouch 0
}
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $snapshot [$inst getName]]} {
    lappend added $inst
  }
}
legalize $snapshot

# Touched nets lose their wires, so the router makes them anew.
set touched_nets {}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && $net ni $touched_nets} {
      lappend touched_nets $net
    }
  }
}
foreach endpoint $endpoints {
  lassign $endpoint kind name pin
  set net [[[find_inst $name] findITerm $pin] getNet]
  if {$net ni $touched_nets} {
    lappend touched_nets $net
  }
}
foreach insert $chain_inserts {
  lappend shortened [[[[lindex $insert 0] findITerm SI] getNet] getName]
}
# Nets that lost a load to the sweep or a scan input to a new register
foreach net_name $shortened {
  set net [$block findNet $net_name]
  if {$net ne "NULL" && $net ni $touched_nets} {
    lappend touched_nets $net
  }
}
foreach net $touched_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set touched_names [lsort [lmap net $touched_nets {$net getName}]]
utl::info FLW 1017 "[llength $touched_nets] nets routed again."
global_route -end_incremental -congestion_report_file $out/congestion.rpt

# Detailed route options, as in the flow's ECO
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
detailed_route {*}$route_args
check_antennas -report_file $out/antennas.log

# Fill and supplies
source $::env(ECO_FILL_SETUP_TCL)
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# Extraction as in the final stage, one parasitics load a corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/final.spef
read_parasitics $out/final.spef
set timing_after [touched_timing $endpoint_pins $changed_registers]
report_touched $endpoint_pins $out/timing_after.txt

# Outputs
write_db $out/final.odb
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $out/final.def
write_verilog $out/final.v -remove_cells [find_physical_only_masters]

# Scan chain report: each chain that took a new register is one longer.
proc next_scan_input {net} {
  set found {}
  set pending [list $net]
  set seen {}
  while {$pending ne ""} {
    set pending [lassign $pending net]
    if {$net in $seen} {
      continue
    }
    lappend seen $net
    foreach term [$net getBTerms] {
      if {[string match scan_out* [$term getName]]} {
        lappend found [list port [$term getName]]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|HB|INV)} $master] && [[$iterm getMTerm] getName] eq "A"} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 1018 "A scan path from [$net getName] reaches [llength $found] scan inputs or outputs."
  }
  return [lindex $found 0]
}

proc chain_end {inst} {
  for {set steps 0} {$steps < 100000} {incr steps} {
    lassign [next_scan_input [[$inst findITerm QN] getNet]] kind next
    if {$kind eq "port"} {
      return $next
    }
    set inst $next
  }
  utl::error FLW 1019 "The scan chain through [$inst getName] does not end."
}

set longer [dict create]
foreach insert $chain_inserts {
  dict incr longer [chain_end [lindex $insert 0]]
}
set report_in [open $::env(ECO_SCAN_REPORT)]
set report_out [open $out/scan_chains.txt w]
foreach line [split [string trimright [read $report_in] \n] \n] {
  lassign [regexp -all -inline {\S+} $line] scan_in scan_out domain length last
  if {[dict exists $longer $scan_out]} {
    set length [expr {$length + [dict get $longer $scan_out]}]
    dict unset longer $scan_out
  }
  puts $report_out "$scan_in $scan_out $domain $length $last"
}
close $report_in
close $report_out
if {[dict size $longer] > 0} {
  utl::error FLW 1020 "Chains ending at [dict keys $longer] are not in $::env(ECO_SCAN_REPORT)."
}

# Changes outside the cones
set moved {}
set resized {}
set fill_changed 0
dict for {name record} $snapshot {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  lassign $record master location orient placement
  if {$master in $::env(FILL_CELLS)} {
    if {[[$inst getMaster] getName] ne $master || [$inst getLocation] ne $location} {
      incr fill_changed
    }
  } elseif {[[$inst getMaster] getName] ne $master} {
    lappend resized $name
  } elseif {[$inst getLocation] ne $location || [$inst getOrient] ne $orient || [$inst getPlacementStatus] ne $placement} {
    lappend moved $name
  }
}
set rewired {}
set special_changed {}
dict for {name signature} $wires_before {
  set net [$block findNet $name]
  if {$net eq "NULL" || $name in $touched_names} {
    continue
  }
  if {[wire_signature $net] ne $signature} {
    if {[$net isSpecial]} {
      lappend special_changed $name
    } else {
      lappend rewired $name
    }
  }
}
set fill_removed 0
set gone {}
dict for {name record} $snapshot {
  if {[$block findInst $name] eq "NULL"} {
    lappend gone $name
  }
}
set removed_names [lmap record $removed {lindex $record 0}]
foreach name $gone {
  if {$name ni $removed_names} {
    incr fill_removed
  }
}
set fill_added 0
foreach inst [$block getInsts] {
  if {![dict exists $snapshot [$inst getName]] && $inst ni $added} {
    incr fill_added
  }
}

# Routing checks
if {![design_is_routed]} {
  utl::error FLW 1021 "Nets are left without routes."
}
drt::check_drc -output_file $out/drc.rpt
set report_file [open $out/drc.rpt]
set violations [regexp -all -line {^violation type:} [read $report_file]]
close $report_file

# Summary
set summary [open $out/summary.txt w]
puts $summary "cells added [llength $added]"
puts $summary "cells removed [llength $removed]"
puts $summary "cells resized [llength $resized]"
puts $summary "cells moved [llength $moved]"
puts $summary "fill removed $fill_removed"
puts $summary "fill added $fill_added"
puts $summary "fill changed in place $fill_changed"
puts $summary "supply nets changed [llength $special_changed]"
puts $summary "nets routed again [llength $touched_names]"
puts $summary "other nets whose wires changed [llength $rewired]"
puts $summary "drc violations $violations"
foreach corner {slow fast} {
  foreach kind {setup hold} {
    lassign [dict get $timing_before $corner $kind] into from design
    lassign [dict get $timing_after $corner $kind] new_into new_from new_design
    puts $summary [format "%s %s into changed registers: %.2f ps before, %.2f ps after" $corner $kind $into $new_into]
    puts $summary [format "%s %s from changed registers: %.2f ps before, %.2f ps after" $corner $kind $from $new_from]
    puts $summary [format "%s %s whole design: %.2f ps before, %.2f ps after" $corner $kind $design $new_design]
  }
}
close $summary
set listing [open $out/changes.txt w]
foreach inst $added {
  puts $listing "added [$inst getName] [[$inst getMaster] getName] [$inst getLocation]"
}
foreach record $removed {
  puts $listing "removed {*}$record"
}
foreach name $resized {
  puts $listing "resized $name"
}
foreach name $moved {
  puts $listing "moved $name"
}
foreach name $touched_names {
  puts $listing "routed $name"
}
foreach name $rewired {
  puts $listing "rewired $name"
}
foreach name $special_changed {
  puts $listing "supply $name"
}
close $listing
puts [exec cat $out/summary.txt]

if {$violations > 0} {
  utl::error FLW 1022 "Routing ends with $violations DRC violations, see $out/drc.rpt."
}
if {[llength $moved] + [llength $resized] + [llength $special_changed] > 0} {
  utl::error FLW 1023 "Cells or supplies outside the change moved, see $out/changes.txt."
}
