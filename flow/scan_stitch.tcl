# Scan chains stitched by location after detailed placement

set block [ord::get_db_block]
set db [ord::get_db]

# Each domain gets its own chains, at most this many flops each
set chain_limit 500
set core_chains 23
set fabric_chains 1

# Clock domain of a flop
# Walks back from the clock pin through clock gates, buffers and inverters to
# the clock port.
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  return ""
}

# Scan flops by domain
set flops(core_clk) {}
set flops(fabric_clk) {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  if {![info exists flops($root)]} {
    utl::error FLW 920 "Scan flop [$inst getName] is clocked from '$root'."
  }
  lassign [$inst getLocation] x y
  lappend flops($root) [list $inst $x $y]
}

# Chain order
# A domain's flops are cut into strips of equal count from west to east. Each
# chain runs north up the west half of its strip and back south down the east
# half, so that both of its ends lie near the test pins on the south edge.
proc strip_chains {members count} {
  set members [lsort -real -index 1 $members]
  set total [llength $members]
  set chains {}
  for {set i 0} {$i < $count} {incr i} {
    set first [expr {($total * $i) / $count}]
    set last [expr {($total * ($i + 1)) / $count - 1}]
    set strip [lrange $members $first $last]
    set half [expr {[llength $strip] / 2}]
    set north [lsort -real -index 2 [lrange $strip 0 [expr {$half - 1}]]]
    set south [lsort -real -decreasing -index 2 [lrange $strip $half end]]
    lappend chains [concat $north $south]
  }
  return $chains
}

set chains [concat \
  [strip_chains $flops(core_clk) $core_chains] \
  [strip_chains $flops(fabric_clk) $fabric_chains]]

# Port nets
# The RTL ties scan_out low. The tie cells go, and each chain's last flop
# drives its scan_out net instead.
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 921 "No port $name."
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# A tie cell left without a load is removed
proc release_tie {net} {
  set loads 0
  set ties {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match TIE* [[$inst getMaster] getName]]} {
      lappend ties $inst
    } else {
      incr loads
    }
  }
  if {$loads > 0} {
    return
  }
  foreach inst $ties {
    odb::dbInst_destroy $inst
  }
  if {[llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

set stitched 0
set index 0
foreach chain $chains {
  set length [llength $chain]
  if {$length == 0 || $length > $chain_limit} {
    utl::error FLW 922 "Chain $index has $length flops."
  }

  set previous [port_net $block "scan_in\[$index\]"]
  foreach member $chain {
    set inst [lindex $member 0]
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_q_[$inst getId]"]
      [$inst findITerm QN] connect $previous
    }
    incr stitched
  }

  set out [port_net $block "scan_out\[$index\]"]
  set driver ""
  foreach iterm [$out getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
    set buffer $driver
    set tie_net [[$buffer findITerm A] getNet]
    [$buffer findITerm A] disconnect
    if {$tie_net ne "NULL"} {
      release_tie $tie_net
    }
  } else {
    if {$driver ne ""} {
      if {![string match TIE* [[$driver getMaster] getName]]} {
        utl::error FLW 923 "scan_out\[$index\] is driven by [$driver getName]."
      }
      odb::dbInst_destroy $driver
    }
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_$index"]
    [$buffer findITerm Y] connect $out
  }
  [$buffer findITerm A] connect $previous
  set tail [lindex $chain end 0]
  lassign [$tail getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  utl::info FLW 924 "Chain $index: $length flops, from [[lindex $chain 0 0] getName] to [$tail getName]."
  incr index
}

if {[$block findBTerm "scan_in\[$index\]"] ne "NULL" || [$block findBTerm "scan_in\[[expr {$index - 1}]\]"] eq "NULL"} {
  utl::error FLW 925 "$index chains do not match the scan ports."
}
utl::info FLW 926 "Scan: $stitched flops in $index chains, [llength $flops(core_clk)] on core_clk, [llength $flops(fabric_clk)] on fabric_clk."

# The scan_out buffers moved next to their chain's last flop
detailed_placement
utl::info FLW 927 "Placement violations after stitching: [check_placement -verbose]."
