# Flow constraints: the functional mode with the test pins left free

source $::env(PROJECT_DIR)/constraints/iommu_func.sdc

# Repair then also sees the scan and reset-bypass paths, which sign-off times
# in the shift mode.
unset_case_analysis [get_ports {scan_en test_mode}]

source $::env(PROJECT_DIR)/constraints/iommu_common.sdc

# Flow margins on top of sign-off's constraints
# A select of the walker's slot state fans out to some 220 FIFO word bits.
# Unbounded, the placement repair strung it through a chain of buffers of 75,
# 59, 43 and 48 loads (0.35 ns); a bound lets it build a tree instead.
set_max_fanout 24 [current_design]

# The scan inputs enter the chains' first flops across the core. Repair sees
# them 30 ps earlier than sign-off does, so the hold buffers it adds at the
# ports cover the extraction's spread on these long nets.
set_input_delay {*}$core -min -30 [get_ports $core_scan_inputs]
set_input_delay {*}$fabric -min -30 [get_ports {scan_in[23]}]
