ECO_BASE    ?= $(FLOW_RESULTS)
ECO_ODB     ?= $(ROUTED_ODB)
ECO_SPEF    ?= $(ECO_BASE)/6_final.spef
ECO_SDC     ?= $(ECO_BASE)/6_1_fill.sdc
ECO_CORES   ?= 8

ECO_OBJECTS = $(FLOW_WORK)/objects/asap7/gotland_lb/eco
ECO_NETS    = $(ECO_OBJECTS)/eco_nets.txt
ECO_REPORT  = $(FLOW_WORK)/reports/asap7/gotland_lb/eco/eco_timing.rpt
ECO_ORFS    = $(ORFS) FLOW_VARIANT=eco NUM_CORES=$(ECO_CORES)
ECO_TCL     = flow/eco.tcl flow/eco_load.tcl flow/eco_procs.tcl flow/balance_gates.tcl

# One repair pass a mode, each in a session of its own, because the port budget procedures keep
# one set of input delays a session. Arguments: mode, input database.
define eco_pass
	mkdir -p $(ECO_OBJECTS)
	ECO_MODE=$(1) ECO_INPUT=$(2) ECO_OUTPUT=$(ECO_OBJECTS)/eco_$(1).odb ECO_SPEF=$(ECO_SPEF) \
	  ECO_NETS=$(ECO_NETS) $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=eco_$(1)
endef

.PHONY: eco

# POST-ROUTE ECO
# Hold, slew and clock-leaf repair on the routed database, then the flow's own final report,
# extraction and GDS as FLOW_VARIANT=eco.
eco: final
	$(MAKE) --no-print-directory $(ECO_REPORT)

$(ECO_OBJECTS)/eco_func.odb: $(ECO_ODB) $(ECO_SPEF) $(ECO_TCL)
	rm -f $(ECO_NETS)
	$(call eco_pass,func,$(ECO_ODB))

$(ECO_OBJECTS)/eco_capture.odb: $(ECO_OBJECTS)/eco_func.odb
	$(call eco_pass,capture,$<)

$(ECO_OBJECTS)/eco_shift.odb: $(ECO_OBJECTS)/eco_capture.odb
	$(call eco_pass,shift,$<)

$(ECO_RESULTS)/6_1_fill.odb: $(ECO_OBJECTS)/eco_shift.odb flow/eco_route.tcl
	ECO_INPUT=$< ECO_NETS=$(ECO_NETS) ECO_SDC=$(ECO_SDC) \
	  $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=eco_route

$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/6_1_fill.odb
	$(ECO_ORFS) do-6_report do-gds
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc

# Worst setup and hold of every mode at both corners, with the flow's extraction of the result
$(ECO_REPORT): $(ECO_RESULTS)/6_final.odb flow/eco_report.tcl flow/eco_load.tcl
	rm -f $@
	for mode in func shift capture; do \
	  ECO_MODE=$$mode ECO_INPUT=$< ECO_SPEF=$(ECO_RESULTS)/6_final.spef ECO_REPORT=$@ \
	    $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_report.tcl RUN_LOG_NAME_STEM=eco_report_$$mode || exit 1; \
	done
