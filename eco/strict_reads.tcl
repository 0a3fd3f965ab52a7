# Strictly ordered reads (iommu_eco) on a copy of the closed base database

# make copies the start database into this variant as 5_eco_start, and the
# flow's 'run' target loads it with the platform's libraries and corners.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_start.odb 5_eco_start.sdc
source $::env(PROJECT_DIR)/eco/route_changed.tcl

foreach var {ECO_PATCH ECO_REPORT ECO_ROUTE ECO_DRT_ITERATIONS ECO_PORT_BUFFER ECO_SETUP_MARGIN ECO_VT_HOLD_MARGIN} {
  if {![info exists ::env($var)]} {
    utl::error FLW 970 "eco: $var is not set."
  }
}
set out $::env(RESULTS_DIR)
set route $::env(ECO_ROUTE)
set report [open $::env(ECO_REPORT) w]
proc eco_note {text} {
  global report
  puts $report $text
  flush $report
  puts "eco: $text"
}

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

# Cells of the start database, with place, master and status
array set was {}
foreach inst [$block getInsts] {
  set was([$inst getName]) [list [$inst getLocation] [[$inst getMaster] getName] [$inst getPlacementStatus]]
}
if {$route} {
  remove_fillers
  global_route -start_incremental
}
set start_count [llength [$block getInsts]]

# Patch commands
set new_cells {}
set new_registers {}
array set touched {}

proc eco_touch {net} {
  global touched
  if {$net ne "NULL" && ![$net isSpecial]} {
    set touched([$net getId]) $net
  }
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 971 "eco: no net $name in the start database."
  }
  return $net
}

proc find_iterm {inst pin bit} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    set iterm [$inst findITerm "$pin\[$bit\]"]
  }
  if {$iterm eq "NULL"} {
    utl::error FLW 972 "eco: [$inst getName] has no pin $pin."
  }
  return $iterm
}

proc eco_net {name} {
  odb::dbNet_create [ord::get_db_block] $name
}

proc eco_cell {name master connections source} {
  global new_cells source_master
  set source_master($name) $master
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} {
    utl::error FLW 973 "eco: cannot create $name ($master, from $source)."
  }
  foreach {pin net_name} $connections {
    set net [find_net $net_name]
    [$inst findITerm $pin] connect $net
    eco_touch $net
  }
  lappend new_cells $inst
}

proc eco_register {name master clock connections} {
  global new_registers
  eco_cell $name $master $connections $name
  lappend new_registers [list [[ord::get_db_block] findInst $name] $clock]
}

proc eco_move {old_name new_name} {
  set old [find_net $old_name]
  set new [find_net $new_name]
  set own ""
  foreach iterm [$new getITerms] {
    if {[$iterm isOutputSignal]} {
      set own [$iterm getInst]
    }
  }
  set loads {}
  foreach iterm [$old getITerms] {
    if {![$iterm isOutputSignal] && [$iterm getInst] ne $own} {
      lappend loads $iterm
    }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $new
  }
  foreach bterm [$old getBTerms] {
    $bterm disconnect
    $bterm connect $new
  }
  eco_touch $old
  eco_touch $new
}

proc eco_rewire {inst_name pin bit new_name old_name} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    utl::error FLW 974 "eco: no cell $inst_name in the start database."
  }
  set iterm [find_iterm $inst $pin $bit]
  set old [$iterm getNet]
  if {$old eq "NULL" || [$old getName] ne $old_name} {
    utl::error FLW 975 "eco: $inst_name/$pin is not on net $old_name."
  }
  eco_touch $old
  $iterm disconnect
  set new [find_net $new_name]
  $iterm connect $new
  eco_touch $new
}

proc eco_remove {inst_name} {
  global touched
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    utl::error FLW 976 "eco: no cell $inst_name in the start database."
  }
  set empty {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      if {[$net getITermCount] > 1 || [llength [$net getBTerms]] > 0} {
        utl::error FLW 977 "eco: $inst_name still drives [$net getName]."
      }
      lappend empty $net
    } else {
      eco_touch $net
    }
  }
  odb::dbInst_destroy $inst
  foreach net $empty {
    unset -nocomplain touched([$net getId])
    odb::dbNet_destroy $net
  }
}

