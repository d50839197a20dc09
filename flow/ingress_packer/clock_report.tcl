# Clock arrivals of the whole block, gate enable slack and stage timing

set ::to_ps [expr {[sta::unit_scale time] * 1e12}]

source $::env(PROJECT_DIR)/flow/common/gate_enables.tcl

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Mean clk_core arrival inside the routed partition, from its own table
proc partition_insertion {corner} {
  set values {}
  set table [open $::env(PARTITION_CLOCK_ARRIVALS)]
  gets $table
  while {[gets $table line] >= 0} {
    lassign [split $line \t] pin clock arrival row_corner
    if {$clock eq "clk_core" && $row_corner eq $corner} {
      lappend values $arrival
    }
  }
  close $table
  if {$values eq ""} {
    error "$::env(PARTITION_CLOCK_ARRIVALS): no clk_core rows at $corner"
  }
  return [mean $values]
}

# Arrival table of the whole block
# The top's own sinks and taps come from the project's table writer. Each
# partition sink is its partition pin's arrival at the top plus its arrival
# inside the routed partition, for clk_core and for the four lane clocks.
proc write_block_arrivals {arrivals_file} {
  set ::env(CLOCK_ARRIVALS) $arrivals_file.top
  set ::env(CLOCK_TAP_PLAN) $::env(TAP_PLAN)
  source $::env(PROJECT_DIR)/scripts/write_clock_arrivals.tcl

  # The partitions' own pins are left out of the top's rows, as their views
  # make them clock pins of a register. Only the taps among them stay.
  set taps {}
  set plan [open $::env(TAP_PLAN)]
  gets $plan
  while {[gets $plan line] >= 0} {
    lappend taps [lindex [split $line \t] 0]
  }
  close $plan
  set block_table [open $arrivals_file w]
  set top_table [open $arrivals_file.top]
  while {[gets $top_table line] >= 0} {
    set pin [lindex [split $line \t] 0]
    if {[regexp {^u_port\d+/[^/]+$} $pin] && $pin ni $taps} {
      continue
    }
    puts $block_table $line
  }
  close $top_table

  set partition_rows {}
  set table [open $::env(PARTITION_CLOCK_ARRIVALS)]
  gets $table
  while {[gets $table line] >= 0} {
    lappend partition_rows [split $line \t]
  }
  close $table

  foreach inst [get_cells -filter "ref_name == port_deskew" *] {
    set name [get_full_name $inst]
    regexp {u_port(\d)$} $name -> port
    foreach scene {slow fast} {
      set pin_arrival [dict create]
      foreach clock {clk_core rx_clk_0 rx_clk_1 rx_clk_2 rx_clk_3} {
        set top_clock [expr {$clock eq "clk_core" ? $clock : "rx_clk_[expr {4 * $port + [string index $clock end]}]"}]
        sta::redirect_string_begin
        report_arrival -scene $scene -digits 3 [get_pins $name/$clock]
        set report [sta::redirect_string_end]
        if {![regexp "\\($top_clock \\^\\) r \\S+:(\\S+)" $report -> arrival]} {
          error "no $top_clock arrival at $name/$clock in scene $scene"
        }
        dict set pin_arrival $clock [list $top_clock [expr {$arrival * $::to_ps}]]
      }
      foreach row $partition_rows {
        lassign $row pin clock arrival corner
        if {$corner ne $scene || ![dict exists $pin_arrival $clock]} {
          continue
        }
        lassign [dict get $pin_arrival $clock] top_clock offset
        puts $block_table [format "%s/%s\t%s\t%.1f\t%s" $name $pin $top_clock [expr {$offset + $arrival}] $scene]
      }
    }
  }
  close $block_table
  file delete $arrivals_file.top
}

source $::env(PROJECT_DIR)/flow/common/stage_timing.tcl
