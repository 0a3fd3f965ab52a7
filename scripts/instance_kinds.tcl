# Kind of each instance for the power tables: macro, clock_gate, flop,
# clock_tree (drives a clock), combinational, or physical (no Liberty timing)

proc instance_kinds {} {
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

  set kinds {}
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
    dict set kinds $name $kind
  }
  return $kinds
}
