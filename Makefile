SHELL := /bin/bash
.DEFAULT_GOAL := help

TOP     := gotland_lb
CONFIG  := signoff/$(TOP).toml
SIGNOFF := signoff
BUILD   := build

export TMPDIR := /tmp

.PHONY: help model bench ci-bench coverage coverage-bad early check-floorplan check-floorplan-bad selftest \
	scan-shift slvt scan-mux-proof ci ci-flow final-checks signoff final-four-state final-occ-sim final-scan-shift \
	final-slvt final-clock-tree final-scan-enable final-scan-enable-bad final-gray-spread final-floorplan

help:
	@echo "make bench | coverage | synth | floorplan | place | place-check | early | check-floorplan"
	@echo "     | cts | route | final | eco | final-checks | views | views-check | views-commit"
	@echo "     | signoff | selftest | ci | model"

# MODELS
# Murphi models of the ordering rules; outside CI. rumur comes from Debian's packages.
model:
	command -v rumur >/dev/null || (apt-get update -qq && apt-get install -y -qq rumur)
	$(MAKE) -C model

# FUNCTION
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench -j 4 --out $(BUILD)/signoff/bench

# CI: the bench and its mutants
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

.PHONY: base
base: eco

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
# The own checks on the routed database, with its extracted SPEF where they time. final-checks runs
# them all and then fails if any failed.
CHECK_ODB    = $(FINAL_ODB)
CHECK_SPEF   = $(FINAL_SPEF)
CHECK_CHAINS = $(FLOW_RESULTS)/scan_chains.txt
CHECK_SYNTH  = $(FLOW_RESULTS)/1_2_yosys.v
CHECKS       = $(BUILD)/checks

final-four-state: eco
	scripts/four_state.sh $(CHECK_ODB) $(CHECKS)/four_state_final

final-occ-sim: eco
	scripts/occ_sim.sh $(CHECK_ODB) $(CHECKS)/occ_final

final-scan-shift: eco
	scripts/scan_shift.sh --order $(CHECK_CHAINS) $(CHECK_ODB) $(CHECKS)/scan_shift_final

final-slvt: eco
	DESIGN=$(CHECK_ODB) OUT=$(CHECKS)/slvt_final $(OPENROAD) scripts/slvt_share.tcl

# Insertion and skew of each mode at SS, against the limits, and at TT and FF for integration
final-clock-tree: eco
	for mode in func capture shift; do for corner in SS TT FF; do \
	  MODE=$$mode CORNER=$$corner DESIGN=$(CHECK_ODB) SPEF=$(CHECK_SPEF) OUT=$(CHECKS)/clock_tree_final \
	    $(OPENROAD) scripts/clock_tree.tcl || status=1; \
	done; done; exit $${status:-0}

# scan_en and test_mode in shift mode, from their ports, at SS and FF
final-scan-enable: eco
	for corner in SS FF; do \
	  CORNER=$$corner DESIGN=$(CHECK_ODB) SPEF=$(CHECK_SPEF) OUT=$(CHECKS)/scan_enable_final \
	    $(OPENROAD) scripts/scan_enable_timing.tcl || status=1; \
	done; exit $${status:-0}

# With scan_en and test_mode held by case analysis, as shift mode had them before, the same check
# finds no path from either port and must fail.
final-scan-enable-bad: eco
	mkdir -p $(BUILD)/logs
	! CORNER=SS DESIGN=$(CHECK_ODB) SPEF=$(CHECK_SPEF) SDC=tests/cases/scan_enable/shift_held.sdc \
	  OUT=$(CHECKS)/scan_enable_held $(OPENROAD) scripts/scan_enable_timing.tcl > $(BUILD)/logs/scan_enable_held.log 2>&1
	grep -q "FAIL scan_en/inputs   0 of" $(BUILD)/logs/scan_enable_held.log

final-gray-spread: eco
	DESIGN=$(CHECK_ODB) SPEF=$(CHECK_SPEF) OUT=$(CHECKS)/gray_spread_final $(OPENROAD) scripts/gray_spread.tcl

final-floorplan: eco
	RESULTS=$(FLOW_RESULTS) $(OPENROAD) scripts/check_floorplan.tcl

# The synthesized netlist
final-synth-four-state: synth
	scripts/four_state.sh $(CHECK_SYNTH) $(CHECKS)/four_state_synth

final-synth-occ-sim: synth
	scripts/occ_sim.sh $(CHECK_SYNTH) $(CHECKS)/occ_synth

FINAL_CHECKS = final-four-state final-occ-sim final-scan-shift final-slvt final-clock-tree final-scan-enable final-scan-enable-bad final-gray-spread \
	final-floorplan final-synth-four-state final-synth-occ-sim scan-mux-proof

.PHONY: final-synth-four-state final-synth-occ-sim

final-checks: eco
	$(MAKE) -k $(FINAL_CHECKS)

# SIGN-OFF
# Everything from a clean checkout. The database is built in place; then, side by side, its own
# checks, its views and the sign-off runs. The views come first in the sign-off step, because the
# rebuilt check compares the committed ones with them. --record renews runs/signoff.csv, which
# --release then holds on the same database. Each step runs even when another fails (-k), and the
# target fails if any did.
SIGNOFF_STEPS = signoff-run signoff-checks signoff-views

.PHONY: $(SIGNOFF_STEPS)

signoff: base
	$(MAKE) -k -j3 $(SIGNOFF_STEPS)

signoff-run: views
	$(SIGNOFF) run $(CONFIG) -j 8 --record --out $(BUILD)/signoff/gotland_lb
	$(SIGNOFF) run $(CONFIG) --release -j 8 --out $(BUILD)/signoff/gotland_lb_release

signoff-checks: base
	$(MAKE) final-checks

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
