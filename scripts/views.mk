# Hand-off views

VIEWS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# Output and scratch folders
VIEWS_DIR     ?= build/views
VIEWS_WORK    ?= build/views_work
VIEWS_THREADS ?= 4

# Top database that sign-off reads, and its sign-off run
VIEWS_TOP_RESULTS   ?= $(or $(TOP_SIGNOFF_RESULTS),build/top/results/asap7/cvf_top/eco3)
VIEWS_TOP_ODB       ?= $(VIEWS_TOP_RESULTS)/6_final.odb
VIEWS_TOP_NETLIST   ?= $(VIEWS_TOP_RESULTS)/6_final.v
VIEWS_TOP_GDS       ?= $(VIEWS_TOP_RESULTS)/6_final.gds
VIEWS_TOP_SPEF      ?= $(VIEWS_TOP_RESULTS)/6_final.spef
VIEWS_TOP_SIGNOFF   ?= build/signoff/cvf_top.full
VIEWS_TOP_SDC       ?= flow/top/cvf_top.sdc
VIEWS_TOP_SHIFT_SDC ?= flow/top/cvf_top_shift.sdc

# Slice models that the top was built and signed off with
VIEWS_TOP_SLICE ?= build/top/slice

# Slice as signed off, and the views that its flow wrote from it
VIEWS_SLICE_RESULTS   ?= build/slice/results/asap7/cvf_slice/eco
VIEWS_SLICE_VIEWS     ?= build/slice/views
VIEWS_SLICE_SIGNOFF   ?= build/signoff/cvf_slice.full
VIEWS_SLICE_SDC       ?= flow/slice/cvf_slice.sdc
VIEWS_SLICE_SHIFT_SDC ?= flow/slice/cvf_slice_shift.sdc
VIEWS_SLICE_CONFIG    ?= signoff/cvf_slice.toml

# PLL views and its keep-out from the data sheet
VIEWS_PLL      ?= views/pll
VIEWS_PLL_HALO ?= 6.0

# Flat timing run whose slice budget reports give the margins
VIEWS_FLAT_RUN            ?= build/flat/signoff
VIEWS_FLAT_NAME           ?=
VIEWS_ALLOW_STALE_MARGINS ?= 0

# The flow leaves scan_en free, and the views follow it
VIEWS_SCAN_FREE ?= 1

# Platform layer map for the PLL drawing
VIEWS_KLAYOUT ?= $(FLOW_HOME)/platforms/asap7/KLayout

# Standard cell Liberty of each corner, asked from the top's flow settings
views_flow_list = $(filter-out $(1):,$(shell MAKEFLAGS= $(MAKE) -s --no-print-directory -C $(FLOW_HOME) \
                    DESIGN_CONFIG=$(VIEWS_ROOT)/flow/top/config.mk print-$(1) 2>/dev/null))

# Role, flow corner, sign-off corner and PLL view of each corner
VIEWS_CORNERS = slow:WC:SS:ss typical:TC:TT:tt fast:BC:FF:ff

VIEWS_INPUTS = $(VIEWS_TOP_ODB) $(VIEWS_TOP_NETLIST) $(VIEWS_TOP_GDS) $(VIEWS_TOP_SDC) $(VIEWS_TOP_SHIFT_SDC) \
               $(addprefix $(VIEWS_TOP_SLICE)/cvf_slice,.lef .gds _slow.lib _typical.lib _fast.lib) \
               $(addprefix $(VIEWS_SLICE_RESULTS)/6_final.,gds v) \
               $(addprefix $(VIEWS_SLICE_VIEWS)/cvf_slice,.lef .v .gds .spef .sdc _slow.lib _typical.lib _fast.lib) \
               $(VIEWS_SLICE_SDC) $(VIEWS_SLICE_SHIFT_SDC) $(VIEWS_SLICE_CONFIG) \
               $(addprefix $(VIEWS_PLL)/cvf_pll,.lef _ss.lib _tt.lib _ff.lib _model.v) \
               $(addprefix $(VIEWS_FLAT_RUN)/,func_SS/budgets.rpt func_SS/inputs.sha256 func_FF/budgets.rpt func_FF/inputs.sha256) \
               $(VIEWS_KLAYOUT)/asap7.lyt $(VIEWS_KLAYOUT)/asap7.lyp

# Add one line to a group's record for the manifest
# $(1) group, $(2) file in the views folder, $(3) how it was made, $(4) sources
views_record = printf '%s\t%s\t%s\n' "$(2)" "$(3)" "$(4)" >> $(VIEWS_WORK)/records/$(1).tsv

.PHONY: views views-inputs views-top views-slice views-pll views-budgets views-doc

