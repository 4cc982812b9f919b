# Flat timing targets

.PHONY: flat-timing clock-lead flat-timing-dev flat-dev-copy

FLAT_WORK    := build/flat
FLAT_THREADS := 2
FLAT_STA     ?= sta
FLAT_OPENROAD ?= openroad
FLAT_SESSIONS ?= func:SS shift:SS func:TT func:FF shift:FF
FLAT_LEAD_SESSIONS ?= func:SS func:TT func:FF
FLAT_LEAD_SPEC ?= doc/interface.rst

# Routed databases
# Each SPEF must come from a sign-off run on the netlist's own database,
# which the run's report.json lists with its hash.
FLAT_TOP_RESULTS    ?= $(TOP_SIGNOFF_RESULTS)
FLAT_TOP_NETLIST    ?= $(FLAT_TOP_RESULTS)/6_final.v
FLAT_TOP_SPEF_SS    ?= build/signoff/cvf_top.full/parasitics/SS.spef
FLAT_TOP_SPEF_TT    ?= build/signoff/cvf_top.full/parasitics/TT.spef
FLAT_TOP_SPEF_FF    ?= build/signoff/cvf_top.full/parasitics/FF.spef
FLAT_SLICE_NETLIST  ?= build/slice/results/asap7/cvf_slice/eco/6_final.v
FLAT_SLICE_SPEF_SS  ?= build/signoff/cvf_slice.full/parasitics/SS.spef
FLAT_SLICE_SPEF_TT  ?= build/signoff/cvf_slice.full/parasitics/TT.spef
FLAT_SLICE_SPEF_FF  ?= build/signoff/cvf_slice.full/parasitics/FF.spef
FLAT_SLICE_CONFIG   ?= signoff/cvf_slice.toml

# Liberty of each corner
# The standard cell lists are the ones the top's flow repairs with, asked
# from the flow itself so that they follow its threshold voltages.
flat_flow_list = $(filter-out $(1):,$(shell MAKEFLAGS= $(MAKE) -s --no-print-directory -C $(FLOW_HOME) \
                   DESIGN_CONFIG=$(CURDIR)/flow/top/config.mk print-$(1) 2>/dev/null))
FLAT_SRAM_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib
FLAT_LIBS_SS  = $(call flat_flow_list,WC_NLDM_LIB_FILES) $(FLAT_SRAM_LIB) views/pll/cvf_pll_ss.lib
FLAT_LIBS_TT  = $(call flat_flow_list,TC_NLDM_LIB_FILES) $(FLAT_SRAM_LIB) views/pll/cvf_pll_tt.lib
FLAT_LIBS_FF  = $(call flat_flow_list,BC_NLDM_LIB_FILES) $(FLAT_SRAM_LIB) views/pll/cvf_pll_ff.lib

# Constraints of each mode
FLAT_SDC_func        = flow/top/cvf_top.sdc
FLAT_SDC_shift       = flow/top/cvf_top_shift.sdc
FLAT_SLICE_SDC_func  = flow/slice/cvf_slice.sdc
FLAT_SLICE_SDC_shift = flow/slice/cvf_slice_shift.sdc

