# Murphi models of the miss-buffer ordering, merge and replay rules

MODEL_BUILD := build/model
MODEL_THREADS := 4
MODEL_SECONDS := 300

.PHONY: model model-review
.SECONDARY: $(MODEL_BUILD)/iommu_messages.c $(MODEL_BUILD)/iommu_ord_pipeline.c \
            $(MODEL_BUILD)/iommu_ord_pipeline_strict.c

# Each checker must report no error within five minutes.
define model_pass
timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$(1).checker > $(MODEL_BUILD)/$(1).log || { tail -n 80 $(MODEL_BUILD)/$(1).log; exit 1; }
grep -q 'No error found' $(MODEL_BUILD)/$(1).log
tail -n 3 $(MODEL_BUILD)/$(1).log
endef

model: $(MODEL_BUILD)/iommu_messages.checker $(MODEL_BUILD)/iommu_ord_pipeline.checker \
       $(MODEL_BUILD)/iommu_ord_pipeline_strict.checker
	$(call model_pass,iommu_messages)
	$(call model_pass,iommu_ord_pipeline)
	$(call model_pass,iommu_ord_pipeline_strict)

# The pipeline model of iommu_eco: the same file with STRICT_READS set
$(MODEL_BUILD)/iommu_ord_pipeline_strict.m: model/iommu_ord_pipeline.m
	mkdir -p $(MODEL_BUILD)
	sed 's/^  STRICT_READS: 0;/  STRICT_READS: 1;/' $< > $@
	grep -q '^  STRICT_READS: 1;' $@ || { rm -f $@; echo "model: no STRICT_READS switch in $<"; exit 1; }

$(MODEL_BUILD)/iommu_ord_pipeline_strict.c: $(MODEL_BUILD)/iommu_ord_pipeline_strict.m
	rumur --threads $(MODEL_THREADS) --pack-state off --output $@ $<

$(MODEL_BUILD)/%.c: model/%.m
	mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --pack-state off --output $@ $<

$(MODEL_BUILD)/%.checker: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# Each review case removes one rule of a model (listed at the top of the model)
# and must end in a counterexample, not in a pass or a timeout. Cases 12 to 14
# of the pipeline model remove parts of the strict-read rule, so they run with
# STRICT_READS set.
MODEL_REVIEW_RUNS := $(foreach case,1 2 3 4 5 6 7 8 9 10,iommu_messages-$(case)) \
                     $(foreach case,1 2 3 4 5 6 7 8 9 10 11 12 13 14,iommu_ord_pipeline-$(case))

model-review:
	mkdir -p $(MODEL_BUILD)/review
	set -e; for run in $(MODEL_REVIEW_RUNS); do \
	  name=$${run%-*}; \
	  case=$${run##*-}; \
	  base=$(MODEL_BUILD)/review/$$run; \
	  strict=0; \
	  case $$run in iommu_ord_pipeline-1[234]) strict=1;; esac; \
	  sed -e 's/^  REVIEW_CASE: 0;/  REVIEW_CASE: '$$case';/' \
	      -e 's/^  STRICT_READS: 0;/  STRICT_READS: '$$strict';/' model/$$name.m > $$base.m; \
	  grep -q '^  REVIEW_CASE: '$$case';' $$base.m || { echo "$$run: no REVIEW_CASE switch"; exit 1; }; \
	  rumur --threads $(MODEL_THREADS) --pack-state off --output $$base.c $$base.m; \
	  cc -O2 -mcx16 -o $$base.checker $$base.c -lpthread; \
	  status=0; \
	  timeout $(MODEL_SECONDS) $$base.checker > $$base.log || status=$$?; \
	  if [ $$status -ne 1 ] || ! grep -q 'error(s) found' $$base.log; then \
	    echo "$$run: no counterexample (exit $$status)"; \
	    exit 1; \
	  fi; \
	  echo "$$run: $$(grep -m1 -A2 'error trace for the error' $$base.log | tail -n 1)"; \
	done
