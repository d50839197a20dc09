# After the power grid: room for the partitions' bus pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]
set m5 [$tech findLayer M5]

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
proc partition_top {spans x} {
  foreach span $spans {
    lassign $span west east top
    if {$x > $west && $x < $east} {
      return $top
    }
  }
  error "no partition under x = $x"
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
      } elseif {[[$box getTechLayer] getName] in {M3 M4}} {
        # Landing patches of the via stacks removed above
        if {[over_partition $spans $x [$box yMin] [$box yMax]]} {
          odb::dbSBox_destroy $box
          incr removed
        }
      } elseif {[[$box getTechLayer] getName] eq "M5"} {
        if {![over_partition $spans $x [$box yMin] [$box yMin]]} {
          continue
        }
        # The strap starts at the band's top, not 1.3 um above its own
        # bottom: a strap that began inside the rows' halo would otherwise
        # start past the first rail above the band and leave it unfed, which
        # read 41.5 mV of drop at the trunk rows.
        set bottom [expr {[partition_top $spans $x] + $clearance}]
        odb::dbSBox_create $swire $m5 [$box xMin] $bottom [$box xMax] [$box yMax] [$box getWireShapeType]
        odb::dbSBox_destroy $box
        incr trimmed
      }
    }
  }
}
utl::info FLW 961 "$trimmed M5 straps start 1.3 um above the partitions, $removed vias removed."
