# RELEASE 1.0 BASE
# Release 1.0's handed-off database, built in place by the flow of flow/flow.mk and flow/eco.mk.
BASE_ODB     = $(ECO_RESULTS)/6_final.odb
BASE_SPEF    = $(ECO_RESULTS)/6_final.spef
BASE_CHAINS  = $(FLOW_RESULTS)/scan_chains.txt

.PHONY: base eco-tree eco-synth patch patch-bad

base: eco

# RELEASE 1.1: THE PATCHED COPY
# Release 1.1 is release 1.0's tree with the patches of eco/ applied, in name order and with no
# fuzz, to a copy under build/eco/tree. The copy holds every file that a patch touches and every
# file that the copy's synthesis and bench read; its design file names paths inside the copy only.
# The copy is made in a scratch folder and then synced by content, so that a file whose content
# is unchanged keeps its date and the stages after it are not redone.
ECO_TREE       = build/eco/tree
ECO_PATCHES    = $(sort $(wildcard eco/*.patch))
ECO_TREE_INPUT = rtl tb flow constraints doc/interface.rst design.json
ECO_TREE_STAMP = build/eco/tree.stamp

eco-tree:
	scripts/eco_tree.sh $(ECO_TREE) $(ECO_PATCHES)

$(ECO_TREE_STAMP): $(ECO_PATCHES) scripts/eco_tree.sh scripts/eco_design.py $(shell find $(ECO_TREE_INPUT) -type f)
	scripts/eco_tree.sh $(ECO_TREE) $(ECO_PATCHES)
	touch $@

# The copy's synthesis, with the release's own synthesis script and settings (its copy of flow/)
ECO_SYNTH_RESULTS = $(FLOW_WORK)/results/asap7/gotland_lb/eco_synth
ECO_SYNTH_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/$(ECO_TREE)/flow/config.mk \
	FLOW_HOME=$(FLOW_HOME) \
	WORK_HOME=$(FLOW_WORK) \
	NUM_CORES=$(FLOW_CORES) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)' \
	FLOW_VARIANT=eco_synth

# In order (-j1), because the flow's synthesis rule names two outputs without grouping them, and
# under a parallel make it runs twice at once.
eco-synth: $(ECO_TREE_STAMP)
	$(ECO_SYNTH_ORFS) -j1 synth

# FUNCTIONAL ECO
# The new RTL's synthesis gives the changed registers' cones, which are copied into the base with
# every base cell in its place. Then one repair pass a mode, the changed nets routed with every
# other net held, and the flow's own final report, extraction and GDS as FLOW_VARIANT=patch.
PATCH_RESULTS = $(FLOW_WORK)/results/asap7/gotland_lb/patch
PATCH_OBJECTS = $(FLOW_WORK)/objects/asap7/gotland_lb/patch
PATCH_REPORTS = $(FLOW_WORK)/reports/asap7/gotland_lb/patch
PATCH_ORFS    = $(ORFS) FLOW_VARIANT=patch NUM_CORES=$(ECO_CORES)
PATCH_NETS    = $(PATCH_OBJECTS)/patch_nets.txt
PATCH_CELLS   = $(PATCH_OBJECTS)/patch_cells.txt
PATCH_REPORT  = $(PATCH_REPORTS)/patch.rpt
PATCH_REPAIR  = $(PATCH_REPORTS)/patch_repair.rpt
PATCH_TIMING  = $(PATCH_REPORTS)/eco_timing.rpt
PATCH_SYNTH   = $(ECO_SYNTH_RESULTS)/1_synth.odb
PATCH_TCL     = flow/patch.tcl flow/patch_procs.tcl flow/patch_logic.tcl

# The stage runs its steps in order (-j1), also under a parallel make signoff, because the
# patch's lists of cells and nets and its chain table are written by its first step.
patch: base eco-synth
	$(MAKE) -j1 --no-print-directory $(PATCH_TIMING) $(PATCH_PATHS)

$(PATCH_OBJECTS)/patched.odb: $(BASE_ODB) $(PATCH_SYNTH) $(PATCH_TCL)
	mkdir -p $(PATCH_OBJECTS) $(PATCH_REPORTS) $(PATCH_RESULTS)
	PATCH_BASE=$(BASE_ODB) PATCH_SYNTH=$(PATCH_SYNTH) PATCH_CLOCK_ROOT=u_occ_a.u_clk_or \
	  PATCH_CHAINS_IN=$(BASE_CHAINS) PATCH_CHAINS_OUT=$(PATCH_RESULTS)/scan_chains.txt \
	  PATCH_NETS=$(PATCH_NETS) PATCH_CELLS=$(PATCH_CELLS) PATCH_REPORT=$(PATCH_REPORT) \
	  PATCH_OUTPUT=$@ $(PATCH_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/patch.tcl RUN_LOG_NAME_STEM=patch

$(PATCH_CELLS) $(PATCH_NETS) $(PATCH_RESULTS)/scan_chains.txt: $(PATCH_OBJECTS)/patched.odb ;

# The check of the next states must refuse a term whose base net has the wrong polarity.
PATCH_BAD = $(CURDIR)/build/patch_bad
patch-bad: $(BASE_ODB) $(PATCH_SYNTH) $(PATCH_TCL)
	rm -rf $(PATCH_BAD)
	mkdir -p $(PATCH_BAD)
	! PATCH_FAULT=term PATCH_BASE=$(BASE_ODB) PATCH_SYNTH=$(PATCH_SYNTH) PATCH_CLOCK_ROOT=u_occ_a.u_clk_or \
	  PATCH_CHAINS_IN=$(BASE_CHAINS) PATCH_CHAINS_OUT=$(PATCH_BAD)/scan_chains.txt \
	  PATCH_NETS=$(PATCH_BAD)/patch_nets.txt PATCH_CELLS=$(PATCH_BAD)/patch_cells.txt PATCH_REPORT=$(PATCH_BAD)/patch.rpt \
	  PATCH_OUTPUT=$(PATCH_BAD)/patched.odb $(ORFS) FLOW_VARIANT=patch_bad run RUN_SCRIPT=$(CURDIR)/flow/patch.tcl \
	  RUN_LOG_NAME_STEM=patch > $(PATCH_BAD)/run.log 2>&1
	grep -q "Fault: the term for" $(PATCH_BAD)/patch.rpt
	grep -q "the next state of .* differs from the new synthesis" $(PATCH_BAD)/run.log
	test ! -e $(PATCH_BAD)/patched.odb
	@echo "patch-bad: the check of the next states refused the faulty term"

# One repair pass a mode, each in a session of its own. Arguments: mode, input database.
define patch_pass
	ECO_MODE=$(1) ECO_INPUT=$(2) ECO_OUTPUT=$(PATCH_OBJECTS)/patch_$(1).odb ECO_SPEF=$(BASE_SPEF) \
	  ECO_NETS=$(PATCH_NETS) PATCH_CELLS=$(PATCH_CELLS) PATCH_REPAIR_REPORT=$(PATCH_REPAIR) \
	  $(PATCH_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/patch_repair.tcl RUN_LOG_NAME_STEM=patch_$(1)
endef

$(PATCH_OBJECTS)/patch_func.odb: $(PATCH_OBJECTS)/patched.odb flow/patch_repair.tcl $(ECO_TCL)
	rm -f $(PATCH_REPAIR)
	$(call patch_pass,func,$<)

$(PATCH_OBJECTS)/patch_capture.odb: $(PATCH_OBJECTS)/patch_func.odb
	$(call patch_pass,capture,$<)

$(PATCH_OBJECTS)/patch_shift.odb: $(PATCH_OBJECTS)/patch_capture.odb
	$(call patch_pass,shift,$<)

# Only the changed nets are routed. Every other net is held as special wiring in a scratch
# session, because whole-block ECO routing on this design stopped with DRT-1231 or did not end.
# A held wire that crosses a new cell's pin on M2 leaves that pin no access, and the router then
# shorts to it in every round. The third round therefore also routes the held nets that the second
# round's markers name, and so does every round after it (ECO_HELD_RELEASE = 2), up to five
# rounds. Held nets whose wires cross a new cell's own metal are routed from the first round
# (ECO_HELD_CELLS). The stage lists every released net; they are base edits.
HELD_ROUTE = flow/eco_held_route.tcl flow/eco_held_scratch.tcl flow/eco_held_def.py

$(PATCH_RESULTS)/6_1_fill.odb: $(PATCH_OBJECTS)/patch_shift.odb $(PATCH_CELLS) $(HELD_ROUTE)
	rm -rf $(PATCH_OBJECTS)/held
	ECO_HELD_INPUT=$< ECO_HELD_NETS=$(PATCH_NETS) ECO_HELD_OUTPUT=$@ ECO_HELD_WORK=$(PATCH_OBJECTS)/held \
	  ECO_HELD_CELLS=$(PATCH_CELLS) ECO_HELD_RELEASE=2 ECO_HELD_ROUNDS=5 \
	  ECO_HELD_THREADS=$(ECO_CORES) $(PATCH_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_held_route.tcl \
	  RUN_LOG_NAME_STEM=patch_route
	cp $(ECO_RESULTS)/6_1_fill.sdc $(PATCH_RESULTS)/6_1_fill.sdc

$(PATCH_RESULTS)/6_final.odb: $(PATCH_RESULTS)/6_1_fill.odb
	$(PATCH_ORFS) do-6_report do-gds
	cp $(PATCH_RESULTS)/6_1_fill.sdc $(PATCH_RESULTS)/6_final.sdc

# Worst setup and hold through the new cells, each mode at both corners, on the routed result
PATCH_PATHS = $(PATCH_REPORTS)/patch_paths.rpt
$(PATCH_PATHS): $(PATCH_RESULTS)/6_final.odb flow/patch_paths.tcl flow/eco_load.tcl
	rm -f $@
	for mode in func shift capture; do \
	  ECO_MODE=$$mode ECO_INPUT=$< ECO_SPEF=$(PATCH_RESULTS)/6_final.spef PATCH_CELLS=$(PATCH_CELLS) \
	    PATCH_PATHS_REPORT=$@ $(PATCH_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/patch_paths.tcl \
	    RUN_LOG_NAME_STEM=patch_paths_$$mode || exit 1; \
	done

# Worst setup and hold of every mode at both corners, with the flow's extraction of the result
$(PATCH_TIMING): $(PATCH_RESULTS)/6_final.odb flow/eco_report.tcl flow/eco_load.tcl
	rm -f $@
	for mode in func shift capture; do \
	  ECO_MODE=$$mode ECO_INPUT=$< ECO_SPEF=$(PATCH_RESULTS)/6_final.spef ECO_REPORT=$@ \
	    $(PATCH_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_report.tcl RUN_LOG_NAME_STEM=patch_report_$$mode || exit 1; \
	done
