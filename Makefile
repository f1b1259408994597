SHELL := /bin/bash
.DEFAULT_GOAL := help

TOP     := gotland_lb
CONFIG  := signoff/$(TOP).toml
SIGNOFF := signoff
BUILD   := build

export TMPDIR := /tmp

.PHONY: help model bench eco-bench ci-bench ci-eco-bench coverage eco-coverage coverage-bad eco-bench-bad \
	eco-patch-bad early check-floorplan check-floorplan-bad selftest scan-shift slvt scan-mux-proof ci ci-flow \
	final-checks signoff equiv-rest final-four-state final-occ-sim final-scan-shift final-slvt final-clock-tree \
	final-gray-spread final-floorplan

help:
	@echo "release 1.0: make bench | coverage | synth | floorplan | place | place-check | early | check-floorplan"
	@echo "             | cts | route | final | eco | final-checks | views | views-check"
	@echo "release 1.1: make eco-tree | eco-bench | eco-coverage | eco-synth | patch | eco-final-checks"
	@echo "             | eco-views | eco-views-check | eco-views-commit"
	@echo "both:        make signoff | selftest | ci | model"

# MODELS
# Murphi models of the ordering rules; outside CI. rumur comes from Debian's packages.
model:
	command -v rumur >/dev/null || (apt-get update -qq && apt-get install -y -qq rumur)
	$(MAKE) -C model

# FUNCTION
# Two sign-off levels: release 1.0 (signoff/gotland_lb.toml, this tree as released) and release
# 1.1 (signoff/gotland_lb_eco.toml, the copy that eco/*.patch makes of it under build/eco/tree).
ECO_CONFIG := signoff/$(TOP)_eco.toml

bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench -j 4 --out $(BUILD)/signoff/bench

eco-bench: eco-tree
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench -j 4 --out $(BUILD)/signoff/eco-bench

# CI: release 1.0's bench, and release 1.1's bench and mutants on the patched copy
ci-bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench -j 4 --out $(BUILD)/signoff/ci-bench

ci-eco-bench: eco-tree
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench,mutants -j 6 --out $(BUILD)/signoff/ci-eco-bench

# Line and branch coverage of the RTL over every bench run, at least 90% of each, for each level
coverage:
	scripts/coverage.sh --out $(BUILD)/coverage

eco-coverage: eco-tree
	scripts/coverage.sh --design $(ECO_TREE)/design.json --out $(BUILD)/coverage_eco

# The coverage check must fail on a low and on a malformed lcov file.
coverage-bad:
	mkdir -p $(BUILD)/logs
	! scripts/coverage.sh --info tests/cases/coverage/low.info --exclusions tests/cases/coverage/no_exclusions.txt \
	  --out $(BUILD)/coverage_low > $(BUILD)/logs/coverage_low.log 2>&1
	grep -q "FAIL line coverage" $(BUILD)/logs/coverage_low.log
	! scripts/coverage.sh --info tests/cases/coverage/broken.info --exclusions tests/cases/coverage/no_exclusions.txt \
	  --out $(BUILD)/coverage_broken > $(BUILD)/logs/coverage_broken.log 2>&1
	grep -q "line not understood" $(BUILD)/logs/coverage_broken.log

# The ECO level's bench must fail on release 1.0's RTL: the copy with the bench, model and
# interface patches but not the RTL patch, run on its ERROR_SEEN cases (+test=registers).
ECO_BAD_TREE = build/eco/tree_no_rtl
eco-bench-bad:
	mkdir -p $(BUILD)/logs
	scripts/eco_tree.sh $(ECO_BAD_TREE) $(filter-out eco/01_rtl.patch,$(ECO_PATCHES)) > $(BUILD)/logs/eco_bench_bad_tree.log 2>&1
	python3 -c 'import json,sys; d=json.load(open(sys.argv[1])); d["bench"]["plusargs"]=["+test=registers"]; \
	  json.dump(d,open(sys.argv[1],"w"),indent=2)' $(ECO_BAD_TREE)/design.json
	! $(SIGNOFF) run $(ECO_CONFIG) --only bench -j 1 -D tree=$(ECO_BAD_TREE) --out $(BUILD)/signoff/eco-bench-bad \
	  > $(BUILD)/logs/eco_bench_bad.log 2>&1
	grep -q "FAIL  bench" $(BUILD)/logs/eco_bench_bad.log
	@echo "eco-bench-bad: the ERROR_SEEN cases fail on release 1.0's RTL"

# A patch that no longer applies with no fuzz must stop the copy: a bench patch whose context is
# one line off, as a later edit of release 1.0's bench would leave it.
eco-patch-bad:
	mkdir -p $(BUILD)/logs
	! scripts/eco_tree.sh build/eco/tree_bad eco/01_rtl.patch tests/cases/eco/stale_bench.patch \
	  > $(BUILD)/logs/eco_patch_bad.log 2>&1
	grep -q "FAIL tests/cases/eco/stale_bench.patch does not apply with no fuzz" $(BUILD)/logs/eco_patch_bad.log
	@echo "eco-patch-bad: a patch that does not apply with no fuzz stops the copy"

