# Settings that both revisions share: macros, modes, scan, allowed ports,
# crossings, port budgets of the shift mode and the supply feed points.
# signoff/iommu.toml and signoff/iommu_eco.toml include this file.

# Macros, with the project's own models
[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.sv"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/iommu_func.sdc", "constraints/iommu_common.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/iommu_shift.sdc", "constraints/iommu_common.sdc"]

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement; the RTL ties scan_out low"

# Ports that the specification fixes or ignores
[[allow]]
what = "constant_output"
names = ["walk_arlen", "walk_arsize", "walk_arburst", "walk_arcache", "walk_arprot",
         "walk_araddr[0]", "walk_araddr[1]", "walk_araddr[2]"]
reason = "every walk read is one aligned eight-byte beat: ARLEN 0, ARSIZE 3, ARBURST INCR, ARCACHE 0011 and ARPROT 001 are fixed, and entry addresses end in 3'b000 (doc/interface.rst, doc/plan.rst, table walks)"

[[allow]]
what = "unread_input"
names = ["walk_rdata[1]", "walk_rdata[2]", "walk_rdata[3]", "walk_rdata[4]", "walk_rdata[5]", "walk_rdata[6]", "walk_rdata[7]", "walk_rdata[8]", "walk_rdata[9]", "walk_rdata[10]", "walk_rdata[11]", "walk_rdata[54]", "walk_rdata[55]", "walk_rdata[56]", "walk_rdata[57]", "walk_rdata[58]", "walk_rdata[59]", "walk_rdata[60]", "walk_rdata[61]", "walk_rdata[62]", "walk_rdata[63]"]
reason = "table entries carry nothing in bits 11:1 and 63:54, which the walker ignores (doc/plan.rst, table walks: other bits are ignored)"

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_addr_fifo.w_*", "u_addr_fifo.r_*", "u_data_fifo.w_*", "u_data_fifo.r_*"]
reason = "Gray pointers of the two walk FIFOs, each into a sync_2ff of the other domain; synthesis may merge a pointer's top Gray bit with the binary count's, hence w_* and r_*"

[[crossing]]
scheme = "synchroniser"
from = ["u_walker.core_state", "u_walk_bridge.fabric_state"]
reason = "Gray-coded crossing states of the two FIFO halves, each into a sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_addr_fifo.g_word*.word", "u_data_fifo.g_word*.word"]
reason = "FIFO words, read only behind the synchronized write pointer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fabric_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, released through reset_sync"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "fabric_rst_n"]
modes = ["shift"]
reason = "test_mode passes each reset pin around its reset_sync so that scan controls every reset"

