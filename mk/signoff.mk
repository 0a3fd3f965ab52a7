# Full sign-off: the flow to GDS, the sign-off command and the project's own checks

SIGNOFF_DIR := build/signoff
SIGNOFF_OWN := $(SIGNOFF_DIR)/own
FINAL_DB = $(CLOSURE_RESULTS)/6_final.odb
OWN_THREADS ?= 3
OWN_OPENROAD = $(OPENROAD) -threads $(OWN_THREADS)
PLANNED_CELLS := 48000
SLVT_LIMIT := 25

SIGNOFF_OWN_STEPS := scan-shift scan-shift-selftest fourstate fourstate-selftest \
	check-final-floorplan check-final-floorplan-selftest check-cells check-cells-selftest \
	check-routing check-routing-selftest
SIGNOFF_STEPS := flow-closure-final signoff-full $(SIGNOFF_OWN_STEPS)

# Late change: its flow on the base's final database, its own targets, the
# whole sign-off run and the own checks that apply to its database
SIGNOFF_ECO_DIR := $(SIGNOFF_DIR)/eco
SIGNOFF_ECO_OWN := $(SIGNOFF_ECO_DIR)/own
ECO_FINAL_DB = $(FLOW_WORK)/results/asap7/iommu/eco/6_final.odb
SIGNOFF_ECO_OWN_STEPS := eco-base-unchanged eco-base-unchanged-selftest eco-targets eco-targets-selftest \
	eco-fourstate check-cells-eco check-routing-eco
SIGNOFF_ECO_STEPS := flow-eco signoff-full-eco $(SIGNOFF_ECO_OWN_STEPS)

.PHONY: signoff signoff-base signoff-eco signoff-own signoff-own-eco signoff-full signoff-full-eco \
	check-final-floorplan check-final-floorplan-selftest check-cells check-cells-selftest \
	check-routing check-routing-selftest check-cells-eco check-routing-eco

# Every step runs after a failure too: $(1) level, $(2) steps, $(3) folder of
# the logs of the flow and the command, $(4) own steps, $(5) folder of their
# logs. The last line is the level's verdict, also kept in $(3)/verdict.txt.
define run_steps
	@mkdir -p $(3) $(5)
	@passed=0; failed=0; failures=""; \
	for target in $(2); do \
	  case " $(4) " in \
	    *" $$target "*) log=$(5)/$$target.log ;; \
	    *) log=$(3)/$$target.log ;; \
	  esac; \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$target > $$log 2>&1; then \
	    verdict=pass; passed=$$((passed + 1)); \
	  else \
	    verdict=FAIL; failed=$$((failed + 1)); failures="$$failures $$target"; \
	    tail -n 30 $$log; \
	  fi; \
	  printf '%-32s %-4s %6d s\n' $$target $$verdict $$(( $$(date +%s) - start )); \
	done; \
	command=$$(grep -hs "^SIGNOFF " $(3)/signoff-full*.log | tail -n 1); \
	[ -z "$$failures" ] || echo "failed:$$failures"; \
	echo "level $(1): $${command:-no SIGNOFF verdict}, $$passed steps passed, $$failed failed" | tee $(3)/verdict.txt; \
	[ $$failed -eq 0 ]
endef

# Both levels, the base first since the late change starts from its database
signoff:
	@rm -f $(SIGNOFF_DIR)/verdict.txt $(SIGNOFF_ECO_DIR)/verdict.txt
	@status=0; \
	$(MAKE) --no-print-directory signoff-base || status=1; \
	$(MAKE) --no-print-directory signoff-eco || status=1; \
	echo "== verdicts"; \
	for file in $(SIGNOFF_DIR)/verdict.txt $(SIGNOFF_ECO_DIR)/verdict.txt; do \
	  cat $$file 2> /dev/null || { echo "no verdict in $$file"; status=1; }; \
	done; \
	exit $$status

signoff-base:
	$(call run_steps,iommu,$(SIGNOFF_STEPS),$(SIGNOFF_DIR),$(SIGNOFF_OWN_STEPS),$(SIGNOFF_OWN))

signoff-eco:
	$(call run_steps,iommu_eco,$(SIGNOFF_ECO_STEPS),$(SIGNOFF_ECO_DIR),$(SIGNOFF_ECO_OWN_STEPS),$(SIGNOFF_ECO_OWN))

# The own checks alone, on the final databases as they stand
signoff-own:
	$(call run_steps,iommu,$(SIGNOFF_OWN_STEPS),$(SIGNOFF_DIR)/own-only,$(SIGNOFF_OWN_STEPS),$(SIGNOFF_OWN))

signoff-own-eco:
	$(call run_steps,iommu_eco,$(SIGNOFF_ECO_OWN_STEPS),$(SIGNOFF_ECO_DIR)/own-only,$(SIGNOFF_ECO_OWN_STEPS),$(SIGNOFF_ECO_OWN))

# The whole configuration, both modes. SIGNOFF_FLAGS=--record renews
# runs/signoff.csv (CI cannot record), --release adds the release bars.
SIGNOFF_FLAGS ?=
signoff-full:
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_DIR)/full -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

signoff-full-eco: eco-src
	signoff run $(ECO_CONFIG) --out $(SIGNOFF_ECO_DIR)/full -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

