# Signal and supply routing layers of a routed database (CHECK_DB)

set signal_top_layer M7
set supply_layers {M8 M9}

if {![info exists ::env(CHECK_DB)] || ![file readable $::env(CHECK_DB)]} {
  error "CHECK_DB must name a readable file"
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer $signal_top_layer] getRoutingLevel]
set top_cut [[[$tech findLayer $signal_top_layer] getLowerLayer] getName]

set failures 0
proc fail {message} {
  upvar #0 failures failures
  incr failures
  puts "FAIL $message"
}
proc pass {message} {
  puts "ok   $message"
}

# Layers of each signal and clock net, with vias by their cut layer
set routed 0
set signal_nets 0
set above {}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  incr signal_nets
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    incr routed
    $decoder begin $wire
    for {set op [$decoder next]} {$op != $odb::dbWireDecoder_END_DECODE} {set op [$decoder next]} {
      if {$op == $odb::dbWireDecoder_TECH_VIA || $op == $odb::dbWireDecoder_VIA} {
        set via [expr {$op == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
        if {[[$via getTopLayer] getRoutingLevel] > $top_level} {
          dict set above [[[$via getBottomLayer] getUpperLayer] getName] [$net getName] 1
        }
        continue
      }

      # A path changes layer at each via, so every point and patch is
      # judged on the layer that the decoder is on.
      set layer [$decoder getLayer]
      if {[$layer getRoutingLevel] > $top_level} {
        dict set above [$layer getName] [$net getName] 1
      }
    }
  }

  # Special wiring on a signal net counts too
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        if {[[$via getTopLayer] getRoutingLevel] > $top_level} {
          dict set above [[[$via getBottomLayer] getUpperLayer] getName] [$net getName] 1
        }
      } elseif {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        dict set above [[$box getTechLayer] getName] [$net getName] 1
      }
    }
  }
}

# An unrouted database has nothing to judge.
if {$routed == 0} {
  fail "none of the $signal_nets signal and clock nets has a routed wire"
} else {
  pass "$routed of $signal_nets signal and clock nets routed"
}
if {[dict size $above] == 0} {
  pass "no signal or clock wire above $signal_top_layer and no via above $top_cut"
}
dict for {layer nets} $above {
  set names [lsort [dict keys $nets]]
  fail "[llength $names] signal or clock nets on $layer: [join [lrange $names 0 4] {, }][expr {[llength $names] > 5 ? ", ..." : ""}]"
}

# Signal pins
set pins_above 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        fail "pin [$bterm getName] is on [[$box getTechLayer] getName]"
        incr pins_above
      }
    }
  }
}
if {$pins_above == 0} {
  pass "signal pins at or below $signal_top_layer"
}

# Supply straps on M8 and M9, on every supply net
set supplies 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  incr supplies
  set straps [dict create]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        dict incr straps [[$box getTechLayer] getName]
      }
    }
  }
  foreach layer $supply_layers {
    if {[dict exists $straps $layer]} {
      pass "[$net getName] has [dict get $straps $layer] straps on $layer"
    } else {
      fail "[$net getName] has no strap on $layer"
    }
  }
}
if {$supplies == 0} {
  fail "the database has no supply net"
}

if {$failures > 0} {
  puts "check_routing_layers: $failures failures"
  exit 1
}
puts "check_routing_layers: signal routing at or below $signal_top_layer, straps on [join $supply_layers { and }]"
