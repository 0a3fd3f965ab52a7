# Larvikite-IOMMU

SHELL := /bin/bash
export TMPDIR := /tmp

.DEFAULT_GOAL := ci

include $(sort $(wildcard mk/*.mk))
