# A copy of a database (FAULT_DB_IN to FAULT_DB_OUT) with one core_clk flop's scan input moved onto a fabric_clk flop

read_db $::env(FAULT_DB_IN)
set block [ord::get_db_block]

# The flop nearest scan_out[0] and the flop nearest scan_out[23]
proc tail_flop {block chain} {
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
        if {[string match SDF* [[$inst getMaster] getName]]} {
          return $inst
        }
        set net [[$inst findITerm A] getNet]
      }
    }
  }
  utl::error FLW 940 "No flop drives scan_out\[$chain\]."
}

set core_flop [tail_flop $block 0]
set fabric_flop [tail_flop $block 23]
set si [$core_flop findITerm SI]
$si disconnect
$si connect [[$fabric_flop findITerm QN] getNet]
puts "[$core_flop getName] now shifts from [$fabric_flop getName]"
write_db $::env(FAULT_DB_OUT)
