# Routing limits of the trunk, in every session that routes

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Trunk wires
# Every net with the trunk's rule runs on M5 and M6 only. The trunk rows lie
# under the band where the partitions' bus pins turn into the strip, and
# there the router dropped the trunk's rule and took trunk nets 30 um up to
# find M6 tracks, which made the far tap 140 ps late. A length limit a little
# over each net's span has the router lay the trunk first and keep it
# straight. The limits live in the session only, so each routing session sets
# them here; without them one trunk line ran 83 um on M2 and M4 and its tap
# came 40 ps late.
set trunk_nets {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL" || [$rule getName] ne "clock_trunk"} {
    continue
  }
  lappend trunk_nets [$net getName]
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [lrange [$iterm getAvgXY] 1 2] x y
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    lassign [lrange [$bterm getFirstPinLocation] 1 2] x y
    lappend xs $x
    lappend ys $y
  }
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  set_net_routing -max_length [expr {1.1 * $span + 10}] [get_nets [$net getName]]
}
if {$trunk_nets ne ""} {
  set_net_routing -layers M5-M6 [get_nets $trunk_nets]
}
