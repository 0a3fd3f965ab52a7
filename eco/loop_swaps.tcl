# Post-route threshold swaps for the ordering-loop reserve, on the closure
# stage's routed database (RESULTS_DIR/5_route.odb, rewritten in place)
#
# Review finding S5 keeps 60 ps of setup slack at SS through the ORD
# decision in the base revision. The closure stage swaps cells on paths
# under CLOSURE_VT_MARGIN before its route, timed on the base's parasitics;
# on the 361f04d layout it read +65.0 ps on the loop before the route and
# +45.2 ps on the extraction after it. Here the same swaps run again on the
# routed wires (LOOP_SWAP_SPEF, their extraction), on paths under
# LOOP_SWAP_MARGIN ps at the slow corner, in up to LOOP_SWAP_PASSES passes.
# A cell changes only to its next faster flavour, only where both have the
# same pins and obstructions apart from the threshold implant
# (eco/drawn.tcl), so that no wire changes, and not where its output has
# less than LOOP_SWAP_HOLD_MARGIN ps of hold slack at the fast corner
# (eco/vt_guard.tcl).

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PROJECT_DIR)/eco/load_routed.tcl
source $::env(PROJECT_DIR)/eco/drawn.tcl
source $::env(PROJECT_DIR)/eco/vt_guard.tcl

foreach var {LOOP_SWAP_SPEF LOOP_SWAP_MARGIN LOOP_SWAP_HOLD_MARGIN LOOP_SWAP_PASSES LOOP_SWAP_REPORT} {
  if {![info exists ::env($var)]} {
    utl::error FLW 990 "loop_swaps: $var is not set."
  }
}
set report [open $::env(LOOP_SWAP_REPORT) a]
proc note {text} {
  global report
  puts $report "loop swaps: $text"
  flush $report
  puts "loop swaps: $text"
}

load_routed $::env(LOOP_SWAP_SPEF)
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
set block [ord::get_db_block]
set db [ord::get_db]

group_path -name ordering_loop -to [get_cells u_missbuf.*]
proc loop_slack {} {
  with_output_to_variable text {
    report_checks -path_group ordering_loop -path_delay max -format end -digits 1
  }
  if {![regexp {([-\d.]+)\s+\((MET|VIOLATED)\)} $text -> loop]} {
    utl::error FLW 991 "loop_swaps: no ordering_loop path was reported."
  }
  return $loop
}
proc summary {tag} {
  with_output_to_variable text {
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
  }
  foreach line [split [string trim $text] "\n"] {
    note "$tag: $line"
  }
  note [format "%s: setup violations %d, hold violations %d; ordering_loop %s" $tag \
    [sta::endpoint_violation_count max] [sta::endpoint_violation_count min] [loop_slack]]
}
summary before

# The next faster flavour of a master, if it is drawn alike
proc faster_master {master} {
  global db
  set name [$master getName]
  if {[regsub {_ASAP7_75t_L$} $name _ASAP7_75t_SL faster] == 0 \
      && [regsub {_ASAP7_75t_R$} $name _ASAP7_75t_L faster] == 0} {
    return ""
  }
  set other [$db findMaster $faster]
  if {$other eq "NULL" || [drawn $master] ne [drawn $other]} {
    return ""
  }
  return $other
}

# repair_timing -sequence vt_swap stopped with a segmentation fault in the
# global router's callback (GlobalRouter::addDirtyNet) on this database, so
# the swaps are made here, pass by pass: every standard cell on a path
# under the margin that no guard holds goes to its next faster flavour;
# then the parasitics are read again and the paths found afresh.
set held [hold_guard $::env(LOOP_SWAP_HOLD_MARGIN)]
foreach inst $held {
  $inst setDoNotTouch 0
}
array set guarded {}
foreach inst $held {
  set guarded([$inst getName]) 1
}
set swapped 0
set not_alike 0
for {set pass 1} {$pass <= $::env(LOOP_SWAP_PASSES)} {incr pass} {
  set swaps {}
  array unset seen
  array set seen {}
  set paths [find_timing_paths -path_delay max -slack_max $::env(LOOP_SWAP_MARGIN) \
               -group_path_count 100000 -endpoint_path_count 1 -corner slow]
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set name [get_full_name $cell]
      if {[info exists seen($name)]} {
        continue
      }
      set seen($name) 1
      set inst [sta::sta_to_db_inst $cell]
      if {[info exists guarded([$inst getName])] || [$inst isFixed] || [$inst isDoNotTouch]} {
        continue
      }
      set master [$inst getMaster]
      # a clock gate ends a gating path and also times its clock
      if {![string match *_ASAP7_75t_* [$master getName]] || [string match *_ASAP7_75t_SL [$master getName]] \
          || [string match ICG* [$master getName]]} {
        continue
      }
      set other [faster_master $master]
      if {$other eq ""} {
        incr not_alike
        continue
      }
      lappend swaps $cell [$other getName]
    }
  }
  note [format "pass %d: %d paths under %s ps, %d cells to swap" $pass [llength $paths] \
    $::env(LOOP_SWAP_MARGIN) [expr {[llength $swaps] / 2}]]
  if {[llength $swaps] == 0} {
    break
  }
  foreach {cell master} $swaps {
    replace_cell $cell $master
    incr swapped
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(LOOP_SWAP_SPEF)
  }
  summary "pass $pass"
}
note "$swapped swaps at a $::env(LOOP_SWAP_MARGIN) ps margin; [llength $held] cells with less than $::env(LOOP_SWAP_HOLD_MARGIN) ps of hold slack kept, $not_alike times a faster flavour drawn otherwise"

write_db $::env(RESULTS_DIR)/5_route.odb

# The same wires' parasitics again, so that the swapped cells' nets are
# annotated afresh
foreach corner {slow fast} {
  read_spef -corner $corner $::env(LOOP_SWAP_SPEF)
}
summary after
close $report
