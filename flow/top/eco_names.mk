# cvf_top: net names of the routed ECO
# A stage of its own after the ECO, kept apart from eco.mk, whose content
# the ECO's stamp hashes, so that this step never reroutes the ECO. It
# renames in the ECO's 5_route.odb each net that shares a cell's name, and
# runs the flow's final report and GDS again, so that every final view
# (database, netlist, DEF, SPEF, GDS) has the new names.

TOP_ECO_NAMES_INPUTS = $(TOP_STAMPS)/eco.sha256 $(TOP_ROOT)/flow/top/eco_names.tcl $(TOP_ROOT)/flow/top/eco_names.mk

.PHONY: top-eco-names

$(TOP_STAMPS)/eco_names.sha256: $(TOP_STAMPS)/eco.done top-force
	$(call top_hash,$(TOP_ECO_NAMES_INPUTS))

$(TOP_STAMPS)/eco_names.done: $(TOP_STAMPS)/eco_names.sha256
	test -s $(TOP_ECO_RESULTS)/5_route.odb
	$(TOP_ORFS_BACKEND) FLOW_VARIANT=eco RUN_LOG_NAME_STEM=5_5_eco_names run RUN_SCRIPT=$(TOP_ROOT)/flow/top/eco_names.tcl
	$(TOP_ORFS_BACKEND) FLOW_VARIANT=eco do-finish
	$(TOP_ORFS_BACKEND) FLOW_VARIANT=eco do-gds
	touch $@

top-eco-names: $(TOP_STAMPS)/eco_names.done
