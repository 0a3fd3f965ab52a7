# Functional ECO: strictly ordered reads (iommu_eco) on the closed base database

# Start database. The closure ECO's is named with
# ECO_START=$(FLOW_WORK)/results/asap7/iommu/closure/6_final.odb.
ECO_START ?= $(FLOW_WORK)/results/asap7/iommu/base/6_final.odb
ECO_SYNTH_VARIANT = eco_synth
ECO_SYNTH_RESULTS = $(FLOW_WORK)/results/asap7/iommu/$(ECO_SYNTH_VARIANT)
ECO_VARIANT = eco
ECO_DRT_ITERATIONS ?= 8
ECO_PLACE ?= centroid
ECO_LIBERTY = $(FLOW_HOME)/platforms/asap7/lib/NLDM

# Placed database of the timing trial and its variant
ECO_TRIAL_START ?= $(FLOW_WORK)/results/asap7/iommu/base/3_place.odb
ECO_TRIAL_VARIANT = eco_trial

.PHONY: eco-synth flow-eco flow-eco-route eco-trial eco-targets eco-targets-selftest

# The ECO RTL through the same synthesis and scan swap as the base
eco-synth:
	$(MAKE) --no-print-directory flow-synth FLOW_VARIANT=$(ECO_SYNTH_VARIANT) VERILOG_DEFINES=-DIOMMU_STRICT_READS

# Patch and script on a copy of a start database in a variant of its own:
# $(1) variant, $(2) start database, $(3) 1 to route, 0 to stop after placement
define eco_apply
	mkdir -p $(FLOW_WORK)/results/asap7/iommu/$(1) $(FLOW_WORK)/logs/asap7/iommu/$(1)
	cp $(2) $(FLOW_WORK)/results/asap7/iommu/$(1)/5_eco_start.odb
	cp $(basename $(2)).sdc $(FLOW_WORK)/results/asap7/iommu/$(1)/5_eco_start.sdc
	NETLIST_DB=$(ECO_SYNTH_RESULTS)/1_synth.odb NETLIST_FILE=$(FLOW_WORK)/results/asap7/iommu/$(1)/eco_synth.v \
	  $(OPENROAD) $(PROJECT_DIR)/scripts/eco_netlist.tcl
	NETLIST_DB=$(2) NETLIST_FILE=$(FLOW_WORK)/results/asap7/iommu/$(1)/eco_start.v \
	  $(OPENROAD) $(PROJECT_DIR)/scripts/eco_netlist.tcl
	$(PROJECT_DIR)/scripts/eco_patch.py $(FLOW_WORK)/results/asap7/iommu/$(1)/eco_start.v \
	  $(FLOW_WORK)/results/asap7/iommu/$(1)/eco_synth.v --liberty $(ECO_LIBERTY) \
	  --patch $(FLOW_WORK)/results/asap7/iommu/$(1)/eco_patch.tcl \
	  --report $(FLOW_WORK)/results/asap7/iommu/$(1)/eco_patch.txt
	ECO_PATCH=$(FLOW_WORK)/results/asap7/iommu/$(1)/eco_patch.tcl \
	ECO_REPORT=$(FLOW_WORK)/results/asap7/iommu/$(1)/eco.txt \
	ECO_ROUTE=$(3) ECO_DRT_ITERATIONS=$(ECO_DRT_ITERATIONS) ECO_PLACE=$(ECO_PLACE) \
	  $(call ORFS_AT,$(1)) run RUN_SCRIPT=$(PROJECT_DIR)/eco/strict_reads.tcl RUN_LOG_NAME_STEM=5_4_eco
	cat $(FLOW_WORK)/results/asap7/iommu/$(1)/eco.txt
endef

# Routed ECO database, then the flow's own fill, final report and GDS. The
# do- targets run a stage without make's date checks, since the variant
# holds only the routed database.
flow-eco-route: eco-synth
	$(call eco_apply,$(ECO_VARIANT),$(ECO_START),1)

flow-eco: flow-eco-route
	$(call ORFS_AT,$(ECO_VARIANT)) do-finish
	$(call ORFS_AT,$(ECO_VARIANT)) do-gds

