# Layout checks of the assembled top

CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# Databases and the sign-off run to read
# Override them to check another database, for example
# make top-check-layout TOP_LAYOUT_ODB=build/checks/db/4_cts.odb
TOP_LAYOUT_ODB   ?= $(TOP_SIGNOFF_RESULTS)/6_final.odb
SLICE_LAYOUT_ODB ?= build/slice/results/asap7/cvf_slice/eco/6_final.odb
TOP_IR_RUN       ?= build/signoff/cvf_top.full

# Bump list that flow/top/pdn.tcl writes, and its committed copy
TOP_BUMPS_BUILT     ?= build/top/cvf_top.bumps.toml
TOP_BUMPS_COMMITTED ?= signoff/cvf_top.bumps.toml

.PHONY: top-check-layout top-check-pll-ir top-check-bumps top-bumps

# Slice utilization, SLVT share, the PLL halo and routing over it, clock slew limits
# The targets build nothing, so they read whatever database is there, and a
# missing one fails in the script.
top-check-layout:
	cd $(CHECKS_ROOT) && TOP_ODB=$(TOP_LAYOUT_ODB) SLICE_ODB=$(SLICE_LAYOUT_ODB) \
	  openroad -no_splash -exit -threads 2 scripts/check_top_layout.tcl

# Static IR drop at the PLL supply pins, from the top's sign-off run
top-check-pll-ir:
	cd $(CHECKS_ROOT) && python3 scripts/check_pll_ir.py $(TOP_IR_RUN)

# Compare the committed bump list with the one the power grid wrote
top-check-bumps:
	@cd $(CHECKS_ROOT) && if cmp -s $(TOP_BUMPS_BUILT) $(TOP_BUMPS_COMMITTED); then \
	  echo "pass: $(TOP_BUMPS_COMMITTED) equals $(TOP_BUMPS_BUILT)"; \
	else \
	  echo "FAIL: $(TOP_BUMPS_COMMITTED) differs from $(TOP_BUMPS_BUILT) or is missing, run make top-bumps"; exit 1; \
	fi

# Copy the bump list into the sign-off configuration
top-bumps:
	cd $(CHECKS_ROOT) && cp $(TOP_BUMPS_BUILT) $(TOP_BUMPS_COMMITTED)

# Static IR drop of the top with each slice's load spread along its supply pins
# Override TOP_IR_ODB for another database and TOP_IR_BUMPS for its bump
# list. TOP_IR_SPLIT=0 keeps the slice abstract as built, which loads each
# slice at its pin centres as the sign-off check does. The top cells take
# the power that the sign-off run TOP_IR_RUN gave each of them.
TOP_IR_ODB   ?= $(TOP_SIGNOFF_RESULTS)/6_final.odb
TOP_IR_POWER ?= $(TOP_IR_RUN)/power/instances.tsv
TOP_IR_BUMPS ?= signoff/cvf_top.bumps.toml
TOP_IR_SPLIT ?= 1
TOP_IR_WORK  ?= build/ircheck/top

.PHONY: top-check-ir

top-check-ir:
	cd $(CHECKS_ROOT) && TOP_IR_ODB=$(TOP_IR_ODB) TOP_IR_BUMPS=$(TOP_IR_BUMPS) TOP_IR_POWER=$(TOP_IR_POWER) \
	  TOP_IR_SPLIT=$(TOP_IR_SPLIT) TOP_IR_WORK=$(TOP_IR_WORK) \
	  openroad -no_splash -exit -threads 4 scripts/check_top_ir.tcl