# Cells, SLVT share and routing layers of the late change's database
check-cells-eco:
	$(MAKE) --no-print-directory check-cells FINAL_DB=$(ECO_FINAL_DB) SIGNOFF_OWN=$(SIGNOFF_ECO_OWN)

check-routing-eco:
	$(MAKE) --no-print-directory check-routing FINAL_DB=$(ECO_FINAL_DB) SIGNOFF_OWN=$(SIGNOFF_ECO_OWN)

# Floorplan targets on the final database. Its filler and decap cells are
# taken out first, because the check counts every core cell into the
# utilization and into the whitespace.
FINAL_UNFILLED = $(SIGNOFF_OWN)/6_final_unfilled.odb

$(FINAL_UNFILLED): $(FINAL_DB) scripts/remove_fill.tcl
	mkdir -p $(@D)
	FILL_DB_IN=$(FINAL_DB) FILL_DB_OUT=$@ $(OWN_OPENROAD) scripts/remove_fill.tcl

check-final-floorplan: $(FINAL_UNFILLED)
	set -o pipefail; CHECK_DB=$(FINAL_UNFILLED) CHECK_CONFIG=flow/config.mk \
	  $(OWN_OPENROAD) scripts/check_floorplan.tcl | tee $(SIGNOFF_OWN)/floorplan.txt

check-final-floorplan-selftest: $(FINAL_UNFILLED)
	mkdir -p $(SIGNOFF_OWN)/selftest
	FAULT_DB_IN=$(FINAL_UNFILLED) FAULT_DB_OUT=$(SIGNOFF_OWN)/selftest/floorplan_faulty.odb \
	  $(OWN_OPENROAD) scripts/floorplan_faults.tcl
	if CHECK_DB=$(SIGNOFF_OWN)/selftest/floorplan_faulty.odb CHECK_CONFIG=flow/config.mk \
	  $(OWN_OPENROAD) scripts/check_floorplan.tcl > $(SIGNOFF_OWN)/selftest/floorplan.txt; then \
	  echo "check-final-floorplan passed a faulty database"; exit 1; fi
	grep "FAIL req_valid is on the east side" $(SIGNOFF_OWN)/selftest/floorplan.txt
	grep "FAIL u_tlb.u_way0.u_macro is MY" $(SIGNOFF_OWN)/selftest/floorplan.txt
	grep "lies in the keep-out" $(SIGNOFF_OWN)/selftest/floorplan.txt

# Placed cells leave out taps, fill and decap, as sign-off counts them. The
# planned 48,000 is an estimate, so the count is reported, not judged.
check-cells:
	mkdir -p $(SIGNOFF_OWN)
	set -o pipefail; COUNT_DB=$(FINAL_DB) SLVT_LIMIT=$(SLVT_LIMIT) \
	  $(OWN_OPENROAD) scripts/cell_counts.tcl | tee $(SIGNOFF_OWN)/cells.txt
	set -o pipefail; awk '$$1 == "cells" { found = 1; \
	    printf "placed cells %d against %d planned, %+.1f%%\n", $$2, $(PLANNED_CELLS), 100.0 * ($$2 - $(PLANNED_CELLS)) / $(PLANNED_CELLS) } \
	  END { exit !found }' $(SIGNOFF_OWN)/cells.txt | tee $(SIGNOFF_OWN)/cells_planned.txt

check-cells-selftest:
	mkdir -p $(SIGNOFF_OWN)/selftest
	if COUNT_DB=$(FINAL_DB) SLVT_LIMIT=1 \
	  $(OWN_OPENROAD) scripts/cell_counts.tcl > $(SIGNOFF_OWN)/selftest/cells.txt; then \
	  echo "check-cells passed an SLVT limit of 1%"; exit 1; fi
	grep "^SLVT share .* is above 1%" $(SIGNOFF_OWN)/selftest/cells.txt

# Signal routing on M7 and below, the grid on M8 and M9
check-routing:
	mkdir -p $(SIGNOFF_OWN)
	set -o pipefail; CHECK_DB=$(FINAL_DB) \
	  $(OWN_OPENROAD) scripts/check_routing_layers.tcl | tee $(SIGNOFF_OWN)/routing.txt

check-routing-selftest:
	mkdir -p $(SIGNOFF_OWN)/selftest
	FAULT_DB_IN=$(FINAL_DB) FAULT_DB_OUT=$(SIGNOFF_OWN)/selftest/routing_faulty.odb \
	  $(OWN_OPENROAD) scripts/routing_faults.tcl
	if CHECK_DB=$(SIGNOFF_OWN)/selftest/routing_faulty.odb \
	  $(OWN_OPENROAD) scripts/check_routing_layers.tcl > $(SIGNOFF_OWN)/selftest/routing.txt; then \
	  echo "check-routing passed a faulty database"; exit 1; fi
	grep "^FAIL 1 signal or clock nets on M8" $(SIGNOFF_OWN)/selftest/routing.txt
	grep "^FAIL 1 signal or clock nets on V7" $(SIGNOFF_OWN)/selftest/routing.txt
	grep "^FAIL VSS has no strap on M9" $(SIGNOFF_OWN)/selftest/routing.txt
