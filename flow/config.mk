# ----------------------------------------------------------------------
# config.mk                 flow settings for butterwort_mc
# ----------------------------------------------------------------------

export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
KIT_DIR      ?= $(PROJECT_ROOT)/build/kit
FLOW_DIR      = $(PROJECT_ROOT)/flow

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------

export DESIGN_NAME     = butterwort_mc
export DESIGN_NICKNAME = butterwort_mc
export PLATFORM        = asap7
export WORK_HOME      ?= $(PROJECT_ROOT)/build/flow
export NUM_CORES      ?= 8

export VERILOG_FILES      ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export SYNTH_HDL_FRONTEND  = slang
export SDC_FILE            = $(PROJECT_ROOT)/constraints/butterwort_mc_func.sdc

# ----------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------

# The derived kit keeps the platform's file names, so pointing the library folder at it
# swaps every standard cell view.
export LIB_DIR      = $(KIT_DIR)
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER       = WC

MACRO_NAMES = fakeregfile_128x64 fakeregfile_64x64

export ADDITIONAL_LEFS  = $(foreach macro,$(MACRO_NAMES),$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)
export ADDITIONAL_LIBS  = $(foreach macro,$(MACRO_NAMES),$(KIT_DIR)/$(macro)_SS.lib)
export GDS_ALLOW_EMPTY  = fakeregfile.*

export CORNERS          = slow fast
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(foreach macro,$(MACRO_NAMES),$(KIT_DIR)/$(macro)_FF.lib)

export LAYER_PARASITICS_FILE = $(FLOW_DIR)/set_rc.tcl

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

# The stock adder map (FAx1, HAxp5) gives slow carry chains at 800 MHz; ABC maps adders instead.
export ADDER_MAP_FILE        =
export SYNTH_ARGS            = -noabc
export SYNTH_HIERARCHICAL    = 0
export SYNTH_REPEATABLE_BUILD = 1
export SYNTH_SCRIPT          = $(FLOW_DIR)/synth.tcl
export CLOCK_GATE_CELL       = ICGx2_ASAP7_75t_L
export CLOCK_GATE_MIN_FLOPS  = 8

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

export STARTING_UTILIZATION = 0.54
export OUTLINE_ASPECT       = 1.5

# Core of the outline frozen at the RTL freeze (die 133.056 x 196.560 um)
export CORE_OUTLINE         = 128.736 192.240

export MACRO_HALO           = 2.0
export MACRO_CHANNEL        = 12.0
export APB_STRIP            = 8.0

export PRE_FLOORPLAN_TCL  = $(FLOW_DIR)/floorplan.tcl
export FOOTPRINT_TCL      = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_replace.tcl
export SYNC_MODULES       = reset_sync sync_2ff
export RTL_DIR            = $(PROJECT_ROOT)/rtl

export MACRO_PLACE_HALO   = $(MACRO_HALO) $(MACRO_HALO)
export MACRO_ROWS_HALO_X  = $(MACRO_HALO)
export MACRO_ROWS_HALO_Y  = $(MACRO_HALO)

export PDN_TCL            = $(FLOW_DIR)/pdn.tcl
export BUMP_PITCH         = 40.0

# Placement and repair settings are kept apart, so that changing them does not count as a new
# synthesis input.
include $(FLOW_DIR)/place.mk

# ----------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------

export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7

# Clock tree, routing and finishing settings are kept apart, so that changing them does not
# count as a new synthesis input.
include $(FLOW_DIR)/backend.mk
