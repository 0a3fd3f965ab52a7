include = ["signoff/iommu.limits.toml", "signoff/iommu.common.toml"]
design = "designs/iommu_eco.json"
patience = 4

# The ECO database and its start. A start other than the base's final
# database (make flow-eco ECO_START=...) is named with -D start=VARIANT/STAGE.
[vars]
eco = "eco/6_final"
start = "closure/6_final"

# The ECO RTL's own synthesis (make eco-synth), before the scan swap, with
# the flops of u_walker.pc_lru named by element, as the base's files.synth is
[files]
synth = "build/flow/results/asap7/iommu/eco_synth/1_2_yosys_named.v"
odb = "build/flow/results/asap7/iommu/$eco.odb"
gds = "build/flow/results/asap7/iommu/$eco.gds"

# Frozen against the start. The two flops of the change join existing clock
# leaves. Cells that the patch leaves without a load would be removed and
# listed here by their start names ("removed cells" in eco_patch.txt of the
# variant eco); make flow-eco on the base's final database removes none.
[frozen]
start = "build/flow/results/asap7/iommu/$start.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_tlb.cmp_strict*", "u_tlb.sel_strict*"]
reason = "u_tlb.cmp_strict and u_tlb.sel_strict are the change's two flops, each on the clock leaf of its nearest scan flop; the patch removes no cell of the start (doc/plan.rst, Strictly ordered reads)"
