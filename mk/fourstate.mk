# Four-state simulation through reset in Icarus

FOURSTATE_BUILD ?= build/fourstate
FOURSTATE_BAD := $(FOURSTATE_BUILD)/bad

.PHONY: fourstate fourstate-selftest

fourstate:
	tests/fourstate/run.sh rtl $(FOURSTATE_BUILD)/fourstate.log

# The check must fail on RTL copies whose irq flop or egr_valid flop has
# lost its reset, and name that output.
fourstate-selftest:
	rm -rf $(FOURSTATE_BAD)
	mkdir -p $(FOURSTATE_BAD)
	cp -r rtl $(FOURSTATE_BAD)/irq
	cp -r rtl $(FOURSTATE_BAD)/egr_valid
	sed -i "0,/record_valid <= 1'b0;/{//d}" $(FOURSTATE_BAD)/irq/iommu_config.sv
	sed -i "/^      valid <= 1'b0;$$/d" $(FOURSTATE_BAD)/egr_valid/iommu_egress.sv
	! cmp -s rtl/iommu_config.sv $(FOURSTATE_BAD)/irq/iommu_config.sv
	! cmp -s rtl/iommu_egress.sv $(FOURSTATE_BAD)/egr_valid/iommu_egress.sv
	if tests/fourstate/run.sh $(FOURSTATE_BAD)/irq $(FOURSTATE_BAD)/irq.log; then \
	  echo "fourstate-selftest: the check passed RTL without the irq reset"; exit 1; fi
	grep -q "^FOURSTATE FAIL X/Z on control outputs: irq (" $(FOURSTATE_BAD)/irq.log
	if tests/fourstate/run.sh $(FOURSTATE_BAD)/egr_valid $(FOURSTATE_BAD)/egr_valid.log; then \
	  echo "fourstate-selftest: the check passed RTL without the egr_valid reset"; exit 1; fi
	grep -q "^FOURSTATE FAIL X/Z on control outputs: egr_valid (" $(FOURSTATE_BAD)/egr_valid.log
	@echo "fourstate-selftest: both RTL copies without a reset were caught"
