# Power estimate at TT of a placed or clock-tree database, on the workload run of its netlist

POWER_DB ?= $(FLOW_RESULTS)/4_cts.odb
POWER_SDC ?= $(POWER_DB:.odb=.sdc)
POWER_OUT ?= build/power/$(notdir $(basename $(POWER_DB)))
POWER_SCOPE ?= iommu_tb/dut

.PHONY: power-estimate

power-estimate:
	FLOW_HOME=$(FLOW_HOME) scripts/power_estimate.py $(POWER_DB) --sdc $(POWER_SDC) --out $(POWER_OUT) \
	  --scope $(POWER_SCOPE) --top $(TB_TOP) --bench $(TB_BENCH) \
	  --plusargs +test=workload +period_ns=$(TB_PERIOD_NS)

# Sign-off's own power/instances.tsv of a routed database, broken down the
# same way (each SRAM, tree, gates, flops and logic by unit)
POWER_FINAL_DB ?= $(FLOW_WORK)/results/asap7/iommu/closure/6_final.odb
POWER_INSTANCES ?= build/signoff/iommu/power/instances.tsv
POWER_BREAKDOWN ?= build/power/signoff

.PHONY: power-breakdown
power-breakdown:
	FLOW_HOME=$(FLOW_HOME) scripts/power_estimate.py $(POWER_FINAL_DB) --sdc $(POWER_FINAL_DB:.odb=.sdc) \
	  --signoff $(POWER_INSTANCES) --out $(POWER_BREAKDOWN)
