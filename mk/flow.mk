# Block flow through OpenROAD-flow-scripts, with the project's checks and reports

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK ?= $(PROJECT_DIR)/build/flow
FLOW_VARIANT ?= base
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/iommu/$(FLOW_VARIANT)
FLOW_REPORTS = $(FLOW_WORK)/reports/asap7/iommu/$(FLOW_VARIANT)
FLOW_CHECKS = $(FLOW_WORK)/checks/$(FLOW_VARIANT)
FLOW_CORES ?= 14
OPENROAD ?= openroad -no_init -no_splash -exit

# The platform sets DONT_USE_CELLS itself, so ours goes on the command line.
# DFFHQx4 has no scan twin.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# ORFS's make for one variant of the flow
ORFS_AT = TMPDIR=/tmp $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk \
	WORK_HOME=$(FLOW_WORK) \
	FLOW_VARIANT=$(1) \
	NUM_CORES=$(FLOW_CORES) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)'
ORFS = $(call ORFS_AT,$(FLOW_VARIANT))

.PHONY: flow-synth flow-floorplan flow-place flow-cts flow-grt flow-route flow-final flow-report flow-image \
	flow-routed-image flow-congestion-image \
	check-floorplan check-floorplan-selftest check-scan check-scan-selftest flow-clean

# Flow stages, each saving its database under build/flow/results. Scan
# flops replace the plain ones in the synthesized database, in a session of
# its own (flow/scan_replace.tcl says why).
# The stamp keeps a second make from swapping again, which would touch the
# database and rebuild every later stage.
# The flops of the unpacked arrays below are named by element: in the
# database by flow/scan_replace.tcl, and in the copy of Yosys's netlist that
# sign-off reads (1_2_yosys_named.v) by scripts/name_arrays.py, which says why.
SYNTH_ELEMENT_ARRAYS = u_walker.pc_lru:128
SYNTH_NAMED = $(FLOW_RESULTS)/1_2_yosys_named.v

flow-synth:
	$(ORFS) synth
	if [ ! -e $(SYNTH_NAMED) ] || [ $(FLOW_RESULTS)/1_2_yosys.v -nt $(SYNTH_NAMED) ]; then \
	  $(PROJECT_DIR)/scripts/name_arrays.py $(FLOW_RESULTS)/1_2_yosys.v $(SYNTH_NAMED) $(SYNTH_ELEMENT_ARRAYS); \
	fi
	if [ ! -e $(FLOW_RESULTS)/1_synth.scan ] || [ $(FLOW_RESULTS)/1_synth.odb -nt $(FLOW_RESULTS)/1_synth.scan ]; then \
	  SCAN_DB=$(FLOW_RESULTS)/1_synth.odb SCAN_ELEMENT_ARRAYS='$(SYNTH_ELEMENT_ARRAYS)' \
	    $(OPENROAD) $(PROJECT_DIR)/flow/scan_replace.tcl && \
	  touch $(FLOW_RESULTS)/1_synth.scan; \
	fi

flow-floorplan: flow-synth
	$(ORFS) floorplan

flow-place: flow-synth
	$(ORFS) place

flow-cts: flow-place
	$(ORFS) cts

flow-grt: flow-cts
	$(ORFS) grt

flow-route: flow-cts
	$(ORFS) route

# Fill, final report and GDS
flow-final: flow-route
	$(ORFS) finish

