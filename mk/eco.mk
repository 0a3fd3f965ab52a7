# Late change (iommu_eco): the frozen RTL, reference model and testbench
# with eco/strict_reads.patch applied to a copy

ECO_BUILD ?= build/eco
ECO_PATCH_FILE := eco/strict_reads.patch
ECO_SRC := $(ECO_BUILD)/src
ECO_SRC_STAMP := $(ECO_SRC)/.patched
ECO_RTL_SOURCES = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_SOURCES))
ECO_RTL_DIR = $(PROJECT_DIR)/$(ECO_SRC)/rtl

# the flow's file list, read from the copy
ECO_VERILOG_FILES = $(ECO_RTL_DIR)/iommu_pkg.sv \
	$(patsubst rtl/%,$(ECO_RTL_DIR)/%,$(filter-out %/iommu_pkg.sv,$(wildcard rtl/iommu*.sv))) \
	$(patsubst rtl/%,$(ECO_RTL_DIR)/%,$(wildcard rtl/sram_*.sv)) \
	$(foreach file,clock_gate sync_2ff reset_sync async_fifo,$(ECO_RTL_DIR)/$(file).sv)

.PHONY: eco-src eco-base-unchanged eco-base-unchanged-selftest eco-lint eco-size eco-fourstate

eco-src: $(ECO_SRC_STAMP)

$(ECO_SRC_STAMP): $(ECO_PATCH_FILE) $(wildcard rtl/*.sv rtl/*/*.sv model/*.sv tb/*.sv tb/*/*.sv)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl model tb $(ECO_SRC)/
	patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $(ECO_PATCH_FILE)
	touch $@

# the frozen netlist from rtl/
eco-base-unchanged:
	scripts/base_unchanged.sh $(ECO_BUILD)/base_unchanged

# the patched copy gives another netlist, so the check must fail on it
eco-base-unchanged-selftest: eco-src
	@if ECO_CHECK_RTL=$(ECO_SRC)/rtl scripts/base_unchanged.sh $(ECO_BUILD)/eco_netlist; then \
	  echo "eco-base-unchanged-selftest: the check passed the patched RTL"; exit 1; fi
	@echo "eco-base-unchanged-selftest: the patched RTL was caught"

# every accepted miss-buffer size, on the patched copy
eco-lint: eco-src
	@for model in $(RTL_CELL_MODELS); do test -f $$model || { echo "eco-lint: cell model $$model not found"; exit 1; }; done
	@for entries in $(RTL_ENTRY_SIZES); do \
	  echo "eco-lint: MISS_ENTRIES=$$entries"; \
	  verilator --lint-only -Wall --top-module iommu -GMISS_ENTRIES=$$entries \
	    $(RTL_CELL_MODELS) $(RTL_MACRO_MODELS) $(ECO_RTL_SOURCES) || exit 1; \
	done

# generic cells and flops that the patch adds, from the self-test's two netlists
eco-size: eco-base-unchanged-selftest
	@for side in frozen working; do \
	  test -f $(ECO_BUILD)/eco_netlist/$$side/synth.stat || { echo "eco-size: no statistics of the $$side side"; exit 1; }; \
	done
	@awk '/\$$_/ { count[FILENAME, $$NF] = $$1; kinds[$$NF] = 1 } \
	  END { \
	    for (kind in kinds) { \
	      base = count["$(ECO_BUILD)/eco_netlist/frozen/synth.stat", kind] + 0; \
	      eco = count["$(ECO_BUILD)/eco_netlist/working/synth.stat", kind] + 0; \
	      if (eco != base) printf "eco-size: %-14s %7d %7d %+5d\n", kind, base, eco, eco - base; \
	      all += eco - base; \
	      if (kind ~ /DFF/) flops += eco - base; \
	    } \
	    printf "eco-size: %d cells added, %d of them flops\n", all, flops; \
	  }' $(ECO_BUILD)/eco_netlist/frozen/synth.stat $(ECO_BUILD)/eco_netlist/working/synth.stat

# four-state reset check of iommu_eco
eco-fourstate: eco-src
	tests/fourstate/run.sh $(ECO_SRC)/rtl $(ECO_BUILD)/fourstate.log

# Layout of the change: a script on the closed base database

