# cvf_top settings from the clock tree on

# Settings up to placement stay in config.mk, whose content is hashed into
# the placement stamps, so these never rerun the placement.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Corners
# Setup is repaired at the slow corner and hold at the fast one, each with
# the slice and PLL views of that corner.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLICE_VIEWS)/cvf_slice_slow.lib $(PLL_VIEWS)/cvf_pll_ss.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SLICE_VIEWS)/cvf_slice_fast.lib $(PLL_VIEWS)/cvf_pll_ff.lib

# The stock flow unsets SDC_FILE after placement, so the clock tree hook
# finds the constraints under a name of its own.
export CVF_SDC_FILE = $(TOP_FLOW)/cvf_top.sdc

# Clock tree
# The tree builder reads each slice's insertion delay from the clk pin of
# its timing model. post_cts.tcl then splits leaves whose registers stand
# apart, and slice_balance.tcl sets the delay buffers ahead of each slice's
# clk pin for the best of setup at slow and hold at fast on its ports. Leaf
# clusters stay within 30 um so that leaf wires stay short.
export PRE_CTS_TCL            = $(TOP_FLOW)/pre_cts.tcl
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets \
                                -sink_clustering_max_diameter 30 \
                                -buf_list BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(TOP_FLOW)/post_cts.tcl

# The balance reads the slice's mean insertion delay at each corner from its
# views, and its port budgets and uncertainties from the slice's sign-off
# configuration and constraints.
export CVF_SLICE_VIEWS  = $(SLICE_VIEWS)
export CVF_SLICE_CONFIG = $(PROJECT_ROOT)/signoff/cvf_slice.toml
export CVF_SLICE_SDC    = $(PROJECT_ROOT)/flow/slice/cvf_slice.sdc

# Repair margins
# Slew is repaired to 20% inside the limit on global route's parasitics:
# with no margin, two chain inputs of rebuild 2 came out of detailed routing
# at 351 and 422 ps against the 320 ps limit.
export HOLD_SLACK_MARGIN  = 10
export SETUP_SLACK_MARGIN = 0
export SLEW_MARGIN        = 20

# Global route
export PRE_GLOBAL_ROUTE_TCL  = $(TOP_FLOW)/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/post_global_route.tcl

# Slice and PLL GDS
# The slice GDS is the copy that top.mk takes with the slice views, so the
# merged layout matches the abstract and the timing models. The PLL has no
# GDS and stays an empty cell of its LEF's name, like every SRAM inside the
# slices.
TOP_SLICE_GDS ?= $(SLICE_VIEWS)/cvf_slice.gds
export ADDITIONAL_GDS  = $(TOP_SLICE_GDS)
export GDS_ALLOW_EMPTY = (fakeram|cvf_pll).*

# Finish
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/final_report.tcl