# Check the routed inputs of some sessions before the first one starts
# $(1) target name, $(2) sessions.
define flat_check_inputs
	@corners="$(sort $(foreach session,$(2),$(lastword $(subst :, ,$(session)))))"; missing=0; \
	for corner in $$corners; do \
	  case $$corner in \
	    SS) spefs="$(FLAT_TOP_SPEF_SS) $(FLAT_SLICE_SPEF_SS)";; \
	    TT) spefs="$(FLAT_TOP_SPEF_TT) $(FLAT_SLICE_SPEF_TT)";; \
	    FF) spefs="$(FLAT_TOP_SPEF_FF) $(FLAT_SLICE_SPEF_FF)";; \
	    *) echo "$(1): no corner $$corner"; missing=1; spefs="";; \
	  esac; \
	  for file in $$spefs; do \
	    if [ ! -s $$file ]; then echo "$(1): missing $$file"; missing=1; fi; \
	  done; \
	done; \
	for file in $(FLAT_TOP_NETLIST) $(FLAT_SLICE_NETLIST) $(FLAT_SLICE_CONFIG); do \
	  if [ ! -s $$file ]; then echo "$(1): missing $$file"; missing=1; fi; \
	done; \
	if [ $$missing -ne 0 ]; then echo "$(1): FAIL, inputs missing"; exit 1; fi; \
	for corner in $$corners; do \
	  case $$corner in \
	    SS) pairs="$(FLAT_TOP_NETLIST):$(FLAT_TOP_SPEF_SS) $(FLAT_SLICE_NETLIST):$(FLAT_SLICE_SPEF_SS)";; \
	    TT) pairs="$(FLAT_TOP_NETLIST):$(FLAT_TOP_SPEF_TT) $(FLAT_SLICE_NETLIST):$(FLAT_SLICE_SPEF_TT)";; \
	    FF) pairs="$(FLAT_TOP_NETLIST):$(FLAT_TOP_SPEF_FF) $(FLAT_SLICE_NETLIST):$(FLAT_SLICE_SPEF_FF)";; \
	  esac; \
	  for pair in $$pairs; do \
	    database=$${pair%%:*}; database=$${database%.v}.odb; spef=$${pair#*:}; \
	    report=$$(dirname $$spef)/../report.json; \
	    if [ ! -s $$database ] || [ ! -s $$report ]; then \
	      echo "$(1): cannot tell whether $$spef belongs to $$database (one of them or $$report is missing)"; missing=1; continue; \
	    fi; \
	    hash=$$(sha256sum < $$database | cut -c1-64); \
	    if ! grep -q "\"$$hash\"" $$report; then \
	      echo "$(1): $$spef was extracted from another database than $$database"; missing=1; \
	    fi; \
	  done; \
	done; \
	if [ $$missing -ne 0 ]; then echo "$(1): FAIL, parasitics of another layout"; exit 1; fi
endef

# One sta session for each mode and corner
# $(1) run folder, $(2) sessions, $(3) top netlist, $(4) top SPEF of corner
# SS, $(5) of TT, $(6) of FF, $(7) more settings for the sessions.
# Each session writes its exit code beside its reports, and the run fails
# afterwards if any session failed, so that every report is written.
define flat_run
	@set -o pipefail; status=0; \
	for session in $(2); do \
	  mode=$${session%%:*}; corner=$${session##*:}; out=$(1)/$${mode}_$${corner}; \
	  rm -rf $$out; mkdir -p $$out; \
	  case $$corner in \
	    SS) libs='$(FLAT_LIBS_SS)'; slice_spef=$(FLAT_SLICE_SPEF_SS); top_spef=$(4);; \
	    TT) libs='$(FLAT_LIBS_TT)'; slice_spef=$(FLAT_SLICE_SPEF_TT); top_spef=$(5);; \
	    FF) libs='$(FLAT_LIBS_FF)'; slice_spef=$(FLAT_SLICE_SPEF_FF); top_spef=$(6);; \
	    *) echo "flat-timing: no corner $$corner"; status=1; continue;; \
	  esac; \
	  if [ $$mode = func ]; then sdc=$(FLAT_SDC_func); slice_sdc=$(FLAT_SLICE_SDC_func); \
	  else sdc=$(FLAT_SDC_shift); slice_sdc=$(FLAT_SLICE_SDC_shift); fi; \
	  echo "flat-timing: $$mode $$corner into $$out"; \
	  sha256sum $(3) $$top_spef $(FLAT_SLICE_NETLIST) $$slice_spef $$sdc $$slice_sdc $(FLAT_SLICE_CONFIG) $(FLAT_LEAD_SPEC) \
	    scripts/flat_timing.tcl scripts/budgets.tcl scripts/path_times.tcl scripts/slice_config.tcl scripts/clock_lead.tcl flow/top/port_reference.tcl > $$out/inputs.sha256 2>&1; \
	  FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_OUT=$$out FLAT_LIBS="$$libs" \
	  FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) FLAT_TOP_NETLIST=$(3) \
	  FLAT_SLICE_SPEF=$$slice_spef FLAT_TOP_SPEF=$$top_spef FLAT_SDC=$$sdc FLAT_SLICE_SDC=$$slice_sdc \
	  FLAT_SLICE_CONFIG=$(FLAT_SLICE_CONFIG) FLAT_SKIP_SLICE_SPEF='$(FLAT_SKIP_SLICE_SPEF)' \
	  FLAT_BUDGET_OVERRIDE='$(FLAT_BUDGET_OVERRIDE)' FLAT_LEAD_SPEC='$(FLAT_LEAD_SPEC)' \
	  FLAT_LEAD_AT='$(FLAT_LEAD_AT)' FLAT_LEAD_ONLY='$(FLAT_LEAD_ONLY)' $(7) \
	  $(FLAT_STA) -no_init -no_splash -threads $(FLAT_THREADS) -exit scripts/flat_timing.tcl 2>&1 \
	    | tee $$out/session.log | grep --line-buffered -v '^Warning 1212'; \
	  code=$${PIPESTATUS[0]}; echo $$code > $$out/exit_code; \
	  if [ ! -s $$out/summary.txt ]; then echo "flat-timing: $$mode $$corner wrote no summary (exit $$code)"; code=1; fi; \
	  if [ $$code -ne 0 ] && [ $$status -ne 1 ]; then status=$$code; fi; \
	done; \
	echo "flat-timing: summary of $(1)"; \
	for session in $(2); do \
	  out=$(1)/$${session%%:*}_$${session##*:}; head -n 1 $$out/summary.txt 2>/dev/null || echo "FIGURE flat_timing $$session result=FAIL (no summary)"; \
	  grep '^BUDGETS' $$out/budgets.rpt 2>/dev/null; \
	  grep '^PORTS' $$out/summary.txt 2>/dev/null; \
	  grep '^FIGURE clock_lead' $$out/summary.txt 2>/dev/null; \
	done; \
	if [ $$status -eq 0 ]; then echo "flat-timing: PASS"; \
	elif [ $$status -eq 3 ]; then echo "flat-timing: ESTIMATE, not a sign-off figure"; \
	else echo "flat-timing: FAIL"; fi; \
	exit $$status
endef

# Flat timing of the routed top
flat-timing:
	$(call flat_check_inputs,flat-timing,$(FLAT_SESSIONS))
	$(call flat_run,$(FLAT_WORK)/signoff,$(FLAT_SESSIONS),$(FLAT_TOP_NETLIST),$(FLAT_TOP_SPEF_SS),$(FLAT_TOP_SPEF_TT),$(FLAT_TOP_SPEF_FF))

# Lead of the forwarded clocks alone, at every corner
clock-lead:
	$(call flat_check_inputs,clock-lead,$(FLAT_LEAD_SESSIONS))
	$(call flat_run,$(FLAT_WORK)/lead,$(FLAT_LEAD_SESSIONS),$(FLAT_TOP_NETLIST),$(FLAT_TOP_SPEF_SS),$(FLAT_TOP_SPEF_TT),$(FLAT_TOP_SPEF_FF),FLAT_LEAD_ONLY=1)

# Development runs on a copy of the top's clock-tree database
# The top has no routing there, so its parasitics are an estimate of
# OpenROAD and every result is marked as an estimate: the placement
# estimate with clock wires on M5, as the tree stage takes them (or on
# FLAT_DEV_CLOCK_LAYER), or, with
# FLAT_DEV_GUIDES set to a global route's guides (route.guide beside
# 5_1_grt.odb, with that database as FLAT_DEV_SOURCE), global route's
# estimate on the flow's routing layers. With FLAT_DEV_SPEF=none the top
# nets get no parasitics at all. TT sessions are left out: the estimate
# stands for no corner, so one asked for by FLAT_DEV_SESSIONS gets no top
# SPEF and fails.
FLAT_DEV        := $(FLAT_WORK)/dev
FLAT_DEV_SOURCE ?= build/top/results/asap7/cvf_top/base/4_cts.odb
FLAT_DEV_GUIDES ?=
FLAT_DEV_CLOCK_LAYER ?= M5
FLAT_DEV_DB     := $(FLAT_DEV)/4_cts.odb
FLAT_DEV_SPEF   ?= $(FLAT_DEV)/top_estimate.spef
FLAT_DEV_RUNS   ?= $(FLAT_WORK)/dev_runs
FLAT_DEV_SESSIONS ?= $(filter-out %:TT,$(FLAT_SESSIONS))

FLAT_DEV_TOP_SPEF = $(if $(filter none,$(FLAT_DEV_SPEF)),,$(FLAT_DEV_SPEF))

flat-dev-copy:
	mkdir -p $(FLAT_DEV)
	cp $(FLAT_DEV_SOURCE) $(FLAT_DEV_DB)
	rm -f $(FLAT_DEV)/route.guide
	$(if $(FLAT_DEV_GUIDES),cp $(FLAT_DEV_GUIDES) $(FLAT_DEV)/route.guide)
	sha256sum $(FLAT_DEV_SOURCE) $(FLAT_DEV_DB) $(FLAT_DEV_GUIDES) > $(FLAT_DEV)/4_cts.sha256

# Write the netlist without physical cells, and the estimate
define FLAT_DEV_TCL
read_db $(FLAT_DEV_DB)
foreach library {$(FLAT_LIBS_SS)} {
  read_liberty $$library
}
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$$library getMasters] {
    set signals 0
    foreach mterm [$$master getMTerms] {
      if {[$$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {!$$signals} {
      lappend physical [$$master getName]
    }
  }
}
write_verilog -remove_cells $$physical $(FLAT_DEV)/4_cts.v
source $(FLOW_HOME)/platforms/asap7/setRC.tcl
if {[file exists $(FLAT_DEV)/route.guide]} {
  source flow/top/pre_global_route.tcl
  read_guides $(FLAT_DEV)/route.guide
  puts "Estimate: global route, $(FLAT_DEV)/route.guide"
  estimate_parasitics -global_routing -spef_file $(FLAT_DEV)/top_estimate.spef
} else {
  set_wire_rc -clock -layer $(FLAT_DEV_CLOCK_LAYER)
  puts "Estimate: placement, clock wires on $(FLAT_DEV_CLOCK_LAYER)"
  estimate_parasitics -placement -spef_file $(FLAT_DEV)/top_estimate.spef
}
endef

$(FLAT_DEV_DB):
	@echo "flat-timing-dev: no $(FLAT_DEV_DB), run make flat-dev-copy first"; exit 1

$(FLAT_DEV)/4_cts.v $(FLAT_DEV)/top_estimate.spef &: $(FLAT_DEV_DB)
	$(file >$(FLAT_DEV)/write_views.tcl,$(FLAT_DEV_TCL))
	$(FLAT_OPENROAD) -no_splash -no_init -threads $(FLAT_THREADS) -exit $(FLAT_DEV)/write_views.tcl \
	  > $(FLAT_DEV)/write_views.log 2>&1 || (tail -n 20 $(FLAT_DEV)/write_views.log; exit 1)

flat-timing-dev: $(FLAT_DEV)/4_cts.v $(FLAT_DEV)/top_estimate.spef
	$(call flat_run,$(FLAT_DEV_RUNS),$(FLAT_DEV_SESSIONS),$(FLAT_DEV)/4_cts.v,$(FLAT_DEV_TOP_SPEF),,$(FLAT_DEV_TOP_SPEF),FLAT_ALLOW_NO_TOP_SPEF=1 FLAT_TOP_SPEF_ESTIMATED=1)

# Lane slack inside the signed-off slice at SS and FF
# The room that the slice as built leaves for a change of its lane budgets
# (doc/plan.rst, Slice port budgets). One session a corner. With
# SLICE_LANES_WHATIF_SLVT=1 the history rows are read again with the
# lanes' buffers swapped to SLVT in the session.
SLICE_LANES_WORK ?= build/slice_lanes
SLICE_LANES_ODB  ?= build/slice/results/asap7/cvf_slice/eco/6_final.odb
SLICE_LANES_WHATIF_SLVT ?= 0

.PHONY: slice-lanes
slice-lanes:
	@mkdir -p $(SLICE_LANES_WORK)
	@set -e; for corner in SS FF; do \
	  case $$corner in \
	    SS) libs='$(FLAT_LIBS_SS)'; spef=$(FLAT_SLICE_SPEF_SS);; \
	    FF) libs='$(FLAT_LIBS_FF)'; spef=$(FLAT_SLICE_SPEF_FF);; \
	  esac; \
	  for file in $(SLICE_LANES_ODB) $$spef flow/slice/cvf_slice.sdc; do \
	    test -s $$file || { echo "FAIL: slice-lanes needs $$file"; exit 1; }; \
	  done; \
	  SLICE_LANES_LIBS="$$libs" SLICE_LANES_ODB=$(SLICE_LANES_ODB) SLICE_LANES_SPEF=$$spef \
	  SLICE_LANES_SDC=flow/slice/cvf_slice.sdc SLICE_LANES_CORNER=$$corner \
	  SLICE_LANES_WHATIF_SLVT=$(SLICE_LANES_WHATIF_SLVT) \
	  SLICE_LANES_OUT=$(SLICE_LANES_WORK)/$$corner.rpt \
	    openroad -no_splash -no_init -exit -threads 2 scripts/slice_lanes.tcl > $(SLICE_LANES_WORK)/$$corner.log 2>&1 \
	    || { echo "FAIL: slice-lanes at $$corner, see $(SLICE_LANES_WORK)/$$corner.log"; exit 1; }; \
	  cat $(SLICE_LANES_WORK)/$$corner.rpt; \
	done

