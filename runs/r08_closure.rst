============================================================
r08: global routing off M2 and M3, then route, ECO, sign-off
============================================================

Run r08 is the flow of commit b02114c, which sets the global router's layer adjustments in a
PRE_GLOBAL_ROUTE_TCL hook, on twelve threads, on a machine of 15 cores and 48 GB.

Its stages up to the clock tree were made by ``make signoff`` in a fresh clone of the parent
commit 7b82ebf with an empty build folder, started at 16:55: the hook is read only by global
routing, so those stages have the same inputs at both commits. Their figures equal r06's and
r07's (3,952 hold buffers after the tree; the same gated-branch balancing). The clock tree
database was then copied, with its date, into a checkout of b02114c, and ``make signoff`` went on
there from global routing. r08 is therefore a closure run, not a run from a clean checkout.

Layer adjustments, judged at global routing
===========================================

Detailed routing of r06 and r07 left 27,739 violations after its first iteration, most on M2
(end-of-line keep-out, shorts) and M3, and took 2 hours 8 minutes (r06, eight threads) and
3 hours 18 minutes (r07, twelve threads). The platform's global routing keeps a flat 0.25 of
every layer from M2 to M7 in reserve, so it loads M2 and M3, where the detailed router also
reaches the cells' pins, and leaves M5 and M7 nearly empty.

Three global routes from r08's clock-tree database, with the first route's congestion report
(GRT-0096; usage is demand over the resource that the adjustment leaves):

==========================================  ========  ========  ========  ========  ========  ========  ========  ==========
Adjustments                                 M2        M3        M4        M5        M6        M7        Overflow  Wire
==========================================  ========  ========  ========  ========  ========  ========  ========  ==========
0.25 on M2 to M7 (platform)                 45.0%     41.8%     33.3%     15.8%     29.1%     2.2%      0         869,989 um
M2 0.5, M3 0.4, M4 0.2, M5 to M7 0.15       50.5%     46.6%     39.6%     20.7%     30.1%     2.9%      0         not kept
M2 0.65, M3 0.5, M4 0.15, M5 to M7 0.1      54.4%     48.7%     40.3%     22.8%     31.1%     3.5%      0         866,610 um
==========================================  ========  ========  ========  ========  ========  ========  ========  ==========

With the last set, the demand on M2 fell from 301,974 to 156,882 (48% less) and on M3 from
405,906 to 313,849 (23% less), the total demand stayed within 1% (1,224,946 against 1,234,047),
and no gcell overflowed. The middle set was stopped during its repair. The repair that
follows on global-route parasitics also found less to do: 23 slew misses and 2 resized cells
(flat: 35 and 4), 19 setup endpoints (24), and 370 hold buffers (524); more of the wire lies on
the upper layers, whose resistance is lower, which is the likely reason. The last set was
committed.

Detailed routing with the platform's adjustments had begun as well, and was stopped at half its
first iteration (6 minutes 54 seconds, 6,218 violations, 23.9 GB) when the last set's global route
had ended; with that set the first iteration reached 20% in 1 minute 53 seconds, against 2 minutes
30 seconds.

Detailed routing
================

Detailed routing took 1 hour 38 minutes on twelve threads at a peak of 33.5 GB and ended with no
violation, 700,562 um of wire and 886,367 vias. Per iteration (``5_2_route.log``, DRT-0195,
DRT-0199 and DRT-0267):

==========================  ==========  ===========
Iteration                   Violations  Time
==========================  ==========  ===========
0th                         21,348      19 min 7 s
1st                         2,701       26 min 12 s
2nd                         1,665       15 min 6 s
3rd                         49          9 min 9 s
4th, guides tiles           7           8 min 43 s
5th, guides tiles           7           3 min 5 s
6th, stubborn tiles         0           11 min 46 s
==========================  ==========  ===========

r06 and r07 left 27,739, 4,197, 2,809 and 110 violations after the same four iterations. The
first iteration's violations are still mostly on M2 (4,257 end-of-line keep-out, 3,969 recheck,
1,196 shorts), where the router reaches the pins whatever global routing does.

Fill, extraction, the final report and the GDS followed in 5 minutes.

Sign-off on the routed database before the ECO
==============================================

``signoff run --only slack,clocks -D layout=base`` on the routed database (four jobs). Setup passed
in every mode and corner, and hold missed at FF only, on few endpoints:

- func and capture: 4 endpoints, -1.9 ps at worst, ``g_queue[7].u_queue.sideband[379]`` into the
  scan input of ``g_queue[7].u_queue.marker_cross_tag[8]``;
