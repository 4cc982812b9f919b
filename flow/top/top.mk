# cvf_top flow targets

TOP_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_WORK    := $(TOP_ROOT)/build/top
TOP_STAMPS  := $(TOP_WORK)/stamps
TOP_CONFIG  := $(TOP_ROOT)/flow/top/config.mk
TOP_RESULTS := $(TOP_WORK)/results/asap7/cvf_top/base
TOP_VIEWS   := $(TOP_WORK)/slice

include $(TOP_ROOT)/flow/common/dont_use.mk

# The flow reads the slice views that this build copied (SLICE_VIEWS), so
# that a build in another TOP_WORK times and merges the slice it was given:
# without it, top rebuilds 4 and 5 read the models, latencies and GDS of
# the slice in build/top/slice.
TOP_ORFS = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) \
           NUM_CORES=8 DONT_USE_CELLS='$(CVF_DONT_USE_CELLS)' SLICE_VIEWS=$(TOP_VIEWS)

# Slice views
# The top reads the views that the slice build writes from its routed ECO:
# the abstract, a timing model and the mean insertion delay at each corner,
# and the GDS. Before the slice is routed (in CI), early views are written
# from the placed slice instead; they serve synthesis and placement, and
# the clock tree stage refuses them, since they hold no insertion delay.
TOP_SLICE_VIEWS  = $(TOP_ROOT)/build/slice/views
TOP_SLICE_FILES  = cvf_slice.lef cvf_slice.gds \
                   $(foreach corner,slow typical fast,cvf_slice_$(corner).lib cvf_slice_$(corner).latency)
TOP_SLICE_PLACED = $(TOP_ROOT)/build/slice/cvf_slice.place.odb

