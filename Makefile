# Larvikite-IOMMU

SHELL := /bin/bash
export TMPDIR := /tmp

.DEFAULT_GOAL := ci

# flow.mk first: the others name its variables in their targets
include mk/flow.mk
include $(filter-out mk/flow.mk,$(sort $(wildcard mk/*.mk)))
