# Worst setup and hold of the hand-off views in VIEWS_DIR, one mode (VIEWS_MODE) at one corner (VIEWS_CORNER)

set directory $::env(VIEWS_DIR)
source [file join [file dirname [info script]] corner_liberty.tcl]
set mode $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)

# Corner cells and the SRAMs
read_corner_liberty $corner

# Views only
read_verilog $directory/iommu.v
link_design iommu
read_sdc $directory/iommu_${mode}_$corner.sdc
read_spef $directory/iommu.spef

# A view SDC that lost a clock still times what is left, so both clocks
# must be there and propagated.
foreach clock {core_clk fabric_clk} {
  set found [get_clocks -quiet $clock]
  if {$found eq "" || ![get_property $found is_propagated]} {
    error "$clock is missing or ideal in iommu_${mode}_$corner.sdc"
  }
}
report_parasitic_annotation

report_checks -path_delay max -format end -group_path_count 1
report_checks -path_delay min -format end -group_path_count 1
report_worst_slack -max -digits 4
report_worst_slack -min -digits 4

# Figures in ns
set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
foreach {check slack} [list setup $setup hold $hold] {
  if {abs($slack) > 1e3} {
    error "no $check paths are timed"
  }
}
set output [open $::env(VIEWS_RESULT) w]
puts $output [format "setup_ns %.6f" $setup]
puts $output [format "hold_ns %.6f" $hold]
close $output
