# Floorplan targets on a placed database (CHECK_DB) and the flow settings (CHECK_CONFIG)

# The outline is frozen by its coordinates (52% of the scan netlist at RTL
# freeze). The starting utilization, on the floorplan database, may move by a
# point with a synthesis change; taps, tie cells and repair buffers may add up
# to 8 points by placement.
set die_frozen "0 0 269.313 134.657"
set core_frozen "4.32 2.16 264.978 132.3"
set utilization_target 52.0
if {[info exists ::env(CHECK_STAGE)] && $::env(CHECK_STAGE) eq "start"} {
  set utilization_below 1.0
  set utilization_above 1.0
} else {
  set utilization_below 2.0
  set utilization_above 8.0
}
set aspect_target 2.0
set aspect_tolerance 0.01
set halo_min 2.0
set channel_min 10.0
set north_gap_max 2.16
set whitespace_fill_max 20.0
set signal_top_layer M7
set signal_bottom_layer M2

set failures 0
proc fail {message} {
  upvar #0 failures failures
  incr failures
  puts "FAIL $message"
}
proc pass {message} {
  puts "ok   $message"
}

foreach name {CHECK_DB CHECK_CONFIG} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    error "$name must name a readable file"
  }
}

# Flow settings
set settings {}
set config [open $::env(CHECK_CONFIG)]
while {[gets $config line] >= 0} {
  if {[regexp {^\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$} $line -> key value]} {
    dict set settings $key $value
  }
}
close $config

proc setting {name} {
  upvar #0 settings settings
  if {![dict exists $settings $name]} {
    return ""
  }
  return [dict get $settings $name]
}

foreach {name frozen} [list DIE_AREA $die_frozen CORE_AREA $core_frozen] {
  if {[setting $name] eq $frozen} {
    pass "$name is $frozen"
  } else {
    fail "$name is '[setting $name]', frozen at '$frozen'"
  }
}
foreach {name layer} [list MIN_ROUTING_LAYER $signal_bottom_layer MAX_ROUTING_LAYER $signal_top_layer] {
  if {[setting $name] eq $layer} {
    pass "$name is $layer"
  } else {
    fail "$name is '[setting $name]', target $layer"
  }
}

# Database
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} {
  upvar #0 dbu dbu
  return [expr {$value / $dbu}]
}

# Outline
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set aspect [expr {$die_width / $die_height}]
if {abs($aspect / $aspect_target - 1.0) <= $aspect_tolerance} {
  pass [format "outline %.3f x %.3f um, %.3f:1, long side east-west" $die_width $die_height $aspect]
} else {
  fail [format "outline %.3f x %.3f um is %.3f:1, target %.1f:1 with the long side east-west" \
    $die_width $die_height $aspect $aspect_target]
}

# Utilization: standard cells, taps and macros over the core
set cell_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master isCore] || [$master isEndCap]} {
    lappend cells $inst
  } else {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * $cell_area / $core_area}]
if {$utilization >= $utilization_target - $utilization_below && $utilization <= $utilization_target + $utilization_above} {
  pass [format "utilization %.1f%%, target %.0f%% (-%.0f/+%.0f)" $utilization $utilization_target $utilization_below $utilization_above]
} else {
  fail [format "utilization %.1f%%, target %.0f%% (-%.0f/+%.0f)" $utilization $utilization_target $utilization_below $utilization_above]
}

# The floorplan database before taps gives the starting utilization alone
if {[info exists ::env(CHECK_STAGE)] && $::env(CHECK_STAGE) eq "start"} {
  if {$failures > 0} {
    puts "check_floorplan: $failures failures at the start"
    exit 1
  }
  puts "check_floorplan: starting utilization and outline met"
  exit 0
}

