# Flow constraints: the functional mode with the test pins left free

source $::env(PROJECT_DIR)/constraints/iommu_func.sdc

# Repair then also sees the scan and reset-bypass paths, which sign-off times
# in the shift mode.
unset_case_analysis [get_ports {scan_en test_mode}]

source $::env(PROJECT_DIR)/constraints/iommu_common.sdc
