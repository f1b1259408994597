======================================================================
r14: release run of 1.0 and 1.1.1, make signoff from a clean checkout
======================================================================

Run r14 is the release run of the tree in its two-level form: ``make
signoff`` in a fresh clone of commit e9384f4 with no build folder, on twelve
threads, on a machine of 15 cores and 47 GB, with the locked limits beside the
clone. It built release 1.0's database in place and judged it with
``signoff/gotland_lb.toml``, then applied the patch set of ``eco/`` to a copy,
synthesized it, ran the ECO stage on release 1.0's database and judged the
result with ``signoff/gotland_lb_eco.toml``. It started at 17:35.

The release 1.0 half ran as one ``make signoff`` from the clean checkout and
passed. The ECO half did not run through in that make. Two faults of our
Makefile stopped it, and each was fixed and the ECO steps rerun in the same
build folder:

- Under ``make signoff``'s parallel steps (-j5), the ECO stage's sub-make
  looked for ``patch_cells.txt`` before the stage's first step had written it,
  and stopped (``No rule to make target ... patch_cells.txt``). With -k the
  patch and the three repair passes still ran (19:43 to 19:52). Commit 4148f7a
  runs the stage with -j1 and names the three lists as outputs of the first
  step. The clone was moved on to 4148f7a at about 19:56 (only ``flow/patch.mk``
  changed), and ``make -k -j3 signoff-eco-run signoff-eco-checks
  signoff-eco-views`` continued from the held routing, with every earlier
  stage up to date.
- In that make, two sub-makes built the ECO's views into ``build/views_eco``
  at the same time, and one stopped on the other's scratch files. We stopped
  that make at about 20:30, before any ECO sign-off run had started. Commit 684fd58
  makes the views a prerequisite of both ECO steps, so one make builds them
  once. The clone was moved on to 684fd58, ``build/views_eco`` and
  ``build/checks_eco`` were removed, and the same three steps ran again from
  20:34.

Neither fix touches a script or setting that a stage of either database
reads. No stage of either handed-off database ran twice. The second make
merged the GDS of release 1.0's routed database before its repair again (the
flow's ``6_1_merge``, 15 s), which neither level nor the views read. The
copy's synthesis ran its two-output Yosys rule twice at once in the first make
(fixed in 4148f7a too).
Its netlist equals the one of a run in order, but for the source paths in its
attributes.

Release 1.0
===========

``signoff run signoff/gotland_lb.toml -j 4`` and ``signoff run
signoff/gotland_lb.toml --release -j 4``, side by side from 19:32 (59 and
68 min):

    SIGNOFF PASS gotland_lb: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults

Both runs gave this verdict. Passed: lock, design, bench (18 of 18), coverage,
mutants, gatesim (24 of 24), size, equiv (6 of 6), rtl, structure, crossings,
placement, macros, grid, routing, power, ir, drc, lvs, corners, parasitics,
slack (81 of 81), clocks (27 of 27), electrical, sdc, constrained, exceptions,
goals and record (20 of 20 against release 1.0's rows of runs/signoff.csv,
which r10 wrote and this run did not renew).

Against r10
-----------

The database equals r10's:

=============================  ==========================================  ======================
Figure                         r14                                         r10
=============================  ==========================================  ======================
Synthesis                      67,700 cells                                the same
Global route                   no overflow, 866,543 um                     the same
Detailed route violations      21,720 / 2,649 / 1,608 / 43 / 2 / 2 / 0     the same
by iteration                   (1 h 12 min, 33.0 GB peak)                  (1 h 7 min)
ECO passes                     94 Vt-flavour swaps (func 37, capture 0,    the same
                               shift 57)
Setup at SS, sign-off          +25.1 ps                                    the same
Hold, sign-off                 +0.9 ps                                     the same
Cell area, wire                13,364.3 um2, 700,489 um                    the same
Power on the workload          131.7 mW (estimate)                         129.8 mW
=============================  ==========================================  ======================

