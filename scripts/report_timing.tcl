# Worst paths by clock and by group, in the functional mode.
#
# REPORT_DB      database to time
# REPORT_CORNER  SS (default) or FF: the standard cells' Liberty corner
# REPORT_SPEF    parasitics of a routed database; without it, the placement
#                estimate. With it the tree counts as built: clocks are
#                propagated and port budgets count from the registers' mean
#                arrival, as in sign-off.
# REPORT_VT_SWAP setup margin in ps: before the report, cells on paths with
#                less slack change threshold flavour (repair_timing -sequence
#                vt_swap), which keeps footprints and wires. A trial: the
#                database is written only to REPORT_WRITE_DB, if given, so
#                that the other corner can be timed on it.

set project [file normalize [file join [file dirname [info script]] ..]]
set platform $::env(FLOW_HOME)/platforms/asap7
set libraries $platform/lib/NLDM
set corner SS
if {[info exists ::env(REPORT_CORNER)]} {
  set corner $::env(REPORT_CORNER)
}
if {$corner ni {SS FF}} {
  error "report_timing: REPORT_CORNER is '$corner', not SS or FF"
}

foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    # FF SIMPLE RVT ships in two releases (211120 and 250407); the older
    # one matches the other groups' release.
    set files [lsort [glob -nocomplain $libraries/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]]
    if {[llength $files] == 0} {
      error "report_timing: no Liberty file for $group $vt $corner"
    }
    read_liberty [lindex $files 0]
  }
  read_liberty [glob $libraries/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_*.lib]
}
foreach sram {fakeram_256x128 fakeram_256x64 fakeram7_128x64} {
  read_liberty $libraries/$sram.lib
}
read_db $::env(REPORT_DB)

# The port budgets count from the register nearest the mean clock arrival,
# which is measured while the SDC is read, so the parasitics come first.
# Read after the SDC, they left the reference on a register 2 ps early at
# FF. It is read again after the SDC, which sets the port loads.
if {[info exists ::env(REPORT_SPEF)]} {
  read_spef $::env(REPORT_SPEF)
  set ::clock_tree_built 1
}
read_sdc $project/constraints/iommu_func.sdc
read_sdc $project/constraints/iommu_common.sdc
if {[info exists ::env(REPORT_SPEF)]} {
  set_propagated_clock [all_clocks]
  read_spef $::env(REPORT_SPEF)
  puts "Parasitics: $::env(REPORT_SPEF); corner $corner"
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  puts "Parasitics: placement estimate; corner $corner"
}

# Worst slack, total negative slack and failing endpoints of a path group
proc summarize {group min_max} {
  # The command runs in the helper's own frame, so it is passed as a list.
  sta::with_output_to_variable text [list report_checks -path_group $group -path_delay $min_max \
    -group_path_count 100000 -endpoint_path_count 1 -format end]
  set worst ""
  set total 0.0
  set failing 0
  foreach line [split $text "\n"] {
    if {[regexp {([-\d.]+)\s+\((MET|VIOLATED)\)\s*$} $line -> slack]} {
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr failing
      }
    }
  }
  if {$worst eq ""} {
    return [format "%-16s %-4s %10s" $group $min_max "no paths"]
  }
  return [format "%-16s %-4s WNS %9.1f ps  TNS %11.1f ps  %6d failing" $group $min_max $worst $total $failing]
}

if {[info exists ::env(REPORT_VT_SWAP)]} {
  # The resizer needs wire values even where it only swaps; the SPEF stays
  # the parasitics of every net
  source $platform/setRC.tcl
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}
  # A swap marks its nets dirty in the global router, which crashes
  # (signal 11 in GlobalRouter::addDirtyNet) unless it holds the routes
  global_route -start_incremental
  array set flavour {}
  foreach inst [[ord::get_db_block] getInsts] {
    set flavour([$inst getName]) [[$inst getMaster] getName]
  }
  repair_timing -setup -setup_margin $::env(REPORT_VT_SWAP) -sequence vt_swap -repair_tns 100
  set swapped 0
  set slvt 0
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$flavour([$inst getName]) ne $master} {
      incr swapped
    }
    if {[string match *_ASAP7_75t_* $master]} {
      incr cells
      if {[string match *_SL $master]} {
        incr slvt
      }
    }
  }
  puts [format "Threshold swaps at %s ps margin: %d cells; SLVT %.1f%% of %d cells" \
    $::env(REPORT_VT_SWAP) $swapped [expr {100.0 * $slvt / $cells}] $cells]
  if {[info exists ::env(REPORT_WRITE_DB)]} {
    write_db $::env(REPORT_WRITE_DB)
  }
}

puts "\nSetup and hold by clock"
foreach clock {core_clk fabric_clk} {
  puts [summarize $clock max]
  puts [summarize $clock min]
}

# Path groups of the hit pipeline and the crossing
set entries [get_cells u_missbuf.*]
set srams [get_cells *.u_macro]
set hold_copies [get_cells u_*.hold*]
set synchronizers [get_cells {*_fifo.u_?ptr_sync.sync_stage1* *.u_state_sync.sync_stage1*}]
set fifo_words [get_cells *_fifo.g_word*.word*]

group_path -name ordering_loop -to $entries
group_path -name sram_read -from $srams
group_path -name egr_ready -from [get_ports egr_ready]
group_path -name hold_fanout -from $hold_copies
group_path -name crossing -to $synchronizers
group_path -name crossing -from $fifo_words

puts "\nBy group"
foreach group {ordering_loop sram_read egr_ready hold_fanout crossing core_clk fabric_clk} {
  puts [summarize $group max]
}

puts "\nHold by group"
foreach group {ordering_loop sram_read egr_ready hold_fanout crossing core_clk fabric_clk} {
  puts [summarize $group min]
}

foreach group {ordering_loop sram_read egr_ready hold_fanout crossing core_clk fabric_clk} {
  foreach min_max {max min} {
    puts "\n=== $group $min_max"
    report_checks -path_group $group -path_delay $min_max -format full_clock_expanded \
      -fields {fanout capacitance slew} -digits 1
  }
}
