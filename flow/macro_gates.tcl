# Macro clock gates at their macros' clock pins

# Each SRAM's clock comes through its own gate, so the gated net is a single
# short wire from the gate to the pin and needs no tree. The global placer
# leaves the gate wherever its enable logic pulls it, so it is put on the
# row beside the pin here, just outside the halo, and the legalizer that
# follows moves it to the nearest free site.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core_bottom [[$block getCoreArea] yMin]

# ICGx1 drives the 25 fF clock pin of an SRAM with a slew of 151 ps at TT
# (sign-off allows 60) and 152 ps of delay at SS. ICGx5 gives 35 ps of slew
# and 55 ps of delay, measured on the placed block.
set gate_master [[ord::get_db] findMaster ICGx5_ASAP7_75t_L]

set ::macro_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  set gate ""
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set gate [$iterm getInst]
      }
    }
  }
  if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]] || [llength [$net getITerms]] != 2} {
    utl::error FLW 940 "SRAM [$inst getName] is not clocked by a clock gate of its own."
  }

  set box [$pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set macro [$inst getBBox]
  set halo [[$inst getHalo] xMin]
  set width [[$gate getMaster] getWidth]
  if {$pin_x - [$macro xMin] < [$macro xMax] - $pin_x} {
    set x [expr {[$macro xMin] - $halo - $width}]
  } else {
    set x [expr {[$macro xMax] + $halo}]
  }
  set y [expr {$core_bottom + ($pin_y - $core_bottom) / $row_height * $row_height}]
  $gate swapMaster $gate_master
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  lappend ::macro_gates [list $gate $pin]
}
utl::info FLW 941 "[llength $::macro_gates] SRAM clock gates sized to [$gate_master getName] and moved to their clock pins."
