# cvf_slice build targets

SLICE_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
SLICE_WORK    := $(SLICE_ROOT)/build/slice
SLICE_STAMPS  := $(SLICE_WORK)/stamps
SLICE_RESULTS := $(SLICE_WORK)/results/asap7/cvf_slice/base
SLICE_CONFIG  := $(SLICE_ROOT)/flow/slice/config.mk
SLICE_BACKEND := $(SLICE_ROOT)/flow/slice/backend.mk
SLICE_VIEWS   := $(SLICE_WORK)/views
SLICE_THREADS ?= 6

include $(SLICE_ROOT)/flow/common/dont_use.mk

SLICE_ORFS = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(SLICE_CONFIG) WORK_HOME=$(SLICE_WORK) \
             NUM_CORES=$(SLICE_THREADS) DONT_USE_CELLS='$(CVF_DONT_USE_CELLS)'

# Stages from the clock tree on
# Fill is plain filler cells in each threshold flavour, because the filler
# placer wants one for every implant, and decap cells placed after routing can
# break spacing to the wires. The platform appends its own list, so this one
# must reach ORFS on make's command line.
SLICE_FILL_CELLS = $(foreach vt,L R SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))
SLICE_ORFS_BACKEND = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(SLICE_BACKEND) WORK_HOME=$(SLICE_WORK) \
                     NUM_CORES=$(SLICE_THREADS) DONT_USE_CELLS='$(CVF_DONT_USE_CELLS)' \
                     FILL_CELLS='$(SLICE_FILL_CELLS)' SLICE_VERILOG_FILES='$(SLICE_RTL)'

