# cvf_slice settings from the clock tree on

# Settings up to placement stay in config.mk, whose content is hashed into
# the floorplan stamp, so these never rerun the placement.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Corners
# Repair reads setup at the slow corner and hold at the fast one. The SRAM
# has only a typical view, which both corners read and the SDC derates.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Clock tree
export PRE_CTS_TCL  = $(COMMON_FLOW)/pre_cts.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L

# Repair margins
# Hold inside the slice reads a few ps worse in flat timing at the top, so
# the slice keeps a margin above the SDC's own uncertainty.
export HOLD_SLACK_MARGIN  = 10
export SETUP_SLACK_MARGIN = 0
# Slew is repaired 20% inside the limit on global route's parasitics, as
# at the top: the build on the derived budgets came out of detailed routing
# with 16 inputs in the gate table at 325 to 334 ps against the 320 ps
# limit, and the routed ECO's slew repair then put a BUFx16f ahead of 103
# loads in the gather, which left setup at -24.9 ps (*Slice rebuild on the
# derived budgets*).
export SLEW_MARGIN        = 20


# Finish
export PRE_FINAL_REPORT_TCL = $(COMMON_FLOW)/port_nets.tcl