The layout is r10's, so the power figure tests r13's inference that the
higher power came from the grown workload run and not from the ECO. On
release 1.0's own layout the present bench gives 131.73 mW, which equals
r13's 131.74 mW on the ECO's layout to within the ECO's 11 cells. The
inference holds. The record check allows 2%, and the figure lies 1.5% above
r10's.

Own checks on release 1.0
-------------------------

``make final-checks LEVEL=base`` on release 1.0's handed-off database and SPEF:

- scan shift through all 16 chains, 33 of 33;
- four-state after reset, 45 of 45, and the OCC simulation, 18 of 18, on the
  routed and the synthesized netlists;
- SLVT share 11.83% (9,842 of 83,162 cells);
- insertion and skew per domain, mode and corner, 54 of 54 (core 396.1 ps in
  shift at SS, skew 50.9, 57.1 and 26.2 ps at SS);
- Gray pointer spread 16 of 16, 219.9 ps at worst;
- the floorplan check (die as frozen, 30,999.0 um2);
- the scan-mux proof, 36 of 36;
- ``make views views-check views-bad`` in ``build/views``: 81 read-back items
  passed, and both bad views failed as they must.

Release 1.1.1
=============

``signoff run signoff/gotland_lb_eco.toml -j 8 --record``, from 20:45 (38 min):

    SIGNOFF OPEN gotland_lb_eco (not signed off): 29 passed; open: equiv;
    not applicable: antenna, levels, faults, record

Passed: lock, rebuilt (10 of 10, LEF and nine Liberty views), placement,
size, structure, design, frozen (5 of 5: 11 cells added, 0 removed, 17
resized, 0 moved, 37 nets rerouted), goals (10 of 10, the ECO's own targets
among them), lvs, grid, crossings, parasitics, electrical, slack (81 of 81),
corners, bench (18 of 18), macros, power, routing, ir, coverage (99.6% of
lines, 99.7% of branches), gatesim (24 of 24), drc, exceptions, constrained,
clocks (27 of 27), sdc, rtl and mutants (28 of 30, 19 of 20; survivors 5, 12
and 92, as in r13). record wrote the level's 18 figures to runs/signoff.csv
as its ``gotland_lb_eco`` rows, beside release 1.0's, which it left as they
were. They equal r13's. equiv proved 5 of its 6 items and left
``u_hash.part_crc[2]`` undecided, as in r12 and r13, on the pending row
``gotland_lb_eco:equiv``. ``make equiv-rest`` then ran ABC's ``iprove`` on the
check's miter of that point (236 AND nodes): UNSATISFIABLE, so it passed.

``signoff run signoff/gotland_lb_eco.toml --release -j 8`` on the same
database, after the record run: from 21:23 to 22:00 (37 min):

    SIGNOFF FAIL gotland_lb_eco (not signed off): 30 passed; failed: equiv;
    not applicable: antenna, levels, faults

The release bars allow nothing open, so the pending equiv row counts as a
failure there. Every other check passed, record among them (20 of 20 against
the rows that the record run had just written). This failure is the last
step of ``signoff-eco-run``, so the ECO make ended with exit status 2, as
``make signoff`` will while the row stays.

The sign-off figures equal r13's: setup +51.7 / +208.8 / +258.9 ps in func
and capture and +52.8 / +281.7 / +397.3 ps in shift at SS / TT / FF, hold
+4.8 / +3.8 / +1.2 ps and +0.9 ps in shift at FF, clock-pin slew 56.5 ps at
TT, 700,626 um of wire, power 131.7 mW on the workload with 89.6 mW of it in
the register files (estimate), IR drop 1.08% (estimate).

The chain table was not held by the rebuilt check in this run (the entry came
after e9384f4). We compared it and the other views by hand with ``cmp``: the
LEF, the nine Liberty files and the chain table built in r14 equal the
committed ones byte for byte, and ``signoff run --only rebuilt`` with the
later entry passed 11 of 11 against r14's ``build/views_eco``.

