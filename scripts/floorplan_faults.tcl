# A copy of a placed database with three floorplan faults, for the check's
# self-test: a request pin on the east edge, a way turned to MY, and a cell
# moved into an SRAM keep-out.
# Environment: FAULT_DB_IN, FAULT_DB_OUT.

read_db $::env(FAULT_DB_IN)
set block [ord::get_db_block]
set die [$block getDieArea]

set bterm [$block findBTerm req_valid]
set pin [lindex [$bterm getBPins] 0]
set box [$pin getBBox]
set layer [[lindex [$pin getBoxes] 0] getTechLayer]
odb::dbBPin_destroy $pin
set pin [odb::dbBPin_create $bterm]
odb::dbBox_create $pin $layer [expr {[$die xMax] - [$box dx]}] [$box yMin] [$die xMax] [$box yMax]
$pin setPlacementStatus PLACED

set way [$block findInst u_tlb.u_way0.u_macro]
set place [$way getBBox]
$way setPlacementStatus PLACED
$way setOrient MY
$way setLocation [$place xMin] [$place yMin]
$way setPlacementStatus FIRM

set macro [[$way getBBox] xMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isCore] && ![string match TAPCELL* [[$inst getMaster] getName]]} {
    $inst setLocation [expr {$macro - 200}] [[$way getBBox] yMin]
    break
  }
}

write_db $::env(FAULT_DB_OUT)
