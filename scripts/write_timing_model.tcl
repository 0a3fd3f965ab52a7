# Liberty model of a routed database (VIEWS_DB) at one corner (VIEWS_CORNER), as VIEWS_LIB

set project [file normalize [file join [file dirname [info script]] ..]]
source $project/scripts/corner_liberty.tcl
set corner $::env(VIEWS_CORNER)

# Only this corner's cells are loaded, because with several corners in one
# session the fast view gets the slow clock-to-output.
read_corner_liberty $corner
read_db $::env(VIEWS_DB)
read_spef $::env(VIEWS_SPEF)

# Functional mode without driving cells
# We read the committed mode files with set_driving_cell made a no-op, rather
# than filter the flow's SDC, because the flow's SDC leaves scan_en and
# test_mode free. write_timing_model would count the clock port's driving
# cell into every arc (about 25 ps), and the chip gives its own drivers.
set ::clock_tree_built 1
rename set_driving_cell set_driving_cell_unused
proc set_driving_cell {args} {}
read_sdc $project/constraints/iommu_func.sdc
read_sdc $project/constraints/iommu_common.sdc
set_propagated_clock [all_clocks]

# The chip applies its own on-chip variation to the model, so the 5% derate
# is taken out. The SRAMs keep their 10%, as in sign-off, because they have
# only a typical view.
set_timing_derate -early 1.0
set_timing_derate -late 1.0

write_timing_model -library_name iommu_$corner -cell_name iommu $::env(VIEWS_LIB)
