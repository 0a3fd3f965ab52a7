# Functional mode: core_clk at 850 MHz and fabric_clk at 800 MHz, asynchronous to each other

create_clock -name core_clk -period 1176 [get_ports core_clk]
create_clock -name fabric_clk -period 1250 [get_ports fabric_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Scan enable and the reset-synchronizer bypass are off in functional operation.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
