# Test input for the ECO stage: a routed database with setup and slew violations
# The cells on the worst setup paths, and the driver of the pin nearest its
# slew limit, are swapped to their RVT twin, which has the same footprint and
# pins, so the routing stays sound and only timing gets worse. Run it on a
# copy of a level's build, in the flow's session, with SLOW_PATHS_OUTPUT
# naming the database to write and SLOW_PATHS_COUNT the number of endpoints
# of each path group whose worst path is slowed.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(LEVEL_BUILD)/routed.odb
read_sdc $::env(RESULTS_DIR)/5_route.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

set spef [file rootname $::env(SLOW_PATHS_OUTPUT)].spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
puts "Setup before: [sta::worst_slack -max] ps"

# Paths begin at the clock source, so the clock network's cells are left out.
set clock_cells [dict create]
foreach net [sta::find_all_clk_nets] {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set clock_cells [$iterm getInst] 1
    }
  }
}

set swapped {}
proc slow_twin {inst} {
  set name [[$inst getMaster] getName]
  if {[$inst isDoNotTouch] || [dict exists $::clock_cells $inst] || [regexp {^(DFF|SDF|ICG|DHL|DLL)} $name]
      || ![regsub {_ASAP7_75t_(L|SL)$} $name _ASAP7_75t_R slow_name]} {
    return NULL
  }
  return [[ord::get_db] findMaster $slow_name]
}

sta::redirect_string_begin
report_check_types -max_slew -verbose
set report [sta::redirect_string_end]
if {![regexp {Pin (\S+) } $report -> slew_pin]} {
  error "no max slew pin in the report"
}
foreach iterm [[[sta::sta_to_db_pin [get_pins $slew_pin]] getNet] getITerms] {
  if {[$iterm isOutputSignal] && [slow_twin [$iterm getInst]] ne "NULL"} {
    [$iterm getInst] swapMaster [slow_twin [$iterm getInst]]
    lappend swapped [$iterm getInst]
  }
}
puts "Slew at $slew_pin with a slower driver: [get_property [get_pins $slew_pin] slew_max_rise] ps"

foreach path_end [find_timing_paths -path_delay max -group_path_count $::env(SLOW_PATHS_COUNT) \
    -endpoint_path_count 1 -sort_by_slack] {
  foreach pin [[$path_end path] pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "" || $iterm eq "NULL"} {
      continue
    }
    set inst [$iterm getInst]
    if {$inst ni $swapped && [slow_twin $inst] ne "NULL"} {
      $inst swapMaster [slow_twin $inst]
      lappend swapped $inst
    }
  }
}
puts "Swapped [llength $swapped] cells to RVT."
puts "Setup after: [sta::worst_slack -max] ps, [sta::max_slew_violation_count] slew violators"
file delete $spef
write_db $::env(SLOW_PATHS_OUTPUT)
