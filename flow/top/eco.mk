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
                 $(TOP_ROOT)/flow/top/eco_clock_trim.tcl

# Parasitics for the ECO
# A sign-off run of the base database extracts each corner as sign-off
# reads it; name its parasitics folder in TOP_ECO_SPEF_DIR to repair on
# them. Without it the ECO reads the flow's single extraction.
TOP_ECO_SPEF_DIR ?=
TOP_ECO_INPUTS += $(if $(TOP_ECO_SPEF_DIR),$(TOP_ECO_SPEF_DIR)/SS.spef $(TOP_ECO_SPEF_DIR)/FF.spef)
TOP_ECO_SPEFS = $(if $(TOP_ECO_SPEF_DIR),CVF_ECO_SPEF_SLOW=$(TOP_ECO_SPEF_DIR)/SS.spef CVF_ECO_SPEF_FAST=$(TOP_ECO_SPEF_DIR)/FF.spef)

.PHONY: top-eco

$(TOP_STAMPS)/eco.sha256: $(TOP_STAMPS)/final.done top-force
	$(call top_hash,$(TOP_ECO_INPUTS))

$(TOP_STAMPS)/eco.done: $(TOP_STAMPS)/eco.sha256
	rm -rf $(TOP_ECO_RESULTS)
	mkdir -p $(TOP_ECO_RESULTS)
	cp $(TOP_RESULTS)/6_final.sdc $(TOP_ECO_RESULTS)/5_route.sdc
	$(TOP_ORFS_BACKEND) FLOW_VARIANT=eco CVF_ECO_BASE=$(TOP_RESULTS) $(TOP_ECO_SPEFS) \
	  CVF_ECO_CLOCK_TCL=$(TOP_ROOT)/flow/top/eco_clock_trim.tcl CVF_ECO_NEAR_UM=2 \
	  RUN_LOG_NAME_STEM=5_4_eco run RUN_SCRIPT=$(TOP_ROOT)/flow/common/eco_repair.tcl
	test -s $(TOP_ECO_RESULTS)/5_route.odb
	$(TOP_ORFS_BACKEND) FLOW_VARIANT=eco do-finish
	$(TOP_ORFS_BACKEND) FLOW_VARIANT=eco do-gds
	touch $@

top-eco: $(TOP_STAMPS)/eco.done