SLICE_RTL ?= $(sort $(wildcard $(SLICE_ROOT)/rtl/slice/*.v)) $(sort $(wildcard $(SLICE_ROOT)/rtl/lib/*.v))

# Stage inputs
# Synthesis reads only the clock period from the constraints, and settings
# below the Floorplan heading of config.mk don't enter its hash either, so
# a change of size, placement or port budget reruns from the floorplan.
SLICE_SDC = $(SLICE_ROOT)/flow/slice/cvf_slice.sdc
SLICE_SYNTH_INPUTS = $(SLICE_RTL) \
                     $(SLICE_ROOT)/flow/common/synthesis.mk \
                     $(SLICE_ROOT)/flow/common/dont_use.mk
SLICE_FLOORPLAN_INPUTS = $(SLICE_STAMPS)/synth.sha256 \
                         $(SLICE_CONFIG) \
                         $(SLICE_SDC) \
                         $(SLICE_ROOT)/flow/slice/floorplan.tcl \
                         $(SLICE_ROOT)/flow/slice/pdn.tcl \
                         $(SLICE_ROOT)/flow/common/scan_swap.tcl
SLICE_PLACE_INPUTS = $(SLICE_STAMPS)/floorplan.sha256 \
                     $(SLICE_ROOT)/flow/common/scan_stitch.tcl

.PHONY: slice-synth slice-floorplan slice-place slice-check-floorplan slice-image slice-force
.PHONY: slice-cts slice-grt slice-route slice-final slice-eco slice-views slice-route-image
slice-synth: $(SLICE_STAMPS)/synth.sha256
slice-floorplan: $(SLICE_STAMPS)/floorplan.sha256
slice-place: $(SLICE_STAMPS)/place.sha256

# Each stamp holds the sha256 of its stage's inputs. A stage runs again,
# from a clean start, only when that hash changes or its database is gone.
# Floorplan and placement use the flow's do- targets, which don't look at
# file dates, so a source that was only touched never reruns synthesis.
$(SLICE_STAMPS)/synth.sha256: slice-force
	@mkdir -p $(SLICE_STAMPS)
	@hash=$$( { cat $(SLICE_SYNTH_INPUTS); grep create_clock $(SLICE_SDC); sed '/^# Floorplan/,$$d' $(SLICE_CONFIG); \
	          echo '$(SLICE_RTL) $(CVF_DONT_USE_CELLS) $(SLICE_WEIGHT_BITS)'; } | sha256sum | cut -c1-64 ); \
	if [ -f $@ ] && [ "$$(cat $@)" = "$$hash" ] && [ -f $(SLICE_RESULTS)/1_synth.odb ]; then \
	  echo "slice-synth: inputs unchanged ($$hash)"; \
	else \
	  echo "slice-synth: running ($$hash)"; \
	  rm -f $@; \
	  $(SLICE_ORFS) SLICE_VERILOG_FILES='$(SLICE_RTL)' clean_synth synth && echo $$hash > $@; \
	fi

$(SLICE_STAMPS)/floorplan.sha256: $(SLICE_STAMPS)/synth.sha256 slice-force
	@hash=$$(cat $(SLICE_FLOORPLAN_INPUTS) | sha256sum | cut -c1-64); \
	if [ -f $@ ] && [ "$$(cat $@)" = "$$hash" ] && [ -f $(SLICE_RESULTS)/2_floorplan.odb ]; then \
	  echo "slice-floorplan: inputs unchanged ($$hash)"; \
	else \
	  echo "slice-floorplan: running ($$hash)"; \
	  rm -f $@; \
	  $(SLICE_ORFS) SLICE_VERILOG_FILES='$(SLICE_RTL)' clean_floorplan do-floorplan && echo $$hash > $@; \
	fi

$(SLICE_STAMPS)/place.sha256: $(SLICE_STAMPS)/floorplan.sha256 slice-force
	@hash=$$(cat $(SLICE_PLACE_INPUTS) | sha256sum | cut -c1-64); \
	if [ -f $@ ] && [ "$$(cat $@)" = "$$hash" ] && [ -f $(SLICE_RESULTS)/3_place.odb ]; then \
	  echo "slice-place: inputs unchanged ($$hash)"; \
	else \
	  echo "slice-place: running ($$hash)"; \
	  rm -f $@; \
	  $(SLICE_ORFS) SLICE_VERILOG_FILES='$(SLICE_RTL)' clean_place do-place && \
	  cp $(SLICE_RESULTS)/3_place.odb $(SLICE_WORK)/cvf_slice.place.odb && \
	  echo $$hash > $@; \
	fi

# Floorplan and scan targets on the placed slice
slice-check-floorplan: slice-place
	FLOORPLAN_ODB=$(SLICE_WORK)/cvf_slice.place.odb FLOORPLAN_CONFIG=$(SLICE_CONFIG) \
	  openroad -no_init -exit -threads $(SLICE_THREADS) $(SLICE_ROOT)/scripts/check_floorplan.tcl

# Picture of the placed slice for the run record
slice-image: slice-place
	echo 'read_db $(SLICE_WORK)/cvf_slice.place.odb; write_def $(SLICE_WORK)/cvf_slice.place.def' | \
	  openroad -no_init -exit -threads $(SLICE_THREADS)
	$(PYTHON_EXE) $(SLICE_ROOT)/scripts/place_image.py $(SLICE_WORK)/cvf_slice.place.def $(SLICE_ROOT)/runs/slice_place.png

# Run a stage again when the hash of its inputs changes or its result is gone
# $(1) stage, $(2) inputs, $(3) result, $(4) command
define slice_stage
	@mkdir -p $(SLICE_STAMPS)
	@hash=$$(cat $(2) | sha256sum | cut -c1-64); \
	if [ -f $@ ] && [ "$$(cat $@)" = "$$hash" ] && [ -f $(3) ]; then \
	  echo "slice-$(1): inputs unchanged ($$hash)"; \
	else \
	  echo "slice-$(1): running ($$hash)"; \
	  rm -f $@; \
	  $(4) && echo $$hash > $@; \
	fi
endef

# The Finish section of backend.mk is hashed into the final stage alone, so a
# change there reruns only the final report, the GDS and the views.
SLICE_CTS_INPUTS = $(SLICE_STAMPS)/place.sha256 <(sed '/^\# Finish/,$$d' $(SLICE_BACKEND)) \
                   $(SLICE_ROOT)/flow/common/pre_cts.tcl $(SLICE_ROOT)/flow/common/post_cts.tcl
SLICE_GRT_INPUTS = $(SLICE_STAMPS)/cts.sha256
SLICE_ROUTE_INPUTS = $(SLICE_STAMPS)/grt.sha256
SLICE_FINAL_INPUTS = $(SLICE_STAMPS)/route.sha256 <(sed -n '/^\# Finish/,$$p' $(SLICE_BACKEND)) \
                     $(SLICE_ROOT)/flow/common/port_nets.tcl
SLICE_ECO_INPUTS = $(SLICE_STAMPS)/final.sha256 $(SLICE_ROOT)/flow/common/eco_repair.tcl \
                   $(SLICE_ROOT)/flow/common/hold_reports.tcl $(SLICE_ROOT)/flow/common/net_drivers.tcl $(SLICE_ROOT)/flow/slice/slice.mk \
                   $(SLICE_ROOT)/signoff/cvf_slice.toml $(SLICE_ROOT)/signoff/cvf_slice.limits.toml \
                   $(SLICE_ROOT)/flow/slice/cvf_slice_shift.sdc
SLICE_VIEW_INPUTS = $(SLICE_STAMPS)/eco.sha256 $(SLICE_SDC) $(SLICE_ROOT)/flow/slice/views.tcl

slice-cts: $(SLICE_STAMPS)/cts.sha256
slice-grt: $(SLICE_STAMPS)/grt.sha256
slice-route: $(SLICE_STAMPS)/route.sha256
slice-final: $(SLICE_STAMPS)/final.sha256
slice-eco: $(SLICE_STAMPS)/eco.sha256
slice-views: $(SLICE_STAMPS)/views.sha256

# Clock tree, macro clock pins and repair at both corners
SLICE_CTS_RUN = $(SLICE_ORFS_BACKEND) clean_cts do-cts

$(SLICE_STAMPS)/cts.sha256: $(SLICE_STAMPS)/place.sha256 slice-force
	$(call slice_stage,cts,$(SLICE_CTS_INPUTS),$(SLICE_RESULTS)/4_cts.odb,$(SLICE_CTS_RUN))

# Global route with repair on its parasitics
# Detailed routing is a stage of its own, so that overflow and timing can be
# judged here first.
SLICE_GRT_RUN = $(SLICE_ORFS_BACKEND) clean_route do-5_1_grt

$(SLICE_STAMPS)/grt.sha256: $(SLICE_STAMPS)/cts.sha256 slice-force
	$(call slice_stage,grt,$(SLICE_GRT_INPUTS),$(SLICE_RESULTS)/5_1_grt.odb,$(SLICE_GRT_RUN))

# Detailed route and filler cells
SLICE_ROUTE_RUN = rm -f $(SLICE_RESULTS)/5_2_route.odb $(SLICE_RESULTS)/5_3_fillcell.odb $(SLICE_RESULTS)/5_route.* && \
                  $(SLICE_ORFS_BACKEND) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(SLICE_STAMPS)/route.sha256: $(SLICE_STAMPS)/grt.sha256 slice-force
	$(call slice_stage,route,$(SLICE_ROUTE_INPUTS),$(SLICE_RESULTS)/5_route.odb,$(SLICE_ROUTE_RUN))

# Final database, extraction, report and GDS
SLICE_FINAL_RUN = rm -f $(SLICE_RESULTS)/6_* && \
                  $(SLICE_ORFS_BACKEND) do-finish && $(SLICE_ORFS_BACKEND) do-gds

$(SLICE_STAMPS)/final.sha256: $(SLICE_STAMPS)/route.sha256 slice-force
	$(call slice_stage,final,$(SLICE_FINAL_INPUTS),$(SLICE_RESULTS)/6_final.gds,$(SLICE_FINAL_RUN))

# Routed ECO
# Two rounds, each in a flow variant of its own whose 5_route.odb then goes
# through the flow's final report and GDS. The first (eco1) repairs what the
# extracted final database still misses; with nothing to repair it passes
# the database through. A partial sign-off run of its database (parasitics
# and slack) then extracts each corner as sign-off reads it and names, at
# each corner, the output reference nearest that corner's mean arrival. The
# second round (eco) mends by threshold swaps alone, which keep every wire,
# what that run still reports: on the clean build of 57487a0 the first
# round alone left three outputs short of hold against sign-off's FF
# reference (fused_data[9] -2.9 ps), where its own session had read them
# inside the margin. The base results stay as the flow left them.
SLICE_ECO1_RESULTS := $(SLICE_WORK)/results/asap7/cvf_slice/eco1
SLICE_ECO1_SIGNOFF := $(SLICE_WORK)/signoff_eco1
SLICE_ECO_RESULTS := $(SLICE_WORK)/results/asap7/cvf_slice/eco
SIGNOFF ?= signoff

# One round: $(1) variant, $(2) results of the database to repair, $(3)
# further variables
define slice_eco_round
rm -rf $(SLICE_WORK)/results/asap7/cvf_slice/$(1) && mkdir -p $(SLICE_WORK)/results/asap7/cvf_slice/$(1) && \
  cp $(2)/6_final.sdc $(SLICE_WORK)/results/asap7/cvf_slice/$(1)/5_route.sdc && \
  $(SLICE_ORFS_BACKEND) FLOW_VARIANT=$(1) CVF_ECO_BASE=$(2) $(3) \
    RUN_LOG_NAME_STEM=5_4_eco run RUN_SCRIPT=$(SLICE_ROOT)/flow/common/eco_repair.tcl && \
  test -s $(SLICE_WORK)/results/asap7/cvf_slice/$(1)/5_route.odb && \
  $(SLICE_ORFS_BACKEND) FLOW_VARIANT=$(1) do-finish && \
  $(SLICE_ORFS_BACKEND) FLOW_VARIANT=$(1) do-gds
endef

# The partial run's verdict may be FAIL: the second round reads its
# reports, and fails itself if they are missing.
SLICE_ECO_RUN = $(call slice_eco_round,eco1,$(SLICE_RESULTS),) && \
  rm -rf $(SLICE_ECO1_SIGNOFF) && \
  { (cd $(SLICE_ROOT) && $(SIGNOFF) run signoff/cvf_slice.toml -D slice_work=$(SLICE_WORK) -D slice_variant=eco1 \
       --only parasitics,slack -j 4 --out $(SLICE_ECO1_SIGNOFF)); \
    test -s $(SLICE_ECO1_SIGNOFF)/timing/func/FF/effective.sdc; } && \
  $(call slice_eco_round,eco,$(SLICE_ECO1_RESULTS),CVF_ECO_SIGNOFF_DIR=$(SLICE_ECO1_SIGNOFF) CVF_ECO_SWAPS_ONLY=1)

$(SLICE_STAMPS)/eco.sha256: $(SLICE_STAMPS)/final.sha256 slice-force
	$(call slice_stage,eco,$(SLICE_ECO_INPUTS),$(SLICE_ECO_RESULTS)/6_final.gds,$(SLICE_ECO_RUN))

# Hand-off views
# Each corner's Liberty is written in a session of its own, from the
# functional SDC without its driving cells. The abstract comes from the slow
# session, and the netlist, SPEF and GDS from the ECO's final stage.
SLICE_VIEWS_RUN = rm -rf $(SLICE_VIEWS) && mkdir -p $(SLICE_VIEWS) && \
  sed '/^set_driving_cell/d' $(SLICE_SDC) > $(SLICE_VIEWS)/cvf_slice_views.sdc && \
  for view in WC:slow TC:typical BC:fast; do \
    $(SLICE_ORFS) CORNER=$${view%%:*} SLICE_VIEW_ROLE=$${view\#\#*:} SLICE_VIEWS=$(SLICE_VIEWS) \
      SLICE_FINAL_ODB=$(SLICE_ECO_RESULTS)/6_final.odb SLICE_SPEF=$(SLICE_ECO_RESULTS)/6_final.spef \
      SLICE_VIEW_SDC=$(SLICE_VIEWS)/cvf_slice_views.sdc RUN_LOG_NAME_STEM=7_views_$${view\#\#*:} \
      run RUN_SCRIPT=$(SLICE_ROOT)/flow/slice/views.tcl && \
    test -s $(SLICE_VIEWS)/cvf_slice_$${view\#\#*:}.lib || exit 1; \
    test -s $(SLICE_VIEWS)/cvf_slice_$${view\#\#*:}.latency || exit 1; \
  done && \
  cp $(SLICE_ECO_RESULTS)/6_final.v $(SLICE_VIEWS)/cvf_slice.v && \
  cp $(SLICE_ECO_RESULTS)/6_final.spef $(SLICE_VIEWS)/cvf_slice.spef && \
  cp $(SLICE_ECO_RESULTS)/6_final.gds $(SLICE_VIEWS)/cvf_slice.gds && \
  cp $(SLICE_SDC) $(SLICE_VIEWS)/cvf_slice.sdc && \
  test -s $(SLICE_VIEWS)/cvf_slice.lef

$(SLICE_STAMPS)/views.sha256: $(SLICE_STAMPS)/eco.sha256 slice-force
	$(call slice_stage,views,$(SLICE_VIEW_INPUTS),$(SLICE_VIEWS)/cvf_slice.lef,$(SLICE_VIEWS_RUN))

# Picture of the routed slice for the run record
slice-route-image: slice-final
	$(PYTHON_EXE) $(SLICE_ROOT)/flow/slice/route_image.py $(SLICE_RESULTS)/6_final.gds $(SLICE_ROOT)/runs/slice_route.png

slice-force:
