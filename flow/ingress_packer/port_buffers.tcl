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
