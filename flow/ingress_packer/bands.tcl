# Bands around the partitions kept free of placed cells

# Blockages over every free stretch of the rows that reach into a box,
# between the fixed cells there, since a fixed cell may not lie under a
# blockage
# The spans of the fixed standard cells that reach into a box, by row bottom
proc fixed_spans {x_low y_low x_high y_high} {
  set taken [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set box [$inst getBBox]
    if {[$inst isFixed] && ![[$inst getMaster] isBlock]
        && [$box yMax] > $y_low && [$box yMin] < $y_high && [$box xMax] > $x_low && [$box xMin] < $x_high} {
      dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }
  return $taken
}

proc block_free_rows {x_low y_low x_high y_high} {
  set block [ord::get_db_block]
  set taken [fixed_spans $x_low $y_low $x_high $y_high]
  set count 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $y_low || [$box yMin] >= $y_high || [$box xMax] <= $x_low || [$box xMin] >= $x_high} {
      continue
    }
    set x [expr {max($x_low, [$box xMin])}]
    set end [expr {min($x_high, [$box xMax])}]
    set spans [expr {[dict exists $taken [$box yMin]] ? [lsort -integer -index 0 [dict get $taken [$box yMin]]] : {}}]
    foreach span [concat $spans [list [list $end $end]]] {
      lassign $span west east
      set west [expr {min($west, $end)}]
      if {$west > $x} {
        odb::dbBlockage_create $block $x [$box yMin] $west [$box yMax]
        incr count
      }
      set x [expr {max($x, $east)}]
    }
  }
  return $count
}

# The band under the partitions holds the lane pins' buffers alone, and the
# 1.3 um over each partition, where the grid leaves the rails without vias
# (pdn_clearance.tcl), holds no cells. Placement and the ECO's legalization
# see them as blockages; the fill, which must cover every row so that each
# n-well reaches a tap, comes after they are removed.
proc band_blockages {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set west ""
  set east ""
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "port_deskew"} {
      continue
    }
    set box [$inst getBBox]
    incr count [block_free_rows [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + round(1.3 * $dbu)}]]
    set west [expr {$west eq "" ? [$box xMin] : min($west, [$box xMin])}]
    set east [expr {$east eq "" ? [$box xMax] : max($east, [$box xMax])}]
    set bottom [$box yMin]
  }
  incr count [block_free_rows [expr {$west - round(0.6 * $dbu)}] [$core yMin] [expr {$east + round(0.6 * $dbu)}] $bottom]
  return $count
}

proc remove_band_blockages {} {
  set block [ord::get_db_block]
  set count 0
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      odb::dbBlockage_destroy $blockage
      incr count
    }
  }
  return $count
}
