include = "signoff/iommu.limits.toml"
design = "designs/iommu_eco.json"
patience = 4

[files]
synth = "build/flow/results/asap7/iommu/eco/1_2_yosys.v"
odb = "build/flow/results/asap7/iommu/eco/6_final.odb"
gds = "build/flow/results/asap7/iommu/eco/6_final.gds"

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

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement; the RTL ties scan_out low"
