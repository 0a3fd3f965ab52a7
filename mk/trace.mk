# Output traces of the RTL against release 1.0.1

TRACE_BUILD := build/trace
TRACE_RELEASE := 3145093
TRACE_BAD := $(TRACE_BUILD)/bad
TRACE_SELFTEST_RUNS := test=workload

TRACE_COMPARE := TRACE_BUILD=$(TRACE_BUILD) TRACE_TOP=$(TB_TOP) TRACE_THREADS=$(TB_THREADS) \
	TRACE_PERIOD_NS=$(TB_PERIOD_NS) TRACE_MODELS="$(TB_CELL_MODELS) $(TB_MACRO_MODELS)" \
	TRACE_BENCH="$(TB_BENCH) tests/trace/output_trace.sv" tests/trace/compare.sh

.PHONY: trace-reference trace-compare trace-compare-selftest

# git archive keeps the commit time on every file, so an unchanged reference is not built again
trace-reference:
	rm -rf $(TRACE_BUILD)/ref/rtl
	mkdir -p $(TRACE_BUILD)/ref
	set -o pipefail; git archive $(TRACE_RELEASE) rtl | tar -x -C $(TRACE_BUILD)/ref
	test -f $(TRACE_BUILD)/ref/rtl/iommu.sv

trace-compare: trace-reference
	$(TRACE_COMPARE) current rtl $(TB_RUNS)

# A hit must match in every way, so most hits of the workload turn into walks.
trace-compare-selftest: trace-reference
	rm -rf $(TRACE_BAD)/rtl
	mkdir -p $(TRACE_BAD)
	cp -r rtl $(TRACE_BAD)/rtl
	sed -i 's/cmp.cache_hit <= |way_match;/cmp.cache_hit <= \&way_match;/' $(TRACE_BAD)/rtl/iommu_tlb.sv
	! cmp -s rtl/iommu_tlb.sv $(TRACE_BAD)/rtl/iommu_tlb.sv
	if $(TRACE_COMPARE) bad $(TRACE_BAD)/rtl $(TRACE_SELFTEST_RUNS) > $(TRACE_BAD)/compare.log; then \
	  cat $(TRACE_BAD)/compare.log; echo "trace-compare-selftest: the compare passed the changed RTL"; exit 1; fi
	cat $(TRACE_BAD)/compare.log
	for run in $(TRACE_SELFTEST_RUNS); do \
	  grep -q "^$$run  *DIFFERENT " $(TRACE_BAD)/compare.log || \
	  { echo "trace-compare-selftest: $$run is not reported different"; exit 1; }; \
	done
	@echo "trace-compare-selftest: the changed RTL was reported different"
