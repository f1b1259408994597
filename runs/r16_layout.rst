=====================================
Run r16: the repairs laid out afresh
=====================================

Run r16 takes the whole flow from synthesis to the post-route repair on the RTL,
constraints and flow files of commit c07430f: ``STATUS.ERROR_SEEN`` in ``rtl/``,
the lanes that take a packet once it is routed, the reset synchronizers whose
plain stages a low port clears in test mode, and shift mode with ``scan_en``
and ``test_mode`` timed against scan_clk (the flow's SDC times ``scan_en`` as
it times ``test_mode``). The stages up to the routed database were made with
``make place`` and ``make eco`` in the working tree on twelve threads, with an
empty build folder. The post-route repair that was handed off is the
swaps-only form of commit 6e95536 (``ECO_EDITS=swaps``), made on the same
routed database, and sign-off ran on it with ``make signoff``. It was not one
``make signoff`` from a clean checkout.

Stages
======

=============================  ========  ====================================================
Stage                          Ended     Figures
=============================  ========  ====================================================
Synthesis                      16:09:35  67,582 cells (r15: 67,700)
Floorplan and placement        16:22:16  setup repaired to +0.25 ps at placement estimates
Clock tree                     16:33:06  4,575 hold buffers (+2.9% area)
Global routing                 16:51:55  no overflow, 876,884 um (r15: 866,543)
Detailed routing               19:29:05  2 h 37 min; 21,891 / 2,611 / 1,768 / 74 / 10 / 10 / 0
Fill and final report          19:30:35
Repair passes with edits       19:53     53 flavour swaps in func, then 27 slew buffers, 4 hold buffers, one clock buffer moved
Rerouting of 297 nets          stopped   two attempts, stopped at 00:19 (section Post-route repair)
Swaps-only repair passes       00:19     53 flavour swaps in func, none in capture and shift
test_mode port rewire          01:11     16 gate pins moved behind the port's input buffer
Held routing of 2 nets         01:17     one round, 0 markers; 83,689 held nets unchanged
Fill, report, GDS              01:25
=============================  ========  ====================================================

Times are the files' stamps in the build folder (UTC). Detailed routing took
twice r15's 1 h 10 min for about the same violations by iteration, on a machine
that also ran the bench builds and, from 18:16, CI on four cores.

Post-route repair
=================

The repair passes report, at both corners with the flow's SPEF (WC is SS, BC is
FF):

=======  ===============  ===============  ===============  ===============
Mode     Setup WC before  Hold BC before   Setup WC after   Hold BC after
=======  ===============  ===============  ===============  ===============
func     +24.48 ps        -3.42 ps         +24.48 ps        +3.00 ps
capture  +24.48 ps        +3.00 ps         +24.48 ps        +3.00 ps
shift    +39.22 ps        +3.07 ps         +39.22 ps        +3.07 ps
=======  ===============  ===============  ===============  ===============

The 53 flavour swaps of the functional pass mend the hold miss alone. In the
first form of the stage the pass then went on to placement edits, for two
reasons that were not misses. Its own setup figure, read in the session that
had just swapped the cells, was -1,041.9 ps at SS, where the capture pass read
+24.48 ps from the saved database. And one clock leaf had 60.0 ps at SS, the
stand-in the pass uses for the 60 ps limit at TT. The edits (27 buffers from a
slew repair with a 20% margin, 4 hold buffers and one clock buffer moved) left
297 nets to reroute, and the block's router took them as follows:

=========  ==============================  =================================================
Attempt    Iterations                      End
=========  ==============================  =================================================
1          1,631 / 865 violations,         DRT-1231 on the SI pins of
           about 40 min each               ``u_distributor.desc_ts[167]`` and ``u_regs.ack_rdata[0]``
2          2,499 after iteration 0         stopped in iteration 1 at 00:19, not converging
=========  ==============================  =================================================

A first try at 19:54 had met DRT-1231 on ``u_distributor.desc_ts[1955]`` after
25 minutes. ``flow/eco_route.tcl`` now keeps the nets that DRT-1231 names with
the changed ones, so that a rerun unroutes them first. The stage now stops each
pass after the swaps (``ECO_EDITS=swaps``, commit 6e95536). With the swaps
alone it took 29.5 minutes to the flow's report, whose figures are the
"after" columns above, and no net was rerouted. The clock trees measured by
the pass: core_clk 14,778 sinks, 377.6 ps insertion and 41.1 ps skew; egr_clk
3,355 sinks, 400.3 and 60.1 ps.

