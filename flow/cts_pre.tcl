# Clock tree: SRAM clock gates off the net while the tree is built

# The tree builder puts the SRAMs' clock gates on a tree of their own, which
# clocks the SRAMs well before the flops that read them. Each gate's clock
# pin is disconnected here and hung on the register tree afterwards, so
# that the gate and its one SRAM follow the flops around them.
set ::sram_gate_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set gate ""
  foreach iterm [[[$inst findITerm clk] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
    utl::error FLW 930 "SRAM [$inst getName] is not clocked through a clock gate."
  }
  set pin [$gate findITerm CLK]
  set net [$pin getNet]
  if {$net eq "NULL" || [$net getName] ne "core_clk"} {
    utl::error FLW 930 "The clock gate of SRAM [$inst getName] is not clocked by core_clk."
  }
  $pin disconnect
  lappend ::sram_gate_clock_pins $pin
}
utl::info FLW 931 "[llength $::sram_gate_clock_pins] SRAM clock gates wait off the tree."

# The platform's clock wire estimate is an M2 figure. The tree's wires run
# on M4 and above, so M5 serves better.
set_wire_rc -clock -layer M5
