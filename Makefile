# Jundiai-CVF build and sign-off

SHELL := /bin/bash
.DEFAULT_GOAL := help

SIGNOFF ?= signoff
JOBS ?= 8

-include model/model.mk
-include flow/slice/slice.mk
-include flow/top/top.mk
-include flow/top/eco.mk

# The database that sign-off and the own checks read: the second routed
# ECO round's, which swaps thresholds alone
TOP_SIGNOFF_RESULTS := build/top/results/asap7/cvf_top/eco3

-include scripts/views.mk

-include scripts/flat_timing.mk
-include scripts/checks.mk
-include tests/scan/scan.mk
-include tests/exceptions/exceptions.mk

.PHONY: help ci function-top function-slice early-slice early-top xcheck unit signoff signoff-slice signoff-top top-rounds

help:
	@echo "make ci        lock, design and bench at both levels, slice to placement, early checks"
	@echo "make rate      cycle model of the refill schedule"
	@echo "make cases     bit-exact test case from the reference model"
	@echo "make xcheck    four-state reset run"
	@echo "make signoff   every level from a clean build to GDS, the sign-off runs, the own checks and the views"
	@echo "make views     hand-off views of both levels and the PLL, with their manifest, in build/views"
	@echo "make top-rounds  the top's ECO rounds and sign-off run, from the routed top and the slice's sign-off run"

# Sign-off groups that need only the sources
# Mutants and coverage are drawn over the whole RTL at the top, whose bench
# also tests every slice where it stands.
function-top:
	$(SIGNOFF) run signoff/cvf_top.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/cvf_top.function

function-slice:
	$(SIGNOFF) run signoff/cvf_slice.toml --only lock,design,bench --out build/signoff/cvf_slice.function

# Constraints and taps before routing
early-slice: slice-place
	$(SIGNOFF) run signoff/cvf_slice.toml --early build/slice/cvf_slice.place.odb --out build/signoff/cvf_slice.early

early-top: top-synth
	$(SIGNOFF) run signoff/cvf_top.toml --early build/top/results/asap7/cvf_top/base/1_2_yosys.v --out build/signoff/cvf_top.early

# Own checks
xcheck:
	bash tb/xcheck.sh

unit:
	python3 -m unittest discover -s model -v

ci: unit xcheck function-top function-slice slice-check-floorplan early-slice early-top
	@echo "ci: 7 passed, 0 failed"

# Every level from a clean build, then the whole sign-off run of each
# The top's stages after placement start from the placed database as it
# stands, so the placement is made first, and the routed ECO for shift mode
# follows the final stage. The own checks follow the top's sign-off run,
# whose parasitics and voltages they read.
signoff-slice: slice-check-floorplan slice-views
	$(SIGNOFF) run signoff/cvf_slice.toml -j 6 --out build/signoff/cvf_slice.full

# The top's first ECO round, of threshold swaps alone, repairs on the
# parasitics that sign-off extracts from the base database, so a partial
# run extracts them first. The second and third rounds, also of swaps
# alone, repair against a partial sign-off run of the round before (its
# parasitics, its FF reference for the outputs and its shift-mode hold
# reports) and a flat run of it (the slices' lane margins, pin by pin);
# both first plan, on that sign-off run's own sessions, faster thresholds
# for its setup misses and the capture side of hold misses with no slower
# data cell. The third round's database is the top that is signed off.
FLAT_ROUND = $(MAKE) flat-timing FLAT_SESSIONS="func:SS func:FF" FLAT_WORK=build/flat_$(1) \
	  FLAT_TOP_RESULTS=build/top/results/asap7/cvf_top/$(1) \
	  $(foreach corner,SS TT FF,FLAT_TOP_SPEF_$(corner)=build/signoff/cvf_top.$(1)_timing/parasitics/$(corner).spef) \
	  $(foreach corner,SS TT FF,FLAT_SLICE_SPEF_$(corner)=build/signoff/cvf_slice.full/parasitics/$(corner).spef) \
	  || test -s build/flat_$(1)/signoff/func_FF/budget_pins.tsv
# A partial sign-off run of a round's database, whose parasitics and
# reports the next round reads. Its verdict is FAIL (exit 1) while a slack
# item fails, as it may between rounds, so only its reports are required
# here; the next round fails itself where it cannot read them.
PARTIAL_ROUND = $(SIGNOFF) run signoff/cvf_top.toml -D top_variant=$(1) --only parasitics,slack -j 4 --out build/signoff/cvf_top.$(1)_timing \
	  || test -s build/signoff/cvf_top.$(1)_timing/report.json
# Each round's variables go to every later round's make as well: a round's
# stamp hashes its inputs again whenever a later round is made, and without
# them the first round's stamp read a repair round on the flow's single
# extraction, which ran again in place of the swap round (the clean build
# of 628c857, stopped).
TOP_ROUND1 = TOP_ECO_SWAPS_ONLY=1 TOP_ECO_SPEF_DIR=build/signoff/cvf_top.base_parasitics/parasitics
TOP_ROUND2 = $(TOP_ROUND1) TOP_ECO2_SIGNOFF_DIR=build/signoff/cvf_top.eco_timing TOP_ECO2_FLAT_DIR=build/flat_eco/signoff
TOP_ROUND3 = $(TOP_ROUND2) TOP_ECO3_SIGNOFF_DIR=build/signoff/cvf_top.eco2_timing TOP_ECO3_FLAT_DIR=build/flat_eco2/signoff
signoff-top: signoff-slice
	$(MAKE) top-place
	$(MAKE) top-final top-check-floorplan top-check-bumps
	$(SIGNOFF) run signoff/cvf_top.toml -D top_variant=base --only parasitics -j 2 --out build/signoff/cvf_top.base_parasitics
	$(MAKE) top-rounds

# The top's ECO rounds and its whole sign-off run, from the routed top, the
# base parasitics and the slice's sign-off run as they stand; each round's
# stamp skips it while its inputs are unchanged
top-rounds:
	$(MAKE) top-eco $(TOP_ROUND1)
	$(call PARTIAL_ROUND,eco)
	$(call FLAT_ROUND,eco)
	$(MAKE) top-eco2 $(TOP_ROUND2)
	$(call PARTIAL_ROUND,eco2)
	$(call FLAT_ROUND,eco2)
	$(MAKE) top-eco3 $(TOP_ROUND3)
	$(SIGNOFF) run signoff/cvf_top.toml -j 8 --out build/signoff/cvf_top.full

# The own checks run whatever the top's sign-off verdict, each of them
# (make -k), and the target fails if the build, sign-off or any check did.
signoff: unit xcheck
	status=0; $(MAKE) signoff-top || status=$$?; \
	$(MAKE) -k top-check-layout top-check-pll-ir top-check-ir flat-timing scan exceptions views || status=1; \
	exit $$status
