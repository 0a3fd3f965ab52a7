# Larvikite-IOMMU, flat block on ASAP7 through OpenROAD-flow-scripts

export DESIGN_NAME     = iommu
export DESIGN_NICKNAME = iommu
export PLATFORM        = asap7

export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
export FLOW_DIR     = $(PROJECT_DIR)/flow

# Macros
SRAM_MASTERS = fakeram_256x128 fakeram_256x64 fakeram7_128x64
export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MASTERS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(SRAM_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

# Synthesis
RTL = $(PROJECT_DIR)/rtl
export VERILOG_FILES ?= $(wildcard $(RTL)/iommu_pkg.sv) \
                        $(filter-out %/iommu_pkg.sv,$(wildcard $(RTL)/iommu*.sv)) \
                        $(wildcard $(RTL)/sram_*.sv) \
                        $(RTL)/clock_gate.sv \
                        $(RTL)/sync_2ff.sv \
                        $(RTL)/reset_sync.sv \
                        $(RTL)/async_fifo.sv
export SYNTH_HDL_FRONTEND = slang
# Unpacked arrays stay registers: inferred as memories and mapped later, 801
# of their flops lost their names, and sign-off's rtl check pairs registers
# by name.
export SYNTH_SLANG_ARGS   = --no-implicit-memories
export SDC_FILE           = $(FLOW_DIR)/iommu.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1176

# The first Vt gives the flops and clock buffers. The adder map is empty and
# Yosys's own ABC pass is left out (-noabc), so the flow's ABC maps all logic
# for delay. With that pass kept, the placed core_clk WNS at SS was -116 ps
# against -19 ps without it, for 2% less cell area.
export CORNER         = WC
export ASAP7_USE_VT   = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc

# Corners for repair: slow for setup, fast for hold. The SRAMs have only a
# typical view, which serves both.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan
# The outline was sized at RTL freeze for 52% starting utilization of the
# scan netlist, as a 2:1 rectangle (CORE_UTILIZATION 52, CORE_ASPECT_RATIO
# 0.5, margins of 2.16 um south and 4.32 um west, north and east). It is now
# fixed by its coordinates, so that a later synthesis change cannot move it.
export DIE_AREA  = 0 0 269.313 134.657
export CORE_AREA = 4.32 2.16 264.978 132.3
export MACRO_PLACEMENT_TCL  = $(FLOW_DIR)/floorplan.tcl
export MACRO_ROWS_HALO_X    = 2.16
export MACRO_ROWS_HALO_Y    = 2.16
export PDN_TCL              = $(FLOW_DIR)/pdn.tcl
export MIN_ROUTING_LAYER    = M2
export MAX_ROUTING_LAYER    = M7

# Placement. The routability mode found the congestion below its target at
# its first check and changed nothing, so it is off: cell count and slack
# came out the same and placement took 3 minutes less.
export PRE_IO_PLACEMENT_TCL   = $(FLOW_DIR)/pins.tcl
export PLACE_DENSITY          = 0.62
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 0

# Each SRAM's clock gate goes beside the SRAM's clock pin before legalizing.
export PRE_DETAIL_PLACE_TCL  = $(FLOW_DIR)/macro_gates.tcl

# Scan chains are stitched by location after detailed placement. Stitched
# after the first global placement, the chain nets pulled the flops into
# strips and the placed core_clk WNS fell from -26 to -168 ps.
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl

# Clock tree. Repair runs in our own hook, after the SDC has been read again
# against the built tree.
export PRE_CTS_TCL            = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/cts_post.tcl
export IOMMU_FLOW_SDC         = $(SDC_FILE)
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L
export HOLD_SLACK_MARGIN      = 10
export TNS_END_PERCENT        = 100

# Global route: less room counted on M2 and M3 (flow/grt_pre.tcl says why).
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_pre.tcl

# The tree's repair meets setup and hold with placement
# parasitics, so the flow repairs nothing more here. With global-route
# parasitics the hold repair saw a 377 ps miss on a payload flop that the
# placement estimate does not show, and chains of up to 37 hold buffers on
# functional paths took 261 ps of setup from the ordering loop. The last
# misses are mended by ECO on the routed database.
export SKIP_INCREMENTAL_REPAIR = 1

# Detailed route: at most eight iterations (0 to 7). The router stops
# earlier once no marker is left. Each of the first two takes 35 to 50
# minutes on 14 threads, the later ones work only around the markers left.
export DETAILED_ROUTE_END_ITERATION = 7
# Final. The SRAM views are abstracts without a layout.
export GDS_ALLOW_EMPTY = fakeram.*

# Reports come from the project's own scripts, which saves up to 2 minutes a
# stage.
export SKIP_REPORT_METRICS = 1

# Final report
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/upper_layer_rc.tcl