include flow/flow.mk
# Release 1.1's copy, synthesis and ECO stage on release 1.0's database
include flow/patch.mk

# PLACED DESIGN
early: place
	$(SIGNOFF) run $(CONFIG) --early $(PLACED_ODB) -j 4 --out $(BUILD)/signoff/early

check-floorplan: place
	$(FLOOR_CHECK)

# The floorplan check must fail on a turned macro with a pin on the wrong side, on an M9 setting
# and on an outline other than the frozen one.
check-floorplan-bad: place
	mkdir -p $(BUILD)/logs
	! CHECK_EDIT=tests/cases/check_floorplan/turned_macro.tcl $(FLOOR_CHECK) > $(BUILD)/logs/floorplan_bad_macro.log 2>&1
	grep -q "FAIL" $(BUILD)/logs/floorplan_bad_macro.log
	! SETTINGS=tests/cases/check_floorplan/wrong_layers.mk $(FLOOR_CHECK) > $(BUILD)/logs/floorplan_bad_layers.log 2>&1
	grep -q "FAIL" $(BUILD)/logs/floorplan_bad_layers.log
	! SETTINGS=tests/cases/check_floorplan/moved_outline.mk $(FLOOR_CHECK) > $(BUILD)/logs/floorplan_bad_outline.log 2>&1
	grep -q "FAIL die as frozen" $(BUILD)/logs/floorplan_bad_outline.log

# OWN CHECKS
selftest:
	scripts/selftest.sh $(BUILD)/checks/selftest

scan-shift: place
	scripts/scan_shift.sh --order $(FLOW_RESULTS)/scan_chains.txt $(PLACED_ODB) $(BUILD)/checks/scan_shift_placed

slvt: place
	DESIGN=$(PLACED_ODB) $(OPENROAD) scripts/slvt_share.tcl

# The proof behind shift mode's hold exception to the scan flops' D inputs (constraints/shift.sdc):
# with SE at 1, no SDFH cell of the kit lets D reach its state.
scan-mux-proof:
	python3 scripts/scan_mux_proof.py --out $(CHECKS)/scan_mux_proof \
	  $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_{LVT,RVT,SLVT}_{SS,TT,FF}_nldm_220123.lib

# FINAL DESIGN
# The own checks on a level's routed database, with its extracted SPEF where they time. LEVEL
# picks the level: base (release 1.0's database, results in build/checks) or eco (release 1.1's,
# results in build/checks_eco). final-checks runs them all and then fails if any failed.
LEVEL ?= base
ifeq ($(LEVEL),eco)
CHECK_STAGE  = patch
CHECK_ODB    = $(PATCH_RESULTS)/6_final.odb
CHECK_SPEF   = $(PATCH_RESULTS)/6_final.spef
CHECK_CHAINS = $(PATCH_RESULTS)/scan_chains.txt
CHECK_SYNTH  = $(ECO_SYNTH_RESULTS)/1_2_yosys.v
CHECK_SYNTH_STAGE = eco-synth
CHECKS       = $(BUILD)/checks_eco
LEVEL_BAD    = patch-bad
else
CHECK_STAGE  = eco
CHECK_ODB    = $(ECO_RESULTS)/6_final.odb
CHECK_SPEF   = $(ECO_RESULTS)/6_final.spef
CHECK_CHAINS = $(FLOW_RESULTS)/scan_chains.txt
CHECK_SYNTH  = $(FLOW_RESULTS)/1_2_yosys.v
CHECK_SYNTH_STAGE = synth
CHECKS       = $(BUILD)/checks
LEVEL_BAD    =
endif

final-four-state: $(CHECK_STAGE)
	scripts/four_state.sh $(CHECK_ODB) $(CHECKS)/four_state_final

final-occ-sim: $(CHECK_STAGE)
	scripts/occ_sim.sh $(CHECK_ODB) $(CHECKS)/occ_final

final-scan-shift: $(CHECK_STAGE)
	scripts/scan_shift.sh --order $(CHECK_CHAINS) $(CHECK_ODB) $(CHECKS)/scan_shift_final

final-slvt: $(CHECK_STAGE)
	DESIGN=$(CHECK_ODB) OUT=$(CHECKS)/slvt_final $(OPENROAD) scripts/slvt_share.tcl

# Insertion and skew of each mode at SS, against the limits, and at TT and FF for integration
final-clock-tree: $(CHECK_STAGE)
	for mode in func capture shift; do for corner in SS TT FF; do \
	  MODE=$$mode CORNER=$$corner DESIGN=$(CHECK_ODB) SPEF=$(CHECK_SPEF) OUT=$(CHECKS)/clock_tree_final \
	    $(OPENROAD) scripts/clock_tree.tcl || status=1; \
	done; done; exit $${status:-0}

final-gray-spread: $(CHECK_STAGE)
	DESIGN=$(CHECK_ODB) SPEF=$(CHECK_SPEF) OUT=$(CHECKS)/gray_spread_final $(OPENROAD) scripts/gray_spread.tcl

