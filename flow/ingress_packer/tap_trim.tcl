# Trunk taps trimmed toward the plan on the routed wires
# The tree stage balances the taps on global routes, and the detailed route
# still moves a tap by up to 30 ps. A pad's Vt flavours share one footprint,
# so a late branch takes super low Vt pads and an early one regular Vt pads,
# one at a time, with no wire touched.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TRIM_INPUT)
set ::clock_tree_built 1
read_sdc $::env(RESULTS_DIR)/5_route.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set ::to_ps [expr {[sta::unit_scale time] * 1e12}]
source $::env(PROJECT_DIR)/flow/common/gate_enables.tcl

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(TRIM_OUTPUT).spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(TRIM_OUTPUT).spef
}

# Planned tap arrivals, each with the branch whose pads feed it
set plan {}
set table [open $::env(TAP_PLAN)]
gets $table
while {[gets $table line] >= 0} {
  lassign [split $line \t] tap planned
  if {![regexp {^u_(port\d)/clk_core$|^trunk_(\w+)_tap/Y$} $tap -> port trunk_branch]} {
    utl::error FLW 969 "$::env(TAP_PLAN): tap $tap belongs to no trunk branch."
  }
  lappend plan [list $port$trunk_branch $tap $planned]
}
close $table

# A tap within this distance of its plan is left alone, which keeps 10 ps of
# the 30 ps limit for the repairs and routing that follow.
set window 20.0
set block [ord::get_db_block]
set db [ord::get_db]
puts [format "%-10s %9s %9s %9s  %s" branch plan_ps before_ps after_ps swapped]
foreach entry $plan {
  lassign $entry branch tap planned
  set before [expr {[clock_arrival $tap slow] - $planned}]
  set error $before
  set swapped {}
  set pads [lsort [lmap inst [$block getInsts] {
    set name [$inst getName]
    if {![string match trunk_${branch}_pad* $name]} continue
    set name
  }]]
  foreach name $pads {
    if {abs($error) <= $window} {
      break
    }
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    if {$error > 0} {
      set flavour [string map {_ASAP7_75t_L _ASAP7_75t_SL} $master]
    } else {
      set flavour [string map {_ASAP7_75t_L _ASAP7_75t_R} $master]
    }
    if {$flavour eq $master} continue
    $inst setDoNotTouch 0
    $inst swapMaster [$db findMaster $flavour]
    $inst setDoNotTouch 1
    lappend swapped "$name [[$inst getMaster] getName]"
    set error [expr {[clock_arrival $tap slow] - $planned}]
  }
  puts [format "%-10s %9.1f %+9.1f %+9.1f  %s" $branch $planned $before $error [join $swapped ", "]]
  if {abs($error) > $window} {
    utl::warn FLW 968 "Tap $tap stays $error ps off its plan after the trim."
  }
}

write_db $::env(TRIM_OUTPUT)
