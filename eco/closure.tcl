# Timing closure ECO on the routed base (5_route.odb, fillers placed)

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PROJECT_DIR)/eco/load_routed.tcl
source $::env(PROJECT_DIR)/eco/route_changed.tcl

foreach var {CLOSURE_RESULTS CLOSURE_REPORT CLOSURE_SETUP_MARGIN CLOSURE_HOLD_MARGIN
             CLOSURE_DRT_ITERATIONS CLOSURE_LEAF_OFFSET CLOSURE_LATE_REGISTERS CLOSURE_SPEF
             CLOSURE_PORT_REPEAT CLOSURE_PORT_BUFFER CLOSURE_VT_MARGIN CLOSURE_VT_HOLD_MARGIN
             CLOSURE_HOLD_REGISTERS} {
  if {![info exists ::env($var)]} {
    utl::error FLW 960 "closure: $var is not set."
  }
}
set out $::env(CLOSURE_RESULTS)
file mkdir $out
set report [open $::env(CLOSURE_REPORT) w]
proc note {text} {
  global report
  puts $report $text
  flush $report
  puts "closure: $text"
}

load_routed $::env(CLOSURE_SPEF)
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Parasitics: before the repair those of the flow's final report on the
# same wires (CLOSURE_SPEF), after the route the kit's rules (OpenRCX, one
# model, so the corners differ only in their libraries). The extraction
# comes after the database is written, because it rewrites the wires of
# every net (24 segments of _00000_ became 4), and the detailed route then
# found some 685,000 markers on wires that the ECO had not touched.
proc read_parasitics {spef} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# Setup is the slow corner's, hold the fast one's
proc slack_summary {tag} {
  with_output_to_variable text {
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -max -digits 1
    report_tns -min -digits 1
  }
  foreach line [split [string trim $text] "\n"] {
    note "$tag: $line"
  }
  note [format "%s: setup violations %d, hold violations %d" $tag \
    [sta::endpoint_violation_count max] [sta::endpoint_violation_count min]]
  with_output_to_variable text {
    report_check_types -max_slew -max_capacitance -violators
  }
  set over [regexp -all -line {VIOLATED} $text]
  note "$tag: $over slew or capacitance pins over at either corner"
}

# Clock leaves: buffers whose every load is the clock pin of a register,
# clock gate or SRAM. Returns {buffer sinks} pairs.
proc clock_leaves {} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {[string toupper [[$iterm getMTerm] getName]] eq "CLK"} {
        lappend sinks $iterm
      } else {
        set sinks {}
        break
      }
    }
    if {[llength $sinks] > 0} {
      lappend leaves [list $inst $sinks]
    }
  }
  return $leaves
}

proc sink_centre {sinks} {
  set x 0
  set y 0
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found sink_x sink_y
    set x [expr {$x + $sink_x}]
    set y [expr {$y + $sink_y}]
  }
  set count [llength $sinks]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc leaf_offset {buffer sinks} {
  lassign [sink_centre $sinks] x y
  lassign [[$buffer findITerm Y] getAvgXY] found buffer_x buffer_y
  return [expr {(abs($buffer_x - $x) + abs($buffer_y - $y)) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Database instance of a register named as in the RTL, for example
# u_walker.g_slot[1].request_q[56]
proc find_register {name} {
  foreach inst [[ord::get_db_block] getInsts] {
    regsub {\$_.*$} [string map {\\ {}} [$inst getName]] {} plain
    if {$plain eq $name} {
      return $inst
    }
  }
  utl::error FLW 961 "closure: no register $name"
}

proc clock_summary {tag} {
  set worst 0
  set far 0
  foreach leaf [clock_leaves] {
    set offset [leaf_offset {*}$leaf]
    set worst [expr {max($worst, $offset)}]
    if {$offset > $::env(CLOSURE_LEAF_OFFSET)} {
      incr far
    }
  }
  note [format "%s: %d clock leaves over %s um from their sinks' centre, farthest %.1f um" \
    $tag $far $::env(CLOSURE_LEAF_OFFSET) $worst]
  foreach register $::env(CLOSURE_LATE_REGISTERS) {
    set pin [get_pins -of_objects [get_cells [[find_register $register] getName]] -filter "name==CLK"]
    note [format "%s: clock of %s arrives at %.1f ps (slow corner)" $tag $register \
      [get_property $pin arrival_max_rise]]
  }
}

read_parasitics $::env(CLOSURE_SPEF)
slack_summary before
clock_summary before

# Cells present before the ECO, with place and master
array set was {}
foreach inst [$block getInsts] {
  set was([$inst getName]) [list [$inst getLocation] [[$inst getMaster] getName] [$inst getPlacementStatus]]
}

remove_fillers
global_route -start_incremental

# Clock leaves far from their sinks
# The tree builder left some leaf buffers 50 um or more from sinks that lie
# close together (84 ps of clock slew at TT on the worst).
set centred 0
foreach leaf [clock_leaves] {
  lassign $leaf buffer sinks
  if {[leaf_offset $buffer $sinks] > $::env(CLOSURE_LEAF_OFFSET)} {
    lassign [sink_centre $sinks] x y
    set master [$buffer getMaster]
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    incr centred
  }
}
note "clock: $centred leaf buffers moved to the centre of their sinks"

# Late port registers
# Sign-off found these port registers' clocks later than the skew limit
# allows at SS. Their leaf buffer and the buffer above it change to the
# super-low threshold flavour of the same size.
set swapped 0
foreach register $::env(CLOSURE_LATE_REGISTERS) {
  set inst [find_register $register]
  set net [[$inst findITerm CLK] getNet]
  for {set level 0} {$level < 2} {incr level} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF*_ASAP7_75t_L [[$driver getMaster] getName]]} {
      break
    }
    regsub {_L$} [[$driver getMaster] getName] _SL faster
    replace_cell [get_cells [$driver getName]] $faster
    incr swapped
    set net [[$driver findITerm A] getNet]
  }
}
note "clock: $swapped buffers above late port registers swapped to SLVT"