# Stage inputs
ifneq ($(wildcard $(TOP_SLICE_VIEWS)/cvf_slice.lef),)
TOP_VIEW_INPUTS = $(addprefix $(TOP_SLICE_VIEWS)/,$(TOP_SLICE_FILES))
else
TOP_VIEW_INPUTS = $(TOP_SLICE_PLACED) $(TOP_ROOT)/flow/slice/cvf_slice.sdc $(TOP_ROOT)/flow/top/slice_views.tcl
endif
TOP_SYNTH_INPUTS = $(sort $(wildcard $(TOP_ROOT)/rtl/top/*.v $(TOP_ROOT)/rtl/lib/*.v $(TOP_ROOT)/rtl/lib/*.vh)) \
                   $(TOP_ROOT)/rtl/slice/cvf_slice.v \
                   $(TOP_CONFIG) $(TOP_ROOT)/flow/common/synthesis.mk $(TOP_ROOT)/flow/common/dont_use.mk \
                   $(TOP_ROOT)/flow/top/cvf_top.sdc $(TOP_ROOT)/flow/top/port_reference.tcl $(TOP_ROOT)/views/pll/cvf_pll_ss.lib \
                   $(TOP_STAMPS)/views.sha256
TOP_FLOORPLAN_INPUTS = $(TOP_STAMPS)/synth.sha256 \
                       $(TOP_ROOT)/flow/top/floorplan.tcl $(TOP_ROOT)/flow/top/pdn.tcl $(TOP_ROOT)/flow/top/post_pdn.tcl \
                       $(TOP_ROOT)/flow/common/scan_swap.tcl $(TOP_ROOT)/flow/top/band_blockages.tcl \
                       $(TOP_ROOT)/views/pll/cvf_pll.lef
TOP_PLACE_INPUTS = $(TOP_STAMPS)/floorplan.sha256 $(TOP_ROOT)/flow/top/post_global_place.tcl \
                   $(TOP_ROOT)/flow/top/scan_stitch.tcl \
                   $(TOP_ROOT)/flow/top/report_place.tcl $(TOP_ROOT)/flow/top/top.mk

# Write a stage's input hashes, and touch the file only when they change
# make then reruns a stage when the content of an input changes, and never
# for a new timestamp alone. A missing input stops the build here.
define top_hash
	@mkdir -p $(TOP_STAMPS)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

.PHONY: top-views top-synth top-floorplan top-place top-check-floorplan top-picture top-clean top-force

$(TOP_STAMPS)/views.sha256: top-force
	$(call top_hash,$(TOP_VIEW_INPUTS))

$(TOP_STAMPS)/synth.sha256: $(TOP_STAMPS)/views.sha256 top-force
	$(call top_hash,$(TOP_SYNTH_INPUTS))

$(TOP_STAMPS)/floorplan.sha256: $(TOP_STAMPS)/synth.sha256 top-force
	$(call top_hash,$(TOP_FLOORPLAN_INPUTS))

$(TOP_STAMPS)/place.sha256: $(TOP_STAMPS)/floorplan.sha256 top-force
	$(call top_hash,$(TOP_PLACE_INPUTS))

# Copy the slice's views, or write early ones from the placed slice
# The copy keeps the merged layout and the top's timing on one slice while
# the slice is being rebuilt.
$(TOP_STAMPS)/views.done: $(TOP_STAMPS)/views.sha256
	rm -rf $(TOP_VIEWS)
	@mkdir -p $(TOP_VIEWS)
	if [ -s $(TOP_SLICE_VIEWS)/cvf_slice.lef ]; then \
	  cp $(addprefix $(TOP_SLICE_VIEWS)/,$(TOP_SLICE_FILES)) $(TOP_VIEWS)/; \
	else \
	  echo "top-views: no routed slice views, early views from $(TOP_SLICE_PLACED)"; \
	  for view in WC:slow TC:typical BC:fast; do \
	    CVF_SCAN_FREE=1 $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(TOP_ROOT)/flow/slice/config.mk WORK_HOME=$(TOP_WORK)/slice_work \
	      NUM_CORES=8 DONT_USE_CELLS='$(CVF_DONT_USE_CELLS)' CORNER=$${view%%:*} SLICE_VIEW_ROLE=$${view##*:} \
	      SLICE_ODB=$(TOP_SLICE_PLACED) SLICE_SDC=$(TOP_ROOT)/flow/slice/cvf_slice.sdc SLICE_VIEWS=$(TOP_VIEWS) \
	      run RUN_SCRIPT=$(TOP_ROOT)/flow/top/slice_views.tcl || exit 1; \
	  done; \
	fi
	touch $@

# Synthesis with the slice and the PLL as black boxes
$(TOP_STAMPS)/synth.done: $(TOP_STAMPS)/synth.sha256 $(TOP_STAMPS)/views.done
	$(TOP_ORFS) clean_synth
	$(TOP_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	touch $@

# Floorplan, slices, PLL, pins, taps and the power grid
$(TOP_STAMPS)/floorplan.done: $(TOP_STAMPS)/floorplan.sha256 $(TOP_STAMPS)/synth.done
	$(TOP_ORFS) do-floorplan
	touch $@

# Global placement, legalization, setup repair and the placed report
# Global placement alone leaves some cells over the PLL halo, which only the
# detailed placer clears, so the stage runs to the legal placement and
# repairs setup there.
$(TOP_STAMPS)/place.done: $(TOP_STAMPS)/place.sha256 $(TOP_STAMPS)/floorplan.done
	$(TOP_ORFS) do-place
	$(TOP_ORFS) do-3_6_place_repair_timing
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_ROOT)/flow/top/report_place.tcl
	touch $@

top-views: $(TOP_STAMPS)/views.done
top-synth: $(TOP_STAMPS)/synth.done
top-floorplan: $(TOP_STAMPS)/floorplan.done
top-place: $(TOP_STAMPS)/place.done

# Floorplan targets on the placed top
top-check-floorplan: $(TOP_STAMPS)/place.done
	TOP_ODB=$(TOP_RESULTS)/3_6_place_repair_timing.odb openroad -no_splash -exit -threads 8 $(TOP_ROOT)/scripts/check_top_floorplan.tcl

# Placed picture for the run record
top-picture: $(TOP_STAMPS)/place.done
	echo 'read_db $(TOP_RESULTS)/3_6_place_repair_timing.odb; write_def $(TOP_WORK)/cvf_top_place.def' | \
	  openroad -no_splash -exit /dev/stdin
	$(PYTHON_EXE) $(TOP_ROOT)/scripts/top_picture.py $(TOP_WORK)/cvf_top_place.def $(TOP_ROOT)/runs/top_place.png \
	  $(TOP_VIEWS)/cvf_slice.lef $(TOP_ROOT)/views/pll/cvf_pll.lef

# Stages from the clock tree on
# Each stage hashes its own inputs and starts from the placed database as it
# stands, so a new slice database never reruns the top from synthesis here.
# Run top-place first whenever its inputs change. The clock tree stage reads
# 3_place.odb, which the stock place stage writes before the setup repair,
# so the repaired placement is copied over it.
TOP_BACKEND   = $(TOP_ROOT)/flow/top/backend.mk
TOP_PLACED    = $(TOP_RESULTS)/3_6_place_repair_timing.odb
TOP_FILL_CELLS = $(foreach vt,L R SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))
# These stages run after the slice's, alone on the machine, on 14 threads:
# at 8, the top's detailed route took 3 h 17 min.
TOP_ORFS_BACKEND = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(TOP_BACKEND) WORK_HOME=$(TOP_WORK) \
                   NUM_CORES=14 DONT_USE_CELLS='$(CVF_DONT_USE_CELLS)' FILL_CELLS='$(TOP_FILL_CELLS)' \
                   SLICE_VIEWS=$(TOP_VIEWS)

TOP_CTS_INPUTS = $(TOP_PLACED) $(TOP_BACKEND) $(TOP_CONFIG) $(TOP_ROOT)/flow/top/cvf_top.sdc $(TOP_ROOT)/flow/top/port_reference.tcl \
                 $(TOP_ROOT)/flow/top/pre_cts.tcl $(TOP_ROOT)/flow/top/post_cts.tcl \
                 $(TOP_ROOT)/flow/top/slice_clock_legs.tcl $(TOP_ROOT)/flow/top/slice_balance.tcl \
                 $(TOP_ROOT)/flow/top/slice_budgets.tcl $(TOP_ROOT)/scripts/path_times.tcl $(TOP_ROOT)/scripts/slice_config.tcl \
                 $(TOP_VIEWS)/cvf_slice_slow.lib $(TOP_VIEWS)/cvf_slice_fast.lib $(TOP_VIEWS)/cvf_slice_slow.latency \
                 $(TOP_VIEWS)/cvf_slice_fast.latency $(TOP_ROOT)/signoff/cvf_slice.toml $(TOP_ROOT)/flow/slice/cvf_slice.sdc \
                 $(TOP_ROOT)/views/pll/cvf_pll_ss.lib $(TOP_ROOT)/views/pll/cvf_pll_ff.lib
TOP_GRT_INPUTS = $(TOP_STAMPS)/cts.sha256 $(TOP_ROOT)/flow/top/pre_global_route.tcl \
                 $(TOP_ROOT)/flow/top/post_global_route.tcl
TOP_ROUTE_INPUTS = $(TOP_STAMPS)/grt.sha256
TOP_MEND_INPUTS = $(TOP_STAMPS)/route.sha256 $(TOP_ROOT)/flow/top/route_mend.tcl
TOP_FINAL_INPUTS = $(TOP_STAMPS)/mend.sha256 $(TOP_ROOT)/flow/top/final_report.tcl $(TOP_VIEWS)/cvf_slice.gds

.PHONY: top-cts top-grt top-route top-mend top-final top-route-picture top-congestion-picture

$(TOP_STAMPS)/cts.sha256: top-force
	$(call top_hash,$(TOP_CTS_INPUTS))

$(TOP_STAMPS)/grt.sha256: $(TOP_STAMPS)/cts.done top-force
	$(call top_hash,$(TOP_GRT_INPUTS))

$(TOP_STAMPS)/route.sha256: $(TOP_STAMPS)/grt.done top-force
	$(call top_hash,$(TOP_ROUTE_INPUTS))

$(TOP_STAMPS)/mend.sha256: $(TOP_STAMPS)/route.done top-force
	$(call top_hash,$(TOP_MEND_INPUTS))

$(TOP_STAMPS)/final.sha256: $(TOP_STAMPS)/mend.done top-force
	$(call top_hash,$(TOP_FINAL_INPUTS))

# Clock tree, then setup repair at slow and hold repair at fast
$(TOP_STAMPS)/cts.done: $(TOP_STAMPS)/cts.sha256
	cp $(TOP_PLACED) $(TOP_RESULTS)/3_place.odb
	$(TOP_ORFS_BACKEND) clean_cts
	$(TOP_ORFS_BACKEND) do-cts
	touch $@

# Global route with repair on its parasitics
# The flow stops here on any overflow, so detailed routing starts only from
# a clean global route.
$(TOP_STAMPS)/grt.done: $(TOP_STAMPS)/grt.sha256
	rm -f $(TOP_RESULTS)/5_*
	$(TOP_ORFS_BACKEND) do-5_1_grt
	touch $@

# Detailed route and filler cells
$(TOP_STAMPS)/route.done: $(TOP_STAMPS)/route.sha256
	rm -f $(TOP_RESULTS)/5_2_route.odb $(TOP_RESULTS)/5_3_fillcell.odb $(TOP_RESULTS)/5_route.*
	$(TOP_ORFS_BACKEND) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

# Route again the nets of any violation that the router left
$(TOP_STAMPS)/mend.done: $(TOP_STAMPS)/mend.sha256
	$(TOP_ORFS_BACKEND) RUN_LOG_NAME_STEM=5_5_mend run RUN_SCRIPT=$(TOP_ROOT)/flow/top/route_mend.tcl
	touch $@

# Metal fill, extraction, final report and the merged GDS
$(TOP_STAMPS)/final.done: $(TOP_STAMPS)/final.sha256
	rm -f $(TOP_RESULTS)/6_*
	$(TOP_ORFS_BACKEND) do-finish
	$(TOP_ORFS_BACKEND) do-gds
	touch $@

top-cts: $(TOP_STAMPS)/cts.done
top-grt: $(TOP_STAMPS)/grt.done
top-route: $(TOP_STAMPS)/route.done
top-mend: $(TOP_STAMPS)/mend.done
top-final: $(TOP_STAMPS)/final.done

# Congestion picture for the run record, from one of global route's reports
TOP_CONGESTION ?= $(TOP_WORK)/reports/asap7/cvf_top/base/congestion-25.rpt
top-congestion-picture:
	echo 'read_db $(TOP_RESULTS)/4_cts.odb; write_def $(TOP_WORK)/cvf_top_cts.def' | \
	  openroad -no_splash -exit -threads 8 /dev/stdin
	$(PYTHON_EXE) $(TOP_ROOT)/flow/top/congestion_image.py $(TOP_WORK)/cvf_top_cts.def $(TOP_VIEWS)/cvf_slice.lef \
	  $(TOP_ROOT)/views/pll/cvf_pll.lef $(TOP_CONGESTION) $(TOP_ROOT)/runs/top_route.png

# Routed picture for the run record
top-route-picture: $(TOP_STAMPS)/final.done
	$(PYTHON_EXE) $(TOP_ROOT)/flow/top/route_image.py $(TOP_RESULTS)/6_final.gds $(TOP_ROOT)/runs/top_routed.png

top-clean:
	rm -rf $(TOP_WORK)/results $(TOP_WORK)/logs $(TOP_WORK)/reports $(TOP_WORK)/objects $(TOP_STAMPS) $(TOP_VIEWS)

top-force:
