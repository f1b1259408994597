=============================================================
r05 and r06: closure runs from synthesis to a routed database
=============================================================

Both runs are the flow of the frozen RTL from a clean synthesis on eight threads, with every cause
fix of the r04 sign-off that changes synthesis, stitch, tree or settings:

- the AHB slave keeps its RTL state encoding (``SYNTH_ARGS = -noabc -nofsm``);
- the die and core are fixed settings (``DIE_AREA``, ``CORE_AREA``), held by the floorplan check;
- the clock, reset and test pins sit at the centre of the south edge, under OCC A;
- each ``scan_out`` passes an AND with ``test_mode`` at the stitch;
- repair aims 20% inside the slew and capacitance limits and buffers nets at 100 um;
- the flow SDC budgets every port against scan_clk as shift mode does, and counts
  ``test_capture`` from the capture mode's reference register;
- after the tree, the register leaf drivers are sized and the gated branches balanced
  (``flow/balance_gates.tcl``, runs/r05_tree_trials.rst).

r05 (commit 1d47594) and r06 (commit 0d2650d) differ only in the density of the bus stage boxes:
35% and 60% in r05, 30% and 45% in r06. r06 took r05's synthesis.

Placement and tree
==================

=============================================  ===================  ===================
Item                                           r05                  r06
=============================================  ===================  ===================
Utilization at the floorplan                   48.6%                48.6%
Repair at placement, 20% margins               4,227 buffers        4,287 buffers
Long wires buffered at 100 um                  46 nets, 70 buffers  44 nets, 65 buffers
Clock leaf drivers sized                       10                   3
Gates from the ungated mean, before / after    -39.4..+48.2 /       -28.6..+50.7 /
balancing (core, ps)                           -11.7..+22.0         -10.9..+18.5
Hold buffers after the tree                    4,371                3,952
=============================================  ===================  ===================

``scripts/clock_tree.tcl`` after the tree, slow corner, placement parasitics with M5 clock wires
(insertion and skew, ps):

==========  =====================  =====================  =====================
Domain      r05 func               r06 func               r06 shift
==========  =====================  =====================  =====================
core        394.3, 48.6            387.2, 41.4            408.4, 41.4
egress      421.8, 61.9            399.8, 46.8            383.3, 46.8
register    219.2, 20.3 (hclk)     217.6, 19.1 (hclk)     268.9, 19.1
==========  =====================  =====================  =====================

r05's latest egress sink was the clock pin of queue 5's register file, on its own buffer. The same
check read r04's tree 22 ps above its routed figure, so the r05 tree was not stopped for it.

Global routing
==============

r05 overflowed at the inner edges of the two bus stage boxes. With the stock 30 rip-up rounds::

   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
   M4              747806        263953           35.30%             1 /  0 / 14
   Total          4177709       1261111           30.19%             3 /  3 / 21

The overflow fell from 103 to 9 over those rounds (5 to 30). With 60 rounds it reached 3, at
x = 19 um (stage 1) and x = 246 um (stage 2), and a second round with the stage 2 clock's
non-default rule dropped (GRT-0273) still ended in GRT-0116. The cells in the two boxes were the
same in number as in r04 (2,678 and 1,862 below the band top, against 2,670 and 1,833), so the
margin that r04 had there was small. r06 made the boxes wider (23.4 and 15.6 um, from 20.1 and
11.7) and routed with no overflow::

   M4              747806        249190           33.32%             0 /  0 /  0
   Total          4178005       1234047           29.54%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 869989 um

Repair on global-route parasitics in r06, both corners loaded: 68 buffers in 33 nets for slew, 24
setup endpoints worked on (the repair table ends at g_queue[0].u_queue.side_line[6] with a negative
total that it did not reduce further), and 486 hold endpoints repaired with 524 buffers::

   [INFO RSZ-0094] Found 24 endpoints with setup violations.
   [INFO RSZ-0046] Found 486 endpoints with hold violations.
       final |       0 |     524 |            0 |    +0.2% |   5.000 |   0.000 | u_distributor.desc_ts[1381]$_DFF_P_/SI

Detailed routing of r06 started at once, on eight threads.

``r06_global_route.png`` shows r06 after global routing (``scripts/layout_image.tcl`` on
``5_1_grt.odb``): the queue macros under the north pins, the holding FIFO at the west, and the bus
band along the south with its soft blockages between the two stage boxes and the pins in the
middle.

Detailed routing and the routed database (r06)
==============================================

Detailed routing took 2 hours 8 minutes and ended with no violation (27,739 after the first
iteration, 4,197, 2,809, 110, then 0). Fill, extraction and GDS followed, 2 hours 52 minutes from
the floorplan in all. 83,305 placed standard cells, SLVT 11.81% (9,839).

Sign-off on the routed database before the ECO stage (``signoff run --only
slack,clocks,electrical,parasitics,routing -D layout=base``):

