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