- shift: 26 endpoints, -2.6 ps at worst, ``in_ts[41]`` into ``u_ingress.beat_ts[41]``.

Worst setup and hold per mode and corner (ps):

=======  ========  ========  ========  =======  =======  =======
Mode     Setup SS  Setup TT  Setup FF  Hold SS  Hold TT  Hold FF
=======  ========  ========  ========  =======  =======  =======
func     +53.5     +212.3    +261.1    +11.4    +6.6     -1.9
capture  +53.5     +212.3    +261.1    +11.4    +6.6     -1.9
shift    +56.9     +300.0    +417.3    +11.4    +6.6     -2.6
=======  ========  ========  ========  =======  =======  =======

The clocks check passed the trees and the port registers' skew in every mode and corner, and
failed clock-pin slew at TT in each mode: 63.7 ps at ``g_queue[1].u_queue.marker_cross_tag[8]``,
5 pins over 60 ps (r06: 79.9 ps, 56 pins). The check took 43 minutes.

``scripts/clock_tree.tcl`` (at commit 9804606, which adds TT and FF) with the flow's SPEF of the
routed database passes every mode at SS. Insertion and skew in ps, late derate:

=======  ======  ===============  ===============  ===============
Mode     Corner  core             egress           register
=======  ======  ===============  ===============  ===============
func     SS      388.6, 57.8      386.9, 57.6      223.1, 25.6
func     TT      300.0, 49.3      296.9, 50.5      168.1, 20.2
func     FF      254.0, 47.1      250.8, 49.2      138.5, 17.2
capture  SS      388.6, 57.8      386.9, 57.6      263.2, 25.6
capture  TT      300.0, 49.3      296.9, 50.5      196.6, 20.2
capture  FF      254.0, 47.1      250.8, 49.2      160.5, 17.2
shift    SS      404.9, 57.8      379.6, 57.6      263.2, 25.6
shift    TT      311.9, 49.3      291.3, 50.5      196.6, 20.2
shift    FF      263.5, 47.1      245.5, 49.2      160.5, 17.2
=======  ======  ===============  ===============  ===============

Core skew and shift-mode core insertion, which r06 missed (88.7 and 431.5 ps against 80 and
420 ps), pass here before any ECO, since the tree's wires now lie more on M4 and above: the same
tree and the same balancing as r06 and r07 up to the clock-tree stage.

ECO stage: repair passes
========================

The three passes of ``make eco`` took 12 minutes. Their own figures, at the flow's corners, with the
routed SPEF for unchanged nets and placement estimates for changed ones (ps):

=======  =============================  ==============================  ==============================
Mode     Before: WC setup, BC hold      After: WC setup, BC hold        Worst clock pin at WC, after
=======  =============================  ==============================  ==============================
func     +53.5, -1.9                    +53.5, +3.0                     53.9
capture  +53.5, -6.4                    +53.5, +3.0                     53.9
shift    +56.9, -6.4                    +56.9, +3.0                     53.9
=======  =============================  ==============================  ==============================

The routed tree of r08 is already better than r06's: before the functional pass the stage read
core insertion and skew of 388.6 and 57.8 ps (r07 before its ECO: 415.9 and 88.7), egress 386.9 and
57.6 ps, and the worst clock pin at 67.3 ps, on the one leaf ``clknet_3_5_0__062039_`` whose
buffer sat 71.2 um from 5 of its 9 sinks. The pass moved that leaf to its sinks, sized up one
clock buffer and balanced the gated branches: core 373.1 and 42.7 ps, egress 371.5 and 42.1 ps,
hclk 223.1 and 25.6 ps. As on r07, the capture and shift passes print their before figures ahead
of estimating the nets that the earlier passes changed. The passes changed 312, 10 and 128 nets,
449 in all to reroute.