source $::env(ECO_PATCH)
set removed [expr {$start_count - [llength [$block getInsts]] + [llength $new_cells]}]
eco_note "patch: [llength $new_cells] cells added, [llength $new_registers] of them registers; $removed cells removed"

# Placement
# Each new cell starts at the centre of the pins that it connects to, found
# over a few rounds because new cells connect to one another, and the
# legalizer moves only new cells, since every other cell is locked. With
# ECO_PLACE = whitespace the centres are held inside the soft blockage that
# the floorplan keeps for the change.
set whitespace ""
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    set whitespace [$blockage getBBox]
  }
}
if {$whitespace eq ""} {
  utl::error FLW 978 "eco: the start database has no soft blockage for the change."
}
set space_x0 [$whitespace xMin]
set space_y0 [$whitespace yMin]
set space_x1 [$whitespace xMax]
set space_y1 [$whitespace yMax]
set clamp [expr {[info exists ::env(ECO_PLACE)] && $::env(ECO_PLACE) eq "whitespace"}]
eco_note [format "whitespace: %.2f %.2f to %.2f %.2f um; cells placed %s" [expr {$space_x0 / double($dbu)}] \
  [expr {$space_y0 / double($dbu)}] [expr {$space_x1 / double($dbu)}] [expr {$space_y1 / double($dbu)}] \
  [expr {$clamp ? "inside it" : "at the centre of their pins"}]]

foreach inst $new_cells {
  $inst setLocation [expr {($space_x0 + $space_x1) / 2}] [expr {($space_y0 + $space_y1) / 2}]
}
for {set round 0} {$round < 4} {incr round} {
  foreach inst $new_cells {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst || ($round == 0 && [lsearch -exact $new_cells $other_inst] >= 0)} {
          continue
        }
        lassign [$other_inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
    if {$count == 0} {
      continue
    }
    set x [expr {$sum_x / $count}]
    set y [expr {$sum_y / $count}]
    if {$clamp} {
      set x [expr {min(max($x, $space_x0), $space_x1 - [[$inst getMaster] getWidth])}]
      set y [expr {min(max($y, $space_y0), $space_y1 - [[$inst getMaster] getHeight])}]
    }
    $inst setLocation $x $y
  }
}
foreach inst $new_cells {
  $inst setPlacementStatus PLACED
}

foreach inst [$block getInsts] {
  if {[lsearch -exact $new_cells $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists was($name)] && [lindex $was($name) 2] eq "PLACED" \
      && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists was($name)] && [lindex $was($name) 0] ne [$inst getLocation]} {
    incr moved
  }
}
set far 0
foreach inst $new_cells {
  lassign [$inst getLocation] x y
  if {$x < $space_x0 || $x >= $space_x1 || $y < $space_y0 || $y >= $space_y1} {
    incr far
  }
}
eco_note "placement: $moved cells of the start database moved; $far of [llength $new_cells] new cells outside the whitespace"

# Clock and scan of the new registers
# Each joins the clock leaf of the nearest scan flop of its clock and goes
# into that flop's chain just ahead of it, on the same leaf, so the shift
# path between them sees no skew. The chains invert at every flop (QN to
# SI), and one more flop only changes the chain's length.
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $depth]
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
      return [list gated $depth]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  return [list "" 0]
}

foreach entry $new_registers {
  lassign $entry inst clock
  lassign [$inst getLocation] x y
  set nearest ""
  set best 0
  foreach other [$block getInsts] {
    if {![string match SDF* [[$other getMaster] getName]] || [lsearch -exact $new_cells $other] >= 0} {
      continue
    }
    lassign [$other getLocation] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$nearest ne "" && $distance >= $best} {
      continue
    }
    if {[lindex [clock_root [$other findITerm CLK]] 0] ne $clock} {
      continue
    }
    set nearest $other
    set best $distance
  }
  if {$nearest eq ""} {
    utl::error FLW 979 "eco: no scan flop on $clock for [$inst getName]."
  }
  set leaf [[$nearest findITerm CLK] getNet]
  [$inst findITerm CLK] connect $leaf
  [$inst findITerm SE] connect [[$nearest findITerm SE] getNet]
  set shift_in [[$nearest findITerm SI] getNet]
  [$nearest findITerm SI] disconnect
  [$inst findITerm SI] connect $shift_in
  [$nearest findITerm SI] connect [[$inst findITerm QN] getNet]
  foreach net [list $leaf $shift_in [[$inst findITerm QN] getNet] [[$nearest findITerm SE] getNet]] {
    eco_touch $net
  }
  eco_note [format "register %s: leaf %s, ahead of %s in its chain, %.1f um away" [$inst getName] \
    [$leaf getName] [$nearest getName] [expr {$best / double($dbu)}]]
}

