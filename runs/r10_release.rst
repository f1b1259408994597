====================================================
r10: release run, make signoff from a clean checkout
====================================================

Run r10 is the release run: ``make signoff`` in a fresh clone of commit 8fa44db with no build
folder, started at 00:39, on twelve threads, on a machine of 15 cores and 47 GB, with nothing
else changed in the clone during the run. It ended at 03:00, after 2 h 21 min, with make's exit status 0.

Commit 8fa44db differs from r09's cda9b40 only in ``signoff/pending`` (removed), in
runs/signoff.csv (r09's recorded figures) and in the layout pictures, none of which a stage of the
flow reads. The flow is deterministic at a fixed thread count, and r10 repeated r09 figure for
figure (section Against r09).

Verdict
=======

``signoff run signoff/gotland_lb.toml -j 8 --record``, the sign-off step of ``make signoff``
(35 min, side by side with the own checks and the views):

    SIGNOFF PASS gotland_lb: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels,
    faults, record

Passed: placement, size, structure, design, lvs, equiv, grid, coverage, crossings, macros,
parasitics, electrical, slack (81 of 81), corners, power, bench, ir, rtl, routing, gatesim, drc,
mutants, exceptions, clocks (27 of 27), constrained, sdc, goals. Not applicable, as the command
gives them: lock (no lock folder beside the clone), frozen, antenna, rebuilt (no committed view is
listed), levels, faults, and record, which ``--record`` writes rather than compares; the 18
figures it wrote equal the committed runs/signoff.csv, which r09 wrote, so the file is unchanged.

``signoff run signoff/gotland_lb.toml --release -j 6`` on the same database, started once the
ECO's database and GDS existed, beside the sign-off step
(57 min on 6 jobs):

    SIGNOFF PASS gotland_lb: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels,
    faults

The release run adds the record check, which compared 20 of 20 figures with runs/signoff.csv
within its 2%, and passed.

Notes of the command that stand, as it printed them: paths through the register files and the
power and IR figures are estimates (typical-only view); 28 of 56,604 RTL compare points rest on
20,000 random cycles; DRC ran on 65 of the 325 windows; the exception at
``constraints/shift.sdc`` needs the project's proof (doc/verification.rst, section Timing
exceptions); mutants 5, 12 and 92 survive (doc/verification.rst, section Mutants).

Stages
======

=============================  ==========  ==========================================================
Stage                          Ended       Figures
=============================  ==========  ==========================================================
Synthesis                      00:41       67,700 cells
Floorplan and placement        00:46       48.6% at the start
Clock tree                     00:52       5 min 52 s; 8 far leaves placed again; 3,955 hold
                                           buffers
Global routing                 01:01       9 min; no overflow, 866,543 um; 397 hold buffers
Detailed routing               02:08       1 h 6 min 45 s, 33.8 GB peak; violations 21,720 /
                                           2,649 / 1,608 / 43 / 2 / 2 / 0
Final report and extraction    02:10       flow SPEF of the routed database
ECO passes, no reroute         02:17       94 Vt-flavour swaps (func 37, capture 0, shift 57); no
                                           cell moved or added, no router run
ECO report, extraction, GDS    02:24       WC setup +25.1 ps, BC hold +3.0 / +1.2 ps (shift)
Own checks, sign-off, views    03:00       section Verdict
=============================  ==========  ==========================================================

Against r09
===========

Every one of the 123 figures of r10's sign-off report equals r09's, except the RTL simulation
time (2.35 s against 2.06 s). The ECO passes printed the same lines, and every own check's result
file is the same. r09's record (runs/r09_closure.rst) therefore describes this database too: its
tables of the far leaves, the routing iterations, the ECO passes and the sign-off figures hold for
r10 as they stand.

Own checks
==========

All in ``make signoff`` (``final-checks``), on the ECO's database and its SPEF:

- scan shift through all 16 chains, 33 of 33;
- four-state after reset, 45 of 45 on the synthesized and on the routed netlist;
- OCC simulation, 18 of 18 on both (doc/integration.rst, section OCC protocol at the pins);
- SLVT share 11.83% (9,842 of 83,162 placed cells), at most 32%;
- Gray pointer spread 219.9 ps over 16 pointers, at most one egress period;
- ``scripts/clock_tree.tcl`` in each mode at SS, TT and FF, 54 of 54 items; at SS, core 380.1 ps
  (func) and 396.1 ps (shift) of insertion with 50.9 ps of skew, egress 384.2 ps and 57.1 ps,
  register 263.9 ps and 26.2 ps, against 420 and 80 ps; the table per corner is in
  doc/integration.rst, section Clocks;
- the floorplan check, die and core as frozen (30,999.0 um2).

The proof behind the shift-mode exception (``make scan-mux-proof``, 36 of 36) came in a later
commit and is not part of this run; it reads only the kit's Liberty files.

Views
=====

``make views`` built the GDS, the LEF abstract, the netlist, SPEF at SS, TT and FF, the SDC of
each mode and a Liberty view of each mode at SS, TT and FF, each in a session with one corner
loaded. ``make views-check`` read them back: 71 of 71 items. ``make views-bad`` failed on the abstract
with a pin on the wrong side and on the Liberty file without a clock pin, as due.
