# Faulty copy of an ECO database for the target check's self-test: one
# unchanged cell moved by two sites, and one flop moved to another clock leaf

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
lassign [lindex $leaves 0] flop
set other_leaf [lindex $leaves 1 1]
[$flop findITerm CLK] disconnect
[$flop findITerm CLK] connect $other_leaf
puts "eco_faults: moved $moved; [$flop getName] now on [$other_leaf getName]"
write_db $::env(FAULT_DB_OUT)
