# Power at TT of a placed database (POWER_DB, POWER_SDC) with the activity of POWER_VCD

source [file join [file dirname [info script]] corner_liberty.tcl]
set out $::env(POWER_OUT)
set_thread_count 4

read_corner_liberty typical
read_db $::env(POWER_DB)
read_sdc $::env(POWER_SDC)

# Clock network
source [file join [file dirname [info script]] instance_kinds.tcl]
set kinds [instance_kinds]
set tree [llength [lsearch -all [dict values $kinds] clock_tree]]

# A placed database has no clock tree yet. Its clocks stay ideal, because
# the unbuffered clock nets would give every flop an extreme clock slew.
if {$tree > 0} {
  set_propagated_clock [all_clocks]
  puts "clocks propagated through $tree clock tree cells"
} else {
  unset_propagated_clock [all_clocks]
  puts "clocks ideal: no clock tree"
}
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

# Activity
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
report_activity_annotation > $out/annotation.rpt
report_activity_annotation -report_unannotated > $out/unannotated.rpt

# Too few annotated pins stop the estimate, because OpenSTA would guess the
# activity of the others by propagation.
set counts {}
set stream [open $out/annotation.rpt]
foreach line [split [read $stream] \n] {
  if {[regexp {^\s*(\w+)\s+(\d+)\s*$} $line -> origin count]} {
    dict set counts $origin $count
  }
}
close $stream
set pins [tcl::mathop::+ {*}[dict values $counts]]
if {![dict exists $counts vcd] || $pins == 0} {
  puts "POWER FAIL no pin took its activity from $::env(POWER_VCD)"
  exit 1
}
set coverage [expr {100.0 * [dict get $counts vcd] / $pins}]
puts [format "annotated %d of %d pins (%.2f%%)" [dict get $counts vcd] $pins $coverage]
if {$coverage < 95.0} {
  puts [format "POWER FAIL only %.2f%% of pins annotated from %s, scope %s" \
    $coverage $::env(POWER_VCD) $::env(POWER_SCOPE)]
  exit 1
}

report_power > $out/power.rpt
report_power

# Instance table
set scene [sta::cmd_scene]
set stream [open $out/instances.tsv w]
puts $stream "instance\tcell\tkind\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  set kind [dict get $kinds $name]
  if {$kind eq "physical"} {
    continue
  }
  lassign [sta::instance_power $cell $scene] internal switching leakage total
  puts $stream [join [list $name [get_property $cell ref_name] $kind $internal $switching $leakage $total] \t]
}
close $stream
