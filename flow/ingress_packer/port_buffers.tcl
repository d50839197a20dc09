# Input port buffers

source [file join [file dirname [info script]] bands.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Lane pins
# Each lane pin gets a buffer in the four rows under the partitions, packed
# column by column below its lane's pin group. A BUFx2 is seven sites wide,
# so four rows of them keep nearly the pins' own 96 nm pitch and every wire
# from pin to buffer to partition pin runs almost straight up. They are fixed
# here and kept from removal and sizing.
set lane_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set buffer_width [$lane_buffer getWidth]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set buffer_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < [$core yMin] + 4 * [$box dy]} {
    lappend buffer_rows [list [$box yMin] [$row getOrient] [$box xMin]]
  }
}
set buffer_rows [lsort -unique -integer -index 0 $buffer_rows]
if {[llength $buffer_rows] != 4} {
  utl::error FLW 960 "expected four port buffer rows at the south edge, found [llength $buffer_rows]"
}

set groups {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getIoType] eq "INPUT" && [regexp {^rx_(data|valid|rst_n)_(\d+)} $name -> kind lane]} {
    lassign [$bterm getFirstPinLocation] found x y
    if {!$found} {
      utl::error FLW 961 "port $name has no place"
    }
    dict lappend groups $lane [list $x $bterm]
  }
}
if {[dict size $groups] != 16} {
  utl::error FLW 962 "expected 16 lane pin groups, found [dict size $groups]"
}

# Taps and end caps already stand in these rows.
set rows_top [expr {[lindex $buffer_rows 3 0] + [[[lindex [$block getRows] 0] getSite] getHeight]}]
set taken [fixed_spans [$core xMin] [$core yMin] [$core xMax] $rows_top]

proc free_x {taken row_y x width site} {
  if {![dict exists $taken $row_y]} {
    return $x
  }
  set moved 1
  while {$moved} {
    set moved 0
    foreach span [dict get $taken $row_y] {
      lassign $span west east
      if {$x < $east && $x + $width > $west} {
        set x [expr {$east + (($site - ($east - $x) % $site) % $site)}]
        set moved 1
      }
    }
  }
  return $x
}

set lane_buffers 0
dict for {lane pins} $groups {
  set pins [lsort -integer -index 0 $pins]
  set columns [expr {([llength $pins] + 3) / 4}]
  set middle [expr {([lindex $pins 0 0] + [lindex $pins end 0]) / 2}]
  set row_x [lindex $buffer_rows 0 2]
  set first_x [expr {$row_x + round(($middle - $columns * $buffer_width / 2.0 - $row_x) / double($site_width)) * $site_width}]
  set cursor [lrepeat 4 $first_x]
  set index 0
  foreach pin $pins {
    lassign $pin x bterm
    set row [expr {$index % 4}]
    lassign [lindex $buffer_rows $row] row_y orient
    set buffer_x [expr {max($first_x + ($index / 4) * $buffer_width, [lindex $cursor $row])}]
    set buffer_x [free_x $taken $row_y $buffer_x $buffer_width $site_width]
    lset cursor $row [expr {$buffer_x + $buffer_width}]
    set port [$bterm getName]
    set stem [string map {[ _ ] {}} $port]
    set buffer [insert_buffer -net [[$bterm getNet] getName] -buffer_cell [$lane_buffer getName] \
      -location [list [expr {double($buffer_x) / $dbu}] [expr {double($row_y) / $dbu}]] \
      -buffer_name ${stem}_buffer -net_name ${stem}_buffered]
    set inst [$block findInst [get_full_name $buffer]]
    $inst setOrient $orient
    $inst setLocation $buffer_x $row_y
    $inst setPlacementStatus FIRM
    set_dont_touch $buffer
    incr index
    incr lane_buffers
  }
}
utl::info FLW 963 "$lane_buffers lane pin buffers in the four rows under the partitions."

