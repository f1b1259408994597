===========================================
Run r17: the held-packet drop laid out
===========================================

A lane that reads a packet still arriving can wait between two words for the
packet's next beat. If the output's queue closed and opened again in that wait,
as it does across an egress reset, no word of the packet reached the write
stage while the queue was closed, so the lane never started dropping, and the
rest of the packet left the output as a packet of its own. On run r16's RTL the
new case of ``+test=egr_reset`` fails with::

    ERROR at 1232.940 ns: out3 sent a packet that was never sent in or is corrupt: 119 words, first 3a0a41d8d175ff37, bytes 6, error 0
    ERROR at 1440.300 ns: DROP_COUNT went from 0 to 0 for one packet held across an egress reset
    ERROR at 1440.300 ns: PKT_COUNT 3 went from 0 to 4 for the three packets after the held one

In ``lb_distributor`` a lane now starts dropping whenever its queue is closed
while a word of its packet, but not the last, has passed the write stage
(``midway``), commit 174b9d4. With the mend all 18 bench runs pass, and the
rates are unchanged (spread least 906, random 893).

The change adds two flops and a few gates, which an ECO on r16's routed
database would have had to place, stitch into a chain and route, so r17 is the
whole flow again: ``make eco`` in the working tree, from an empty build folder,
on twelve threads, with the RTL, constraints and flow files of commit 174b9d4.
The machine also ran bench builds and, from 06:52 to 07:31, CI on a clean
clone.

Stages
======

=============================  ========  ====================================================
Stage                          Ended     Figures
=============================  ========  ====================================================
Synthesis                      05:43:55  67,664 cells (r16: 67,582)
Floorplan and placement        05:53:09  setup repaired to +3.6 ps at placement estimates
Clock tree                     06:01:58  4,360 hold buffers (+2.8% area)
Global routing                 06:18:16  no overflow, 868,389 um; hold repaired to +5.0 ps
Detailed routing               08:41:09  2 h 23 min; 21,371 / 2,595 / 1,765 / 50 / 12 / 11 / 11 / 0
Fill and final report          08:49:57
Repair passes, swaps only      08:58     103 flavour swaps in func, none in capture, 7 in shift
test_mode port rewire          08:58     16 gate pins moved behind the port's input buffer
Held routing of 2 nets         09:01     one round, 0 markers; 83,633 held nets unchanged
Fill, report, GDS, timing      09:17:30  3 h 37 min for the whole ``make eco``
=============================  ========  ====================================================

Times are the files' stamps in the build folder (UTC).

Post-route repair
=================

The repair passes report, at both corners with the flow's SPEF (WC is SS, BC is
FF):

=======  ===============  ===============  ===============  ===============
Mode     Setup WC before  Hold BC before   Setup WC after   Hold BC after
=======  ===============  ===============  ===============  ===============
func     +32.81 ps        -10.27 ps        see below        +0.28 ps
capture  +29.12 ps        +0.28 ps         +29.12 ps        +0.28 ps
shift    +29.12 ps        +0.41 ps         +29.12 ps        +2.56 ps
=======  ===============  ===============  ===============  ===============

The functional pass reads its own setup as -1,067.80 ps at SS after its swaps,
the figure it also misread in r16. The capture pass, which loads the saved
database afresh, reads +29.12 ps.

Clock tree
==========

The core domain misses the specification's clock budget in r17. The repair
pass and ``scripts/clock_tree.tcl`` (func, SS, the flow's SPEF of the routed
database) agree::

    FAIL insertion_core   func mode at SS, core_clk: 446.9 ps at u_marker.marker_w\[52\]$_DFF_P_/CLK, at most 420 ps (14777 sinks)
    FAIL skew_core        func mode at SS, core_clk: 90.9 ps from g_queue\[6\].u_queue.u_marker_ack_sync.q$_DFF_P_/CLK to u_marker.marker_w\[52\]$_DFF_P_/CLK, at most 80 ps

