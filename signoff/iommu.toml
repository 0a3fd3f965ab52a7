include = ["signoff/iommu.limits.toml", "signoff/iommu.common.toml"]
design = "design.json"
patience = 4

# The base revision's final database, after the closure ECO. Another
# stage is named with -D final=VARIANT/STAGE (base/6_final before the ECO).
[vars]
final = "closure/6_final"

[files]
synth = "build/flow/results/asap7/iommu/base/1_2_yosys_named.v"
odb = "build/flow/results/asap7/iommu/$final.odb"
gds = "build/flow/results/asap7/iommu/$final.gds"
