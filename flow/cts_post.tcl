# Clock tree: SRAM clock gates onto register leaves, budgets from the tree, repair

source $::env(FLOW_DIR)/scan_reorder.tcl
source $::env(FLOW_DIR)/scan_in_buffers.tcl

set block [ord::get_db_block]

# Clock tree nets by a walk from the clock ports
# Each net is noted with its clock, whether a clock gate lies above it, and
# how many flop and SRAM clock pins it drives.
proc walk_tree {block port} {
  set found {}
  set queue [list [list [[$block findBTerm $port] getNet] 0]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item net gated
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^(BUF|CKINV|INV|HB)} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [list [$out getNet] $gated]
          }
        }
      } elseif {[string match ICG* $master] && $pin eq "CLK"} {
        set out [[$inst findITerm GCLK] getNet]
        if {$out ne "NULL"} {
          lappend queue [list $out 1]
        }
      } elseif {$pin eq "CLK" || $pin eq "clk"} {
        incr sinks
      }
    }
    lappend found [list $net $port $gated $sinks]
  }
  return $found
}

set tree [concat [walk_tree $block core_clk] [walk_tree $block fabric_clk]]

# Leaf nets of the free core_clk branches: driven by a tree buffer, no clock
# gate above, and clocking flops
set leaves {}
foreach entry $tree {
  lassign $entry net clock gated sinks
  if {$clock ne "core_clk" || $gated || $sinks == 0 || [llength [$net getBTerms]] > 0} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend leaves [list $net $x $y]
    }
  }
}
utl::info FLW 935 "[llength $tree] clock tree nets, [llength $leaves] free core_clk leaves."
if {[llength $leaves] == 0} {
  utl::error FLW 932 "No free core_clk leaf net was found."
}

# Each SRAM's clock gate joins the nearest free leaf
foreach pin $::sram_gate_clock_pins {
  set box [$pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance inf
  foreach leaf $leaves {
    lassign $leaf net x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $pin connect $best
  set microns [expr {$best_distance / double([$block getDbUnitsPerMicron])}]
  utl::info FLW 933 "[[$pin getInst] getName] clocked from [$best getName], [format %.1f $microns] um away."
}

source $::env(FLOW_DIR)/clock_leaf_split.tcl

# Budgets from the tree
# The SDC counts port budgets from the mean arrival at the registers, which
# exists only now. It is read again before the repair, as in sign-off.
set ::clock_tree_built 1
read_sdc $::env(IOMMU_FLOW_SDC)
estimate_parasitics -placement
report_clock_min_period
report_worst_slack -max
report_worst_slack -min

# Repair
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

# Trunks
# Nets of the tree that drive no register or SRAM are its trunks. They get
# double spacing, against coupling. Width stays at the layer's minimum: the
# kit's width table (LEF58_WIDTHTABLE) allows 18, 90, 162 nm on M2 and M3 and
# 24, 120, 216 nm on M4 and M5, so a doubled width is off the table. With it,
# the first pass of the detailed router left 3,300 Rect Only markers on M4
# and M5 (runs/full-first.rst).
create_ndr -name clock_trunk -spacing {*2}
set trunks 0
foreach entry $tree {
  lassign $entry net clock gated sinks
  if {$sinks == 0} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunks
  }
}
utl::info FLW 934 "$trunks clock trunk nets get the double-spacing rule."
