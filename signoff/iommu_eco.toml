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
# leaves, and the gates that the patch leaves without a load are removed.
# The removed gates are named by the start database: this is the patch's own
# list ("removed cells" in eco_patch.txt of the variant eco) from make
# flow-eco on the base's final database, closure/6_final.
[frozen]
start = "build/flow/results/asap7/iommu/$start.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_tlb.cmp_strict*", "u_tlb.sel_strict*",
          "_86265_", "_86264_", "_82202_", "_82201_", "_85092_", "_85665_", "_84458_",
          "_86838_", "_88888_", "_88887_", "_82892_", "_83488_", "_86915_", "_88124_",
          "_88702_", "_82198_", "_82197_", "_82196_", "_82195_", "_82194_"]
reason = "u_tlb.cmp_strict and u_tlb.sel_strict are the change's two flops, each on the clock leaf of its nearest scan flop; the other names are gates of the start that the patch left without a load (doc/plan.rst, Strictly ordered reads)"