# Timing closure by ECO on the routed database (eco/closure.tcl): its own
# variant, whose fill, final report and GDS are the flow's own stages. The
# do- targets run a stage without make's date checks, since the variant holds
# only the routed database. Its 6_final is the base revision that sign-off,
# the views and the late change read.
CLOSURE_VARIANT = closure
CLOSURE_RESULTS = $(FLOW_WORK)/results/asap7/iommu/$(CLOSURE_VARIANT)
CLOSURE_SETUP_MARGIN ?= 5
CLOSURE_HOLD_MARGIN ?= 10
CLOSURE_DRT_ITERATIONS ?= 10
CLOSURE_LEAF_OFFSET ?= 20
# the port register over the skew limit in the whole run of runs/closure-pass.rst
CLOSURE_LATE_REGISTERS ?= u_walker.g_slot[1].request_q[56]
# output nets whose driver lies further from the port (um) get a midpoint
# repeater (eco/port_repeaters.tcl)
CLOSURE_PORT_REPEAT ?= 150
CLOSURE_PORT_BUFFER ?= BUFx4_ASAP7_75t_R
# setup margin (ps) of the threshold swaps before the route (eco/closure.tcl);
# review finding S5 keeps 60 ps through the ORD decision
CLOSURE_VT_MARGIN ?= 65
# cells with less hold slack (ps, fast corner) keep their flavour
CLOSURE_VT_HOLD_MARGIN ?= 40
# after the route, flops that launch paths with less hold slack (ps, fast
# corner) go to the next slower flavour where it is drawn alike, unless they
# have less setup slack than the second figure (eco/hold_swaps.tcl)
CLOSURE_HOLD_SWAP_MARGIN ?= 5
# then the threshold swaps of the stage run again on the routed wires, with
# its margins (eco/loop_swaps.tcl), for the ordering-loop reserve, which
# the route of the 361f04d layout took from +65.0 to +45.2 ps
CLOSURE_LOOP_SWAP_PASSES ?= 3
CLOSURE_HOLD_SWAP_SETUP_MARGIN ?= 40
# registers whose launch into an SRAM pin missed hold at FF in sign-off
# (eco/closure.tcl): they and their clock path to the gate go to RVT. The
# miss of release 1.0 was word[1] of skid entry 1, and releases 1.0 and 1.1
# were built with word[9] of the same entry, which takes the same gate and
# clock buffers to RVT. On the 4bc7eb1 layout that late gate put 48 of skid
# entry 1's port registers over sign-off's port-skew limit at SS (66.8 ps
# against 58.8 ps), and its port inputs within 2 ps of hold at FF, while its
# SRAM paths had over 30 ps of hold. The list is empty now, and hold at the
# SRAM pins is left to the repair before the route and the swaps after it,
# with the moved and new cells' nets timed on estimates
# (runs/crossing-mend.rst).
CLOSURE_HOLD_REGISTERS ?=
ORFS_CLOSURE = $(call ORFS_AT,$(CLOSURE_VARIANT))

.PHONY: flow-closure flow-closure-final
flow-closure: flow-final
	$(MAKE) --no-print-directory $(CLOSURE_RESULTS)/5_route.odb

