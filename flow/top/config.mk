# cvf_top flow settings

PROJECT_ROOT := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_FLOW     := $(PROJECT_ROOT)/flow/top
COMMON_FLOW  := $(PROJECT_ROOT)/flow/common

export DESIGN_NAME     = cvf_top
export DESIGN_NICKNAME = cvf_top
export PLATFORM        = asap7
export NUM_CORES       = 8

# Sources
# The slice RTL is read only for its ports. The slice and the PLL stay black
# boxes, and their Liberty views stand in for them.
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/top/*.v)) \
                        $(sort $(wildcard $(PROJECT_ROOT)/rtl/lib/*.v)) \
                        $(PROJECT_ROOT)/rtl/slice/cvf_slice.v
export VERILOG_INCLUDE_DIRS = $(PROJECT_ROOT)/rtl/lib
export SYNTH_BLACKBOXES     = cvf_slice cvf_pll
export SDC_FILE             = $(TOP_FLOW)/cvf_top.sdc
export CVF_PORT_REFERENCE   = $(TOP_FLOW)/port_reference.tcl

# The constraints leave scan_en free in the flow, so its tree is buffered.
export CVF_SCAN_FREE = 1

# Hardened slice
# top.mk writes the abstract and the slow timing model from the slice's
# newest database into build/top/slice.
SLICE_VIEWS ?= $(PROJECT_ROOT)/build/top/slice
SLICE_LEF   ?= $(SLICE_VIEWS)/cvf_slice.lef
SLICE_LIB   ?= $(SLICE_VIEWS)/cvf_slice_slow.lib
PLL_VIEWS   := $(PROJECT_ROOT)/views/pll

export ADDITIONAL_LEFS = $(SLICE_LEF) $(PLL_VIEWS)/cvf_pll.lef
export ADDITIONAL_LIBS = $(SLICE_LIB) $(PLL_VIEWS)/cvf_pll_ss.lib

# Synthesis
include $(COMMON_FLOW)/synthesis.mk

# Floorplan
# The die is W wide and 2W tall, with W the slice width plus two strips of
# 6 um for the lane port buffers, so the die follows whatever abstract the
# slice build last wrote. The height that this leaves over the slices and
# channels goes to the band, whose corridors beside the PLL halo carry the
# east-west traffic of the top.
SLICE_WIDTH := $(shell awk '$$1 == "SIZE" {print $$2; exit}' $(SLICE_LEF) 2>/dev/null)
DIE_WIDTH   := $(shell echo "$(SLICE_WIDTH) + 12" | bc)
DIE_HEIGHT  := $(shell echo "2 * $(DIE_WIDTH)" | bc)
export DIE_AREA  = 0 0 $(DIE_WIDTH) $(DIE_HEIGHT)
export CORE_AREA = 0 0 $(DIE_WIDTH) $(DIE_HEIGHT)

export FOOTPRINT_TCL = $(TOP_FLOW)/floorplan.tcl
export POST_MACRO_PLACE_TCL = $(TOP_FLOW)/band_blockages.tcl

# Scan
# Every plain flop becomes a scan flop after the floorplan, and the chains
# are stitched by location after global placement, each ahead of its slice.
export POST_FLOORPLAN_TCL    = $(COMMON_FLOW)/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/post_global_place.tcl
export PDN_TCL       = $(TOP_FLOW)/pdn.tcl
export POST_PDN_TCL  = $(TOP_FLOW)/post_pdn.tcl
export TOP_BUMPS     = $(WORK_HOME)/cvf_top.bumps.toml

# Every macro is placed by the floorplan script. The macro placer still runs,
# finds them fixed and needs no halo, which would not fit beside the slices.
export MACRO_PLACE_HALO = 0 0

# Rows stop half a micron short of the slices, so the 2 um strips beside
# them still hold the port buffers and the channels keep five microns of rows.
export MACRO_ROWS_HALO_X = 0.5
export MACRO_ROWS_HALO_Y = 0.54

# Routing
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# Placement
# Slices and the PLL cover most of the die, and fine bins left the placer
# with no pull out of them, so bins are about 5 by 10 um. Routability mode
# inflated cells without reaching its target on this sparse top. Timing mode
# stops in its virtual rebuffering of the scan_en port buffer (RSZ-2008,
# wire step options empty), so placement is by wire length and setup is
# repaired after detailed placement.
export PLACE_DENSITY          = 0.55
export GLOBAL_PLACEMENT_ARGS  = -bin_grid_count 64
export GPL_ROUTABILITY_DRIVEN = 0
export GPL_TIMING_DRIVEN      = 0