# Cell and wire shares of the top's clock path to each slice, at SS and FF
# They explain how far each slice's clock moves against the top's registers
# from one corner to the other (doc/sizes.rst, Slice port budgets).
CLOCK_PATHS_WORK ?= build/slice_clock_paths
CLOCK_PATHS_ODB  ?= $(FLAT_TOP_RESULTS)/6_final.odb
CLOCK_PATHS_SDC  ?= $(FLAT_TOP_RESULTS)/6_final.sdc
CLOCK_PATHS_SLICE ?= build/top/slice

.PHONY: slice-clock-paths
slice-clock-paths:
	@mkdir -p $(CLOCK_PATHS_WORK)
	@set -e; for corner in SS FF; do \
	  case $$corner in \
	    SS) libs='$(FLAT_LIBS_SS) $(CLOCK_PATHS_SLICE)/cvf_slice_slow.lib'; spef=$(FLAT_TOP_SPEF_SS);; \
	    FF) libs='$(FLAT_LIBS_FF) $(CLOCK_PATHS_SLICE)/cvf_slice_fast.lib'; spef=$(FLAT_TOP_SPEF_FF);; \
	  esac; \
	  for file in $(CLOCK_PATHS_ODB) $(CLOCK_PATHS_SDC) $$spef $$libs; do \
	    test -s $$file || { echo "FAIL: slice-clock-paths needs $$file"; exit 1; }; \
	  done; \
	  CLOCK_PATHS_LIBS="$$libs" CLOCK_PATHS_ODB=$(CLOCK_PATHS_ODB) CLOCK_PATHS_SPEF=$$spef \
	  CLOCK_PATHS_SDC=$(CLOCK_PATHS_SDC) CLOCK_PATHS_CORNER=$$corner CLOCK_PATHS_OUT=$(CLOCK_PATHS_WORK)/$$corner.rpt \
	    openroad -no_splash -no_init -exit -threads 1 scripts/slice_clock_paths.tcl > $(CLOCK_PATHS_WORK)/$$corner.log 2>&1 \
	    || { echo "FAIL: slice-clock-paths at $$corner, see $(CLOCK_PATHS_WORK)/$$corner.log"; exit 1; }; \
	  cat $(CLOCK_PATHS_WORK)/$$corner.rpt; \
	done
