# Ahead of global route

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]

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

# Ends of the band under the partitions
# The port buffer rows leave a band 2.9 um high under the partition row,
# which the ring and scan nets between the west column and the channels
# took as a short cut. With the lane pins' own wiring there it overflowed at
# its west end. The band is closed at both ends of the row, so those nets
# take the strip, and the band carries the lane pins and the nets between
# neighbouring channels.
set west_end ""
set east_end ""
set floor ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "port_deskew"} {
    set box [$inst getBBox]
    if {$west_end eq "" || [$box xMin] < $west_end} {
      set west_end [$box xMin]
    }
    if {$east_end eq "" || [$box xMax] > $east_end} {
      set east_end [$box xMax]
    }
    set floor [$box yMin]
  }
}
set half_width [expr {round(0.5 * $dbu)}]
foreach layer {M1 M2 M3 M4 M5 M6} {
  foreach x [list $west_end $east_end] {
    odb::dbObstruction_create $block [$tech findLayer $layer] \
      [expr {$x - $half_width}] 0 [expr {$x + $half_width}] $floor
  }
}