# Resets and ring inputs
# These enter at the west edge near the southwest corner and meet the clock
# root and the ring head in the west column. Their buffers start at the pin
# and are placed with the rest. ring_clk takes a clock buffer ahead of its
# root mux, and the tree builder starts the ring clock's trees below it.
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getIoType] ne "INPUT" || ![regexp {^(core_rst_n|ring_rst_n|ring_clk|ring_in_.*)$} $name]} {
    continue
  }
  lassign [$bterm getFirstPinLocation] found x y
  set x [expr {min(max($x, [$core xMin]), [$core xMax]) / double($dbu)}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax]) / double($dbu)}]
  set cell [expr {$name eq "ring_clk" ? "BUFx6f_ASAP7_75t_L" : "BUFx2_ASAP7_75t_R"}]
  set stem [string map {[ _ ] {}} $name]
  set buffer [insert_buffer -net [[$bterm getNet] getName] -buffer_cell $cell \
    -location [list $x $y] -buffer_name ${stem}_buffer -net_name ${stem}_buffered]
  set_dont_touch $buffer
}

# Ring outputs
# ring_out leaves u_port3 on its east edge and the top at the SW corner. Each
# bit gets a buffer at each end of the strip, fixed 12 um over the partitions,
# so the wire runs through the strip clear of the trunk rows. Left to the
# placer, the repair chains went down both columns into the band under the
# partitions, whose ends are closed to the router.
proc pack_buffers {nets master x_low x_high y_low suffix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set width [$master getWidth]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $y_low && [$box xMin] < $x_high && [$box xMax] > $x_low} {
      lappend rows [list [$box yMin] [$row getOrient] [expr {max([$box xMin], $x_low)}] [expr {min([$box xMax], $x_high)}]]
    }
  }
  set rows [lsort -integer -increasing -index 0 $rows]
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set taken [fixed_spans $x_low $y_low $x_high [[$block getCoreArea] yMax]]
  set placed {}
  foreach row $rows {
    lassign $row row_y orient row_west row_east
    set x [expr {$row_west + (($site - ($row_west % $site)) % $site)}]
    while {[llength $nets] > 0} {
      set x [free_x $taken $row_y $x $width $site]
      if {$x + $width > $row_east} {
        break
      }
      set nets [lassign $nets net]
      set name [$net getName]
      set stem [string map {[ _ ] {}} $name]
      set buffer [insert_buffer -net $name -buffer_cell [$master getName] \
        -location [list [expr {double($x) / $dbu}] [expr {double($row_y) / $dbu}]] \
        -buffer_name ${stem}_${suffix} -net_name ${stem}_${suffix}_net]
      set inst [$block findInst [get_full_name $buffer]]
      $inst setOrient $orient
      $inst setLocation $x $row_y
      $inst setPlacementStatus FIRM
      set_dont_touch $buffer
      lappend placed $inst
      set x [expr {$x + $width}]
    }
  }
  if {[llength $nets] > 0} {
    utl::error FLW 964 "[llength $nets] ring output buffers found no room above y [expr {$y_low / double($dbu)}] um"
  }
  return $placed
}

set last [$block findInst u_port3]
set first [$block findInst u_port0]
if {$last eq "NULL" || $first eq "NULL"} {
  utl::error FLW 965 "u_port0 or u_port3 not found"
}
set ring_nets {}
foreach bterm [$block getBTerms] {
  if {[string match ring_out_* [$bterm getName]]} {
    lappend ring_nets [$bterm getNet]
  }
}
set ring_row [expr {[[$last getBBox] yMax] + 12 * $dbu}]
set west_ring [pack_buffers $ring_nets $lane_buffer [$core xMin] [[$first getBBox] xMin] $ring_row west_buffer]
set ring_nets {}
foreach inst $west_ring {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend ring_nets [$iterm getNet]
    }
  }
}
set east_ring [pack_buffers $ring_nets $lane_buffer [[$last getBBox] xMax] [$core xMax] $ring_row east_buffer]
utl::info FLW 966 "[llength $west_ring] ring output buffers at the west end of the strip, [llength $east_ring] at its east end."
