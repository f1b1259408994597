# HAND-OFF VIEWS
# Built from the handed-off database into build/views.
VIEWS_ODB     ?= $(FINAL_ODB)
VIEWS_CHAINS  ?= $(FLOW_RESULTS)/scan_chains.txt
VIEWS_SPEF    ?= $(FINAL_SPEF)
VIEWS_GDS     ?= $(FINAL_GDS)
VIEWS         ?= $(CURDIR)/build/views
VIEWS_MODES   := func shift capture
VIEWS_CORNERS := SS FF TT
PYTHON_EXE    ?= python3

# The SDC comes from a session at SS, where the port budgets pick their reference pins.
VIEWS_SDC_CORNER := SS

VIEWS_SPEFS := $(VIEWS_CORNERS:%=$(VIEWS)/gotland_lb_%.spef)
VIEWS_SDCS  := $(VIEWS_MODES:%=$(VIEWS)/gotland_lb_%.sdc)
VIEWS_LIBS  := $(foreach mode,$(VIEWS_MODES),$(VIEWS_CORNERS:%=$(VIEWS)/gotland_lb_$(mode)_%.lib))
VIEWS_INPUT := constraints/environment.sdc constraints/ports.sdc constraints/crossings.sdc \
	flow/views_timing.tcl flow/views_cells.tcl

VIEWS_SESSION = FLOW_HOME=$(FLOW_HOME) DESIGN=$(VIEWS_ODB) SPEF=$(VIEWS_SPEF)
VIEWS_CHECK   = $(PYTHON_EXE) scripts/check_views.py --views $(VIEWS) --design $(VIEWS_ODB)

.PHONY: views views-check views-bad views-commit

views: $(VIEWS)/gotland_lb.gds $(VIEWS)/gotland_lb.lef $(VIEWS)/gotland_lb.v $(VIEWS_SPEFS) $(VIEWS_SDCS) $(VIEWS_LIBS) \
	$(VIEWS)/gotland_lb_scan_chains.txt

# Chain order, domain and length, one line a chain, as the scan stitch and the ECO wrote them
$(VIEWS)/gotland_lb_scan_chains.txt: $(VIEWS_CHAINS)
	mkdir -p $(VIEWS)/logs
	cp $< $@

$(VIEWS)/gotland_lb.gds: $(VIEWS_GDS)
	mkdir -p $(VIEWS)/logs
	cp $< $@

# Abstract and netlist
$(VIEWS)/gotland_lb.lef $(VIEWS)/gotland_lb.v &: $(VIEWS_ODB) flow/views_layout.tcl
	mkdir -p $(VIEWS)/logs
	( time DESIGN=$(VIEWS_ODB) OUT=$(VIEWS) $(OPENROAD) flow/views_layout.tcl ) > $(VIEWS)/logs/layout.log 2>&1

# The kit has one set of extraction rules, so every corner gets the same parasitics. The corners
# differ in their Liberty files only.
$(VIEWS)/gotland_lb_%.spef: $(VIEWS_SPEF)
	mkdir -p $(VIEWS)/logs
	cp $< $@

# Constraints as integration reads them, with every source, variable and reference pin resolved
$(VIEWS)/gotland_lb_%.sdc: $(VIEWS_ODB) $(VIEWS_SPEF) constraints/%.sdc $(VIEWS_INPUT)
	mkdir -p $(VIEWS)/logs
	( time MODE=$* CORNER=$(VIEWS_SDC_CORNER) VIEW=sdc OUT=$@ $(VIEWS_SESSION) $(OPENROAD) flow/views_timing.tcl ) \
	  > $(VIEWS)/logs/sdc_$*.log 2>&1

# One session for each mode and corner, because with several corners loaded the fast view takes
# the slow corner's clock-to-output.
$(VIEWS)/gotland_lb_%.lib: $(VIEWS_ODB) $(VIEWS_SPEF) $(VIEWS_INPUT) $(VIEWS_MODES:%=constraints/%.sdc)
	mkdir -p $(VIEWS)/logs
	( time MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) VIEW=liberty OUT=$@ $(VIEWS_SESSION) \
	  $(OPENROAD) flow/views_timing.tcl ) > $(VIEWS)/logs/liberty_$*.log 2>&1

# READ-BACK
views-check: views
	$(VIEWS_CHECK) --jobs 3 > $(VIEWS)/logs/check.log 2>&1 || (tail -40 $(VIEWS)/logs/check.log; exit 1)
	tail -25 $(VIEWS)/logs/check.log

# The read-back must fail on an abstract with a pin on the wrong side, and on a Liberty view
# without one of the mode's clock pins.
views-bad: views
	mkdir -p $(VIEWS)/logs
	! $(VIEWS_CHECK) --only lef --lef tests/cases/views/moved_pin.lef --out $(VIEWS)/check_bad \
	  > $(VIEWS)/logs/bad_lef.log 2>&1
	grep -q "FAIL lef pin sides" $(VIEWS)/logs/bad_lef.log
	! $(VIEWS_CHECK) --only liberty --liberty tests/cases/views/no_clock_pin.lib --modes func --corners SS \
	  --out $(VIEWS)/check_bad > $(VIEWS)/logs/bad_liberty.log 2>&1
	grep -q "FAIL func SS liberty clock pins" $(VIEWS)/logs/bad_liberty.log

# COMMITTED VIEWS
# The release commits its abstract, its Liberty views and its scan chain table, which sign-off's
# rebuilt check holds to the ones just built.
VIEWS_COMMITTED := views

views-commit: $(VIEWS)/gotland_lb.lef $(VIEWS_LIBS) $(VIEWS)/gotland_lb_scan_chains.txt
	mkdir -p $(VIEWS_COMMITTED)
	cp $(VIEWS)/gotland_lb.lef $(VIEWS_LIBS) $(VIEWS)/gotland_lb_scan_chains.txt $(VIEWS_COMMITTED)/
