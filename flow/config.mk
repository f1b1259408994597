PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# DESIGN
export DESIGN_NAME     = gotland_lb
export DESIGN_NICKNAME = gotland_lb
export PLATFORM        = asap7

export FLOW_DIR = $(PROJECT)/flow

export VERILOG_FILES = $(sort $(wildcard $(PROJECT)/rtl/*.sv))
export SDC_FILE      = $(PROJECT)/constraints/flow.sdc

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# CORNERS
# Synthesis maps at the slow corner; every later stage repairs at both.
export CORNER       = WC
export CORNERS      = WC BC
export WC_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export BC_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# LVT gives the flops and the repair buffers, RVT and SLVT the rest.
export ASAP7_USE_VT = LVT RVT SLVT

# Metrics reports trace every path from the test ports through the clock muxes, which takes minutes.
export SKIP_REPORT_METRICS = 1

# SYNTHESIS
export SYNTH_SCRIPT           = $(PROJECT)/flow/synth.tcl
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_HIERARCHICAL     = 0
# The AHB slave's state keeps the RTL's encoding, so that its registers match the RTL one to one.
export SYNTH_ARGS             = -noabc -nofsm
export ADDER_MAP_FILE         =
export ABC_CLOCK_PERIOD_IN_PS = 833

# The platform's model of the register file has the wrong ports: only its Liberty view is read.
export SYNTH_BLACKBOXES = fakeregfile_128x64

export CLOCK_GATE_CELL      = ICGx2_ASAP7_75t_SL
export CLOCK_GATE_MIN_FLOPS = 8

# FLOORPLAN
# Outline frozen with the RTL: 2:1 at 48% utilization of the first scan-counted synthesis
export DIE_AREA  = 0 0 249.048 124.470
export CORE_AREA = 2.160 2.160 246.888 122.310

export POST_FLOORPLAN_TCL  = $(PROJECT)/flow/scan_swap.tcl
export IO_CONSTRAINTS      = $(PROJECT)/flow/pins.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT)/flow/macros.tcl
export POST_TAPCELL_TCL    = $(PROJECT)/flow/clusters.tcl
export PDN_TCL             = $(PROJECT)/flow/pdn.tcl

export TARGET_UTILIZATION = 0.48

# Bus stage boxes. Global routing overflowed at the inner edges of both boxes, at stage 1 with
# 60% (run r03b) and at both with 35% and 60% once repair aimed inside the slew limit (run r05).
export BUS_STAGE1_DENSITY = 0.30
export BUS_STAGE2_DENSITY = 0.45
export INGRESS_STRIP      = 6.0
export MACRO_CHANNEL      = 10.0
export MACRO_HALO         = 1.08
export MACRO_ROWS_HALO_X  = $(MACRO_HALO)
export MACRO_ROWS_HALO_Y  = $(MACRO_HALO)

# Flops outside the chains: the OCC controllers with the capture-sample flop that feeds them, the
# hclk mux and the reset synchronizers. A shifted capture sample would trigger a burst after shift.
export SCAN_EXCLUDE = capture_level* u_occ_a.* u_occ_b.* u_hclk_mux.* u_core_reset.* u_egr_reset.* u_h_reset.*

# GLOBAL ROUTING
# Up to 60 rip-up rounds. In run r05 the overflow at the bus boxes fell from 103 to 9 over the
# stock 30 and to 3 over 60, and the boxes were then made less dense.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 60 -congestion_report_iter_step 10 -verbose

export PRE_GLOBAL_ROUTE_TCL  = $(PROJECT)/flow/pre_global_route.tcl
export GRT_LAYER_ADJUSTMENTS = M2 0.65 M3 0.5 M4 0.15 M5 0.1 M6 0.1 M7 0.1

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# PLACEMENT
export PLACE_DENSITY         = 0.62

# Repair aims 20% inside the Liberty slew and capacitance limits. Long nets from small drivers
# passed repair on placement estimates at 320 ps and reached 459 ps at SS once routed.
export SLEW_MARGIN     = 20
export CAP_MARGIN      = 20
export MAX_WIRE_LENGTH = 100

# Timing-driven global placement diverged here (GPL-0304) once it kept the resizer's buffers.
# Timing is repaired after placement instead.
export GPL_TIMING_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(PROJECT)/flow/post_global_place.tcl
export POST_RESIZE_TCL       = $(PROJECT)/flow/post_resize.tcl

# Repair buffers join the supply nets only at a later stage in the stock flow, so the placed
# database would show them unconnected.
export POST_DETAIL_PLACE_TCL = $(PROJECT)/flow/post_detail_place.tcl

# The detailed placement optimizer stopped here with 'bad optional access' after reporting spacing
# faults that check_placement does not find, so legalization alone is run.
export ENABLE_DPO = 0

export SCAN_CHAINS = 16

# Most scan links hold with 10 to 20 ps to spare after the tree. A 20 ps margin sent repair
# after all 18,000 of them and stopped it at the buffer limit.
export HOLD_SLACK_MARGIN  = 5
export SETUP_SLACK_MARGIN = 0

# CLOCK TREE
# The port budgets count from the built tree, so the SDC is read again before timing repair.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(PROJECT)/flow/post_cts.tcl
export FLOW_SDC               = $(SDC_FILE)
export CTS_BUF_LIST           = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
export PRE_CTS_TCL            = $(PROJECT)/flow/pre_cts.tcl
