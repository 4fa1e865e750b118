# ============================================================
# config.mk  OpenROAD flow settings for cdec on sky130hd
# ============================================================

export DESIGN_NAME     = cdec
export DESIGN_NICKNAME = cdec
export PLATFORM        = sky130hd

PROJECT_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/..)
FLOW_DIR     := $(PROJECT_ROOT)/flow
VIEW_DIR     ?= $(PROJECT_ROOT)/build/flow/views
SRAM_DIR     := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
CELL_LIB_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAMS        := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8

# ------------------------------------------------------------
# Sources
# ------------------------------------------------------------
# The RTL list comes from design.json. Until that file exists,
# the port-exact stand-in top under build/flow-scratch is used.
DESIGN_JSON  := $(PROJECT_ROOT)/design.json

ifneq ($(wildcard $(DESIGN_JSON)),)
JSON_FILES   := $(shell python3 -c 'import json,sys; d=json.load(open(sys.argv[1])); print(" ".join(d["files"]))' $(DESIGN_JSON))
JSON_INCLUDE := $(shell python3 -c 'import json,sys; d=json.load(open(sys.argv[1])); print(" ".join(d.get("inc") or []))' $(DESIGN_JSON))
export VERILOG_FILES        = $(addprefix $(PROJECT_ROOT)/,$(JSON_FILES))
export VERILOG_INCLUDE_DIRS = $(addprefix $(PROJECT_ROOT)/,$(JSON_INCLUDE))
else
export VERILOG_FILES       = $(PROJECT_ROOT)/build/flow-scratch/cdec_scratch.sv
endif

export SDC_FILE        = $(PROJECT_ROOT)/constraints/cdec.sdc
export CDEC_SDC        = $(SDC_FILE)

# ------------------------------------------------------------
# Macros and corners
# ------------------------------------------------------------
# Run-time copies of the SRAM views (see the Makefile): Liberty
# with 0.10 ns in place of the 0.04 ns address and mask slew limit,
# LEF with antenna gate area on every input pin.
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(VIEW_DIR)/$(sram).lef)
export ADDITIONAL_LIBS = $(foreach sram,$(SRAMS),$(VIEW_DIR)/$(sram)_TT_1p8V_25C.lib)
export ADDITIONAL_GDS  = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)

export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)

# ------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------
export SYNTH_HDL_FRONTEND    = slang
# Units stay modules, so that cells are counted by unit. Placed
# timing was far closer to the clock than after flat synthesis
# (runs/synthesis.rst).
export SYNTH_HIERARCHICAL    = 1
export ABC_AREA              = 1
export ADDER_MAP_FILE       :=
export ABC_CLOCK_PERIOD_IN_PS = 12820
# Registers keep their names and stay apart, so that the netlist
# compares with the RTL register by register.
export SYNTH_SCRIPT          = $(FLOW_DIR)/synth.tcl

# ------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------
# The die is a 1.3:1 rectangle set by its width alone, and the
# floorplan hook derives the keep-out and macro rows from the die.
# The hook runs as FOOTPRINT_TCL, right after the tracks are made,
# which also keeps the flow's pin placer away from the placed pins.
DIE_WIDTH   ?= 2962
DIE_HEIGHT  := $(shell awk 'BEGIN { printf "%.2f", $(DIE_WIDTH) / 1.3 }')
CORE_MARGIN ?= 10

export DIE_AREA            = 0 0 $(DIE_WIDTH) $(DIE_HEIGHT)
export CORE_AREA           = $(CORE_MARGIN) $(CORE_MARGIN) $(shell awk 'BEGIN { printf "%.2f %.2f", $(DIE_WIDTH) - $(CORE_MARGIN), $(DIE_HEIGHT) - $(CORE_MARGIN) }')
export MACRO_CHANNEL       = 60
export FOOTPRINT_TCL       = $(FLOW_DIR)/floorplan.tcl
export TAPCELL_TCL         = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl
export IO_PLACER_H         = met3
export IO_PLACER_V         = met2
export POST_FLOORPLAN_TCL   = $(FLOW_DIR)/scan.tcl

# ------------------------------------------------------------
# Placement
# ------------------------------------------------------------
# Target density of the cells outside the regions, which fill 6.7% of
# their free area. At 0.50, G43's placement filled the combine unit's
# window of the strip between the ACS fence and the decision banks to
# 45.6%, K16's repairs and antenna diodes brought it to 73.8%, and
# K16's detailed route stopped there. At 0.35 the window is 35.6% full
# when placed (placement trial P24). The two regions run at the
# density that their area forces (GPL-0302).
export PLACE_DENSITY           = 0.35
# Keep-out blockage, then scan chains stitched by location
export POST_GLOBAL_PLACE_TCL   = $(FLOW_DIR)/post_global_place.tcl
export GPL_ROUTABILITY_DRIVEN  = 0
export PRE_DETAIL_PLACE_TCL    = $(FLOW_DIR)/padding.tcl

# ------------------------------------------------------------
# Clock tree and repair
# ------------------------------------------------------------
# Clock gates are the tree builder's macro sinks, clustered four at
# most. Within 400 um a cluster's gates have similar branch delays;
# the default diameter (1,366 um) joined gates whose branches
# differed by 1.5 ns (runs/cts.rst).
export CTS_ARGS                = -sink_clustering_enable -repair_clock_nets \
                                 -macro_clustering_size 4 -macro_clustering_max_diameter 400
export SKIP_CTS_REPAIR_TIMING  = 1
export PRE_CTS_TCL             = $(FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL            = $(FLOW_DIR)/post_cts.tcl
export HOLD_SLACK_MARGIN       = 0.15

# ------------------------------------------------------------
# Routing
# ------------------------------------------------------------
export MIN_ROUTING_LAYER       = met1
export MAX_ROUTING_LAYER       = met4
export FASTROUTE_TCL           = $(FLOW_DIR)/fastroute.tcl
# Settings that only the routing stages read stand in route.mk, so
# that the build redoes only routing when they change.
include $(FLOW_DIR)/route.mk