# Refuse to start on a missing input
views-inputs:
	@rm -f $(VIEWS_DIR)/manifest.tsv
	@missing=0; \
	for file in $(VIEWS_INPUTS); do \
	  if [ ! -s $$file ]; then echo "views: missing $$file"; missing=1; fi; \
	done; \
	if [ $$missing -ne 0 ]; then echo "views: FAIL, inputs missing"; exit 1; fi; \
	echo "views: every input is there"
	@mkdir -p $(VIEWS_DIR) $(VIEWS_WORK)/records

# Top: timing models, abstract, netlist, parasitics, constraints and GDS
# Each corner's model is written in a session of its own from the
# functional SDC without its driving cells, with the slice models that the
# top was signed off with. Parasitics come from the sign-off run where it
# wrote them, else from the flow's extraction.
views-top: views-inputs
	@set -e; out=$(VIEWS_DIR)/cvf_top; rm -rf $$out $(VIEWS_WORK)/top; mkdir -p $$out $(VIEWS_WORK)/top; \
	rm -f $(VIEWS_WORK)/records/top.tsv; \
	sed '/^[[:space:]]*set_driving_cell/d' $(VIEWS_TOP_SDC) > $(VIEWS_WORK)/top/cvf_top_views.sdc; \
	if grep -q set_driving_cell $(VIEWS_WORK)/top/cvf_top_views.sdc; then \
	  echo "views: set_driving_cell left in $(VIEWS_WORK)/top/cvf_top_views.sdc"; exit 1; fi; \
	cp $(dir $(VIEWS_TOP_SDC))port_reference.tcl $(VIEWS_WORK)/top/port_reference.tcl; \
	for view in $(VIEWS_CORNERS); do \
	  role=$${view%%:*}; rest=$${view#*:}; flow=$${rest%%:*}; rest=$${rest#*:}; corner=$${rest%%:*}; pll=$${rest#*:}; \
	  case $$flow in WC) libs='$(call views_flow_list,WC_NLDM_LIB_FILES)';; \
	                 TC) libs='$(call views_flow_list,TC_NLDM_LIB_FILES)';; \
	                 BC) libs='$(call views_flow_list,BC_NLDM_LIB_FILES)';; esac; \
	  if [ -z "$$libs" ]; then echo "views: the flow gave no $$flow Liberty list"; exit 1; fi; \
	  slice_lib=$(VIEWS_TOP_SLICE)/cvf_slice_$$role.lib; pll_lib=$(VIEWS_PLL)/cvf_pll_$$pll.lib; \
	  spef=$(VIEWS_TOP_SIGNOFF)/parasitics/$$corner.spef; origin="the sign-off run's $$corner extraction"; \
	  if [ ! -s $$spef ]; then spef=$(VIEWS_TOP_SPEF); origin="the flow's extraction, as the sign-off run wrote none for $$corner"; fi; \
	  if [ ! -s $$spef ]; then echo "views: no parasitics for $$corner"; exit 1; fi; \
	  echo "views: cvf_top $$role model from $$spef"; \
	  VIEWS_LIBS="$$libs $$slice_lib $$pll_lib" VIEWS_ODB=$(VIEWS_TOP_ODB) VIEWS_SPEF=$$spef \
	  VIEWS_SDC=$(VIEWS_WORK)/top/cvf_top_views.sdc VIEWS_CORNER=$$role VIEWS_OUT=$$out/cvf_top_$$role.lib \
	  CVF_SCAN_FREE=$(VIEWS_SCAN_FREE) CVF_SLICE_VIEWS=$(abspath $(VIEWS_TOP_SLICE)) SIGNOFF_ROLE=$$role \
	    openroad -no_splash -no_init -threads $(VIEWS_THREADS) -exit $(VIEWS_ROOT)/scripts/views/timing_model.tcl \
	    > $(VIEWS_WORK)/top/model_$$role.log 2>&1 || { tail -n 20 $(VIEWS_WORK)/top/model_$$role.log; exit 1; }; \
	  grep '^worst slack' $(VIEWS_WORK)/top/model_$$role.log; \
	  test -s $$out/cvf_top_$$role.lib; \
	  $(call views_record,top,cvf_top/cvf_top_$$role.lib,write_timing_model in an openroad session with only the $$corner libraries; functional SDC without set_driving_cell; CVF_SCAN_FREE=$(VIEWS_SCAN_FREE); parasitics from $$origin,$(VIEWS_TOP_ODB) $$spef $(VIEWS_TOP_SDC) $$slice_lib $$pll_lib $(VIEWS_ROOT)/scripts/views/timing_model.tcl); \
	  cp $$spef $$out/cvf_top_$$role.spef; \
	  $(call views_record,top,cvf_top/cvf_top_$$role.spef,copy of $$origin,$$spef); \
	done; \
	echo "views: cvf_top abstract"; \
	VIEWS_ODB=$(VIEWS_TOP_ODB) VIEWS_OUT=$$out/cvf_top.lef \
	  openroad -no_splash -no_init -threads $(VIEWS_THREADS) -exit $(VIEWS_ROOT)/scripts/views/abstract.tcl \
	  > $(VIEWS_WORK)/top/abstract.log 2>&1 || { tail -n 20 $(VIEWS_WORK)/top/abstract.log; exit 1; }; \
	test -s $$out/cvf_top.lef; \
	$(call views_record,top,cvf_top/cvf_top.lef,write_abstract_lef -bloat_occupied_layers,$(VIEWS_TOP_ODB) $(VIEWS_ROOT)/scripts/views/abstract.tcl); \
	cp $(VIEWS_TOP_NETLIST) $$out/cvf_top.v; \
	$(call views_record,top,cvf_top/cvf_top.v,copy of the final netlist of the flow,$(VIEWS_TOP_NETLIST)); \
	cp $(VIEWS_TOP_SDC) $$out/cvf_top.sdc; \
	$(call views_record,top,cvf_top/cvf_top.sdc,copy of the func mode constraints,$(VIEWS_TOP_SDC)); \
	cp $(dir $(VIEWS_TOP_SDC))port_reference.tcl $$out/port_reference.tcl; \
	$(call views_record,top,cvf_top/port_reference.tcl,copy of the port group helper that the func mode constraints read,$(dir $(VIEWS_TOP_SDC))port_reference.tcl); \
	cp $(VIEWS_TOP_SHIFT_SDC) $$out/cvf_top_shift.sdc; \
	$(call views_record,top,cvf_top/cvf_top_shift.sdc,copy of the shift mode constraints,$(VIEWS_TOP_SHIFT_SDC)); \
	echo "views: cvf_top GDS with the PLL drawn"; \
	$(PYTHON_EXE) $(VIEWS_ROOT)/scripts/pll_gds.py --lef $(VIEWS_PLL)/cvf_pll.lef --halo $(VIEWS_PLL_HALO) \
	  --tech $(VIEWS_KLAYOUT)/asap7.lyt --properties $(VIEWS_KLAYOUT)/asap7.lyp $(VIEWS_TOP_GDS) $$out/cvf_top.gds; \
	$(call views_record,top,cvf_top/cvf_top.gds,merged GDS of the flow with the PLL abstract drawn into cvf_pll by pll_gds.py (boundary; pins with labels; $(VIEWS_PLL_HALO) um halo on the M1 to M6 blockage purpose),$(VIEWS_TOP_GDS) $(VIEWS_PLL)/cvf_pll.lef $(VIEWS_ROOT)/scripts/pll_gds.py)

