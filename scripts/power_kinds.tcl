# Kind of each instance of a database (POWER_DB, POWER_SDC), as power_estimate.tcl sorts them

source [file join [file dirname [info script]] corner_liberty.tcl]
read_corner_liberty typical
read_db $::env(POWER_DB)
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]

source [file join [file dirname [info script]] instance_kinds.tcl]
set stream [open $::env(POWER_OUT)/kinds.tsv w]
dict for {name kind} [instance_kinds] {
  puts $stream "$name\t$kind"
}
close $stream
