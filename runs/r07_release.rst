===============================================
r07: make signoff from a clean checkout (1.0)
===============================================

Run r07 is ``make signoff`` in a fresh clone of commit f08ba47 with an empty build folder, the
release run of Gotland-LB 1.0: the flow from synthesis on twelve threads, the post-route ECO stage,
then the own checks, ``signoff run`` and the hand-off views side by side. It started at 10:54 on a
machine of 15 cores and 48 GB.

Flow to the routed database
===========================

Stage times from the flow's log (s) and peak memory (MB):

=====================  =======  ======
Stage                  Time     Memory
=====================  =======  ======
Synthesis              38       842
Floorplan, 4 steps     205      1,192
Placement, 5 steps     459      1,455
Clock tree             658      2,402
Global route           1,397    3,313
=====================  =======  ======

Every figure of placement, tree and global routing equals r06's: the gate spread before and after
the balancing (core -28.6..+50.7 ps and -10.9..+18.5 ps), 3 leaf drivers sized (worst leaf slew
56.8 ps at the slow corner), 3,952 hold buffers after the tree, 869,989 um of global wire with no
overflow, and 68 slew buffers and 524 hold buffers on global-route parasitics. Up to global
routing the flow therefore repeats r06 on twelve threads and on another machine.

Detailed routing took 3 hours 18 minutes at a peak of 34 GB (r06: 2 hours 8 minutes on eight
threads, on the machine of r06). Its first four iterations left 27,739, 4,197, 2,809 and 110
violations, as in r06, and then the two runs part: r06 ended with none after the fifth iteration,
r07 left 5, then 2 on M3 through two more iterations of about six minutes each, and none after the
eighth. From detailed routing on, r07's database is therefore not r06's. Fill, extraction, the
final report and the GDS followed in 7 minutes, at 15:12.

An OpenSTA query on that routed database with the flow's SPEF, the TT libraries and the func
constraints (a script outside the repository, not a project check) read the clock-pin slew that
sign-off read on r06: 79.9 ps at ``g_queue[1].u_queue.marker_cross_tag[7]``, 56 pins over 60 ps.

ECO stage: repair passes
========================

The three passes of ``make eco`` (``flow/eco.tcl``, one session a mode) printed the same figures as
the passes on r06 (runs/r06_eco.rst). Flow corners, the routed SPEF for unchanged nets and
placement estimates for changed ones (ps):

=======  ========================  ========================  ========================
Mode     After: WC setup, hold     After: BC hold            Worst clock pin, WC
=======  ========================  ========================  ========================
func     +23.5, +14.0              +3.0                      56.8
capture  +23.5, +13.4              +3.0                      56.8
shift    +30.8, +13.4              +3.0                      56.8
=======  ========================  ========================  ========================

Before the functional pass the database read +23.5 ps of setup, +7.9 ps of hold at WC and -0.7 ps
at BC, 82.2 ps at the worst clock pin, and core insertion and skew of 415.9 and 88.7 ps; after
the leaf placement, 4 upsized clock buffers and the balancing, core insertion and skew read 374.4
and 47.1 ps, egress 364.2 and 43.5 ps, and hclk 218.5 and 21.7 ps, on the stage's estimate. The
capture and shift passes print their before figures (-14.6 ps of hold at BC, 78.5 ps at a clock
pin) ahead of estimating the nets that the earlier passes changed, so those figures time moved and
new nets on stale or missing parasitics and say nothing of the design. 446 nets were left to
reroute.

The passes took 16 minutes (func 6, capture 5, shift 5) and ended at 15:28, 4 hours 34 minutes
after the start.

ECO stage: reroute
==================

``flow/eco_route.tcl`` took the wires off the 446 nets, recomputed pin access for the whole block
(8 minutes) and began its first iteration over the whole die at 15:36, with no violation at 20%
after 7.5 minutes, at up to 25 GB. The first iteration took 38.5 minutes and left 1,666 violations,
most of them metal spacing on M2 (702) and M1 (203) and shorts on M2 to M6 (274), at a peak of
31 GB. r07 was stopped at 16:18, at the start of the second iteration.

Not run
=======

Because r07 was stopped in the reroute, the ECO's final report, extraction and GDS, its timing
report, ``make final-checks``, ``signoff run`` and the views were not made, and no figure of the
ECO's routed database exists. The release is therefore not made, and every row of
``signoff/pending`` stays.

The run's length decides what follows. On this machine the flow took 4 hours 34 minutes to the
ECO's reroute, whose first iteration alone took 38.5 minutes, then the ECO's report and GDS, and the sign-off steps side by side (the full ``signoff run`` took 36 minutes on
r04). Detailed routing is most of it: 27,739 violations after its first iteration, most on M2
(6,519 end-of-line keep-out, 4,474 recheck, 2,708 shorts) and M3, where the flow's global routing
leaves a layer adjustment of 0.25 on every layer. The next release run needs that time cut.
