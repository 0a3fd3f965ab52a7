# A copy of a routed database (FAULT_DB_IN to FAULT_DB_OUT) with routing-layer faults for the check's self-test

read_db $::env(FAULT_DB_IN)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set m7 [$tech findLayer M7]
set m8 [$tech findLayer M8]
set m9 [$tech findLayer M9]

# One signal net rerouted as an M7 stub, a V7 via and an M8 segment
set victim ""
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] > 1} {
    set victim $net
    break
  }
}
if {$victim eq ""} {
  error "no signal net to move"
}
set up ""
foreach via [$tech getVias] {
  if {[$via getBottomLayer] eq $m7 && [$via getTopLayer] eq $m8} {
    set up $via
  }
}
if {$up eq ""} {
  error "no via from M7 to M8 in the technology"
}
set box [[[lindex [$victim getITerms] 0] getInst] getBBox]
set x [$box xMin]
set y [$box yMin]
set wire [$victim getWire]
if {$wire eq "NULL"} {
  set wire [odb::dbWire_create $victim]
}
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath $m7 ROUTED
$encoder addPoint $x $y
$encoder addTechVia $up
$encoder addPoint [expr {$x + 2 * [$m8 getPitch]}] $y
$encoder end
puts "[$victim getName] moved to M8"

# VSS without its M9 straps
set removed 0
foreach swire [[$block findNet VSS] getSWires] {
  foreach sbox [$swire getWires] {
    if {![$sbox isVia] && [$sbox getTechLayer] eq $m9} {
      odb::dbSBox_destroy $sbox
      incr removed
    }
  }
}
if {$removed == 0} {
  error "VSS has no M9 strap to remove"
}
puts "$removed VSS straps removed from M9"

write_db $::env(FAULT_DB_OUT)
