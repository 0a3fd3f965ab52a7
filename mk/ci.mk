# Continuous integration and the project's sign-off entry points

SIGNOFF_CONFIG := signoff/iommu.toml
SIGNOFF_CORES ?= 8
PLACED_DB = build/flow/results/asap7/iommu/base/3_place.odb

.PHONY: ci signoff-function signoff-early

# lock, design, bench, mutants and coverage on the RTL
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/function -j $(SIGNOFF_CORES)

# constraints and taps on the placed database
signoff-early: flow-place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DB) --out build/signoff/early -j $(SIGNOFF_CORES)

# Every step runs, and the last line counts them
ci:
	scripts/ci_steps.sh lint signoff-function test-sizes fourstate fourstate-selftest \
	  flow-place signoff-early check-floorplan check-floorplan-selftest \
	  check-scan check-scan-selftest
