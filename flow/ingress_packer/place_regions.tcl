# Port buffers, the clock root in the west column, room for the trunk in the
# strip's lowest rows

source [file join [file dirname [info script]] bands.tcl]
source [file join [file dirname [info script]] port_buffers.tcl]

set block [ord::get_db_block]
set core [$block getCoreArea]


set partition_top 0
set west_partition [$core xMax]
set east_partition [$core xMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "port_deskew"} {
    set box [$inst getBBox]
    set partition_top [expr {max($partition_top, [$box yMax])}]
    set partition_bottom [$box yMin]
    set east_partition [expr {max($east_partition, [$box xMax])}]
    if {[$box xMin] < $west_partition} {
      set west_partition [$box xMin]
      set west_middle [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
}

# Rows within 1.3 um over a partition get no vias from the grid, which keeps
# that band clear for the partitions' bus pins (pdn_clearance.tcl). Their
# rails are fed only from the channels, so they hold no cells, and the strip
# begins at the first row above them. Trunk and repair buffers there read
# 18.8 mV of drop.
set grid_clearance [expr {round(1.3 * [$block getDbUnitsPerMicron])}]
puts "bands around the partitions: [band_blockages] blockages between their fixed cells"

# Rows as cut around the macros: the west column ends where its rows end,
# and the strip begins at the first row over the partitions.
set column_east [$core xMin]
set strip_bottom [$core yMax]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $partition_top && [$box xMax] <= $west_partition} {
    set column_east [expr {max($column_east, [$box xMax])}]
  }
  if {[$box yMin] >= $partition_top + $grid_clearance && [$box xMin] < $west_middle && [$box xMax] > $west_middle} {
    set strip_bottom [expr {min($strip_bottom, [$box yMin])}]
  }
}

# Clock root group
# The group holds clock_root's own cells and the root muxes that drive the
# gates' clock pins, which synthesis names outside clock_root.
set members {}
foreach inst [$block getInsts] {
  if {[string match "u_clock_root.*" [$inst getName]]} {
    dict set members [$inst getName] $inst
  }
  if {[string match "ICG*" [[$inst getMaster] getName]]} {
    foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set members [[$iterm getInst] getName] [$iterm getInst]
      }
    }
  }
}

set region [odb::dbRegion_create $block clock_root]
odb::dbBox_create $region [$core xMin] [$core yMin] $column_east $partition_top
$region setRegionType INCLUSIVE
set group [odb::dbGroup_create $region clock_root]
dict for {name inst} $members {
  $group addInst $inst
}
puts "clock_root group: [dict size $members] cells in the west column"

# Trunk rows
# The strip's lowest rows are kept for the clock trunk's buffers. The blockage
# is soft because the taps already stand there, so only global placement
# keeps out of it and repair buffers may still land in it.
set trunk_rows 8
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set trunk [odb::dbBlockage_create $block [$core xMin] $strip_bottom [$core xMax] \
  [expr {$strip_bottom + $trunk_rows * $row_height}]]
$trunk setSoft