# The shift mode keeps the functional budgets, so that every port stays timed
[[timing.port]]
name = "req_*"
modes = ["shift"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "egr_*"
modes = ["shift"]
input_ns = [0.0, 0.765]
output_ns = [0.0, 0.765]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "walk_*"
modes = ["shift"]
input_ns = [0.0, 0.560]
output_ns = [0.0, 0.560]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "irq"
modes = ["shift"]
output_ns = [0.0, 0.590]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# Scan ports, south-west, against their chain's clock in both modes
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.200]
output_ns = [0.0, 0.200]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# Supply feed: chip integration lands one bump of each rail on every third
# M9 strap, 64.8 um apart in x and 45 um in y, with the two rails' bumps
# staggered by 18.4 um. Each bump stands on a 16 um pad whose vias join the
# strap under it along 16 um, so each bump is five points on that strap,
# 4 um apart, centred on the bump. doc/integration.rst gives the same points.
[power]
sources.VDD = [
  ["M9", 12.92, 14.5], ["M9", 12.92, 18.5], ["M9", 12.92, 22.5], ["M9", 12.92, 26.5], ["M9", 12.92, 30.5],
  ["M9", 12.92, 59.5], ["M9", 12.92, 63.5], ["M9", 12.92, 67.5], ["M9", 12.92, 71.5], ["M9", 12.92, 75.5],
  ["M9", 12.92, 104.5], ["M9", 12.92, 108.5], ["M9", 12.92, 112.5], ["M9", 12.92, 116.5], ["M9", 12.92, 120.5],
  ["M9", 77.72, 14.5], ["M9", 77.72, 18.5], ["M9", 77.72, 22.5], ["M9", 77.72, 26.5], ["M9", 77.72, 30.5],
  ["M9", 77.72, 59.5], ["M9", 77.72, 63.5], ["M9", 77.72, 67.5], ["M9", 77.72, 71.5], ["M9", 77.72, 75.5],
  ["M9", 77.72, 104.5], ["M9", 77.72, 108.5], ["M9", 77.72, 112.5], ["M9", 77.72, 116.5], ["M9", 77.72, 120.5],
  ["M9", 142.52, 14.5], ["M9", 142.52, 18.5], ["M9", 142.52, 22.5], ["M9", 142.52, 26.5], ["M9", 142.52, 30.5],
  ["M9", 142.52, 59.5], ["M9", 142.52, 63.5], ["M9", 142.52, 67.5], ["M9", 142.52, 71.5], ["M9", 142.52, 75.5],
  ["M9", 142.52, 104.5], ["M9", 142.52, 108.5], ["M9", 142.52, 112.5], ["M9", 142.52, 116.5], ["M9", 142.52, 120.5],
  ["M9", 207.32, 14.5], ["M9", 207.32, 18.5], ["M9", 207.32, 22.5], ["M9", 207.32, 26.5], ["M9", 207.32, 30.5],
  ["M9", 207.32, 59.5], ["M9", 207.32, 63.5], ["M9", 207.32, 67.5], ["M9", 207.32, 71.5], ["M9", 207.32, 75.5],
  ["M9", 207.32, 104.5], ["M9", 207.32, 108.5], ["M9", 207.32, 112.5], ["M9", 207.32, 116.5], ["M9", 207.32, 120.5],
]
sources.VSS = [
  ["M9", 31.32, 14.5], ["M9", 31.32, 18.5], ["M9", 31.32, 22.5], ["M9", 31.32, 26.5], ["M9", 31.32, 30.5],
  ["M9", 31.32, 59.5], ["M9", 31.32, 63.5], ["M9", 31.32, 67.5], ["M9", 31.32, 71.5], ["M9", 31.32, 75.5],
  ["M9", 31.32, 104.5], ["M9", 31.32, 108.5], ["M9", 31.32, 112.5], ["M9", 31.32, 116.5], ["M9", 31.32, 120.5],
  ["M9", 96.12, 14.5], ["M9", 96.12, 18.5], ["M9", 96.12, 22.5], ["M9", 96.12, 26.5], ["M9", 96.12, 30.5],
  ["M9", 96.12, 59.5], ["M9", 96.12, 63.5], ["M9", 96.12, 67.5], ["M9", 96.12, 71.5], ["M9", 96.12, 75.5],
  ["M9", 96.12, 104.5], ["M9", 96.12, 108.5], ["M9", 96.12, 112.5], ["M9", 96.12, 116.5], ["M9", 96.12, 120.5],
  ["M9", 160.92, 14.5], ["M9", 160.92, 18.5], ["M9", 160.92, 22.5], ["M9", 160.92, 26.5], ["M9", 160.92, 30.5],
  ["M9", 160.92, 59.5], ["M9", 160.92, 63.5], ["M9", 160.92, 67.5], ["M9", 160.92, 71.5], ["M9", 160.92, 75.5],
  ["M9", 160.92, 104.5], ["M9", 160.92, 108.5], ["M9", 160.92, 112.5], ["M9", 160.92, 116.5], ["M9", 160.92, 120.5],
  ["M9", 225.72, 14.5], ["M9", 225.72, 18.5], ["M9", 225.72, 22.5], ["M9", 225.72, 26.5], ["M9", 225.72, 30.5],
  ["M9", 225.72, 59.5], ["M9", 225.72, 63.5], ["M9", 225.72, 67.5], ["M9", 225.72, 71.5], ["M9", 225.72, 75.5],
  ["M9", 225.72, 104.5], ["M9", 225.72, 108.5], ["M9", 225.72, 112.5], ["M9", 225.72, 116.5], ["M9", 225.72, 120.5],
]