# Slice: the views that its flow wrote from the signed-off database
# They must come from the same database and constraints as the sign-off
# run, so a stale copy stops here instead of being handed over.
views-slice: views-inputs
	@set -e; out=$(VIEWS_DIR)/cvf_slice; views=$(VIEWS_SLICE_VIEWS); rm -rf $$out; mkdir -p $$out; \
	rm -f $(VIEWS_WORK)/records/slice.tsv; \
	for pair in cvf_slice.gds:6_final.gds cvf_slice.v:6_final.v; do \
	  if ! cmp -s $$views/$${pair%%:*} $(VIEWS_SLICE_RESULTS)/$${pair##*:}; then \
	    echo "views: $$views/$${pair%%:*} is not $(VIEWS_SLICE_RESULTS)/$${pair##*:}, run make slice-views"; exit 1; fi; \
	done; \
	if ! cmp -s $$views/cvf_slice.sdc $(VIEWS_SLICE_SDC); then \
	  echo "views: $$views was written with other constraints than $(VIEWS_SLICE_SDC), run make slice-views"; exit 1; fi; \
	for file in cvf_slice.gds cvf_slice.lef; do \
	  if ! cmp -s $$views/$$file $(VIEWS_TOP_SLICE)/$$file; then \
	    echo "views: the top was built with another $$file than $$views holds"; exit 1; fi; \
	done; \
	for file in cvf_slice_slow.lib cvf_slice_typical.lib cvf_slice_fast.lib; do \
	  cmp -s $$views/$$file $(VIEWS_TOP_SLICE)/$$file || \
	    echo "views: note: the top was timed with another $$file than the one handed over"; \
	done; \
	for file in cvf_slice.lef cvf_slice_slow.lib cvf_slice_typical.lib cvf_slice_fast.lib cvf_slice.v cvf_slice.gds \
	            cvf_slice_slow.latency cvf_slice_typical.latency cvf_slice_fast.latency; do \
	  cp $$views/$$file $$out/$$file; \
	  $(call views_record,slice,cvf_slice/$$file,copy of the slice flow views (make slice-views),$$views/$$file); \
	done; \
	for view in $(VIEWS_CORNERS); do \
	  role=$${view%%:*}; rest=$${view#*:}; rest=$${rest#*:}; corner=$${rest%%:*}; \
	  spef=$(VIEWS_SLICE_SIGNOFF)/parasitics/$$corner.spef; origin="the sign-off run's $$corner extraction"; \
	  if [ ! -s $$spef ]; then spef=$$views/cvf_slice.spef; origin="the flow's extraction, as the sign-off run wrote none for $$corner"; fi; \
	  cp $$spef $$out/cvf_slice_$$role.spef; \
	  $(call views_record,slice,cvf_slice/cvf_slice_$$role.spef,copy of $$origin,$$spef); \
	done; \
	cp $(VIEWS_SLICE_SDC) $$out/cvf_slice.sdc; \
	$(call views_record,slice,cvf_slice/cvf_slice.sdc,copy of the func mode constraints,$(VIEWS_SLICE_SDC)); \
	cp $(VIEWS_SLICE_SHIFT_SDC) $$out/cvf_slice_shift.sdc; \
	$(call views_record,slice,cvf_slice/cvf_slice_shift.sdc,copy of the shift mode constraints,$(VIEWS_SLICE_SHIFT_SDC)); \
	echo "views: cvf_slice views copied"

# PLL: the clock team's views as committed
views-pll: views-inputs
	@set -e; out=$(VIEWS_DIR)/cvf_pll; rm -rf $$out; mkdir -p $$out; rm -f $(VIEWS_WORK)/records/pll.tsv; \
	for file in cvf_pll.lef cvf_pll_ss.lib cvf_pll_tt.lib cvf_pll_ff.lib cvf_pll_model.v; do \
	  cp $(VIEWS_PLL)/$$file $$out/$$file; \
	  $(call views_record,pll,cvf_pll/$$file,copy of the committed PLL view,$(VIEWS_PLL)/$$file); \
	done; \
	echo "views: cvf_pll views copied"

# Slice budgets as SDC lines and as a table with the flat margins
views-budgets: views-inputs
	@set -e; out=$(VIEWS_DIR)/cvf_slice_budgets; rm -rf $$out; mkdir -p $$out; rm -f $(VIEWS_WORK)/records/budgets.tsv; \
	python3 $(VIEWS_ROOT)/scripts/views/budgets.py --sdc $(VIEWS_SLICE_SDC) --config $(VIEWS_SLICE_CONFIG) \
	  --flat $(VIEWS_FLAT_RUN) --flat-name "$(VIEWS_FLAT_NAME)" --scan-free $(VIEWS_SCAN_FREE) \
	  --allow-stale $(VIEWS_ALLOW_STALE_MARGINS) \
	  --sdc-out $$out/cvf_slice_budgets.sdc --rst-out $$out/cvf_slice_budgets.rst; \
	$(call views_record,budgets,cvf_slice_budgets/cvf_slice_budgets.sdc,port-budget lines of the slice constraints with what they need (budgets.py),$(VIEWS_SLICE_SDC) $(VIEWS_ROOT)/scripts/views/budgets.py); \
	$(call views_record,budgets,cvf_slice_budgets/cvf_slice_budgets.rst,budget table with the worst flat margins over the eight slices (budgets.py),$(VIEWS_SLICE_SDC) $(VIEWS_SLICE_CONFIG) $(VIEWS_FLAT_RUN)/func_SS/budgets.rpt $(VIEWS_FLAT_RUN)/func_FF/budgets.rpt $(VIEWS_ROOT)/scripts/views/budgets.py)

# Every view, then the manifest
# The manifest is written last, so a folder without one is incomplete.
views: views-top views-slice views-pll views-budgets
	python3 $(VIEWS_ROOT)/scripts/views/manifest.py --views $(VIEWS_DIR) --records $(VIEWS_WORK)/records \
	  --repo $(VIEWS_ROOT) --signoff $(VIEWS_TOP_SIGNOFF) $(VIEWS_SLICE_SIGNOFF) --flat $(VIEWS_FLAT_RUN)

# Bring the documents to the views
# The budget table becomes its own page, and the pin map replaces the
# generated part of the integration guide.
views-doc: views
	cp $(VIEWS_DIR)/cvf_slice_budgets/cvf_slice_budgets.rst $(VIEWS_ROOT)/doc/budgets.rst
	python3 $(VIEWS_ROOT)/scripts/views/pin_table.py --lef $(VIEWS_DIR)/cvf_top/cvf_top.lef \
	  --doc $(VIEWS_ROOT)/doc/integration.rst
