=================================================================
r09: far clock leaves in the tree stage, hold by Vt-flavour swaps
=================================================================

Run r09 is ``make signoff`` in a fresh clone of commit 1d30938 with no build folder, started
at 22:23, on twelve threads, on a machine of 15 cores and 47 GB. Five minutes in, during
global placement, the clone was fast-forwarded to cda9b40, which adds one
``estimate_parasitics -placement`` to ``flow/post_cts.tcl``; the tree stage, the first to read
that file, started after it. Every input that a stage read is therefore that of cda9b40. The
run ended at 00:35, after 132 minutes, with every sign-off check passing on the handed-off
database except three that failed only on ``signoff/pending`` rows under which nothing failed
any more (section Sign-off).

What r08 left, and the fixes
============================

Run r08's routed database missed hold at FF by 1.9 ps (func, capture) and 2.6 ps (shift), and
clock-pin slew at TT (63.7 ps on 5 pins of leaf ``clknet_3_5_0__062039_``). Its ECO repaired
both on its own estimates, but the router's incremental run over the whole block stopped twice
with DRT-1231 on scan-enable pins that no pass had touched (runs/r08_closure.rst). Two changes
keep the router to one run:

- **Far clock leaves in the tree stage** (``flow/post_cts.tcl``, procedures of
  ``flow/eco_procs.tcl``). On r08's tree database the slow leaf's buffer stood 76 um from its
  farthest register; 8 of the 1,251 register leaves had a register more than 40 um away. After
  the gated branches are balanced, each such leaf has its sinks grouped by place (at most 20 um
  across), the buffer moves to the group nearest to it, and each other group gets a copy of the
  buffer on the same input net, so every register keeps one buffer level.
- **Hold by Vt-flavour swaps in the ECO** (``eco_vt_hold`` in ``flow/eco_procs.tcl``). The kit's
  SLVT, LVT and RVT flavours of a cell have one outline and the same pin shapes in its LEF; only
  the threshold-implant layer differs (compared for all 212 cells of the three LEFs). Each hold
  endpoint below 3 ps gets the cells of its worst path one flavour slower, from the endpoint
  back to the launching register or port, each swap kept only where the endpoint's hold rises
  and the setup slack through the cell stays at 20 ps or more. Cells are moved or added, and the
  router run, only for what is left: a hold or setup miss, a pin over its slew limit, a clock pin
  over 60 ps at SS, or a clock skew over 70 ps in the functional pass.

Trials before the run
=====================

Each trial ran the tree stage alone (``do-4_1_cts``) on r08's placed database, or one ECO pass on
r08's routed database.

=====================================  ===========================================================
Trial                                  Outcome
=====================================  ===========================================================
Far leaves ahead of the balancing      1 far leaf found and moved. The slow r08 leaf was not among
                                       them: until the balancing takes out a delay buffer, its net
                                       is no pure register leaf.
Far leaves after the balancing         Still 1: the leaf criterion took the tree builder's dummy
                                       load (an INVx6 with no output net) for a tree level.
Dummy loads allowed                    8 leaves placed again (table below), then EST-0104
                                       (inconsistent parasitics) in the hold repair that follows;
                                       a full ``estimate_parasitics -placement`` after the edits
                                       fixed it (cda9b40).
Flavour swaps, first version           One swap (launching flop of the func miss, -1.90 to
                                       +8.27 ps), then a crash in the next: the path objects of
                                       ``find_timing_paths`` go stale once a cell is replaced. The
                                       names are now taken from them before any swap.
Flavour swaps, func on r08             31 swaps, hold at BC -1.90 ps to the 3 ps margin, no cell
                                       moved; only r08's slow leaf was left for placement edits.
