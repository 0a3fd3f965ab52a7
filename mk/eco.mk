# Late change (iommu_eco): the same RTL with IOMMU_STRICT_READS defined

ECO_DEFINE := IOMMU_STRICT_READS
ECO_BUILD ?= build/eco

.PHONY: eco-base-unchanged eco-base-unchanged-selftest eco-lint eco-size eco-fourstate

# without the define the RTL synthesizes to the frozen netlist
eco-base-unchanged:
	scripts/base_unchanged.sh $(ECO_BUILD)/base_unchanged

# with the define the netlists differ, so the check must fail
eco-base-unchanged-selftest:
	@if ECO_CHECK_DEFINES="-D $(ECO_DEFINE)" scripts/base_unchanged.sh $(ECO_BUILD)/eco_netlist; then \
	  echo "eco-base-unchanged-selftest: the check passed the RTL with $(ECO_DEFINE) set"; exit 1; fi
	@echo "eco-base-unchanged-selftest: the RTL with $(ECO_DEFINE) set was caught"

# every accepted miss-buffer size, with and without the define
eco-lint:
	@for model in $(RTL_CELL_MODELS); do test -f $$model || { echo "eco-lint: cell model $$model not found"; exit 1; }; done
	@for define in "" "-D$(ECO_DEFINE)"; do \
	  for entries in $(RTL_ENTRY_SIZES); do \
	    echo "eco-lint: MISS_ENTRIES=$$entries $$define"; \
	    verilator --lint-only -Wall --top-module iommu -GMISS_ENTRIES=$$entries $$define \
	      $(RTL_CELL_MODELS) $(RTL_MACRO_MODELS) $(RTL_SOURCES) || exit 1; \
	  done; \
	done

# generic cells and flops that the define adds, from the self-test's two netlists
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

# four-state reset check of iommu_eco; the define leads the package, which
# Icarus reads first
eco-fourstate:
	rm -rf $(ECO_BUILD)/fourstate_rtl
	mkdir -p $(ECO_BUILD)
	cp -r rtl $(ECO_BUILD)/fourstate_rtl
	{ echo '`define $(ECO_DEFINE)'; cat rtl/iommu_pkg.sv; } > $(ECO_BUILD)/fourstate_rtl/iommu_pkg.sv
	tests/fourstate/run.sh $(ECO_BUILD)/fourstate_rtl $(ECO_BUILD)/fourstate.log
