# cvf_top routed ECO
# Kept apart from top.mk, whose content the earlier stages hash, so that the
# ECO's recipe never reruns the placement.
#
# The ECO repairs what the extracted final database still misses, in a flow
# variant of its own, whose 5_route.odb then goes through the flow's final
# report and GDS. With nothing to repair it passes the database through.
# The base results stay as the flow left them.

TOP_ECO_RESULTS := $(TOP_WORK)/results/asap7/cvf_top/eco
TOP_ECO_INPUTS = $(TOP_STAMPS)/final.sha256 $(TOP_ROOT)/flow/common/eco_repair.tcl $(TOP_ROOT)/flow/top/eco.mk \
                 $(TOP_ROOT)/flow/top/eco_clock_trim.tcl $(TOP_ROOT)/flow/top/eco_forwarded_clocks.tcl $(TOP_ROOT)/flow/top/eco_input_delays.tcl $(TOP_ROOT)/flow/top/eco_lanes.tcl $(TOP_ROOT)/flow/common/net_drivers.tcl $(TOP_ROOT)/flow/common/hold_reports.tcl $(TOP_ROOT)/flow/top/slice_budgets.tcl $(TOP_ROOT)/flow/top/port_reference.tcl $(TOP_ROOT)/scripts/path_times.tcl $(TOP_ROOT)/scripts/slice_config.tcl \
                 $(TOP_ROOT)/signoff/cvf_slice.toml

# Parasitics for the ECO
# A sign-off run of the base database extracts each corner as sign-off
# reads it; name its parasitics folder in TOP_ECO_SPEF_DIR to repair on
# them. Without it the ECO reads the flow's single extraction.
TOP_ECO_SPEF_DIR ?=
TOP_ECO_INPUTS += $(if $(TOP_ECO_SPEF_DIR),$(TOP_ECO_SPEF_DIR)/SS.spef $(TOP_ECO_SPEF_DIR)/FF.spef)

# A first round of threshold swaps alone
# TOP_ECO_SWAPS_ONLY=1 makes the first round mend by swaps only, keeping
# every wire: on top rebuild 6 the first round that inserted hold buffers
# did not route clean (669 violations after three passes).
TOP_ECO_SWAPS_ONLY ?= 0
TOP_ECO_INPUTS += $(TOP_STAMPS)/eco.swaps
TOP_ECO_SPEFS = $(if $(TOP_ECO_SPEF_DIR),CVF_ECO_SPEF_SLOW=$(abspath $(TOP_ECO_SPEF_DIR))/SS.spef CVF_ECO_SPEF_FAST=$(abspath $(TOP_ECO_SPEF_DIR))/FF.spef)

# Second round
# Sign-off reads each corner in a session of its own and takes, at each,
# the output reference that lies nearest that corner's mean arrival; it
# also times the shift mode, which the ECO session does not load. A second
# round repairs the first round's database against a sign-off run of it
# (TOP_ECO2_SIGNOFF_DIR, whose parasitics, FF constraints and hold reports
# it reads); without one it repairs on the first round's own extraction.
# TOP_ECO2_SWAPS_ONLY=1 (the default) makes it a round of threshold swaps
# alone, which keeps every wire: on rebuild 3 a second round that inserted
# buffers did not route clean.
TOP_ECO2_RESULTS := $(TOP_WORK)/results/asap7/cvf_top/eco2
TOP_ECO2_SIGNOFF_DIR ?=
TOP_ECO2_SWAPS_ONLY ?= 1
# TOP_ECO2_FLAT_DIR names a flat run's folder of the first round's
# database (the per-pin budget tables of its func_SS and func_FF
# sessions); the round then widens the slices' lane windows on them
# (eco_lanes.tcl).
TOP_ECO2_FLAT_DIR ?=
TOP_ECO2_INPUTS = $(if $(TOP_ECO2_FLAT_DIR),$(TOP_ECO2_FLAT_DIR)/func_SS/budget_pins.tsv $(TOP_ECO2_FLAT_DIR)/func_FF/budget_pins.tsv) \
                  $(TOP_STAMPS)/eco.sha256 $(TOP_STAMPS)/eco2.swaps $(TOP_ROOT)/flow/common/eco_repair.tcl $(TOP_ROOT)/flow/top/eco.mk \
                  $(TOP_ROOT)/flow/top/eco_capture_plan.tcl $(TOP_ROOT)/flow/top/eco_mode_session.tcl \
                  $(TOP_ROOT)/flow/top/eco_clock_trim.tcl $(TOP_ROOT)/flow/top/eco_forwarded_clocks.tcl $(TOP_ROOT)/flow/top/eco_input_delays.tcl $(TOP_ROOT)/flow/top/eco_lanes.tcl $(TOP_ROOT)/flow/common/net_drivers.tcl $(TOP_ROOT)/flow/common/hold_reports.tcl $(TOP_ROOT)/flow/top/slice_budgets.tcl $(TOP_ROOT)/flow/top/port_reference.tcl $(TOP_ROOT)/scripts/path_times.tcl $(TOP_ROOT)/scripts/slice_config.tcl \
                  $(if $(TOP_ECO2_SIGNOFF_DIR),$(addprefix $(TOP_ECO2_SIGNOFF_DIR)/,parasitics/SS.spef parasitics/FF.spef \
                    timing/func/FF/effective.sdc $(foreach mode,func shift,$(foreach corner,SS TT FF,timing/$(mode)/$(corner)/hold.rpt timing/$(mode)/$(corner)/setup.rpt))))

