# Continuous integration and the project's sign-off entry points

SIGNOFF_CONFIG := signoff/iommu.toml
SIGNOFF_CORES ?= 8
PLACED_DB = build/flow/results/asap7/iommu/base/3_place.odb

ECO_CONFIG := signoff/iommu_eco.toml

.PHONY: ci signoff-function signoff-function-eco signoff-early

# lock, design, bench, mutants and coverage on the RTL
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/function -j $(SIGNOFF_CORES)

# the same for the late change (iommu_eco), with its own bench run
signoff-function-eco: eco-src
	signoff run $(ECO_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/function-eco -j $(SIGNOFF_CORES)

# constraints and taps on the placed database
signoff-early: flow-place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DB) --out build/signoff/early -j $(SIGNOFF_CORES)

# Every step runs, and the last line counts them
ci:
	scripts/ci_steps.sh lint signoff-function signoff-function-eco eco-lint \
	  eco-base-unchanged eco-base-unchanged-selftest test-sizes fourstate fourstate-selftest eco-fourstate \
	  trace-compare trace-compare-selftest power-duty crossing-race crossing-race-selftest \
	  flow-place signoff-early check-floorplan check-floorplan-selftest \
	  check-scan check-scan-selftest
