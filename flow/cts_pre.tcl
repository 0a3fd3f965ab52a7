# Clock tree: SRAM clock pins off the net while the tree is built

# The tree builder puts macro clock pins on a tree of their own, which
# clocks the SRAMs well before the flops that read them. The pins are
# disconnected here and hung on the register tree afterwards.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL" || [$net getName] ne "core_clk"} {
    utl::error FLW 930 "SRAM [$inst getName] is not clocked by core_clk."
  }
  $pin disconnect
  lappend ::sram_clock_pins $pin
}
utl::info FLW 931 "[llength $::sram_clock_pins] SRAM clock pins wait off the tree."

# The platform's clock wire estimate is an M2 figure. The tree's wires run
# on M4 and above, so M5 serves better.
set_wire_rc -clock -layer M5
