# rxdma on IHP SG13G2, flat, for OpenROAD-flow-scripts

export DESIGN_NAME = rxdma
export DESIGN_NICKNAME = rxdma
export PLATFORM = ihp-sg13g2

export BLOCK_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export PROJECT_DIR := $(abspath $(BLOCK_DIR)/../..)

# Libraries
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_256x64_c2_bm_bist \
        RM_IHPSG13_1P_64x64_c2_bm_bist \
        RM_IHPSG13_2P_256x32_c2_bm_bist

export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)
export ADDITIONAL_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)

export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)

# Synthesis maps against the slow corner, where setup is signed off.
export LIB_FILES = $(SLOW_LIB_FILES)

# Synthesis
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(BLOCK_DIR)/flow.sdc
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1

# Floorplan
export CORE_UTILIZATION = 52
export CORE_ASPECT_RATIO = 0.714
export CORE_MARGIN = 10
export MAKE_TRACKS = $(BLOCK_DIR)/tracks.tcl
export FASTROUTE_TCL = $(BLOCK_DIR)/fastroute.tcl
export PRE_FLOORPLAN_TCL = $(BLOCK_DIR)/netlist.tcl
export POST_MACRO_PLACE_TCL = $(BLOCK_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(BLOCK_DIR)/macros.tcl
# Keep-out around each SRAM, used by macros.tcl and rows.tcl
export MACRO_PLACE_HALO = 10 10
export TAPCELL_TCL = $(BLOCK_DIR)/rows.tcl
export PDN_TCL = $(BLOCK_DIR)/pdn.tcl

# Placement
export PLACE_DENSITY = 0.60
# Timing-driven global placement stays off with scan on this kit; timing is
# repaired after detailed placement instead.
export GPL_TIMING_DRIVEN = 0
# Routability mode is off: its congestion estimate stayed at 21% of the tiles
# over a dozen rounds, because the tiles over the SRAMs have only Metal5, so it
# only cost time.
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(BLOCK_DIR)/scan.tcl
export HOLD_SLACK_MARGIN = 0.1
# Repair works on every failing endpoint. The early SRAM clock branch is
# already modelled at placement, so no path waits for the tree.
export TNS_END_PERCENT = 100
export POST_DETAIL_PLACE_TCL = $(BLOCK_DIR)/place_repair.tcl

# Routing layers
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
