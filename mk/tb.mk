# Testbench against the reference model, one run per plusargs entry

TB_BUILD ?= build/tb
TB_TOP := iommu_tb
TB_PERIOD_NS ?= 1.176
TB_THREADS ?= 4

TB_RTL_PACKAGE := rtl/iommu_pkg.sv
TB_RTL := $(TB_RTL_PACKAGE) $(filter-out $(TB_RTL_PACKAGE),$(sort $(wildcard rtl/*.sv)))
TB_MACRO_MODELS := $(sort $(wildcard rtl/macros/*.sv))
TB_CELL_MODELS := tb/cells/ICGx1_ASAP7_75t_L.sv
TB_BENCH := model/iommu_model.sv tb/iommu_tb_pkg.sv tb/iommu_tb_memory.sv tb/iommu_tb.sv
TB_SOURCES := $(TB_CELL_MODELS) $(TB_MACRO_MODELS) $(TB_RTL) $(TB_BENCH)

# Runs named as the sign-off bench names them: commas separate the plusargs of one run
TB_RUNS := test=workload test=ordering test=merge test=faults test=config test=credits \
	test=core_reset test=fabric_reset test=egress test=random,seed=1 test=random,seed=2

.PHONY: bench bench-build test-sizes

bench-build: $(TB_BUILD)/obj/V$(TB_TOP)

$(TB_BUILD)/obj/V$(TB_TOP): $(TB_SOURCES)
	mkdir -p $(TB_BUILD)
	verilator --binary --timing -j $(TB_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  --top-module $(TB_TOP) -Mdir $(TB_BUILD)/obj $(TB_SOURCES) > $(TB_BUILD)/build.log 2>&1 || \
	  { tail -n 40 $(TB_BUILD)/build.log; exit 1; }

# A run passes when its last line ahead of the simulator's own trailer is BENCH PASS
bench: bench-build
	@mkdir -p $(TB_BUILD)/logs
	@status=0; total=0; \
	for run in $(TB_RUNS); do \
	  log=$(TB_BUILD)/logs/$$run.log; \
	  start=$$(date +%s%N); \
	  $(TB_BUILD)/obj/V$(TB_TOP) $$(echo "+$$run" | sed 's/,/ +/g') +period_ns=$(TB_PERIOD_NS) > $$log 2>&1; \
	  code=$$?; \
	  ms=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  total=$$(( total + ms )); \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' $$log; then \
	    verdict=pass; \
	  else \
	    verdict=FAIL; status=1; \
	  fi; \
	  printf '%-20s %-4s %6d ms  %s\n' $$run $$verdict $$ms "$$(grep '^FIGURE' $$log | tr '\n' ' ')"; \
	done; \
	echo "all runs: $$total ms"; \
	exit $$status

test-sizes:
	tests/run_sizes.sh