``r08_routed.png`` and ``r08_routed_small.png`` show the routed database before the ECO stage
(``scripts/layout_image.tcl`` at 1,200 pixels, scaled down by ImageMagick's ``convert``): the
register files along the north edge and at the west, and the routing over the whole core.

ECO stage: reroute
==================

``flow/eco_route.tcl`` took the wires off the 449 nets and ran the detailed router on the whole
block, which stopped twice with DRT-1231 at the start of its 2nd iteration, each time on the scan
enable pin of a flop that no pass had touched. The script then takes the wires off that pin's net
and runs the router again, up to three times:

=========  ===========  =====================  =====================  ===========================================================
Attempt    Pin access   0th iteration          1st iteration          End
=========  ===========  =====================  =====================  ===========================================================
1          4 min 28 s   1,455, 15 min 50 s     816, 17 min 41 s       DRT-1231, ``u_regs.ack_rdata[23]$_SDFF_PP0_/SE``
2          4 min 42 s   2,273, 17 min 3 s      1,632, 13 min 1 s      DRT-1231, ``g_queue[5].u_queue.fifo_data[73]$_DFF_P_/SE``
3          2 min 42 s   stopped at 30%         not run                stopped at 21:06
=========  ===========  =====================  =====================  ===========================================================

A script outside the repository listed the cells within about 1 um of each of the two flops in
the routed database and in the last pass's database. Around ``g_queue[5].u_queue.fifo_data[73]``
only the decap and filler cells differ, which the ECO takes out before legalization and the flow
had not yet placed during its own detailed routing either; around ``u_regs.ack_rdata[23]`` the
balancing also took out the delay buffer ``clkbal_2_2``, 1.4 um away. The stage's edits thus
left both flops and nearly all their neighbours as they were; why the router finds no access point
on such a pin in its 2nd iteration was not found.

Each attempt costs about 40 minutes before the 2nd iteration, and each run of the router over
the whole block 15 to 18 minutes an iteration, so an ECO reroute here is as long as half a
detailed route. r08 was stopped in the third attempt, since a sign-off run on its result could no
longer end in the run's time. The ECO's database, its report and GDS, its own checks, its sign-off
and the views were therefore not made.

Full sign-off on the routed database before the ECO
===================================================

With the ECO's database not made, ``signoff run -j 12 -D layout=base`` judged r08's routed
database, its GDS and the flow's netlist, with every check (19 minutes 25 seconds):
**SIGNOFF OPEN**, 26 checks passed, open: slack, clocks and record; not applicable: frozen,
antenna, rebuilt, levels and faults. The run was not recorded (no ``--record``), since the ECO's
database is the one that is handed off.

- slack: hold at FF as above (-1.9 and -2.6 ps); every setup, recovery, gating and output check
  passes;
- clocks: clock-pin slew at TT 63.7 ps on 5 pins in each mode; trees and port skew pass;
- electrical: no pin over slew or capacitance (worst slew 285.1 ps at SS against 320 ps);
- routing: no open, short or rule violation on 82,968 signal nets; drc: the deck's 258 rules on
  65 of 325 windows, no violation beyond those that stock blocks break too; lvs: no short, open or
  unlabelled port (the kit has no LVS deck; the metal is traced to the cells' pins);
- power 129.8 mW on the workload at TT (89.6 mW in the register files, by their typical view and
  3 mW each, an estimate; 17.7 mW in the clock tree); static drop 1.08% on VSS and 1.07% on VDD;
- gatesim, rtl, equiv, crossings, sdc, constrained, exceptions, bench, coverage and mutants pass
  (survivors 5, 12 and 92, as before); 83,126 placed cells, 55.5% utilization.

The own checks on the same routed database (the scripts that ``make final-checks`` runs, called
with r08's ``6_final.odb`` and SPEF) all passed:

=======================================  ==============================================
Check                                    r08, routed, before the ECO
=======================================  ==============================================
``scripts/scan_shift.sh``                33 passed (16 chains)
``scripts/occ_sim.sh``                   18 passed
``scripts/four_state.sh``                45 passed
``scripts/slvt_share.tcl``               11.84% (9,838 of 83,126 cells)
``scripts/gray_spread.tcl``              16 passed, worst 217.8 ps
``scripts/clock_tree.tcl``               every mode at SS, TT and FF (table above)
=======================================  ==============================================

What follows
============

On r08's routed database the block misses only hold at FF (by at most 2.6 ps) and the slew of one
clock leaf at TT, and both are what the ECO stage repairs on its estimate. The ECO's reroute is the
obstacle: it costs two to three passes of the router over the whole block, and it stops on
untouched pins. The next run therefore moves the stage's repairs ahead of detailed routing, where
the router's first pass takes them in at no extra cost:

- the clock-leaf placement and the clock-buffer sizing of ``flow/eco_procs.tcl`` in the tree stage,
  where the trial on r06 (runs/r06_eco.rst) was not adopted because its shift-mode core insertion
  of 414.8 ps after the tree left no margin once routing had added 23 ps; with r08's layer
  adjustments the same tree reads 404.9 ps routed against 408.4 ps after the tree;
- hold repair on global-route parasitics with a margin that covers the 2.6 ps by which routing
  moved the FF hold of r08, judged by the number of buffers that it takes;
- the post-route ECO then only as a check, or for a few cells.
