# cvf_top: second routed ECO, on the first ECO's final views
# A stage of its own, in flow variant eco_fix, so that neither the first
# ECO nor its renaming step runs again. Its final database is the top that
# sign-off reads (signoff/cvf_top.toml, top_variant).

TOP_ECO_FIX_RESULTS := $(TOP_WORK)/results/asap7/cvf_top/eco_fix
TOP_ECO_FIX_INPUTS   = $(TOP_STAMPS)/eco_names.sha256 $(TOP_ROOT)/flow/top/eco_fix.tcl $(TOP_ROOT)/flow/top/eco_fix.mk

.PHONY: top-eco-fix

$(TOP_STAMPS)/eco_fix.sha256: $(TOP_STAMPS)/eco_names.done top-force
	$(call top_hash,$(TOP_ECO_FIX_INPUTS))

$(TOP_STAMPS)/eco_fix.done: $(TOP_STAMPS)/eco_fix.sha256
	rm -rf $(TOP_ECO_FIX_RESULTS)
	mkdir -p $(TOP_ECO_FIX_RESULTS)
	cp $(TOP_ECO_RESULTS)/6_final.sdc $(TOP_ECO_FIX_RESULTS)/5_route.sdc
	$(TOP_ORFS_BACKEND) FLOW_VARIANT=eco_fix TOP_ECO_RESULTS=$(TOP_ECO_RESULTS) \
	  RUN_LOG_NAME_STEM=5_6_eco_fix run RUN_SCRIPT=$(TOP_ROOT)/flow/top/eco_fix.tcl
	test -s $(TOP_ECO_FIX_RESULTS)/5_route.odb
	$(TOP_ORFS_BACKEND) FLOW_VARIANT=eco_fix do-finish
	$(TOP_ORFS_BACKEND) FLOW_VARIANT=eco_fix do-gds
	touch $@

top-eco-fix: $(TOP_STAMPS)/eco_fix.done
