# Larvikite-IOMMU sign-off limits, from the specification
kind = "block"
kit = "asap7"
cells = 96000                     # ceiling: twice the 48,000 placed cells planned

[limits]
ir_drop_pct = 3.0                 # per rail

[timing]
max_delay_ns = 1.176              # crossings and asynchronous inputs: one core_clk period

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "fabric_clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# west, request port
[[timing.port]]
name = "req_*"
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# east, coherency-fabric egress: 65% of the period each way
[[timing.port]]
name = "egr_*"
modes = ["func"]
input_ns = [0.0, 0.765]
output_ns = [0.0, 0.765]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# north, walk master on fabric_clk
[[timing.port]]
name = "walk_*"
modes = ["func"]
input_ns = [0.0, 0.560]
output_ns = [0.0, 0.560]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# north, interrupt
[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 0.590]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 2.5
macro_mw.fakeram_256x64 = 1.8
macro_mw.fakeram7_128x64 = 1.2

# one translation per cycle on hits
[[goal]]
figure = "bench_hit_translations_per_cycle"
min = 1.0

# request accepted to translated request out, without contention
[[goal]]
figure = "bench_hit_latency_cycles"
max = 6

# outline: 2:1, long side east-west, 52% starting utilization of the RTL
# frozen at eb8e5d2 (49,584 synthesized cells): die 269.31 x 134.66 um
[[goal]]
figure = "die_area_um2"
min = 36200
max = 36300

# power at TT on the bench's workload run: the power-recovery release
# brings it to at most 50 mW (65.67 mW in release 1.0.1)
[[goal]]
figure = "power_mw"
max = 50.0