# The floorplan is release 1.0's, which the ECO keeps.
final-floorplan: base
	RESULTS=$(FLOW_RESULTS) $(OPENROAD) scripts/check_floorplan.tcl

# The synthesized netlist of the level
final-synth-four-state: $(CHECK_SYNTH_STAGE)
	scripts/four_state.sh $(CHECK_SYNTH) $(CHECKS)/four_state_synth

final-synth-occ-sim: $(CHECK_SYNTH_STAGE)
	scripts/occ_sim.sh $(CHECK_SYNTH) $(CHECKS)/occ_synth

FINAL_CHECKS = final-four-state final-occ-sim final-scan-shift final-slvt final-clock-tree final-gray-spread \
	final-floorplan final-synth-four-state final-synth-occ-sim scan-mux-proof $(LEVEL_BAD)

.PHONY: final-synth-four-state final-synth-occ-sim eco-final-checks

final-checks: $(CHECK_STAGE)
	$(MAKE) -k $(FINAL_CHECKS) LEVEL=$(LEVEL)

eco-final-checks: patch
	$(MAKE) final-checks LEVEL=eco

# HAND-OFF VIEWS OF EACH LEVEL
# Release 1.0's views go to build/views (flow/views.mk's defaults), release 1.1's to
# build/views_eco, which the ECO level's [[rebuilt]] names and make views-commit copies to views/.
ECO_VIEWS = VIEWS=$(CURDIR)/build/views_eco VIEWS_ODB=$(PATCH_RESULTS)/6_final.odb \
	VIEWS_SPEF=$(PATCH_RESULTS)/6_final.spef VIEWS_GDS=$(PATCH_RESULTS)/6_final.gds \
	VIEWS_CHAINS=$(PATCH_RESULTS)/scan_chains.txt

.PHONY: eco-views eco-views-check eco-views-commit
eco-views: patch
	$(MAKE) views $(ECO_VIEWS)

eco-views-check: eco-views
	$(MAKE) views-check views-bad $(ECO_VIEWS)

eco-views-commit: eco-views
	$(MAKE) views-commit $(ECO_VIEWS)

# SIGN-OFF
# Everything from a clean checkout. Release 1.0's database is built in place; then, side by side,
# release 1.0's sign-off runs (plain and --release; its figures are r10's record, which this run
# does not renew), its own checks and views, and the ECO stage, after which release 1.1's own
# checks, views and sign-off runs (--record once, then --release on the same database). Each step
# runs even when another fails (-k), and the target fails if any did.
SIGNOFF_STEPS = signoff-base-run signoff-base-release signoff-base-checks signoff-base-views \
	signoff-eco-run signoff-eco-checks signoff-eco-views

.PHONY: $(SIGNOFF_STEPS)

signoff: base
	$(MAKE) -k -j5 $(SIGNOFF_STEPS)

signoff-base-run: base
	$(SIGNOFF) run $(CONFIG) -j 4 --out $(BUILD)/signoff/gotland_lb

signoff-base-release: base
	$(SIGNOFF) run $(CONFIG) --release -j 4 --out $(BUILD)/signoff/gotland_lb_release

signoff-base-checks: base
	$(MAKE) final-checks LEVEL=base

signoff-base-views: base
	$(MAKE) views
	$(MAKE) views-check views-bad

signoff-eco-checks: patch
	$(MAKE) final-checks LEVEL=eco

# The ECO's views are a prerequisite of both steps, so that one make builds them once.
signoff-eco-views: eco-views
	$(MAKE) views-check views-bad $(ECO_VIEWS)

# The views are built first, because the ECO level's rebuilt check compares the committed ones
# with them. --record renews the ECO level's rows of runs/signoff.csv, which --release then holds.
signoff-eco-run: eco-views
	$(SIGNOFF) run $(ECO_CONFIG) -j 8 --record --out $(BUILD)/signoff/gotland_lb_eco
	$(MAKE) equiv-rest
	$(SIGNOFF) run $(ECO_CONFIG) --release -j 8 --out $(BUILD)/signoff/gotland_lb_eco_release

# The points that sign-off's equiv leaves undecided under its fixed SAT budget, proved by ABC's
# iprove on the check's own miter of them (pending row gotland_lb_eco:equiv).
equiv-rest:
	scripts/equiv_rest.sh $(BUILD)/signoff/gotland_lb_eco/equiv/abc.rest.aig $(BUILD)/checks_eco/equiv_rest \
	  $(BUILD)/signoff/gotland_lb_eco/equiv/points.txt

# CI
# The flow steps run one after another, because ORFS builds its stages in order.
ci-flow:
	$(MAKE) -j1 place place-check early check-floorplan check-floorplan-bad

ci:
	mkdir -p $(BUILD)/logs
	$(MAKE) eco-tree
	$(MAKE) -j4 --output-sync=target ci-bench ci-eco-bench ci-flow eco-bench-bad
	$(MAKE) eco-coverage coverage-bad eco-patch-bad selftest
