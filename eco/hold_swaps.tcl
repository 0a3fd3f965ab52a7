# Post-route hold by threshold flavour, on the closure stage's routed
# database (RESULTS_DIR/5_route.odb, rewritten in place)
#
# The closure stage repairs hold before its route, on the parasitics of the
# base's wires, and then routes every net again from the guides. In the
# rebuild of runs/release-1.0.rst that route took up to 16 ps of hold from
# short scan links: -6.2 ps at the fast corner after it, -1.4 ps at FF in
# sign-off (5 links). Here the flops that launch the paths with less than
# HOLD_SWAP_MARGIN ps of hold slack at the fast corner change to the next
# slower flavour (LVT to RVT, SLVT to LVT), which launches them later. A
# swap is made only where both masters have the same pins and obstructions
# apart from the threshold implant, so that no wire changes (a swap of cells
# whose pins are drawn otherwise left nets open, runs/closure-vt.rst), and
# it is left out where the flop's own paths have less than
# HOLD_SWAP_SETUP_MARGIN ps of setup slack before it (a swap to RVT costs
# some 10 to 15 ps of clock-to-output at SS). Parasitics: HOLD_SWAP_SPEF,
# the extraction of the same wires. Paths that a port launches are left to
# the repair before the route; sign-off counts their budgets from the
# registers' mean clock arrival, where this session does not.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PROJECT_DIR)/eco/load_routed.tcl

foreach var {HOLD_SWAP_SPEF HOLD_SWAP_MARGIN HOLD_SWAP_SETUP_MARGIN HOLD_SWAP_REPORT} {
  if {![info exists ::env($var)]} {
    utl::error FLW 980 "hold_swaps: $var is not set."
  }
}
set report [open $::env(HOLD_SWAP_REPORT) a]
proc note {text} {
  global report
  puts $report "hold swaps: $text"
  flush $report
  puts "hold swaps: $text"
}

load_routed $::env(HOLD_SWAP_SPEF)
set block [ord::get_db_block]
set db [ord::get_db]
# Times are in the libraries' unit, ps
set margin $::env(HOLD_SWAP_MARGIN)
set setup_margin $::env(HOLD_SWAP_SETUP_MARGIN)

source $::env(PROJECT_DIR)/eco/drawn.tcl

proc slower_master {master} {
  global db
  set name [$master getName]
  if {[regsub {_ASAP7_75t_L$} $name _ASAP7_75t_R slower] == 0 \
      && [regsub {_ASAP7_75t_SL$} $name _ASAP7_75t_L slower] == 0} {
    return ""
  }
  set other [$db findMaster $slower]
  if {$other eq "NULL" || [drawn $master] ne [drawn $other]} {
    return ""
  }
  return $other
}

proc worst {kind pins} {
  set worst 1e9
  foreach pin $pins {
    set slack [get_property $pin $kind]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc hold_summary {tag} {
  with_output_to_variable text {
    report_worst_slack -min -digits 1
    report_worst_slack -max -digits 1
  }
  foreach line [split [string trim $text] "\n"] {
    note "$tag: $line"
  }
  note [format "%s: setup violations %d, hold violations %d" $tag \
    [sta::endpoint_violation_count max] [sta::endpoint_violation_count min]]
}

hold_summary before

# The launching flops of the paths under the margin, and their setup slack
# before any swap (the slow corner's, at their outputs)
set launches {}
set not_flop 0
foreach path [find_timing_paths -path_delay min -slack_max $margin \
                -group_path_count 10000 -endpoint_path_count 1] {
  set cell [get_cells -quiet -of_objects [get_property $path startpoint]]
  if {$cell eq ""} {
    incr not_flop
    continue
  }
  set inst [sta::sta_to_db_inst $cell]
  if {![string match *DF* [[$inst getMaster] getName]]} {
    incr not_flop
    continue
  }
  dict set launches [$inst getName] [list $inst $cell]
}

set swapped 0
set kept 0
set not_drawn 0
set swaps {}
dict for {name entry} $launches {
  lassign $entry inst cell
  set master [$inst getMaster]
  set other [slower_master $master]
  if {$other eq ""} {
    incr not_drawn
    continue
  }
  set outputs {}
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin direction] eq "output"} {
      lappend outputs $pin
    }
  }
  set setup [worst slack_max $outputs]
  if {$setup < $setup_margin} {
    incr kept
    note [format "%s kept %s: setup %.1f ps" $name [$master getName] $setup]
    continue
  }
  lappend swaps $cell [$other getName]
  note [format "%s %s to %s (setup %.1f ps before)" $name [$master getName] [$other getName] $setup]
}
foreach {cell master} $swaps {
  replace_cell $cell $master
  incr swapped
}
note "[dict size $launches] flops launch paths under $margin ps: $swapped swapped, $kept kept for setup, $not_drawn without a slower flavour drawn alike; $not_flop paths not launched by a flop"

write_db $::env(RESULTS_DIR)/5_route.odb

# The same wires' parasitics again, so that the swapped cells' nets are
# annotated afresh
foreach corner {slow fast} {
  read_spef -corner $corner $::env(HOLD_SWAP_SPEF)
}
hold_summary after
close $report