Reroute with no changed net            ``flow/eco_route.tcl`` skips the router and adds no fill
                                       (38 s on r08's routed database).
=====================================  ===========================================================

Tree stage
==========

The tree stage took 4 min 49 s. Leaf drivers sized up: 3 (worst leaf slew 56.8 ps at SS on
placement estimates). Gated branches: 3 delay buffers taken out and 19 added, then 9 more. Far
leaves placed again:

==============================  ====  ============  ============================================
Leaf                            Pins  Farthest reg  Edit
==============================  ====  ============  ============================================
clknet_4_15__leaf__062051_      8     48.7 um       buffer moved 47.3 um to its sinks
clknet_3_2_0__062045_           10    43.0 um       8 of 9 sinks on a copy, 38.4 um away
clknet_3_5_0__062045_           11    53.4 um       9 of 10 sinks on a copy, 39.6 um away
clknet_3_1_0__062039_           7     65.3 um       4 of 6 sinks on a copy, 60.8 um away
clknet_3_5_0__062039_           10    75.8 um       5 of 9 sinks on a copy, 71.0 um away (r08's)
clknet_3_5_0__062049_           9     48.9 um       two copies, 2 and 5 of 8 sinks
clknet_3_0_0__062043_           8     48.7 um       buffer moved 12.7 um, 2 of 7 sinks on a copy
clknet_3_1_0__062043_           9     57.3 um       7 of 8 sinks on a copy, 54.7 um away
==============================  ====  ============  ============================================

Five clock buffers above them were sized up. Hold repair then added 3,955 buffers (r08: 3,952).
``scripts/clock_tree.tcl`` on the tree database, placement estimates, SS:

=======  ==================  ==================  ==================
Mode     Core                Egress              Register
=======  ==================  ==================  ==================
func     385.8 ps, 40.0 ps   399.8 ps, 46.8 ps   217.6 ps, 19.1 ps
shift    407.0 ps, 40.0 ps   383.3 ps, 46.8 ps   268.9 ps, 19.1 ps
=======  ==================  ==================  ==================

(insertion at the latest sink, skew; limits 420 and 80 ps). r08 had 408.4 ps in shift after the
tree, so the leaf edits cost no insertion.

Global and detailed routing
===========================

Global routing (8 min): no overflow, 866,543 um of wire (r08: 866,610), layer usage
within 0.2 points of r08's on every layer. The repair on global-route parasitics buffered 20 nets for slew (41 buffers),
repaired 20 setup endpoints by 3 Vt swaps (the flow's WNS from -33.5 to +1.6 ps over both
corners), and added 397 hold buffers (r08: 370).

Detailed routing: 1 h 6 min for the stage (1 h 2 min in the router), 33.4 GB at the peak,
0 violations.

=========  ======  ======  ======  ======  ======  ======  ======
Iteration  0       1       2       3       4       5       6
=========  ======  ======  ======  ======  ======  ======  ======
Violations 21,720  2,649   1,608   43      2       2       0
Minutes    13.0    19.1    10.8    6.1     4.6     1.0     7.8
=========  ======  ======  ======  ======  ======  ======  ======

r08's router took 1 h 38 min on the same thread count for 21,348 / 2,701 / 1,665 / 49 / 7 /
7 / 0; why r09's took less was not looked into.

ECO stage
=========

Each pass read the flow's SPEF of the routed database at both corners and the mode's own SDC.

=======  ===========================  ==========  ==========================  ==================
Pass     Before (WC setup, BC hold)   Swaps       After (BC hold)             Placement edits
=======  ===========================  ==========  ==========================  ==================
func     +25.14 ps, -5.00 ps          37          +3.02 ps                    none
capture  +25.14 ps, +3.02 ps          0           +3.02 ps                    none
shift    +27.26 ps, -0.96 ps          57          +1.17 ps                    none
=======  ===========================  ==========  ==========================  ==================

Of the 94 swaps, 57 took an input port's buffer (BUFx2) from LVT to RVT, about 2 ps each at FF,
34 a scan link's launching flop (SDFHx1) from LVT to RVT, about 8 ps each, and 3 a buffer or
inverter one flavour slower. No pin was over its slew limit and
the worst register clock pin read 58.8 ps at SS, so no cell was moved or added, and
``flow/eco_route.tcl`` ran no router. The flow's own report on the result (extracted again):
setup +25.1 ps (func, capture) and +27.3 ps (shift) at WC, hold +3.0 ps (func, capture) and
+1.2 ps (shift) at BC, and the worst clock pin 58.8 ps at WC. The ECO stage and its final
report and GDS took 12 minutes.

Setup is 28 ps lower than r08's +53.5 ps. The worst path at SS in func is an egress reset path,
``u_egr_reset.delay_stage[1]`` through the reset bypass and its buffer tree to
``g_queue[7].u_queue.send_ptr[1]/D``, at +25.1 ps. Its cause was not looked into further.

Sign-off
========

``signoff run signoff/gotland_lb.toml -j 8 --record`` on the ECO's database, as part of
``make signoff``, 30 min: SIGNOFF FAIL, with 25 checks passed. The three that failed did so only
because a row of ``signoff/pending`` had nothing under it ("nothing fails under the pending
row ...: remove the row"): slack (81 of 82 items, the hold row), clocks (27 of 28, the slew row)
and record (the record row). The rows were removed, and runs/signoff.csv committed with this
run's figures, in 8fa44db.

============================  =========================================================================
Check                         r09, handed-off database
============================  =========================================================================
slack, setup SS / TT / FF     func and capture +25.1 / +208.8 / +258.9 ps; shift +27.3 / +277.5 / +397.4 ps
slack, hold SS / TT / FF      func and capture +4.8 / +3.8 / +3.0 ps; shift +4.8 / +3.8 / +0.9 ps
clocks                        worst clock-pin slew 56.5 ps at TT (limit 60; r08: 63.7)
electrical, routing           pass; 0 router violations
drc                           0 violations in 65 of 325 windows; 31,117 markers in 14 rules that stock
                              blocks break too, not judged
lvs                           pass (metal and vias traced to the cells' pins; the kit has no LVS deck)
power, ir                     129.8 mW on the workload at TT (89.6 mW in the register files, an
                              estimate); static drop 1.08%
rtl, equiv, gatesim           pass; gatesim 22 of 22
mutants                       28 of 30 (93%), control 19 of 20; survivors 5, 12, 92
size                          83,162 placed cells, 55.5% utilization, 700,489 um of routed wire
============================  =========================================================================

Own checks
==========

All passed, in ``make signoff`` (``final-checks``), on the ECO's database and its SPEF:

- scan shift through all 16 chains, 33 of 33; four-state after reset, 45 of 45 (synthesized and
  final netlists); OCC simulation 18 of 18 on both; SLVT 11.83% (9,842 of 83,162);
- Gray pointer spread 219.9 ps (at most one egress period);
- ``scripts/clock_tree.tcl``, 54 items over 3 modes and 3 corners; at SS:

  =======  ==================  ==================  ==================
  Mode     Core                Egress              Register
  =======  ==================  ==================  ==================
  func     380.1 ps, 50.9 ps   384.2 ps, 57.1 ps   224.5 ps, 26.2 ps
  capture  380.1 ps, 50.9 ps   384.2 ps, 57.1 ps   263.9 ps, 26.2 ps
  shift    396.1 ps, 50.9 ps   377.2 ps, 57.1 ps   263.9 ps, 26.2 ps
  =======  ==================  ==================  ==================

- the floorplan check (die and core as frozen, 48.6% at the start).

The views were built from the same database and read back: 71 of 71 items (``make views-check``),
and the bad-input cases failed as due.

Before and after
================

======================================  ==========================  ==========================
Figure                                  r08, routed, before the ECO  r09, handed off
======================================  ==========================  ==========================
Hold at FF, worst mode                  -2.6 ps (shift)             +0.9 ps (shift)
Clock-pin slew at TT                    63.7 ps                     56.5 ps
Setup at SS, worst mode                 +53.5 ps                    +25.1 ps
Core skew / insertion func / shift      57.8 / 388.6 / 404.9 ps     50.9 / 380.1 / 396.1 ps
Router runs                             1, then 3 ECO attempts      1
Sign-off                                OPEN (slack, clocks)        every check passes; rows stale
======================================  ==========================  ==========================
