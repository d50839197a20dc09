# Clock arrivals at register, memory and tap pins for scripts/clock_targets.py

set arrivals_path $::env(CLOCK_ARRIVALS)

# Register and memory clock pins
set pins [dict create]
foreach pin [all_registers -clock_pins] {
  dict set pins [get_full_name $pin] 1
}

# Memories whose write clock has no check of its own are not registers to
# the timer, so their clock pins are taken from the Liberty view.
foreach memory [get_cells -quiet -hierarchical -filter "is_memory == 1" *] {
  foreach port [get_lib_pins -of_objects [get_lib_cells -of_objects $memory]] {
    if {[get_property $port is_clock]} {
      dict set pins "[get_full_name $memory]/[get_property $port name]" 1
    }
  }
}

# Taps of the trunk plan
if {[info exists ::env(CLOCK_TAP_PLAN)] && $::env(CLOCK_TAP_PLAN) ne ""} {
  set plan [open $::env(CLOCK_TAP_PLAN)]
  gets $plan
  while {[gets $plan line] >= 0} {
    set tap [lindex [split $line \t] 0]
    if {$tap ne "" && ![string match #* $tap]} {
      dict set pins $tap 1
    }
  }
  close $plan
}

if {[dict size $pins] == 0} {
  error "no clock pins found"
}

# Arrivals for every scene
# A pin behind an odd number of inverters sees the rising edge as a fall, so
# the fall arrival stands in where the rise has none.
set to_ps [expr {[sta::unit_scale time] * 1e12}]
set table [open $arrivals_path w]
puts $table "pin\tclock\tarrival_ps\tcorner"
set written 0
foreach scene [sta::scenes] {
  # Some builds list scenes as objects rather than names
  catch {set scene [$scene name]}
  dict for {name unused} $pins {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
      puts "clock arrivals: no pin $name"
      continue
    }
    sta::redirect_string_begin
    report_arrival -scene $scene -digits 3 $pin
    set report [sta::redirect_string_end]
    foreach line [split $report \n] {
      if {![regexp {^\((\S+) \^\) r (\S+):(\S+) f (\S+):(\S+)} $line -> clock rise_min rise_max fall_min fall_max]} {
        continue
      }
      set arrival [expr {$rise_max ne "---" ? $rise_max : $fall_max}]
      if {$arrival eq "---"} {
        continue
      }
      puts $table [format "%s\t%s\t%.1f\t%s" $name $clock [expr {$arrival * $to_ps}] $scene]
      incr written
    }
  }
}
close $table
puts "clock arrivals: $written rows for [dict size $pins] pins in $arrivals_path"
