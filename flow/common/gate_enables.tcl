# Clock gate enables: setup at the slow corner and hold at the fast corner
# of every clock gate's enable, with the gate's clock arrival, at either level

set ::to_ps [expr {[sta::unit_scale time] * 1e12}]

proc clock_arrival {pin_name scene} {
  sta::redirect_string_begin
  report_arrival -scene $scene -digits 3 [get_pins $pin_name]
  set report [sta::redirect_string_end]
  foreach line [split $report \n] {
    if {[regexp {^\(clk_core \^\) r \S+:(\S+) f \S+:(\S+)} $line -> rise fall]} {
      return [expr {($rise ne "---" ? $rise : $fall) * $::to_ps}]
    }
  }
  error "no clk_core arrival at $pin_name in scene $scene"
}

proc check_slack {pin delay scene} {
  sta::redirect_string_begin
  report_checks -to $pin -path_delay $delay -scene $scene -format end -digits 1
  set report [sta::redirect_string_end]
  foreach line [split $report \n] {
    if {[regexp {(-?[0-9.]+)\s+\((MET|VIOLATED)\)\s*$} $line -> slack]} {
      return $slack
    }
  }
  return "none"
}

# Setup at the slow corner and hold at the fast corner on each gate enable,
# against the propagated clock at the gate
proc report_gate_enables {report_file} {
  set gates [get_cells -hierarchical -filter "ref_name =~ ICG*" *]
  utl::redirectFileBegin $report_file
  foreach gate $gates {
    set enable [get_pins [get_full_name $gate]/ENA]
    report_checks -to $enable -path_delay max -scene slow -format full_clock_expanded -digits 1
    report_checks -to $enable -path_delay min -scene fast -format full_clock_expanded -digits 1
  }
  utl::redirectFileEnd
  set summary [open $report_file.tsv w]
  puts $summary "gate\tclock_ss_ps\tsetup_ss_ps\thold_ff_ps"
  foreach gate $gates {
    set name [get_full_name $gate]
    puts $summary [format "%s\t%.1f\t%s\t%s" $name [clock_arrival $name/CLK slow] \
      [check_slack $name/ENA max slow] [check_slack $name/ENA min fast]]
  }
  close $summary
  puts [exec cat $report_file.tsv]
}