# Start database: the base's final database, after the closure ECO
ECO_START ?= $(FLOW_WORK)/results/asap7/iommu/closure/6_final.odb
ECO_SYNTH_VARIANT = eco_synth
ECO_SYNTH_RESULTS = $(FLOW_WORK)/results/asap7/iommu/$(ECO_SYNTH_VARIANT)
ECO_VARIANT = eco
ECO_DRT_ITERATIONS ?= 10
ECO_PLACE ?= centroid
ECO_SIZE ?= 1
# output nets longer than this (um) get a midpoint repeater; 0 turns it off
ECO_PORT_REPEAT ?= 150
ECO_PORT_BUFFER ?= BUFx4_ASAP7_75t_R
# 1 stops before the route with 5_eco_edit.odb
ECO_EDIT_ONLY ?= 0
# setup margin (ps) of the new cells' sizing and the start cells' threshold
# swaps: the flow's timing read the base 20 ps better than sign-off's OCV
ECO_SETUP_MARGIN ?= 40
# start cells with less hold slack (ps, fast corner) keep their flavour
ECO_VT_HOLD_MARGIN ?= 40
ECO_LIBERTY = $(FLOW_HOME)/platforms/asap7/lib/NLDM

# Placed database of the timing trial and its variant
ECO_TRIAL_START ?= $(FLOW_WORK)/results/asap7/iommu/base/3_place.odb
ECO_TRIAL_VARIANT = eco_trial

.PHONY: eco-synth flow-eco flow-eco-route eco-trial eco-targets eco-targets-selftest

# The patched copy through the same synthesis and scan swap as the base
eco-synth: eco-src
	$(MAKE) --no-print-directory flow-synth FLOW_VARIANT=$(ECO_SYNTH_VARIANT) VERILOG_FILES='$(ECO_VERILOG_FILES)'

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
	ECO_ROUTE=$(3) ECO_DRT_ITERATIONS=$(ECO_DRT_ITERATIONS) ECO_PLACE=$(ECO_PLACE) ECO_SIZE=$(ECO_SIZE) \
	ECO_PORT_REPEAT=$(ECO_PORT_REPEAT) ECO_PORT_BUFFER=$(ECO_PORT_BUFFER) ECO_EDIT_ONLY=$(ECO_EDIT_ONLY) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_VT_HOLD_MARGIN=$(ECO_VT_HOLD_MARGIN) \
	ECO_SPEF=$(wildcard $(basename $(2)).spef) \
	  $(call ORFS_AT,$(1)) run RUN_SCRIPT=$(PROJECT_DIR)/eco/strict_reads.tcl RUN_LOG_NAME_STEM=5_4_eco
	cat $(FLOW_WORK)/results/asap7/iommu/$(1)/eco.txt
endef

# Routed ECO database, then the flow's own fill, final report and GDS. The
# do- targets run a stage without make's date checks, since the variant
# holds only the routed database.
ECO_RESULTS = $(FLOW_WORK)/results/asap7/iommu/$(ECO_VARIANT)

flow-eco-route: eco-synth flow-closure-final
	$(MAKE) --no-print-directory $(ECO_RESULTS)/5_route.odb

$(ECO_RESULTS)/5_route.odb: $(ECO_START) $(ECO_SYNTH_RESULTS)/1_synth.odb $(PROJECT_DIR)/eco/strict_reads.tcl \
		$(PROJECT_DIR)/eco/route_changed.tcl $(PROJECT_DIR)/scripts/eco_patch.py $(PROJECT_DIR)/scripts/eco_netlist.tcl \
		$(PROJECT_DIR)/eco/port_repeaters.tcl $(PROJECT_DIR)/eco/vt_guard.tcl $(PROJECT_DIR)/scripts/spef_splice.py
	$(call eco_apply,$(ECO_VARIANT),$(ECO_START),1)

flow-eco: flow-eco-route
	$(MAKE) --no-print-directory $(ECO_RESULTS)/6_final.odb

$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/5_route.odb
	$(call ORFS_AT,$(ECO_VARIANT)) do-finish
	$(call ORFS_AT,$(ECO_VARIANT)) do-gds

# The change on a placed database, timed at SS with placement parasitics
# before and after (the ordering_loop group of scripts/report_timing.tcl)
ECO_TRIAL_RESULTS = $(FLOW_WORK)/results/asap7/iommu/$(ECO_TRIAL_VARIANT)
eco-trial: eco-synth
	test -e $(ECO_TRIAL_START) || $(MAKE) --no-print-directory flow-place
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
	grep -q "^FAIL cell .* changed from INVx2" $(ECO_CHECKS)/faulty.txt
	@echo "eco-targets-selftest: the moved cell, the moved clock sink and the resized cell were caught"