Stages
------

=============================  ======  ==========================================================
Stage                          Ended   Figures
=============================  ======  ==========================================================
Synthesis (release 1.0)        17:37   67,700 cells
Floorplan and placement        17:45
Clock tree                     17:51
Global routing                 18:02   no overflow, 866,543 um
Detailed routing               19:14   1 h 12 min; violations as in r10
Fill, report, 1.0 ECO          19:32   94 Vt-flavour swaps, extraction, GDS
Copy and its synthesis         19:35   3 patches applied with no fuzz
Patch and repair               19:52   11 cells added, 0 removed, 0 moved; 16 setup swaps in
                                       func, 1 in capture
Held routing                   20:12   37 nets routed in 5 rounds, 82,978 held unchanged
Fill, extraction, GDS, paths   20:25   section Against r13
ECO views                      20:44   built again after the stop at about 20:30
ECO sign-off                   22:00   section Release 1.1.1
=============================  ======  ==========================================================

Against r13
-----------

Every figure of the patch, the repair and the held routing equals r13's
(runs/r13_release.rst): the read term at ``_055880_``, the same 11 cells at
the same places, the two flops on ``clknet_leaf_880`` and ``clknet_leaf_919``
of ``clk_core_regs`` and in chain 5 after ``u_marker.elapsed[10]`` and
``u_table.entry[336]`` (chain 5 at 1,230 flops), the same swaps, and the same
held-routing rounds (markers 11, 3, 2, 3, 0). The flow's timing report after
extraction is r13's: setup +51.7 ps at SS in func and capture and +52.8 ps in
shift, hold +4.8 ps at SS and +1.2 ps at FF, clock-pin slew 58.8 ps at worst.
The worst paths through the new cells (``patch_paths.rpt``) equal r13's. The
views built from the result equal the committed ones byte for byte, LEF,
nine Liberty files and the chain table.

Held nets
---------

The stage releases a held net whose wires cross a new cell's pins or metal,
and, from round 2 on, a held net that the rule check names after a round. It
routes each with the changed nets and lists it. In r14 they are:

- over the new flops' M2, from the first round: ``_002164_``, ``_009884_``,
  ``_018077_``, ``_044480_`` and ``_044525_`` (``u_regs.error_seen``), and
  ``_020489_`` and ``_046835_`` (``u_ingress.error_last``);
- named by markers: ``_001550_`` and ``net9198`` after round 2, and
  ``net8729`` and ``_018081_`` after round 4.

Each keeps its pins. The other 82,978 nets kept their wiring entry for entry.

Own checks on release 1.1.1
---------------------------

``make final-checks LEVEL=eco`` on the ECO's database and SPEF, and on the
copy's synthesis:

- scan shift through all 16 chains, 33 of 33, chain 5 at 1,230 flops;
- four-state after reset, 45 of 45, and the OCC simulation, 18 of 18, on the
  routed and the synthesized netlists;
- SLVT share 11.84% (9,844 of 83,173 cells);
- insertion and skew per domain, mode and corner, 54 of 54, the same figures
  as release 1.0's;
- Gray pointer spread 16 of 16, 219.9 ps at worst;
- the floorplan check, die as frozen;
- ``make patch-bad``: the check of the next states refused the faulty term;
- the scan-mux proof, 36 of 36;
- ``make views-check views-bad`` in ``build/views_eco``: 81 read-back items
  passed, and both bad views failed as they must.

Open
====

- equiv's undecided point, on its tool row, so release 1.1.1 is not signed
  off, and ``--release`` of its level fails on that row alone.
- The run went on twice after Makefile faults, as described at the top. A
  release run that goes through in one ``make signoff`` has not been made since
  the fixes.
- The bench of e9384f4 lacks the ``test_mode`` case for mutant 93 (commit
  c7caeab), so this run's gatesim did not run it.
