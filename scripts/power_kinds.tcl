# Kind of each instance of a database (POWER_DB, POWER_SDC), as power_estimate.tcl sorts them

source [file join [file dirname [info script]] corner_liberty.tcl]
read_corner_liberty typical
read_db $::env(POWER_DB)
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]

set registers {}
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}
set clock_drivers {}
foreach pin [get_pins -filter "direction==output" *] {
  if {[llength [get_property $pin clocks]]} {
    dict set clock_drivers [get_full_name [get_cells -of_objects $pin]] 1
  }
}

set stream [open $::env(POWER_OUT)/kinds.tsv w]
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  if {[get_property $cell liberty_cell] eq "" || [llength [get_pins -of_objects $cell]] == 0} {
    set kind physical
  } elseif {[get_property $cell is_memory] || [get_property $cell is_macro]} {
    set kind macro
  } elseif {[get_property $cell is_clock_gate]} {
    set kind clock_gate
  } elseif {[dict exists $registers $name]} {
    set kind flop
  } elseif {[dict exists $clock_drivers $name]} {
    set kind clock_tree
  } else {
    set kind combinational
  }
  puts $stream "$name\t$kind"
}
close $stream
