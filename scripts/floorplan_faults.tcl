# A copy of a placed database (FAULT_DB_IN to FAULT_DB_OUT) with floorplan faults for the check's self-test

read_db $::env(FAULT_DB_IN)
set block [ord::get_db_block]
set die [$block getDieArea]

# Request pin on the east edge
set bterm [$block findBTerm req_valid]
set pin [lindex [$bterm getBPins] 0]
set box [$pin getBBox]
set layer [[lindex [$pin getBoxes] 0] getTechLayer]
odb::dbBPin_destroy $pin
set pin [odb::dbBPin_create $bterm]
odb::dbBox_create $pin $layer [expr {[$die xMax] - [$box dx]}] [$box yMin] [$die xMax] [$box yMax]
$pin setPlacementStatus PLACED

# Way 0 turned in place
set way [$block findInst u_tlb.u_way0.u_macro]
set west [[$way getBBox] xMin]
$way setPlacementStatus PLACED
$way setOrient MY
lassign [$way getLocation] x y
$way setLocation [expr {$x + $west - [[$way getBBox] xMin]}] $y
$way setPlacementStatus FIRM

# A cell in the keep-out west of way 0
set macro [[$way getBBox] xMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isCore] && ![string match TAPCELL* [[$inst getMaster] getName]]} {
    $inst setLocation [expr {$macro - 200}] [[$way getBBox] yMin]
    break
  }
}

write_db $::env(FAULT_DB_OUT)