# Long output nets (eco/port_repeaters.tcl). The closure stage puts the
# same repeaters into the base revision, so on its final database this
# finds none.
if {$route && [info exists ::env(ECO_PORT_REPEAT)] && $::env(ECO_PORT_REPEAT) > 0} {
  source $::env(PROJECT_DIR)/eco/port_repeaters.tcl
  foreach inst [port_repeaters $::env(ECO_PORT_REPEAT) $::env(ECO_PORT_BUFFER) eco_port_repeater eco_note] {
    lappend new_cells $inst
    foreach iterm [$inst getITerms] {
      eco_touch [$iterm getNet]
    }
  }
}

# Sizing of the new cells
# The ECO netlist's sizes come from synthesis without wires, and the change
# sits in the ordering loop. Every start cell is dont_touch, so repair can
# only resize new cells, which are then legalized again on their own.
if {[info exists ::env(ECO_SIZE)] && $::env(ECO_SIZE)} {
  if {$route} {
    set_propagated_clock [all_clocks]
  }
  foreach inst [$block getInsts] {
    if {[lsearch -exact $new_cells $inst] < 0} {
      $inst setDoNotTouch 1
    }
  }
  # On a routed start the nets that the patch left as they were take the
  # extracted parasitics of the start database's final report (ECO_SPEF),
  # and every net whose pins changed takes the placement estimate. A touched
  # net kept in the start's SPEF keeps the start's wire without the new
  # pins, and one missing from it counts as a bare pin load; with two
  # corners, a SPEF read over the estimate also left the touched nets bare.
  # The first ECO route was timed so, 185 ps better than sign-off found it.
  # The touched nets' sections of the estimate therefore replace theirs in
  # a copy of the start's SPEF (scripts/spef_splice.py), which is read alone.
  proc eco_parasitics {} {
    global route touched out
    if {!$route || ![info exists ::env(ECO_SPEF)] || $::env(ECO_SPEF) eq ""} {
      estimate_parasitics -placement
      return "placement estimate"
    }
    estimate_parasitics -placement -spef_file $out/eco_estimate.spef
    set listing [open $out/eco_touched_nets.txt w]
    foreach {id net} [array get touched] {
      puts $listing [$net getName]
    }
    close $listing
    set estimate [lindex [lsort [glob $out/eco_estimate*.spef]] 0]
    exec python3 $::env(PROJECT_DIR)/scripts/spef_splice.py $::env(ECO_SPEF) $estimate \
      $out/eco_touched_nets.txt $out/eco_edited.spef >@ stdout
    foreach corner {slow fast} {
      read_spef -corner $corner $out/eco_edited.spef
    }
    return "[array size touched] touched nets estimated, the rest from $::env(ECO_SPEF)"
  }
  set source_text [eco_parasitics]
  eco_note "sizing: parasitics: $source_text"
  with_output_to_variable before_sizing { report_worst_slack -max -digits 1 }
  # New cells may be resized, and the nets that they drive buffered; every
  # other net is dont_touch, like every start cell.
  set held_nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch]} {
      continue
    }
    set new_driver 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [lsearch -exact $new_cells [$iterm getInst]] >= 0} {
        set new_driver 1
      }
    }
    if {!$new_driver} {
      $net setDoNotTouch 1
      lappend held_nets $net
    }
  }
  # A pin swap on a new cell would reconnect a held net, which the database
  # refuses (ODB-0372), so swaps are left out.
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_gate_cloning -skip_buffer_removal \
    -skip_pin_swap -repair_tns 100
  foreach net $held_nets {
    $net setDoNotTouch 0
  }
  # Buffers that the repair added are new cells too
  set buffers 0
  foreach inst [$block getInsts] {
    if {![info exists was([$inst getName])] && [lsearch -exact $new_cells $inst] < 0} {
      lappend new_cells $inst
      foreach iterm [$inst getITerms] {
        eco_touch [$iterm getNet]
      }
      incr buffers
    }
  }
  eco_note "sizing: $buffers buffers added on nets of new cells"
  with_output_to_variable after_sizing { report_worst_slack -max -digits 1 }
  set resized 0
  foreach inst $new_cells {
    set name [$inst getName]
    if {[info exists source_master($name)] && $source_master($name) ne [[$inst getMaster] getName]} {
      incr resized
    }
  }
  foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
    if {[lsearch -exact $new_cells $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists was($name)] && [lindex $was($name) 2] eq "PLACED" \
        && [$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  eco_note "sizing: $resized new cells resized; worst setup slack [string trim $before_sizing] before, [string trim $after_sizing] after"

  # The change costs the ordering loop some 80 ps, more than the routed base
  # keeps. Start cells on the slowed paths may change threshold flavour,
  # which keeps their footprint and pins, so no start cell moves and no
  # wire changes.
  if {$route} {
    array set flavour {}
    foreach inst [$block getInsts] {
      set flavour([$inst getName]) [[$inst getMaster] getName]
    }
    # Cells on short paths keep their flavour (eco/vt_guard.tcl); new cells
    # were sized above.
    source $::env(PROJECT_DIR)/eco/vt_guard.tcl
    eco_parasitics
    set held [hold_guard $::env(ECO_VT_HOLD_MARGIN)]
    foreach inst $new_cells {
      $inst setDoNotTouch 1
    }
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence vt_swap -repair_tns 100
    foreach inst [concat $held $new_cells] {
      $inst setDoNotTouch 0
    }
    eco_note "threshold swaps: [llength $held] start cells with less than $::env(ECO_VT_HOLD_MARGIN) ps of hold slack kept as they are"
    with_output_to_variable after_swaps { report_worst_slack -max -digits 1 }
    set swapped 0
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[lsearch -exact $new_cells $inst] < 0 && [info exists flavour($name)] \
          && $flavour($name) ne [[$inst getMaster] getName]} {
        incr swapped
      }
    }
    eco_note "threshold swaps: $swapped start cells; worst setup slack [string trim $after_swaps] after"
  }
  # The resizer re-estimates the nets that it changes; the edits are timed
  # once more from fresh parasitics of the same kind, for the report.
  eco_parasitics
  with_output_to_variable retimed {
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -max -digits 1
  }
  foreach line [split [string trim $retimed] "\n"] {
    eco_note "retimed: $line"
  }
}

