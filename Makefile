SHELL := /bin/bash
.DEFAULT_GOAL := help

TOP     := gotland_lb
CONFIG  := signoff/$(TOP).toml
SIGNOFF := signoff
BUILD   := build

export TMPDIR := /tmp

.PHONY: help model bench ci-bench coverage coverage-bad early check-floorplan check-floorplan-bad \
	selftest four-state occ-sim scan-shift slvt scan-mux-proof ci ci-flow final-checks signoff equiv-rest \
	final-four-state final-occ-sim final-scan-shift final-slvt final-clock-tree final-gray-spread \
	final-floorplan base patch

help:
	@echo "make model | bench | coverage | synth | floorplan | place | place-check | early | check-floorplan | cts | route | final | eco | final-checks | views | views-check | signoff | selftest | ci"

# MODELS
# Murphi models of the ordering rules; outside CI. rumur comes from Debian's packages.
model:
	command -v rumur >/dev/null || (apt-get update -qq && apt-get install -y -qq rumur)
	$(MAKE) -C model

# FUNCTION
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench -j 4 --out $(BUILD)/signoff/bench

ci-bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants -j 6 --out $(BUILD)/signoff/ci-bench

# Line and branch coverage of the RTL over every bench run, at least 90% of each
coverage:
	scripts/coverage.sh --out $(BUILD)/coverage

# The coverage check must fail on a low and on a malformed lcov file.
coverage-bad:
	mkdir -p $(BUILD)/logs
	! scripts/coverage.sh --info tests/cases/coverage/low.info --exclusions tests/cases/coverage/no_exclusions.txt \
	  --out $(BUILD)/coverage_low > $(BUILD)/logs/coverage_low.log 2>&1
	grep -q "FAIL line coverage" $(BUILD)/logs/coverage_low.log
	! scripts/coverage.sh --info tests/cases/coverage/broken.info --exclusions tests/cases/coverage/no_exclusions.txt \
	  --out $(BUILD)/coverage_broken > $(BUILD)/logs/coverage_broken.log 2>&1
	grep -q "line not understood" $(BUILD)/logs/coverage_broken.log

include flow/flow.mk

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

four-state: synth
	scripts/four_state.sh $(FLOW_RESULTS)/1_2_yosys.v $(BUILD)/checks/four_state_synth

occ-sim: synth
	scripts/occ_sim.sh $(FLOW_RESULTS)/1_2_yosys.v $(BUILD)/checks/occ_synth

scan-shift: place
	scripts/scan_shift.sh --order $(FLOW_RESULTS)/scan_chains.txt $(PLACED_ODB) $(BUILD)/checks/scan_shift_placed

slvt: place
	DESIGN=$(PLACED_ODB) $(OPENROAD) scripts/slvt_share.tcl

# The proof behind shift mode's hold exception to the scan flops' D inputs (constraints/shift.sdc):
# with SE at 1, no SDFH cell of the kit lets D reach its state.
scan-mux-proof:
	python3 scripts/scan_mux_proof.py --out $(BUILD)/checks/scan_mux_proof \
	  $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_{LVT,RVT,SLVT}_{SS,TT,FF}_nldm_220123.lib

# FINAL DESIGN
# The own checks on the routed database, with its extracted SPEF where they time. Each writes its
# result under build/checks, and final-checks runs them all and then fails if any failed.
final-four-state: patch
	scripts/four_state.sh $(FINAL_ODB) $(BUILD)/checks/four_state_final

final-occ-sim: patch
	scripts/occ_sim.sh $(FINAL_ODB) $(BUILD)/checks/occ_final

final-scan-shift: patch
	scripts/scan_shift.sh --order $(FINAL_CHAINS) $(FINAL_ODB) $(BUILD)/checks/scan_shift_final

final-slvt: patch
	DESIGN=$(FINAL_ODB) OUT=$(BUILD)/checks/slvt_final $(OPENROAD) scripts/slvt_share.tcl

# Insertion and skew of each mode at SS, against the limits, and at TT and FF for integration
final-clock-tree: patch
	for mode in func capture shift; do for corner in SS TT FF; do \
	  MODE=$$mode CORNER=$$corner DESIGN=$(FINAL_ODB) SPEF=$(FINAL_SPEF) OUT=$(BUILD)/checks/clock_tree_final \
	    $(OPENROAD) scripts/clock_tree.tcl || status=1; \
	done; done; exit $${status:-0}

final-gray-spread: patch
	DESIGN=$(FINAL_ODB) SPEF=$(FINAL_SPEF) OUT=$(BUILD)/checks/gray_spread_final $(OPENROAD) scripts/gray_spread.tcl

# The floorplan is release 1.0's, which the ECO keeps.
final-floorplan: base
	RESULTS=$(BASE_RESULTS)/base $(OPENROAD) scripts/check_floorplan.tcl

FINAL_CHECKS = final-four-state final-occ-sim final-scan-shift final-slvt final-clock-tree final-gray-spread \
	final-floorplan patch-bad

final-checks: patch
	$(MAKE) -k $(FINAL_CHECKS) four-state occ-sim scan-mux-proof

# Everything from a clean checkout: the flow to GDS, the post-route ECO, then side by side the own
# checks, the sign-off command and the hand-off views, which all read the ECO's database and none
# another's results. Each step runs even when another fails (-k), and the target fails if any did.
# The sign-off run writes its main figures to runs/signoff.csv (--record), for the record check.
SIGNOFF_STEPS = signoff-final-checks signoff-run signoff-views

.PHONY: $(SIGNOFF_STEPS)

signoff: patch
	$(MAKE) -k -j4 $(SIGNOFF_STEPS)

signoff-final-checks:
	$(MAKE) final-checks

# The views are built first, because sign-off's rebuilt check compares the committed ones with them.
signoff-run: views
	$(SIGNOFF) run $(CONFIG) -j 8 --record --out $(BUILD)/signoff/full
	$(MAKE) equiv-rest

# The points that sign-off's equiv leaves undecided under its fixed SAT budget, proved by ABC's
# iprove on the check's own miter of them (pending row gotland_lb:equiv).
equiv-rest:
	scripts/equiv_rest.sh $(BUILD)/signoff/full/equiv/abc.rest.aig $(BUILD)/checks/equiv_rest \
	  $(BUILD)/signoff/full/equiv/points.txt

signoff-views: views
	$(MAKE) views-check views-bad

# CI
# The flow steps run one after another, because ORFS builds its stages in order.
ci-flow:
	$(MAKE) -j1 place place-check early check-floorplan check-floorplan-bad

ci:
	mkdir -p $(BUILD)/logs
	$(MAKE) -j2 --output-sync=target ci-bench ci-flow
	$(MAKE) coverage coverage-bad selftest