# Long output nets: a repeater at the midpoint of each output net whose
# driver lies more than CLOSURE_PORT_REPEAT um from its port
# (eco/port_repeaters.tcl). The whole run of runs/closure-eco.rst found
# scan_out_buffer_21 at 0.3226 ns of slew against 0.32 ns, 267 um from its
# port; repair_design with a 10% margin on the flow's parasitics did not
# mend it.
source $::env(PROJECT_DIR)/eco/port_repeaters.tcl
port_repeaters $::env(CLOSURE_PORT_REPEAT) $::env(CLOSURE_PORT_BUFFER) port_repeater note

# Parasitics of the nets that the moves and repeaters changed
# A moved leaf buffer's input net reaches further and loads its driver, so
# its sibling leaves clock later. With the base's SPEF those nets kept the
# wires of the base route: on the 4bc7eb1 layout the stage read +29.9 ps of
# hold at u_missbuf.entry_root[90]/SI before its repair, where the route
# gave -17.0 ps and sign-off -9.1 ps after the hold swaps. As in the late
# change's stage (eco/strict_reads.tcl), the touched nets' sections of the
# placement estimate replace theirs in a copy of the base SPEF
# (scripts/spef_splice.py), which is read alone for both corners; the same
# probe then read +2.1 ps. The estimate also becomes the source that repair
# uses for the nets that it changes.
proc touched_nets {} {
  global was block
  array set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set changed [expr {![info exists was($name)]}]
    if {!$changed} {
      lassign $was($name) location master
      set changed [expr {$location ne [$inst getLocation] || $master ne [[$inst getMaster] getName]}]
    }
    if {$changed} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          set touched([$net getName]) 1
        }
      }
    }
  }
  return [lsort [array names touched]]
}
set moved_nets [touched_nets]
if {[llength $moved_nets] > 0} {
  foreach stale [glob -nocomplain $out/closure_estimate*.spef] {
    file delete $stale
  }
  estimate_parasitics -placement -spef_file $out/closure_estimate.spef
  set listing [open $out/closure_touched_nets.txt w]
  puts $listing [join $moved_nets "\n"]
  close $listing
  set estimate [lindex [lsort [glob $out/closure_estimate*.spef]] 0]
  exec python3 $::env(PROJECT_DIR)/scripts/spef_splice.py $::env(CLOSURE_SPEF) $estimate \
    $out/closure_touched_nets.txt $out/closure_edited.spef >@ stdout
  read_parasitics $out/closure_edited.spef
} else {
  estimate_parasitics -placement
  read_parasitics $::env(CLOSURE_SPEF)
}
note "parasitics: [llength $moved_nets] nets of moved or added cells estimated, the rest from the base SPEF"
slack_summary moved

# Slew and capacitance, then setup by sizing and hold by delay buffers.
# Rebuffering, gate cloning and buffer removal are left out: rebuffering
# builds its trees from the incremental global routes, and on a routed
# database it stopped with RSZ-0074 (a 43-pin net whose global route
# reached one pin).
repair_design -slew_margin 10 -cap_margin 10 -verbose
repair_timing -setup -setup_margin $::env(CLOSURE_SETUP_MARGIN) \
  -hold -hold_margin $::env(CLOSURE_HOLD_MARGIN) -repair_tns 100 \
  -skip_buffering -skip_gate_cloning -skip_buffer_removal -verbose

