# deskew_control between the inner lane macros

# The controller drives all four read addresses in one cycle, so it is kept
# in the centre channel between the two inner macros' pin edges, over the
# height of the macro row. Placed freely in the 98 um tall outline, its cells
# centred 9 um above the address pins and 4 um east of the middle, and the
# farthest address pin lay 42.4 um away, over the plan's 40 um.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round(1.5 * $dbu)}]
set edges {}
foreach lane {1 2} {
  set inst [$block findInst u_fifo$lane.u_ram]
  if {$inst eq "NULL"} {
    utl::error FLW 964 "no lane macro u_fifo$lane.u_ram"
  }
  set box [$inst getBBox]
  dict set edges $lane [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
lassign [dict get $edges 1] west_xmin row_bottom west_xmax row_top
lassign [dict get $edges 2] east_xmin - east_xmax -

set region [odb::dbRegion_create $block deskew_control]
odb::dbBox_create $region [expr {$west_xmax + $halo}] $row_bottom [expr {$east_xmin - $halo}] $row_top
$region setRegionType INCLUSIVE
set group [odb::dbGroup_create $region deskew_control]
set members 0
foreach inst [$block getInsts] {
  if {[string match "u_deskew.*" [$inst getName]]} {
    $group addInst $inst
    incr members
  }
}
utl::info FLW 965 "deskew_control: $members cells in the centre channel."