# Macro keep-outs: a halo on every macro, and no cell inside it
if {[llength $macros] != 12} {
  fail "[llength $macros] macros, expected 12"
}
foreach macro $macros {
  set name [$macro getName]
  set halo [$macro getHalo]
  if {$halo eq "NULL"} {
    fail "$name has no halo"
    continue
  }
  set margin [um [expr {min([$halo xMin], [$halo yMin], [$halo xMax], [$halo yMax])}]]
  if {$margin < $halo_min} {
    fail "$name has a halo of $margin um, at least $halo_min"
  }
  if {![$macro isFixed]} {
    fail "$name is not fixed"
  }
  set box [$macro getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  }
}
set site [[lindex [$block getRows] 0] getSite]
set misaligned 0
foreach macro $macros {
  set box [$macro getBBox]
  if {([$box xMin] - [$core xMin]) % [$site getWidth] != 0 || ([$box yMin] - [$core yMin]) % [$site getHeight] != 0} {
    fail "[$macro getName] is off the placement grid"
    incr misaligned
  }
  foreach other $macros {
    if {$other eq $macro} continue
    set them [$other getBBox]
    if {[$box xMax] > [$them xMin] && [$box xMin] < [$them xMax] && [$box yMax] > [$them yMin] && [$box yMin] < [$them yMax]} {
      fail "[$macro getName] overlaps [$other getName]"
      incr misaligned
    }
  }
}
if {$misaligned == 0} {
  pass "macros on the placement grid, inside the core and apart"
}

set intruders 0
foreach inst $cells {
  set cell [$inst getBBox]
  foreach macro $macros {
    set box [$macro getBBox]
    set halo [$macro getHalo]
    if {$halo eq "NULL"} continue
    if {[$cell xMax] > [$box xMin] - [$halo xMin] && [$cell xMin] < [$box xMax] + [$halo xMax] &&
        [$cell yMax] > [$box yMin] - [$halo yMin] && [$cell yMin] < [$box yMax] + [$halo yMax]} {
      if {$intruders < 5} {
        fail "[$inst getName] lies in the keep-out of [$macro getName]"
      }
      incr intruders
    }
  }
}
if {$intruders == 0} {
  pass "no cell in a macro keep-out, halos at least $halo_min um"
} else {
  fail "$intruders cells in macro keep-outs"
}

# Macro band and orientations. Pins are on the west edge in R0 and on the
# east edge in MY, so columns alternate MY, R0 from the west with a pin
# channel between each MY column and the R0 column east of it.
set band {}
set pointer {}
foreach macro $macros {
  if {[[$macro getMaster] getName] eq "fakeram7_128x64"} {
    lappend pointer $macro
  } else {
    lappend band $macro
  }
}
set columns {}
foreach macro $band {
  dict lappend columns [[$macro getBBox] xMin] $macro
}
set expected MY
set previous_east ""
foreach x [lsort -integer [dict keys $columns]] {
  set stack [dict get $columns $x]
  foreach macro $stack {
    if {[$macro getOrient] ne $expected} {
      fail "[$macro getName] is [$macro getOrient], its column should be $expected"
    }
  }
  set bottom [tcl::mathfunc::min {*}[lmap macro $stack {expr {[[$macro getBBox] yMin]}}]]
  if {$bottom != [$core yMin]} {
    fail "the column at [um $x] um does not stand on the core's south edge"
  }
  if {$expected eq "R0" && $previous_east ne "" && [um [expr {$x - $previous_east}]] < $channel_min} {
    fail "the pin channel west of [um $x] um is [um [expr {$x - $previous_east}]] um wide, at least $channel_min"
  }
  set previous_east [tcl::mathfunc::max {*}[lmap macro $stack {expr {[[$macro getBBox] xMax]}}]]
  set expected [expr {$expected eq "MY" ? "R0" : "MY"}]
}
set order {}
foreach x [lsort -integer [dict keys $columns]] {
  set names {}
  foreach macro [dict get $columns $x] {
    regexp {(desc_lo|desc_hi|subwin\d|way\d)} [$macro getName] -> role
    lappend names $role
  }
  lappend order [join [lsort $names] +]
}
set expected_order {desc_hi+desc_lo subwin0+subwin1 subwin2+subwin3 way0 way1 way2 way3}
if {$order eq $expected_order} {
  pass "lookup band west to east: $order, orientations MY R0 alternating"
} else {
  fail "lookup band west to east: $order, expected $expected_order"
}
set pointer [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $pointer]
set north_gap [tcl::mathfunc::max {*}[lmap macro $pointer {um [expr {[$core yMax] - [[$macro getBBox] yMax]}]}]]
if {[lmap macro $pointer {$macro getOrient}] eq {MY R0} && $north_gap >= 0 && $north_gap <= $north_gap_max} {
  pass "pointer-cache pair on the north edge, MY R0"
} else {
  fail "pointer-cache pair should stand on the north edge as MY R0"
}