# Third round
# A round of threshold swaps alone on the second round's database, against
# a sign-off run of it (TOP_ECO3_SIGNOFF_DIR) and a flat run of it
# (TOP_ECO3_FLAT_DIR). The slices' delay buffers are not searched again
# (CVF_ECO_TRIM_SLICES=0): the lane windows are widened on the flat run's
# margins. On rebuild 6 the second round left the shift hold of rst_n
# 4.5 ps short with no slower cell on its path, and slices 5 and 7 up to
# 0.7 ps short of their lane budgets.
TOP_ECO3_RESULTS := $(TOP_WORK)/results/asap7/cvf_top/eco3
TOP_ECO3_SIGNOFF_DIR ?=
TOP_ECO3_FLAT_DIR ?=
TOP_ECO3_INPUTS = $(if $(TOP_ECO3_FLAT_DIR),$(TOP_ECO3_FLAT_DIR)/func_SS/budget_pins.tsv $(TOP_ECO3_FLAT_DIR)/func_FF/budget_pins.tsv) \
                  $(TOP_STAMPS)/eco2.sha256 $(TOP_ROOT)/flow/common/eco_repair.tcl $(TOP_ROOT)/flow/top/eco.mk \
                  $(TOP_ROOT)/flow/top/eco_clock_trim.tcl $(TOP_ROOT)/flow/top/eco_forwarded_clocks.tcl $(TOP_ROOT)/flow/top/eco_input_delays.tcl $(TOP_ROOT)/flow/top/eco_lanes.tcl $(TOP_ROOT)/flow/common/net_drivers.tcl $(TOP_ROOT)/flow/common/hold_reports.tcl $(TOP_ROOT)/flow/top/slice_budgets.tcl $(TOP_ROOT)/flow/top/port_reference.tcl \
                  $(TOP_ROOT)/flow/top/eco_capture_plan.tcl $(TOP_ROOT)/flow/top/eco_mode_session.tcl \
                  $(TOP_ROOT)/scripts/path_times.tcl $(TOP_ROOT)/scripts/slice_config.tcl \
                  $(if $(TOP_ECO3_SIGNOFF_DIR),$(addprefix $(TOP_ECO3_SIGNOFF_DIR)/,parasitics/SS.spef parasitics/FF.spef \
                    timing/func/FF/effective.sdc $(foreach mode,func shift,$(foreach corner,SS TT FF,timing/$(mode)/$(corner)/hold.rpt timing/$(mode)/$(corner)/setup.rpt))))

# The plan of a round with a sign-off run of its base: variant, sign-off
# run. Threshold swaps for that run's setup misses and for its hold misses
# with no slower data cell, each timed on the run's own sessions
# (eco_capture_plan.tcl). The plan runs in the checkout, whose build folder
# the sessions' scripts name.
define top_eco_plan
	rm -rf $(TOP_WORK)/eco_plans/$(1)
	mkdir -p $(TOP_WORK)/eco_plans/$(1)
	cd $(TOP_ROOT) && CVF_PLAN_SIGNOFF=$(abspath $(2)) CVF_PLAN_OUT=$(TOP_WORK)/eco_plans/$(1)/capture_swaps.txt \
	  openroad -no_splash -no_init -threads 1 -exit $(TOP_ROOT)/flow/top/eco_capture_plan.tcl > $(TOP_WORK)/eco_plans/$(1)/plan.log 2>&1 \
	  || { tail -20 $(TOP_WORK)/eco_plans/$(1)/plan.log; exit 1; }
endef

