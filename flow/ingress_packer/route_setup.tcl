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
