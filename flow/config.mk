FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME = llc_bank
export DESIGN_NICKNAME = llc_bank
export PLATFORM = asap7
export NUM_CORES = 8

# sources and constraints
export VERILOG_FILES ?= $(sort $(wildcard $(FLOW_ROOT)/rtl/*.sv))
export SDC_FILE = $(FLOW_ROOT)/flow/flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000

# srams
SRAMS = fakeram7_128x64 fakeram7_256x256 fakeregfile_128x64 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef)
export ADDITIONAL_LIBS = $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(sram).lib)
export GDS_ALLOW_EMPTY = fake.*

# corners: synthesis at the slow one, repair at both; the srams have one typical view for both
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# cells: lvt flops and clock buffers; rvt is loaded for the clock gates that the rtl instantiates
export ASAP7_USE_VT = LVT RVT SLVT

# the platform sets this list after the design does, so only override keeps it; DFFHQx4 has no scan twin
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE :=

# floorplan
export DIE_AREA = 0 0 197.645 294.468
export CORE_AREA = 2.052 2.160 195.642 292.410
export FOOTPRINT_TCL = $(FLOW_ROOT)/flow/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_ROOT)/flow/floorplan.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(FLOW_ROOT)/flow/pdn.tcl

# scan: flops swapped after the floorplan, chains stitched by location after global placement
export POST_FLOORPLAN_TCL = $(FLOW_ROOT)/flow/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_ROOT)/flow/scan_stitch.tcl

# clock tree; timing is repaired in the hook, once the sdc has been read again against the built tree
export PRE_CTS_TCL = $(FLOW_ROOT)/flow/clock_tree.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_ROOT)/flow/post_cts.tcl
export TREE_SDC_FILE = $(SDC_FILE)
export SETUP_SLACK_MARGIN = 10
# hold repair margin: sign-off asks for no negative hold slack at either corner; 6 ps covers the 4 to 6 ps by which
# flat timing of a block inside a top read worse than the block alone. Run cts_2, at 15 ps, spent 7,875 buffers.
export HOLD_SLACK_MARGIN = 6

# routing: signals to M7, supply to M9; the global router reserves more of M2 and M3
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_ROOT)/flow/grt.tcl
export PRE_FINAL_REPORT_TCL = $(FLOW_ROOT)/flow/final.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# repair after global routing, on global-route parasitics: once skipped because it spent over 20 minutes on
# clock-gate enables that it could not mend; with the issue change of 89575b4 those paths meet, and the repair took
# setup at global routing from -82.2 to -31.2 ps and the first hold path from -37.9 to -20.8 ps; the stage took
# 51 minutes (runs cts_7c and cts_7g)
export SKIP_INCREMENTAL_REPAIR = 0