# One ECO round: variant, database to repair, further variables
# The round writes its 5_route.odb, which the flow's final report and GDS
# steps then take up.
define top_eco_round
	rm -rf $(TOP_WORK)/results/asap7/cvf_top/$(1)
	mkdir -p $(TOP_WORK)/results/asap7/cvf_top/$(1)
	cp $(2)/6_final.sdc $(TOP_WORK)/results/asap7/cvf_top/$(1)/5_route.sdc
	$(TOP_ORFS_BACKEND) FLOW_VARIANT=$(1) CVF_ECO_BASE=$(2) $(3) \
	  CVF_ECO_CLOCK_TCL=$(TOP_ROOT)/flow/top/eco_clock_trim.tcl CVF_ECO_LANES_TCL=$(TOP_ROOT)/flow/top/eco_lanes.tcl CVF_ECO_NEAR_UM=2 \
	  RUN_LOG_NAME_STEM=5_4_eco run RUN_SCRIPT=$(TOP_ROOT)/flow/common/eco_repair.tcl
	test -s $(TOP_WORK)/results/asap7/cvf_top/$(1)/5_route.odb
	$(TOP_ORFS_BACKEND) FLOW_VARIANT=$(1) do-finish
	$(TOP_ORFS_BACKEND) FLOW_VARIANT=$(1) do-gds
endef

.PHONY: top-eco top-eco2 top-eco3

$(TOP_STAMPS)/eco.sha256: $(TOP_STAMPS)/final.done top-force
	@echo "$(TOP_ECO_SWAPS_ONLY)" > $(TOP_STAMPS)/eco.swaps.new
	@if cmp -s $(TOP_STAMPS)/eco.swaps.new $(TOP_STAMPS)/eco.swaps; then rm -f $(TOP_STAMPS)/eco.swaps.new; \
	else mv $(TOP_STAMPS)/eco.swaps.new $(TOP_STAMPS)/eco.swaps; fi
	$(call top_hash,$(TOP_ECO_INPUTS))

$(TOP_STAMPS)/eco.done: $(TOP_STAMPS)/eco.sha256
	$(call top_eco_round,eco,$(TOP_RESULTS),$(TOP_ECO_SPEFS) CVF_ECO_SWAPS_ONLY=$(TOP_ECO_SWAPS_ONLY))
	touch $@

$(TOP_STAMPS)/eco2.sha256: $(TOP_STAMPS)/eco.done top-force
	@echo "$(TOP_ECO2_SWAPS_ONLY)" > $(TOP_STAMPS)/eco2.swaps.new
	@if cmp -s $(TOP_STAMPS)/eco2.swaps.new $(TOP_STAMPS)/eco2.swaps; then rm -f $(TOP_STAMPS)/eco2.swaps.new; \
	else mv $(TOP_STAMPS)/eco2.swaps.new $(TOP_STAMPS)/eco2.swaps; fi
	$(call top_hash,$(TOP_ECO2_INPUTS))

$(TOP_STAMPS)/eco2.done: $(TOP_STAMPS)/eco2.sha256
	$(if $(TOP_ECO2_SIGNOFF_DIR),$(call top_eco_plan,eco2,$(TOP_ECO2_SIGNOFF_DIR)))
	$(call top_eco_round,eco2,$(TOP_ECO_RESULTS),$(if $(TOP_ECO2_SIGNOFF_DIR),CVF_ECO_SIGNOFF_DIR=$(abspath $(TOP_ECO2_SIGNOFF_DIR)) CVF_ECO_SWAP_LIST=$(TOP_WORK)/eco_plans/eco2/capture_swaps.txt) CVF_ECO_SWAPS_ONLY=$(TOP_ECO2_SWAPS_ONLY) $(if $(TOP_ECO2_FLAT_DIR),CVF_ECO_FLAT_DIR=$(abspath $(TOP_ECO2_FLAT_DIR))))
	touch $@

top-eco: $(TOP_STAMPS)/eco.done

top-eco2: $(TOP_STAMPS)/eco2.done

$(TOP_STAMPS)/eco3.sha256: $(TOP_STAMPS)/eco2.done top-force
	$(call top_hash,$(TOP_ECO3_INPUTS))

# With a sign-off run, the setup swaps and the capture-side swaps for hold
# misses whose data path has no slower cell left, in any mode, are planned
# first on that run's own sessions (eco_capture_plan.tcl)
TOP_ECO3_PLAN := $(TOP_WORK)/eco_plans/eco3/capture_swaps.txt
$(TOP_STAMPS)/eco3.done: $(TOP_STAMPS)/eco3.sha256
	$(if $(TOP_ECO3_SIGNOFF_DIR),$(call top_eco_plan,eco3,$(TOP_ECO3_SIGNOFF_DIR)))
	$(call top_eco_round,eco3,$(TOP_ECO2_RESULTS),$(if $(TOP_ECO3_SIGNOFF_DIR),CVF_ECO_SIGNOFF_DIR=$(abspath $(TOP_ECO3_SIGNOFF_DIR)) CVF_ECO_SWAP_LIST=$(TOP_ECO3_PLAN)) CVF_ECO_SWAPS_ONLY=1 CVF_ECO_TRIM_SLICES=0 $(if $(TOP_ECO3_FLAT_DIR),CVF_ECO_FLAT_DIR=$(abspath $(TOP_ECO3_FLAT_DIR))))
	touch $@

top-eco3: $(TOP_STAMPS)/eco3.done
