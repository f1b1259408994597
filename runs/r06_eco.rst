===========================================
ECO passes on r06 and a tree trial on r06
===========================================

Two runs on run r06's databases decided what the release run carries. Neither reached a routed
database: the machine that held r06's build was shut down while the ECO's reroute ran, and the
database, the logs and the trial's script went with it. The figures below are those that the runs
printed; no log of them is kept.

ECO repair passes on r06 (commit 7ac2f4f)
=========================================

The three repair passes of ``make eco`` ran on r06's routed database with the stage of commit
7ac2f4f, which adds four steps to the passes of runs/r05_r06_closure.rst:

- each clock leaf whose sinks lie in groups more than 20 um apart is moved to the nearest group,
  and a copy of its buffer drives each other group (``eco_place_leaf`` in
  ``flow/eco_procs.tcl``);
- a clock buffer whose load slew is over 60 ps at WC is upsized, up to BUFx16f
  (``eco_clock_drivers``);
- the gated branches are balanced again on the routed parasitics, in the functional pass, with
  the procedures of ``flow/balance_gates.tcl``, which may now also take out the delay buffers
  that the balancing after the tree added (``eco_balance_gates``);
- the delays are invalidated after every parasitic estimate. Before, the estimator left the
  delays computed from the SPEF in place, so the figures of a pass mixed delays from before and
  after its own estimate.

Functional pass: the leaves behind the marker crossing gates moved 25 to 31 um
(``clknet_3_7_0__062045_`` among them), 4 clock buffers were upsized, and the balancing took out
12 delay buffers and added 1. The after figures are the stage's own, at the flow's corners (WC,
and BC for hold), with r06's SPEF for unchanged nets and estimates for changed ones (ps):

=========================================  ======================  ======================
Figure                                     r06 before the ECO      After the passes
=========================================  ======================  ======================
Core insertion, func                       415.9                   374.4
Core skew                                  88.7                    47.1
Core insertion, shift (scan_clk, latest)   431.5                   389.9
Egress insertion, skew                     383.0, 62.2             364.2, 43.5
Register insertion, skew                   218.5, 21.7             218.5, 21.7
Worst register clock pin slew              82.2                    56.8
Hold, func / capture / shift               -0.7 / -0.7 / -1.7      +3.0 / +3.0 / +3.0
Setup, func / capture / shift              +23.5 / +23.5 / +34.0   +23.5 / +23.5 / +30.8
=========================================  ======================  ======================

The r06 figures are those of runs/r05_r06_closure.rst: insertion and skew from
``scripts/clock_tree.tcl`` on r06's SPEF, hold (FF) and setup (SS) from sign-off, and the clock-pin
slew from the stage's earlier passes at WC. The after figures are estimates of the stage, not of
``scripts/clock_tree.tcl`` or sign-off.

The reroute started with the router's pin access over the whole block, and after eight minutes
its first iteration had passed half the die with 668 violations. It did not end (see above).

Leaf placement at the tree stage (trial, not adopted)
=====================================================

The same leaf placement was tried in the clock tree step instead, on r06's placement: every leaf
whose sinks reach more than 25 um from its buffer (76 leaves) moved to its sinks' centre before
the tree's repair. The estimated worst leaf slew fell to 41.9 ps, against 56.8 ps for r06's tree in
the same estimate, but ``scripts/clock_tree.tcl`` after the tree read (ps):

=========================  ======================  ======================
Figure                     r06 after the tree      Trial after the tree
=========================  ======================  ======================
Core insertion, func       387.2                   393.6
Core insertion, shift      408.4                   414.8
Core skew                  41.4                    52.0
Egress insertion, skew     399.8, 46.8             402.2, 50.6
=========================  ======================  ======================

r06's own tree read 408.4 ps in shift after the tree and 431.5 ps routed, so 414.8 ps at the same
stage leaves no margin to 420 ps once routed. The trial's script was not committed, and the clock tree step stays
as in r06; the leaves are placed in the ECO stage, on routed parasitics, where the table above
shows insertion and skew falling.

What the release run takes from these
=====================================

The release run (runs/r07_release.rst) is a full run from synthesis with the flow of commit
f08ba47: r06's flow, the ECO stage of 7ac2f4f, and twelve threads a stage where r06 had eight, so
its placement and routing are not r06's.
