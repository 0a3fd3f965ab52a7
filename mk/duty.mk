# SRAM access duty on the bench's workload run

DUTY_BUILD ?= build/duty
DUTY_RUN := test=workload
# another RTL folder, for example build/trace/ref/rtl (release 1.0.1, from make trace-reference)
DUTY_RTL ?= rtl
DUTY_SOURCES = $(TB_CELL_MODELS) $(TB_MACRO_MODELS) $(DUTY_RTL)/iommu_pkg.sv \
	$(filter-out $(DUTY_RTL)/iommu_pkg.sv,$(sort $(wildcard $(DUTY_RTL)/*.sv))) $(TB_BENCH)

.PHONY: power-duty
power-duty:
	mkdir -p $(DUTY_BUILD)
	verilator --binary --timing -j $(TB_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  --top-module $(TB_TOP) -Mdir $(DUTY_BUILD)/obj $(DUTY_SOURCES) tests/power/macro_duty.sv \
	  > $(DUTY_BUILD)/build.log 2>&1 || { tail -n 40 $(DUTY_BUILD)/build.log; exit 1; }
	$(DUTY_BUILD)/obj/V$(TB_TOP) $$(echo "+$(DUTY_RUN)" | sed 's/,/ +/g') +period_ns=$(TB_PERIOD_NS) > $(DUTY_BUILD)/workload.log 2>&1
	grep -q "^BENCH PASS" $(DUTY_BUILD)/workload.log
	test $$(grep -c "^DUTY " $(DUTY_BUILD)/workload.log) -eq 12
	grep -e "^DUTY " -e "^TLBDUTY " -e "^WINDUTY " $(DUTY_BUILD)/workload.log | tee $(DUTY_BUILD)/duty.txt