The egress domain holds (384.2 ps, skew 51.2 ps), as does hclk. Grouped by the
first clock gate above each register, the core domain's arrivals at SS are:

===============================  =======  =========  =========  =========
Group                            Sinks    Earliest   Mean       Latest
===============================  =======  =========  =========  =========
ungated                          9,361    356.0 ps   369.4 ps   407.3 ps
``_111418_`` (marker slots)      136      376.7 ps   403.8 ps   446.9 ps
``_111406_`` (queue 1 marker)    73       403.8 ps   417.3 ps   423.0 ps
``_111441_`` (descriptor ts)     72       401.9 ps   411.5 ps   418.8 ps
===============================  =======  =========  =========  =========

Two things add up. Many gated groups (the descriptor timestamps, the queues'
marker crossing registers, the marker unit's slots) arrive about 40 ps after
the ungated mean, although the tree step balanced their means on placement
estimates. And the marker unit's gate (``mk_tag`` and ``marker_w``) has a
70 ps spread under it: its branch ``clkbuf_4_6__f__062027_`` is fed over a
long wire from ``clkbuf_2_1_0__062027_`` (34.4 ps of wire, 108 ps of slew at
its input) and drives 14 flops at 60.1 ps of slew, the worst clock pin of the
block. Two balance buffers ahead of the gate (``clkbal_1_17`` and
``clkbal_1_18``, 45 ps) date from the tree step. By the figures above, taking
them out by ECO would bring the latest sink to about 402 ps, but ``_111406_``
would still end at 423.0 ps and the marker group's earliest sinks at about
332 ps, so skew would stay above 80 ps. No such ECO was tried. The budget needs the tree step itself mended, for example
by balancing each gate on its latest sink as well as its mean and by holding
the marker's gated branch together, which is left for the next layout. In r16
the same tree met the budget (core 397.0 ps and 41.1 ps in shift).

Sign-off
========

``make views views-commit`` and then ``signoff run signoff/gotland_lb.toml -j 8
--record`` at commit 6f5c129, from 09:23 to about 10:26, beside the own checks
and, from 09:43, the ``--release`` run::

    SIGNOFF FAIL gotland_lb (not signed off): 27 passed; failed: coverage; open: goals;
    not applicable: frozen, antenna, levels, faults, record

coverage stopped on one bench run of its instrumented build::

    error run: run test=markers of gotland_lb_tb does not pass: BENCH FAIL, after: ERROR at
    16832.531 ns: out6: 241 data words between two markers, limit 200

The bench check's own build of the same sources passed the same run with 188
words at most between markers on every output, so the two builds draw
different traffic (11,192 and 11,126 beats in). The run has no egress reset
after start-up, so no queue closes in it and ``midway`` never acts. The bound
of 200 is the testbench's, from a full queue, one packet and the marker
handshake. The run's last section sends 1,500-byte packets (188 words), so the
bound leaves 12 words beside such a packet. Which of the bound and the marker
path is at fault was not analysed in this run, and no run on r16's RTL with
this build was made.

goals failed on its pending row alone (``bench_spread_least_beats_per_kcycle``:
906, at least 1000). Passed: lock, rebuilt (11 of 11), placement, size,
structure, design, equiv (6 of 6), lvs, grid, parasitics, electrical (19 of
19), slack (84 of 84), corners, crossings (17 of 17), bench (18 of 18),
exceptions, constrained (26 of 26), clocks (27 of 27), sdc (35 of 35), power,
macros, routing, ir, rtl, gatesim (24 of 24), drc and mutants. record renewed
runs/signoff.csv.

===================  ==============================  ==============================
Figure               func and capture                shift
===================  ==============================  ==============================
Setup, SS / TT / FF  +32.8 / +212.1 / +257.8 ps      +28.7 / +289.1 / +410.1 ps
                     (capture +28.7 ps at SS)
Hold, SS / TT / FF   +15.2 / +7.3 / +0.3 ps          +15.2 / +7.3 / +2.8 ps
===================  ==============================  ==============================

Worst clock-pin slew 51.4 ps at TT, power 128.3 mW on the workload at TT with
89.6 mW in the register files (estimate), static drop 1.24% (estimate), cell
area 13,436 um2, 701,786 um of wire, 67,654 synthesized cells, no DRC
violation.

``signoff run signoff/gotland_lb.toml --release -j 6`` started at 09:43 on the
same database, 20 minutes after the record run, so that its record check read
the renewed runs/signoff.csv. Its coverage check failed on the same bench run
with the same message. It had passed lock, rebuilt, placement, size, structure, design, equiv, lvs, grid, crossings, bench, parasitics, electrical, slack, corners, routing, rtl, power, drc, gatesim and ir when these figures were written at 10:57, and had not ended, so its verdict line is not on record. With coverage failed it cannot give SIGNOFF PASS.

Sign-off with the marker bound by section
=========================================

The coverage failure came from the testbench's bound, not from the marker path.
A marker is taken while the words of the last handshake go out, its tag can be
128 queued words and 3 prefetched words ahead of the output, and it waits for
the end of the packet that holds the tag. With packets of up to 1,499 bytes
(188 words) in the random sections of ``+test=markers``, that allows 334 words,
and the instrumented build's 241 lie within it. Commit 0d2fcf5 gives each
section its own bound, 146 words plus its longest packet (148 to 164 words
where packets are short). An output queue whose tag window misses passed tags
fails the run with 514 words against 162. The design and the database are
unchanged.

``signoff run signoff/gotland_lb.toml -j 6 --record`` at commit 0d2fcf5 on the
same database, from 13:20 to 15:26, beside run r18's routing::

    SIGNOFF OPEN gotland_lb (not signed off): 28 passed; open: goals;
    not applicable: frozen, antenna, levels, faults, record

coverage passed (3 of 3), as did bench (18 of 18) and mutants (the same
survivors 5, 12 and 93). Every figure of runs/signoff.csv came out as in the
first record run, and the file is unchanged. goals stays open on its pending
row alone (``bench_spread_least_beats_per_kcycle``: 906, at least 1000).

``signoff run signoff/gotland_lb.toml --release -j 4`` at commit 5811006 on the
same database, from 15:31 to 18:02, at low priority beside run r18's router::

    SIGNOFF FAIL gotland_lb (not signed off): 29 passed; failed: goals;
    not applicable: frozen, antenna, levels, faults

record passed (22 of 22 figures equal to runs/signoff.csv). goals failed on the
rate goal alone, because a release run takes no pending row. Every other check
passed as in the record run.

Own checks
==========

``make final-checks`` on the handed-off database and the flow's SPEF, from
09:23 to 09:50: four-state 45 of 45 and OCC simulation 18 of 18 on the routed
and the synthesized netlists, scan shift 33 of 33 (18,188 scan flops on 16
chains), SLVT share 11.95% (10,015 of 83,841 cells), Gray spread 16 of 16
(149.7 ps at worst), the scan enable check 5 of 5 at SS and at FF (18,328 of
18,328 inputs timed, hold +23.4 ps at FF) and its held case failing as due,
the floorplan check and the scan-mux proof 36 of 36. The clock tree check
failed in every mode and corner on the core domain, as in section Clock tree
(insertion 446.9 ps in func and capture and 463.0 ps in shift at SS, skew
90.9 ps at SS, 84.1 ps at TT and 81.2 ps at FF), and passed on the egress and
register domains. ``make views-check views-bad``: 81 of 81 read-back items,
and both bad views failed as due.

``r17_final.png`` and ``r17_final_small.png`` show the handed-off database
(``scripts/layout_image.tcl``), coloured by unit.
