# Cells on short paths keep their threshold flavour.
#
# The first closure stage with threshold swaps swapped _51490_ (AO21, RVT
# to SLVT), which also feeds u_window.u_desc_hi.u_macro/wd_in[1], and
# sign-off then found hold at FF -22.0 ps on that SRAM pin where the flow's
# fast corner read +1.8 ps (sign-off times the SRAMs with their typical view
# at every corner). Every standard cell whose output has less than margin ps
# of hold slack becomes dont_touch for the swaps that follow. Returns those
# cells; the caller clears dont_touch afterwards.
proc hold_guard {margin} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isFixed] || [$inst isDoNotTouch] || ![string match *_ASAP7_75t_* [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
      if {$pin eq ""} {
        continue
      }
      set hold_slack [get_property $pin slack_min]
      if {$hold_slack ne "" && $hold_slack ne "INF" && $hold_slack < $margin} {
        $inst setDoNotTouch 1
        lappend held $inst
        break
      }
    }
  }
  return $held
}
