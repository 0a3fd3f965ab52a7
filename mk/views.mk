# Hand-off views of the routed block

VIEWS_DIR ?= build/views
VIEWS_DB ?= $(CLOSURE_RESULTS)/6_final.odb
VIEWS_GDS ?= $(CLOSURE_RESULTS)/6_final.gds
VIEWS_CORNERS := slow typical fast
VIEWS_THREADS ?= 3
VIEWS_OPENROAD = $(OPENROAD) -threads $(VIEWS_THREADS)
VIEWS_LOGS = $(VIEWS_DIR)/logs
VIEWS_MODES := func shift

VIEWS_SDCS = $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/iommu_$(mode)_$(corner).sdc))

VIEWS := $(VIEWS_DIR)/iommu.gds $(VIEWS_DIR)/iommu.lef $(VIEWS_DIR)/iommu.v $(VIEWS_DIR)/iommu_pg.v \
	$(VIEWS_DIR)/iommu.spef \
	$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/iommu_$(corner).lib) \
	$(VIEWS_SDCS)

.PHONY: views view-files

# Both revisions: the base, then the late change (iommu_eco) in
# build/views/eco. The flows run first, then only the views that are out of
# date.
views: flow-closure-final flow-eco
	$(MAKE) --no-print-directory view-files
	$(MAKE) --no-print-directory view-files VIEWS_DIR=$(VIEWS_DIR)/eco \
	  VIEWS_DB=$(FLOW_WORK)/results/asap7/iommu/eco/6_final.odb \
	  VIEWS_GDS=$(FLOW_WORK)/results/asap7/iommu/eco/6_final.gds

view-files: $(VIEWS)
	ls -l $(VIEWS)

$(VIEWS_DIR)/iommu.gds: $(VIEWS_GDS)
	mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/iommu.lef $(VIEWS_DIR)/iommu.v $(VIEWS_DIR)/iommu_pg.v &: $(VIEWS_DB) scripts/write_views.tcl
	mkdir -p $(VIEWS_LOGS)
	VIEWS_DB=$(VIEWS_DB) VIEWS_DIR=$(VIEWS_DIR) \
	  $(VIEWS_OPENROAD) scripts/write_views.tcl > $(VIEWS_LOGS)/abstract.log 2>&1 || \
	  { tail -n 20 $(VIEWS_LOGS)/abstract.log; exit 1; }

$(VIEWS_DIR)/iommu.spef: $(VIEWS_DB) scripts/write_spef.tcl
	mkdir -p $(VIEWS_LOGS)
	SPEF_DB=$(VIEWS_DB) SPEF_FILE=$@ FLOW_HOME=$(FLOW_HOME) \
	  $(VIEWS_OPENROAD) scripts/write_spef.tcl > $(VIEWS_LOGS)/spef.log 2>&1 || \
	  { tail -n 20 $(VIEWS_LOGS)/spef.log; rm -f $@; exit 1; }

# One session a corner, each with only its own Liberty loaded
$(VIEWS_DIR)/iommu_%.lib: $(VIEWS_DB) $(VIEWS_DIR)/iommu.spef scripts/write_timing_model.tcl scripts/corner_liberty.tcl \
		constraints/iommu_func.sdc constraints/iommu_common.sdc
	mkdir -p $(VIEWS_LOGS)
	VIEWS_CORNER=$* VIEWS_DB=$(VIEWS_DB) VIEWS_SPEF=$(VIEWS_DIR)/iommu.spef VIEWS_LIB=$@ FLOW_HOME=$(FLOW_HOME) \
	  $(VIEWS_OPENROAD) scripts/write_timing_model.tcl > $(VIEWS_LOGS)/$*.log 2>&1 || \
	  { tail -n 20 $(VIEWS_LOGS)/$*.log; rm -f $@; exit 1; }

# Each mode's constraints at each corner, as resolved on the routed block
# The port budgets of constraints/ call a helper of the sign-off install,
# which an integrator does not have. A timing session of the routed database
# writes them out instead, each delay as a number against its clock and
# reference pin.
$(VIEWS_DIR)/iommu_%.sdc: $(VIEWS_DB) $(VIEWS_DIR)/iommu.spef scripts/write_view_sdc.tcl scripts/corner_liberty.tcl \
		$(foreach mode,$(VIEWS_MODES),constraints/iommu_$(mode).sdc) constraints/iommu_common.sdc
	mkdir -p $(VIEWS_LOGS)
	VIEWS_MODE=$(word 1,$(subst _, ,$*)) VIEWS_CORNER=$(word 2,$(subst _, ,$*)) VIEWS_DB=$(VIEWS_DB) VIEWS_SPEF=$(VIEWS_DIR)/iommu.spef VIEWS_SDC=$@ FLOW_HOME=$(FLOW_HOME) \
	  $(VIEWS_OPENROAD) scripts/write_view_sdc.tcl > $(VIEWS_LOGS)/sdc_$*.log 2>&1 || \
	  { tail -n 20 $(VIEWS_LOGS)/sdc_$*.log; rm -f $@; exit 1; }
	$(call views_sdc_alone,$@) || { rm -f $@; exit 1; }

views_sdc_alone = ! grep -nE '(^|[[:space:];[])source([[:space:]]|$$)|/opt/signoff|sdc\.tcl' $(1) || \
	{ echo "$(1) reads a file outside the views"; false; }

# Timing of the views alone
# OpenSTA on its own, because OpenROAD's read_verilog wants the technology
# LEF, which a timing session of the views has no use for. One session for
# each mode and corner.
VIEWS_STA = sta -threads $(VIEWS_THREADS) -no_init -no_splash -exit
VIEWS_TIMING_CORNERS := slow fast
VIEWS_TIMING := $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_TIMING_CORNERS),$(VIEWS_DIR)/timing/$(mode)_$(corner).txt))

.PHONY: views-timing

views-timing: $(VIEWS_TIMING)
	@for result in $(VIEWS_TIMING); do \
	  awk -v name=$$(basename $$result .txt) \
	    '$$1 ~ /^(setup|hold)_ns$$/ && NF == 2 && $$2 ~ /^-?[0-9]+\.[0-9]+$$/ { value[$$1] = $$2; next } \
	     { bad = 1 } \
	     END { if (bad || !("setup_ns" in value) || !("hold_ns" in value)) { print name ": unparsed figures"; exit 1 } \
	           printf "%-12s setup %9.6f ns  hold %9.6f ns\n", name, value["setup_ns"], value["hold_ns"] }' \
	    $$result || exit 1; \
	done

$(VIEWS_DIR)/timing/%.txt: $(VIEWS_DIR)/iommu.v $(VIEWS_DIR)/iommu.spef $(VIEWS_DIR)/iommu_%.sdc scripts/views_timing.tcl \
		scripts/corner_liberty.tcl
	mkdir -p $(@D)
	$(call views_sdc_alone,$(VIEWS_DIR)/iommu_$*.sdc)
	rm -f $@
	VIEWS_DIR=$(VIEWS_DIR) VIEWS_MODE=$(word 1,$(subst _, ,$*)) VIEWS_CORNER=$(word 2,$(subst _, ,$*)) \
	  VIEWS_RESULT=$@ FLOW_HOME=$(FLOW_HOME) \
	  $(VIEWS_STA) scripts/views_timing.tcl > $(@D)/$*.log 2>&1 || \
	  { tail -n 20 $(@D)/$*.log; rm -f $@; exit 1; }
	test -s $@
