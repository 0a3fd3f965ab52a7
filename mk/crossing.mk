# Resets raced against the word gates and pointers of the crossing FIFOs

CROSSING_BUILD ?= build/crossing
CROSSING_BEFORE := $(CROSSING_BUILD)/before
# the last commit before the crossing mend
CROSSING_BEFORE_COMMIT := 8cdb6d8

.PHONY: crossing-race crossing-race-selftest

crossing-race:
	tests/crossing/run.sh rtl $(CROSSING_BUILD)/current

# The RTL before the mend must fail with both cases: a fabric reset that
# completes a walk from a word never written, and a core reset that issues
# a read from one.
crossing-race-selftest:
	rm -rf $(CROSSING_BEFORE)/rtl
	mkdir -p $(CROSSING_BEFORE)
	set -o pipefail; git archive $(CROSSING_BEFORE_COMMIT) rtl | tar -x -C $(CROSSING_BEFORE)
	test -f $(CROSSING_BEFORE)/rtl/iommu.sv
	! cmp -s rtl/async_fifo.sv $(CROSSING_BEFORE)/rtl/async_fifo.sv
	if tests/crossing/run.sh $(CROSSING_BEFORE)/rtl $(CROSSING_BEFORE); then \
	  echo "crossing-race-selftest: the check passed the RTL before the mend"; exit 1; fi
	grep -q "^CROSSING FAIL " $(CROSSING_BEFORE)/crossing.log
	grep -q "^crossing: CASE 1 FAIL fabric .*: egress " $(CROSSING_BEFORE)/crossing.log
	grep -q "^crossing: CASE 2 FAIL core .*: walk_ar" $(CROSSING_BEFORE)/crossing.log
	@grep -m 1 "^crossing: CASE 1 FAIL fabric " $(CROSSING_BEFORE)/crossing.log
	@grep -m 1 "^crossing: CASE 2 FAIL core " $(CROSSING_BEFORE)/crossing.log
	@echo "crossing-race-selftest: the RTL before the mend fails with both cases"
