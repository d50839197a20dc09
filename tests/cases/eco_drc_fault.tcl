# Test input for the ECO stage: a routed database with DRC violations
# A short ground stripe on M1 is drawn 5 nm beside the output pin of a few
# cells, closer than the layer's spacing rule but without touching it.
# Timing and the signal wires stay as they were, so the ECO has nothing to
# repair and its DRC check alone must stop it. Run it on a copy of
# a level's build, in the flow's session, with DRC_FAULT_OUTPUT naming the
# database to write.

source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(LEVEL_BUILD)/routed.odb

set block [ord::get_db_block]
set m1 [[[ord::get_db] getTech] findLayer M1]
set dbu [$block getDbUnitsPerMicron]
set gap [expr {round(0.005 * $dbu)}]
set width [expr {round(0.018 * $dbu)}]
set ground [$block findNet VSS]
set stripe [odb::dbSWire_create $ground ROUTED]
set drawn 0
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [$inst findITerm Y]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    continue
  }
  set box [$pin getBBox]
  set left [expr {[$box xMax] + $gap}]
  odb::dbSBox_create $stripe $m1 $left [$box yMin] [expr {$left + $width}] [$box yMax] STRIPE
  incr drawn
  if {$drawn == 3} {
    break
  }
}
puts "Drew [$ground getName] beside $drawn output pins."
write_db $::env(DRC_FAULT_OUTPUT)
