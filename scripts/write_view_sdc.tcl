# Hand-off SDC of one mode (VIEWS_MODE) at one corner (VIEWS_CORNER) from a routed database (VIEWS_DB), as VIEWS_SDC

set project [file normalize [file join [file dirname [info script]] ..]]
source $project/scripts/corner_liberty.tcl
set mode $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)

# Corner cells and the SRAMs
# The port budgets count from the mean clock arrival at the registers, which
# the constraints resolve to one register's clock pin at the corner loaded,
# and sign-off resolves them again at each corner. So each corner gets an
# SDC of its own, written in a session with only that corner's cells.
read_corner_liberty $corner
read_db $::env(VIEWS_DB)
read_spef $::env(VIEWS_SPEF)

# Mode constraints on the built tree
set ::clock_tree_built 1
read_sdc $project/constraints/iommu_$mode.sdc
read_sdc $project/constraints/iommu_common.sdc
set_propagated_clock [all_clocks]

# OpenSTA writes every value in the session's time unit (ps for ASAP7)
# without a set_units line, so we add one ahead of its text.
set written $::env(VIEWS_SDC).written
write_sdc -no_timestamp -digits 6 $written
set input [open $written]
set text [read $input]
close $input
set output [open $::env(VIEWS_SDC) w]
puts $output "set_units -time [sta::unit_scale_abbreviation time][sta::unit_suffix time]"
puts -nonewline $output $text
close $output
file delete $written

# Every port budget resolved
foreach line [split $text "\n"] {
  if {[regexp {^set_(input|output)_delay} $line] && ![regexp {^set_\w+ [-0-9.]+ -clock \[get_clocks \{\w+\}\]} $line]} {
    error "port delay without a number and clock: $line"
  }
}