====================================  ===================================  ===================================
Check                                 r04                                  r06
====================================  ===================================  ===================================
Hold, func FF                         -10.8 ps, 4 endpoints                -0.7 ps, 2 endpoints
Hold, capture FF                      -38.3 ps                             -0.7 ps, 2 endpoints
Hold, shift FF                        -66.0 ps (-79.2 at SS)               -1.7 ps, 18 endpoints (in_ts)
Output hold, shift FF                 -8.3 ps, 22 ahb_hrdata               met
Slew                                  87 pins over 320 ps at SS            none over
Parasitics                            32 nets without full parasitics      complete
Routing                               pass                                 pass
====================================  ===================================  ===================================

The remaining hold misses are the short paths ``u_marker.mk_tag[23]`` into
``g_queue[2].u_queue.marker_cross_tag[5]`` and the ``in_ts`` ports into ``u_ingress.beat_ts``, for
the ECO stage.

Own checks on the routed netlist and SPEF:

============================================  =============================================
``scripts/four_state.sh``                     45 passed, 0 failed (``scan_out`` known)
``scripts/scan_shift.sh``                     33 passed, 0 failed (16 chains)
``scripts/occ_sim.sh``                        18 passed, 0 failed
``scripts/gray_spread.tcl``                   16 passed, 0 failed, 219.7 ps at worst
``scripts/slvt_share.tcl``                    11.81%
``scripts/clock_tree.tcl``, core              func 415.9 ps, shift 431.5 ps, skew 88.7 ps
``scripts/clock_tree.tcl``, egress            func 383.0 ps, shift 374.7 ps, skew 62.2 ps
``scripts/clock_tree.tcl``, register          func 218.5 ps, shift 258.0 ps, skew 21.7 ps
============================================  =============================================

The tree is worse routed than r04's, not better. The placement estimate after the tree had read
41.4 ps of core skew. The two latest groups are the ``marker_cross_tag`` registers of queues 1 and
0 (gates _111506_ and _111512_, 73 registers each), at +57.4 and +48.6 ps from the ungated mean of
340.5 ps, and every register of both groups sits behind delay buffers that ``balance_gates.tcl``
added from the placement estimate. The ungated registers span 327.3 to 358.4 ps, and the next
gated groups are +23 to +27 ps late, so without those two the core sinks span 327 to 376 ps. The
balancing must therefore be judged on routed parasitics: the next step is to take those buffers
out again in the ECO stage, where the extracted parasitics are read, and to balance there.

``r06_routed.png`` shows the routed and filled block.

Power and IR drop (``signoff run --only power,ir -D layout=base``): 129.8 mW on the workload at TT,
89.6 mW of it in the register files by their typical view and 3 mW each (an estimate), and a static
drop of 1.08% on VSS and 1.07% on VDD against 3%, at queue 6's register file.

ECO repair passes on r06
========================

``make eco``'s three repair passes ran on r06's routed database (four threads, about 15 minutes).
Its reroute has not been run yet. Flow corners, r06's SPEF for unchanged nets and
placement estimates for changed ones (ps):

=======  ======================  ==============  ======================  ==============
Mode     Before: WC setup, hold  Before: BC hold  After: WC setup, hold   After: BC hold
=======  ======================  ==============  ======================  ==============
func     +23.5, +7.9             -0.7            +23.5, +13.9            +3.0
capture  +23.5, +13.6            -8.8            +23.5, +13.9            +3.0
shift    +34.0, +13.9            -5.4            +34.0, +13.9            +3.0
=======  ======================  ==============  ======================  ==============

Capture and shift start below sign-off's figures. This record first gave as the cause that each
pass also times the nets that the passes before it changed, on placement estimates; that was not
shown. Each pass prints its before figures ahead of estimating the nets that the earlier passes
changed, so moved and new nets are timed there on stale or missing parasitics, and the passes of
that commit also left the delays computed from the SPEF in place after each estimate. The stage
now invalidates the delays after every estimate (runs/r06_eco.rst, runs/r07_release.rst). No pin was over the slew limit. The clock-pin
slew was not mended: the worst register clock pin stood at 82.2 ps at WC before the passes and at
78.4 ps after them (``g_queue[0].u_queue.marker_cross_w[7]``), although the passes split ten
leaves of 7 to 16 registers behind the marker crossing gates of queues 0 to 2. Halving the load
of a BUFx12f leaf left its slew within 1 ps, so the slew of these leaves comes from their wires,
not their fanout. The first run of the passes stopped in capture on a split that the func pass had
already made under the same name; the split now carries the mode in its name.

The sign-off clocks check on r06 before the ECO (2,578 s) passed the trees and the port skews and
failed clock-pin slew at TT in every mode: 79.9 ps against 60 ps on 56 pins, at
``g_queue[1].u_queue.marker_cross_tag[7]`` (r04: 63.8 ps on 20 pins).
