FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK ?= $(CURDIR)/build/orfs

# The platform sets its own list, so ours goes on make's command line. DFFHQx4 has no scan twin.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7*

# The flow's stages run one after another, so each takes twelve of the machine's fifteen cores. The
# count is fixed, so that a run repeats exactly.
FLOW_CORES ?= 12

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	FLOW_HOME=$(FLOW_HOME) \
	WORK_HOME=$(FLOW_WORK) \
	NUM_CORES=$(FLOW_CORES) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)'

FLOW_RESULTS = $(FLOW_WORK)/results/asap7/gotland_lb/base
FLOW_REPORTS = $(FLOW_WORK)/reports/asap7/gotland_lb/base
PLACED_ODB   = $(FLOW_RESULTS)/3_place.odb
ROUTED_ODB   = $(FLOW_RESULTS)/6_final.odb

# The post-route ECO writes the database that the checks, the views and sign-off read.
ECO_VARIANT ?= eco
ECO_RESULTS  = $(FLOW_WORK)/results/asap7/gotland_lb/$(ECO_VARIANT)
FINAL_ODB    = $(ECO_RESULTS)/6_final.odb
FINAL_SPEF   = $(ECO_RESULTS)/6_final.spef
FINAL_GDS    = $(ECO_RESULTS)/6_final.gds
OPENROAD     = openroad -exit -no_init -no_splash -threads 4

# Floorplan and scan targets of the placed design and the flow's settings
FLOOR_CHECK = RESULTS=$(FLOW_RESULTS) $(OPENROAD) scripts/check_floorplan.tcl

.PHONY: synth floorplan place place-check cts route final

synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) place

# Constraints, macros and supplies of the placed design
place-check: place
	FLOW_HOME=$(FLOW_HOME) PLACED=$(PLACED_ODB) CHECK_DIR=$(FLOW_REPORTS)/place_check \
	  $(OPENROAD) flow/check_placed.tcl

cts:
	$(ORFS) cts

route:
	$(ORFS) route

# Fill, the final report with extraction, the netlist and the merged GDS
final:
	$(ORFS) finish

include flow/eco.mk
include flow/views.mk
