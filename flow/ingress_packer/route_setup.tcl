# Ahead of global route

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]

# West edge pins
# The floorplan gives the M4 pins on the west edge the shape of the M5 pins
# on the north and south edges, 0.024 um across and 0.4 um along the edge,
# which leaves the router no access point on a horizontal layer. Each is
# placed again at its own height, 0.4 um into the die and one track high.
set m4 [$tech findLayer M4]
set reshaped 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] ne $m4 || [$box xMin] != 0 || [$box getDX] >= [$box getDY]} {
        continue
      }
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      place_pin -pin_name [$bterm getName] -layer M4 -location [list 0.2 $y] \
        -pin_size {0.4 0.024} -force_to_die_boundary
      incr reshaped
    }
  }
}
utl::info FLW 960 "$reshaped west edge pins placed again along M4."

# Slice pin columns
# The slice pins are 24 nm squares in one column at a 144 nm pitch. An M5
# track that runs through such a column lets the router drop a via on every
# pin and stack the nets on that one track, which shorted them in the
# partition's lane FIFOs. An M5 obstruction over each column makes every pin
# leave on M4.
set m5 [$tech findLayer M5]
set margin [expr {round(0.072 * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$iterm getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  odb::dbObstruction_create $block $m5 \
    [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
    [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]
}

# Power straps over the partition pins
# The strip's M5 straps stop on the M6 strap right above the partitions'
# north edge, where the bus pins leave upward on M5 at a 96 nm pitch. The
# pins beside and under a strap had no room to turn, which left 731 spacing
# and end-of-line faults there. Over each partition the M5 straps now start
# 1.3 um higher, and the vias that fed them in that band are removed. The rails
# in the band are still fed from the straps in the channels, and the M6
# strap from the M7 straps above it.
set clearance [expr {round(1.3 * $dbu)}]
set spans {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "port_deskew"} {
    set box [$inst getBBox]
    lappend spans [list [$box xMin] [$box xMax] [$box yMax]]
  }
}
proc over_partition {spans x y_low y_high} {
  foreach span $spans {
    lassign $span west east top
    if {$x > $west && $x < $east && $y_low >= $top - 100 && $y_high <= $top + $::clearance} {
      return 1
    }
  }
  return 0
}
set ::clearance $clearance
set trimmed 0
set removed 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL" || [[$via getBottomLayer] getName] ni {M2 M3 M4 M5}} {
          continue
        }
        if {[over_partition $spans $x [$box yMin] [$box yMax]]} {
          odb::dbSBox_destroy $box
          incr removed
        }
      } elseif {[[$box getTechLayer] getName] eq "M5"} {
        if {![over_partition $spans $x [$box yMin] [$box yMin]]} {
          continue
        }
        set bottom [expr {[$box yMin] + $clearance}]
        odb::dbSBox_create $swire $m5 [$box xMin] $bottom [$box xMax] [$box yMax] [$box getWireShapeType]
        odb::dbSBox_destroy $box
        incr trimmed
      }
    }
  }
}
utl::info FLW 961 "$trimmed M5 straps start 1.3 um above the partitions, $removed vias removed."