global_connect

if {!$route} {
  eco_note "nets touched: [array size touched]; not routed (ECO_ROUTE = 0)"
  close $report
  write_db $out/3_place.odb
  write_sdc -no_timestamp $out/3_place.sdc
  exit
}

# ECO_EDIT_ONLY: stop before the route with the edited database, to judge
# placement and timing of the edits first
if {[info exists ::env(ECO_EDIT_ONLY)] && $::env(ECO_EDIT_ONLY)} {
  with_output_to_variable text {
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -max -digits 1
    report_check_types -max_slew -max_capacitance -violators
  }
  foreach line [split [string trim $text] "\n"] {
    eco_note "edited: $line"
  }
  eco_note "nets touched: [array size touched]; not routed (ECO_EDIT_ONLY)"
  close $report
  write_db $out/5_eco_edit.odb
  exit
}

set touched_nets {}
foreach {id net} [array get touched] {
  lappend touched_nets $net
}
eco_route_changed $touched_nets $out/eco_drc.rpt $::env(ECO_DRT_ITERATIONS) eco_note all

if {[env_var_exists_and_non_empty FILL_CELLS]} {
  filler_placement $::env(FILL_CELLS)
}
global_connect
check_placement -verbose
close $report

write_db $out/5_route.odb
write_sdc -no_timestamp $out/5_route.sdc