test_mode port buffer
=====================

Sign-off on the swaps-only database (stopped once the cause below was known)
passed lock, placement, size, structure, design, lvs, grid, equiv, crossings
(17 of 17), parasitics, corners, slack (84 of 84) and coverage, and failed
electrical on one item::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: test_mode

The scan stitch (``flow/scan_stitch.tcl``) gates each of the 16 scan outputs
with ``test_mode`` at the port net, before placement puts an input buffer on
that net, so the port drove the 16 AND gates directly. While every mode held
``test_mode`` by case analysis, the check did not look at it. The stage now
moves the 16 gate pins behind the port's buffer (``flow/eco_port_rewire.tcl``)
and routes the two changed nets with every other net held as special wiring
(``flow/eco_held_route.tcl``): one round, no marker, and 83,689 held nets
compared unchanged. The stitch itself still gates at the port, so the next
layout of the whole flow needs the same step or a stitch that connects behind
the buffer.

Sign-off
========

Before the post-route stage, on the routed database (``signoff run
signoff/gotland_lb.toml -D layout=base --only
structure,crossings,equiv,rtl,gatesim``), structure passed 7 of 7, equiv 6 of
6, rtl 7 of 7 and gatesim 24 of 24. crossings failed in shift mode on 46
crossings from ``core_rst_n`` and ``hresetn`` into scan_clk flops, the reset
bypass that shift mode shows now that ``test_mode`` is free there. The
test-mode entry for the reset ports now names shift as well as capture, and
crossings then passed 17 of 17.

On the handed-off database, ``make views views-commit`` and then ``signoff run
signoff/gotland_lb.toml -j 8 --record`` at commit 90a8fe6, from 01:57 to 03:10::

    SIGNOFF OPEN gotland_lb (not signed off): 28 passed; open: goals;
    not applicable: frozen, antenna, levels, faults, record

goals failed on its pending row alone (``bench_spread_least_beats_per_kcycle``:
906, at least 1000). Passed: lock, rebuilt (11 of 11), placement, size,
structure, design, equiv (6 of 6), lvs, crossings (17 of 17), parasitics,
electrical (19 of 19), slack (84 of 84), corners, grid, power, macros, ir, rtl,
bench (18 of 18), routing, coverage, gatesim (24 of 24), drc, mutants,
constrained (26 of 26), exceptions, clocks (27 of 27) and sdc (35 of 35).
record wrote 20 figures to runs/signoff.csv.

===================  ==============================  ==============================
Figure               func and capture                shift
===================  ==============================  ==============================
Setup, SS / TT / FF  +24.5 / +194.5 / +243.4 ps      +40.2 / +289.8 / +404.4 ps
Hold, SS / TT / FF   +17.9 / +9.2 / +3.0 ps          +17.9 / +9.2 / +3.1 ps
===================  ==============================  ==============================

Worst clock-pin slew 56.4 ps at TT, power 128.3 mW on the workload at TT with
89.6 mW in the register files (estimate), static drop 1.08% (estimate), cell
area 13,457 um2, 709,490 um of wire, 67,572 synthesized cells. The drc check
ran its deck on 65 of the die's 325 windows with no violation.

``signoff run signoff/gotland_lb.toml --release -j 6`` started at 02:35 on the
same database and had not ended when this record was written.

Own checks
==========

``make final-checks`` on the handed-off database and the flow's SPEF, all
passing: four-state 45 of 45 and OCC simulation 18 of 18 on the routed and the
synthesized netlists, scan shift 33 of 33 (18,186 scan flops on 16 chains),
SLVT share 11.84% (9,923 of 83,841 cells), clock tree 54 of 54 (worst
insertion 399.8 ps, egress at SS), Gray spread 16 of 16, the scan enable check
5 of 5 at SS and at FF and its held case failing as due, the floorplan check
and the scan-mux proof 36 of 36. ``make views-check views-bad``: 81 of 81
read-back items, and both bad views failed as due. The first read-back, before
the check took clock-to-output from register launches only, failed 3 items in
shift mode on ``test_mode``'s path to ``scan_out[0]``.


``r16_final.png`` and ``r16_final_small.png`` show the handed-off database
(``scripts/layout_image.tcl``), coloured by unit.