# Threshold swaps for the ordering-loop reserve
# Review finding S5 keeps 60 ps of setup slack at SS through the ORD
# decision in the base revision. Cells on every path with less than
# CLOSURE_VT_MARGIN ps of slack change threshold flavour (repair_timing
# -sequence vt_swap), footprint and place kept; cells on short paths keep
# theirs (eco/vt_guard.tcl). The swaps come before the route: a stage that
# swapped after it left 196 nets open in sign-off's LVS, since a cell's
# pins are not drawn alike in every flavour (OA222x2 RVT and SLVT, for one).
group_path -name ordering_loop -to [get_cells u_missbuf.*]
proc loop_slack {} {
  with_output_to_variable text {
    report_checks -path_group ordering_loop -path_delay max -format end -digits 1
  }
  if {![regexp {([-\d.]+)\s+\((MET|VIOLATED)\)} $text -> loop]} {
    utl::error FLW 966 "closure: no ordering_loop path was reported."
  }
  return $loop
}
note "threshold swaps: ordering_loop setup slack [loop_slack] before"
source $::env(PROJECT_DIR)/eco/vt_guard.tcl
set held [hold_guard $::env(CLOSURE_VT_HOLD_MARGIN)]
array set flavour {}
foreach inst [$block getInsts] {
  set flavour([$inst getName]) [[$inst getMaster] getName]
}
repair_timing -setup -setup_margin $::env(CLOSURE_VT_MARGIN) -sequence vt_swap -repair_tns 100
foreach inst $held {
  $inst setDoNotTouch 0
}
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists flavour($name)] && $flavour($name) ne [[$inst getMaster] getName]} {
    incr swapped
  }
}
note "threshold swaps: $swapped cells at a $::env(CLOSURE_VT_MARGIN) ps margin, [llength $held] cells with less than $::env(CLOSURE_VT_HOLD_MARGIN) ps of hold slack kept as they were; ordering_loop [loop_slack] after"

# Early launches into SRAM pins
# Sign-off times the SRAMs with their typical view at every corner, with
# 50 ps of hold, where the flow's fast corner read the same paths with
# slack to spare. On a trial of this stage sign-off found hold at FF
# -14.5 ps from u_intake.g_skid[1].word[1] to u_window.u_desc_hi.u_macro's
# wd_in[1], whose data cells are already RVT, the slowest flavour. Each
# register of CLOSURE_HOLD_REGISTERS and its clock path up to and including
# its clock gate change to RVT, the same footprint, which launches it later
# (trial: -14.5 to +1.5 ps, setup unchanged, clocks passing).
proc to_rvt {inst} {
  set master [[$inst getMaster] getName]
  if {![regsub {_(L|SL)$} $master _R slower]} {
    return 0
  }
  replace_cell [get_cells [$inst getName]] $slower
  note "hold: [$inst getName] $master to $slower"
  return 1
}
set slowed 0
foreach register $::env(CLOSURE_HOLD_REGISTERS) {
  set inst [find_register $register]
  incr slowed [to_rvt $inst]
  set net [[$inst findITerm CLK] getNet]
  for {set level 0} {$level < 8 && $net ne "NULL"} {incr level} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set master [[$driver getMaster] getName]
    incr slowed [to_rvt $driver]
    if {[string match ICG* $master]} {
      break
    }
    if {![string match BUF* $master]} {
      utl::error FLW 970 "closure: $register's clock passes [$driver getName] ($master) before a clock gate."
    }
    set net [[$driver findITerm A] getNet]
  }
}
note "hold: $slowed cells on the launch side of [llength $::env(CLOSURE_HOLD_REGISTERS)] registers changed to RVT"

# Legalize only new, resized and moved cells
set changed {}
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists was($name)]} {
    incr added
    lappend changed $inst
  } elseif {[[$inst getMaster] getName] ne [lindex $was($name) 1] \
      || [$inst getLocation] ne [lindex $was($name) 0]} {
    incr resized
    lappend changed $inst
  }
}
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $changed $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets whose pins changed or moved
set moved 0
array set dirty {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set touched [expr {![info exists was($name)]}]
  if {!$touched} {
    lassign $was($name) location master
    if {$location ne [$inst getLocation] || $master ne [[$inst getMaster] getName]} {
      set touched 1
      if {$location ne [$inst getLocation]} {
        incr moved
      }
    }
  }
  if {$touched} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        set dirty([$net getName]) $net
      }
    }
  }
}
note "repair: $added cells added, $resized resized or moved, $moved moved in all"

set nets {}
foreach {name net} [array get dirty] {
  lappend nets $net
}
eco_route_changed $nets $out/closure_drc.rpt $::env(CLOSURE_DRT_ITERATIONS) note all
if {[env_var_exists_and_non_empty FILL_CELLS]} {
  filler_placement $::env(FILL_CELLS)
}
global_connect
check_placement -verbose

write_db $out/5_route.odb
write_sdc -no_timestamp $out/5_route.sdc

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/after.spef
read_parasitics $out/after.spef
slack_summary after
note "after: ordering_loop setup slack [loop_slack]"
clock_summary after
close $report
