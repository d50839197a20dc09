# Setup repair on the placement at the slow corner, ahead of legalization
# Hold waits for the clock tree.

estimate_parasitics -placement
repair_timing -setup -repair_tns 100

# Trunk rows
# Repair buffers that landed in the trunk rows move up by the rows' height.
# Legalization, which ignores the soft blockage, puts about half of them back.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    continue
  }
  set box [$blockage getBBox]
  set moved 0
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
      continue
    }
    lassign [$inst getLocation] x y
    if {$y >= [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] && $x < [$box xMax]} {
      $inst setLocation $x [expr {$y + [$box dy]}]
      incr moved
    }
  }
  puts "moved $moved cells out of the trunk rows"
}

estimate_parasitics -placement
report_worst_slack -max
report_tns