$(CLOSURE_RESULTS)/5_route.odb: $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/6_final.spef $(PROJECT_DIR)/eco/closure.tcl \
		$(PROJECT_DIR)/eco/route_changed.tcl $(PROJECT_DIR)/eco/port_repeaters.tcl $(PROJECT_DIR)/eco/vt_guard.tcl \
		$(PROJECT_DIR)/eco/hold_swaps.tcl $(PROJECT_DIR)/eco/load_routed.tcl $(PROJECT_DIR)/scripts/spef_splice.py \
		$(PROJECT_DIR)/eco/loop_swaps.tcl $(PROJECT_DIR)/eco/drawn.tcl
	mkdir -p $(CLOSURE_RESULTS)
	rm -f $(CLOSURE_RESULTS)/5_route.odb
	CLOSURE_RESULTS=$(CLOSURE_RESULTS) CLOSURE_REPORT=$(CLOSURE_RESULTS)/closure.txt \
	CLOSURE_SETUP_MARGIN=$(CLOSURE_SETUP_MARGIN) CLOSURE_HOLD_MARGIN=$(CLOSURE_HOLD_MARGIN) \
	CLOSURE_DRT_ITERATIONS=$(CLOSURE_DRT_ITERATIONS) CLOSURE_LEAF_OFFSET=$(CLOSURE_LEAF_OFFSET) \
	CLOSURE_LATE_REGISTERS='$(CLOSURE_LATE_REGISTERS)' CLOSURE_SPEF=$(FLOW_RESULTS)/6_final.spef \
	CLOSURE_PORT_REPEAT=$(CLOSURE_PORT_REPEAT) CLOSURE_PORT_BUFFER=$(CLOSURE_PORT_BUFFER) \
	CLOSURE_VT_MARGIN=$(CLOSURE_VT_MARGIN) CLOSURE_VT_HOLD_MARGIN=$(CLOSURE_VT_HOLD_MARGIN) \
	CLOSURE_HOLD_REGISTERS='$(CLOSURE_HOLD_REGISTERS)' \
	  $(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/eco/closure.tcl RUN_LOG_NAME_STEM=5_4_closure
	cat $(CLOSURE_RESULTS)/closure.txt
	grep -q "^after: ordering_loop" $(CLOSURE_RESULTS)/closure.txt
	test -s $(CLOSURE_RESULTS)/5_route.odb
	HOLD_SWAP_SPEF=$(CLOSURE_RESULTS)/after.spef HOLD_SWAP_MARGIN=$(CLOSURE_HOLD_SWAP_MARGIN) \
	HOLD_SWAP_SETUP_MARGIN=$(CLOSURE_HOLD_SWAP_SETUP_MARGIN) HOLD_SWAP_REPORT=$(CLOSURE_RESULTS)/closure.txt \
	  $(ORFS_CLOSURE) run RUN_SCRIPT=$(PROJECT_DIR)/eco/hold_swaps.tcl RUN_LOG_NAME_STEM=5_5_hold_swaps
	grep -q "^hold swaps: after: setup violations" $(CLOSURE_RESULTS)/closure.txt || \
	  { rm -f $(CLOSURE_RESULTS)/5_route.odb; exit 1; }
	LOOP_SWAP_SPEF=$(CLOSURE_RESULTS)/after.spef LOOP_SWAP_MARGIN=$(CLOSURE_VT_MARGIN) \
	LOOP_SWAP_HOLD_MARGIN=$(CLOSURE_VT_HOLD_MARGIN) LOOP_SWAP_PASSES=$(CLOSURE_LOOP_SWAP_PASSES) \
	LOOP_SWAP_REPORT=$(CLOSURE_RESULTS)/closure.txt \
	  $(ORFS_CLOSURE) run RUN_SCRIPT=$(PROJECT_DIR)/eco/loop_swaps.tcl RUN_LOG_NAME_STEM=5_6_loop_swaps
	grep -q "^loop swaps: after: setup violations" $(CLOSURE_RESULTS)/closure.txt || \
	  { rm -f $(CLOSURE_RESULTS)/5_route.odb; exit 1; }

flow-closure-final: flow-closure
	$(MAKE) --no-print-directory $(CLOSURE_RESULTS)/6_final.odb

$(CLOSURE_RESULTS)/6_final.odb: $(CLOSURE_RESULTS)/5_route.odb
	$(ORFS_CLOSURE) do-finish
	$(ORFS_CLOSURE) do-gds

# Cell counts at synthesis, floorplan and placement, and timing by group
flow-report: flow-place
	mkdir -p $(FLOW_CHECKS)
	grep -E "cells$$|Chip area" $(FLOW_REPORTS)/synth_stat.txt | tee $(FLOW_CHECKS)/cells.txt
	for stage in 1_synth 2_floorplan 3_place; do \
	  COUNT_DB=$(FLOW_RESULTS)/$$stage.odb SLVT_LIMIT=25 \
	    $(OPENROAD) $(PROJECT_DIR)/scripts/cell_counts.tcl >> $(FLOW_CHECKS)/cells.txt || exit 1; \
	done
	cat $(FLOW_CHECKS)/cells.txt
	REPORT_DB=$(FLOW_RESULTS)/3_place.odb FLOW_HOME=$(FLOW_HOME) \
	  $(OPENROAD) $(PROJECT_DIR)/scripts/report_timing.tcl > $(FLOW_CHECKS)/timing.txt
	sed -n '/^Setup and hold/,/^===/p' $(FLOW_CHECKS)/timing.txt

flow-image: flow-place
	mkdir -p $(FLOW_CHECKS)
	QT_QPA_PLATFORM=offscreen IMAGE_DB=$(FLOW_RESULTS)/3_place.odb IMAGE_FILE=$(FLOW_CHECKS)/iommu_placed.png \
	  $(OPENROAD) $(PROJECT_DIR)/scripts/layout_image.tcl

# Pictures of the routed block and of the global router's congestion
flow-routed-image:
	mkdir -p $(FLOW_CHECKS)
	QT_QPA_PLATFORM=offscreen IMAGE_DB=$(FLOW_RESULTS)/6_final.odb IMAGE_VIEW=routed \
	  IMAGE_FILE=$(FLOW_CHECKS)/iommu_routed.png \
	  $(OPENROAD) $(PROJECT_DIR)/scripts/layout_image.tcl

flow-congestion-image:
	mkdir -p $(FLOW_CHECKS)
	QT_QPA_PLATFORM=offscreen IMAGE_DB=$(FLOW_RESULTS)/4_cts.odb FLOW_DIR=$(PROJECT_DIR)/flow \
	  IMAGE_FILE=$(FLOW_CHECKS)/iommu_congestion.png \
	  $(OPENROAD) -threads 3 $(PROJECT_DIR)/scripts/congestion_image.tcl

# Floorplan targets on the placed database and the flow settings
check-floorplan: flow-place
	CHECK_DB=$(FLOW_RESULTS)/2_1_floorplan.odb CHECK_CONFIG=$(PROJECT_DIR)/flow/config.mk CHECK_STAGE=start \
	  $(OPENROAD) $(PROJECT_DIR)/scripts/check_floorplan.tcl
	CHECK_DB=$(FLOW_RESULTS)/3_place.odb CHECK_CONFIG=$(PROJECT_DIR)/flow/config.mk \
	  $(OPENROAD) $(PROJECT_DIR)/scripts/check_floorplan.tcl

# The check must fail on a database with a moved pin, a turned macro and a
# cell in a keep-out, and on settings with the wrong layers and outline.
check-floorplan-selftest: flow-place
	mkdir -p $(FLOW_CHECKS)
	FAULT_DB_IN=$(FLOW_RESULTS)/3_place.odb FAULT_DB_OUT=$(FLOW_CHECKS)/faulty.odb \
	  $(OPENROAD) $(PROJECT_DIR)/scripts/floorplan_faults.tcl
	if CHECK_DB=$(FLOW_CHECKS)/faulty.odb CHECK_CONFIG=$(PROJECT_DIR)/flow/config.mk \
	  $(OPENROAD) $(PROJECT_DIR)/scripts/check_floorplan.tcl > $(FLOW_CHECKS)/faulty_db.txt; then \
	  echo "check-floorplan passed a faulty database"; exit 1; fi
	grep -q "FAIL req_valid is on the east side" $(FLOW_CHECKS)/faulty_db.txt
	grep -q "FAIL u_tlb.u_way0.u_macro is MY" $(FLOW_CHECKS)/faulty_db.txt
	grep -q "lies in the keep-out" $(FLOW_CHECKS)/faulty_db.txt
	sed -e 's/^export MAX_ROUTING_LAYER .*/export MAX_ROUTING_LAYER = M8/' \
	    -e 's/^export CORE_AREA .*/export CORE_AREA = 4.32 2.16 200.0 132.3/' \
	  $(PROJECT_DIR)/flow/config.mk > $(FLOW_CHECKS)/faulty_config.mk
	if CHECK_DB=$(FLOW_RESULTS)/3_place.odb CHECK_CONFIG=$(FLOW_CHECKS)/faulty_config.mk \
	  $(OPENROAD) $(PROJECT_DIR)/scripts/check_floorplan.tcl > $(FLOW_CHECKS)/faulty_config.txt; then \
	  echo "check-floorplan passed faulty settings"; exit 1; fi
	grep -q "FAIL MAX_ROUTING_LAYER is 'M8'" $(FLOW_CHECKS)/faulty_config.txt
	grep -q "FAIL CORE_AREA is '4.32 2.16 200.0 132.3'" $(FLOW_CHECKS)/faulty_config.txt
	@echo "check-floorplan-selftest: both faulty inputs were caught"

# Scan targets on the placed database: chains by domain, length, every flop
# once. The self-test moves one scan input across the domains.
check-scan: flow-place
	CHECK_DB=$(FLOW_RESULTS)/3_place.odb $(OPENROAD) $(PROJECT_DIR)/scripts/check_scan.tcl

check-scan-selftest: flow-place
	mkdir -p $(FLOW_CHECKS)
	FAULT_DB_IN=$(FLOW_RESULTS)/3_place.odb FAULT_DB_OUT=$(FLOW_CHECKS)/faulty_scan.odb \
	  $(OPENROAD) $(PROJECT_DIR)/scripts/scan_faults.tcl
	if CHECK_DB=$(FLOW_CHECKS)/faulty_scan.odb \
	  $(OPENROAD) $(PROJECT_DIR)/scripts/check_scan.tcl > $(FLOW_CHECKS)/faulty_scan.txt; then \
	  echo "check-scan passed a faulty database"; exit 1; fi
	grep -q "FAIL chain 0 is clocked from 'core_clk,fabric_clk'" $(FLOW_CHECKS)/faulty_scan.txt
	grep -q "scan flops are on no chain" $(FLOW_CHECKS)/faulty_scan.txt
	@echo "check-scan-selftest: the faulty chain was caught"

flow-clean:
	rm -rf $(FLOW_WORK)

# SRAM clock latency and skew to the flops around each SRAM, at SS and FF
MACRO_DB ?= $(FLOW_RESULTS)/4_cts.odb
MACRO_SPEF ?=
MACRO_REPORT ?= $(FLOW_CHECKS)/macro_clocks.txt
.PHONY: macro-clocks
macro-clocks:
	mkdir -p $(dir $(MACRO_REPORT))
	set -o pipefail; for corner in slow fast; do \
	  MACRO_DB=$(MACRO_DB) MACRO_SPEF=$(MACRO_SPEF) MACRO_CORNER=$$corner \
	    $(OPENROAD) $(PROJECT_DIR)/scripts/macro_clocks.tcl 2>&1 | grep -v -e '^\[WARNING STA-1212\]' -e '^\[WARNING STA-1010\]' || exit 1; \
	done | tee $(MACRO_REPORT)