# Pin sides by prefix
proc pin_side {bterm} {
  upvar #0 die die
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box yMin] <= [$die yMin]} { return south }
  return inside
}
set west_quarter [expr {[$die xMin] + [$die dx] / 4}]
set misplaced 0
set pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr pins
  if {[llength [$bterm getBPins]] == 0 || [[lindex [$bterm getBPins] 0] getPlacementStatus] eq "NONE"} {
    fail "$name is not placed"
    incr misplaced
    continue
  }
  set side [pin_side $bterm]
  switch -glob -- $name {
    req_* { set want west }
    egr_* { set want east }
    walk_* - irq - *_clk - *_rst_n { set want north }
    scan_* - test_mode { set want south }
    default { set want unknown }
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {$want eq "south" && [$box xMax] > $west_quarter} {
    set side "south, east of the west quarter"
  }
  if {$side ne $want} {
    fail "$name is on the $side side, expected $want"
    incr misplaced
  }
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getRoutingLevel]
  if {$layer > [[$tech findLayer $signal_top_layer] getRoutingLevel]} {
    fail "$name is on a layer above $signal_top_layer"
    incr misplaced
  }
}
if {$misplaced == 0} {
  pass "$pins pins on their edges: req_ west, egr_ east, walk_ irq clocks resets north, test south-west"
}

# Whitespace for the late change: a soft blockage, or a partial one, that
# the placer kept nearly empty or below its density
set reserved 0
foreach blockage [$block getBlockages] {
  set limit [$blockage getMaxDensity]
  if {[$blockage isSoft]} {
    set limit $whitespace_fill_max
  } elseif {$limit <= 0 || $limit >= 100} {
    continue
  }
  incr reserved
  set box [$blockage getBBox]
  set used 0.0
  foreach inst $cells {
    set cell [$inst getBBox]
    set dx [expr {min([$cell xMax], [$box xMax]) - max([$cell xMin], [$box xMin])}]
    set dy [expr {min([$cell yMax], [$box yMax]) - max([$cell yMin], [$box yMin])}]
    if {$dx > 0 && $dy > 0} {
      set used [expr {$used + double($dx) * $dy}]
    }
  }
  set density [expr {100.0 * $used / (double([$box getDX]) * [$box getDY])}]
  set place [format "%.1f x %.1f um at (%.1f, %.1f)" [um [$box getDX]] [um [$box getDY]] [um [$box xMin]] [um [$box yMin]]]
  if {$density <= $limit} {
    pass [format "whitespace %s filled to %.0f%%, at most %.0f%%" $place $density $limit]
  } else {
    fail [format "whitespace %s filled to %.0f%%, at most %.0f%%" $place $density $limit]
  }
}
if {$reserved == 0} {
  fail "no whitespace is reserved for the late change"
}

# Signal routing layers of the database
set top_level [[$tech findLayer $signal_top_layer] getRoutingLevel]
set block_top [$block getMaxRoutingLayer]
if {$block_top > $top_level} {
  fail "the database allows signal routing up to level $block_top, above $signal_top_layer"
} else {
  pass "database routing layer limit [expr {$block_top < 0 ? "unset" : $block_top}], pins at or below $signal_top_layer"
}

# Supplies: every supply pin, SRAMs included, reaches the grid
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "$net is not connected throughout: $message"
  } else {
    pass "$net reaches every supply pin"
  }
}

if {$failures > 0} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: all targets met"
