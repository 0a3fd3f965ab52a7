# Faulty copy of an ECO database for the target check's self-test: one
# unchanged cell moved by two sites, one flop moved to another clock leaf, and
# one unchanged inverter given a larger size of the same flavour

read_db $::env(FAULT_DB_IN)
set block [ord::get_db_block]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

set moved ""
set leaves {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$moved eq "" && [string match NAND2* $master] && ![string match eco_* [$inst getName]]} {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + 2 * $site_width}] $y
    set moved [$inst getName]
  }
  # The flop is one of the egress buffer's, which the change leaves alone
  if {[string match SDF* $master] && [llength $leaves] < 2} {
    set leaf [[$inst findITerm CLK] getNet]
    if {[llength $leaves] == 0 && [string match u_egress.* [$inst getName]]} {
      lappend leaves [list $inst $leaf]
    } elseif {[llength $leaves] == 1 && [lindex $leaves 0 1] ne $leaf} {
      lappend leaves [list $inst $leaf]
    }
  }
}
set resized ""
foreach inst [$block getInsts] {
  if {[regexp {^INVx2_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavour] \
      && ![string match eco_* [$inst getName]]} {
    $inst swapMaster [[ord::get_db] findMaster INVx3_ASAP7_75t_$flavour]
    set resized [$inst getName]
    break
  }
}
if {$moved eq "" || $resized eq "" || [llength $leaves] < 2} {
  puts "eco_faults: a fault could not be made (moved '$moved', resized '$resized')"
  exit 1
}
lassign [lindex $leaves 0] flop
set other_leaf [lindex $leaves 1 1]
[$flop findITerm CLK] disconnect
[$flop findITerm CLK] connect $other_leaf
puts "eco_faults: moved $moved; resized $resized; [$flop getName] now on [$other_leaf getName]"
write_db $::env(FAULT_DB_OUT)
