# RTL lint and quick synthesis check

RTL_PACKAGE := rtl/iommu_pkg.sv
RTL_SOURCES := $(RTL_PACKAGE) $(filter-out $(RTL_PACKAGE),$(sort $(wildcard rtl/*.sv)))
RTL_MACRO_MODELS := $(sort $(wildcard rtl/macros/*.sv))
RTL_CELL_MODELS ?= tb/cells/ICGx1_ASAP7_75t_L.sv
RTL_BUILD ?= build/rtl
RTL_ENTRY_SIZES ?= 12 16 20
ASAP7_NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM

.PHONY: lint rtl-synth-check

# every accepted miss-buffer size
lint:
	@for model in $(RTL_CELL_MODELS); do test -f $$model || { echo "lint: cell model $$model not found"; exit 1; }; done
	@for entries in $(RTL_ENTRY_SIZES); do \
	  echo "lint: MISS_ENTRIES=$$entries"; \
	  verilator --lint-only -Wall --top-module iommu -GMISS_ENTRIES=$$entries \
	    $(RTL_CELL_MODELS) $(RTL_MACRO_MODELS) $(RTL_SOURCES) || exit 1; \
	done

# generic gates, macros and clock gates as black boxes
rtl-synth-check:
	@test -d $(ASAP7_NLDM) || { echo "rtl-synth-check: FLOW_HOME does not point at the ORFS flow"; exit 1; }
	mkdir -p $(RTL_BUILD)
	TMPDIR=/tmp yosys -q -l $(RTL_BUILD)/synth_check.log -p " \
	  read_liberty -lib $(ASAP7_NLDM)/fakeram_256x128.lib $(ASAP7_NLDM)/fakeram_256x64.lib $(ASAP7_NLDM)/fakeram7_128x64.lib; \
	  read_liberty -lib $(ASAP7_NLDM)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib; \
	  read_slang $(RTL_SOURCES) --top iommu; \
	  chformal -remove; \
	  synth -flatten -top iommu; \
	  tee -o $(RTL_BUILD)/synth_check.stat stat; \
	  write_verilog -noattr $(RTL_BUILD)/synth_check.v"
	@grep -E "cells$$|DFF|ICGx1|fakeram" $(RTL_BUILD)/synth_check.stat