# The change on a placed database, timed at SS with placement parasitics
# before and after (the ordering_loop group of scripts/report_timing.tcl)
ECO_TRIAL_RESULTS = $(FLOW_WORK)/results/asap7/iommu/$(ECO_TRIAL_VARIANT)
eco-trial: eco-synth
	$(call eco_apply,$(ECO_TRIAL_VARIANT),$(ECO_TRIAL_START),0)
	REPORT_DB=$(ECO_TRIAL_START) FLOW_HOME=$(FLOW_HOME) \
	  $(OPENROAD) $(PROJECT_DIR)/scripts/report_timing.tcl > $(ECO_TRIAL_RESULTS)/timing_before.txt
	REPORT_DB=$(ECO_TRIAL_RESULTS)/3_place.odb FLOW_HOME=$(FLOW_HOME) \
	  $(OPENROAD) $(PROJECT_DIR)/scripts/report_timing.tcl > $(ECO_TRIAL_RESULTS)/timing_after.txt
	for stage in before after; do \
	  echo "== $$stage"; sed -n '/^By group/,/^$$/p' $(ECO_TRIAL_RESULTS)/timing_$$stage.txt; \
	done

# ECO targets on the ECO database against its start: cells added or moved,
# macros, unchanged cells and the clock tree (scripts/eco_targets.py), and a
# scan shift through every chain of the ECO netlist
ECO_RESULTS = $(FLOW_WORK)/results/asap7/iommu/$(ECO_VARIANT)
ECO_TARGET_DB ?= $(ECO_RESULTS)/6_final.odb
ECO_TARGET_NETLIST ?= $(ECO_RESULTS)/6_final.v
ECO_CHECKS = $(FLOW_WORK)/checks/$(ECO_VARIANT)

eco-targets:
	mkdir -p $(ECO_CHECKS)
	SNAPSHOT_DB=$(ECO_START) SNAPSHOT_FILE=$(ECO_CHECKS)/start.snapshot \
	  $(OPENROAD) $(PROJECT_DIR)/scripts/eco_snapshot.tcl
	SNAPSHOT_DB=$(ECO_TARGET_DB) SNAPSHOT_FILE=$(ECO_CHECKS)/eco.snapshot \
	  $(OPENROAD) $(PROJECT_DIR)/scripts/eco_snapshot.tcl
	$(PROJECT_DIR)/scripts/eco_targets.py $(ECO_CHECKS)/start.snapshot $(ECO_CHECKS)/eco.snapshot
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(ECO_TARGET_NETLIST) SCAN_BUILD=$(ECO_CHECKS)/scan

# The check must fail on a copy of the ECO database with an unchanged cell
# moved and a flop on another clock leaf.
eco-targets-selftest:
	mkdir -p $(ECO_CHECKS)
	FAULT_DB_IN=$(ECO_TARGET_DB) FAULT_DB_OUT=$(ECO_CHECKS)/faulty.odb \
	  $(OPENROAD) $(PROJECT_DIR)/scripts/eco_faults.tcl
	SNAPSHOT_DB=$(ECO_START) SNAPSHOT_FILE=$(ECO_CHECKS)/start.snapshot \
	  $(OPENROAD) $(PROJECT_DIR)/scripts/eco_snapshot.tcl
	SNAPSHOT_DB=$(ECO_CHECKS)/faulty.odb SNAPSHOT_FILE=$(ECO_CHECKS)/faulty.snapshot \
	  $(OPENROAD) $(PROJECT_DIR)/scripts/eco_snapshot.tcl
	if $(PROJECT_DIR)/scripts/eco_targets.py $(ECO_CHECKS)/start.snapshot $(ECO_CHECKS)/faulty.snapshot \
	  > $(ECO_CHECKS)/faulty.txt; then \
	  cat $(ECO_CHECKS)/faulty.txt; echo "eco-targets-selftest: the check passed a faulty database"; exit 1; fi
	cat $(ECO_CHECKS)/faulty.txt
	grep -q "^FAIL cell .* moved from" $(ECO_CHECKS)/faulty.txt
	grep -q "^FAIL clock sink .* left" $(ECO_CHECKS)/faulty.txt
	@echo "eco-targets-selftest: the moved cell and the moved clock sink were caught"
