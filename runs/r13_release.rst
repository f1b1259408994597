==========================================================
r13: release run of 1.1, make signoff from a clean checkout
==========================================================

Run r13 is release 1.1's release run: ``make signoff`` in a fresh clone of
commit 427863b with no build folder, on twelve threads, on a machine of 15
cores and 47 GB, with the locked limits beside the clone. It started at 10:00
and ended at 12:47 (2 h 48 min), with make's exit status 0. Nothing in the
clone changed during the run but runs/signoff.csv, which ``--record``
rewrites. Beside it ran one CI run at low priority (10:01 to 10:22) and
mutant runs on three threads, at low priority.

The run rebuilt release 1.0's handed-off database from an archive of 8fa44db
(``make base``), applied the ECO (``make patch``), then ran the own checks,
the views and the sign-off command side by side. An earlier start of the
same run, from commit 41bccdf, was cut off with its machine before its
sign-off step; it is not counted here.

Verdict
=======

``signoff run signoff/gotland_lb.toml -j 8 --record``, the sign-off step of
``make signoff`` (31 min, 12:16 to 12:47):

    SIGNOFF OPEN gotland_lb (not signed off): 29 passed; open: equiv; not
    applicable: antenna, levels, faults, record

Passed: lock, rebuilt (10 of 10), placement, size, structure, design, frozen,
grid, lvs, crossings, parasitics, electrical, slack (81 of 81), corners, bench,
routing, power, macros, coverage, ir, rtl, gatesim (24 of 24, the twelve
bench runs on the synthesized and on the routed ECO netlist), drc, mutants,
exceptions, constrained, clocks (27 of 27), sdc, goals. record wrote its 18
figures to runs/signoff.csv. equiv proved 5 of its 6 items and left
``u_hash.part_crc[2]`` undecided, as in r12, on the pending row
``gotland_lb:equiv``. ``make equiv-rest`` then ran ABC's ``iprove`` on the
check's miter of that point (236 AND nodes): UNSATISFIABLE, so it passed.

``signoff run signoff/gotland_lb.toml --release -j 6`` on the same database,
started once the views were built, beside the sign-off step (41 min, 12:16
to 12:57):

    SIGNOFF FAIL gotland_lb (not signed off): 30 passed; failed: equiv; not
    applicable: antenna, levels, faults

The release bars allow nothing open, so the pending equiv row counts as a
failure there. Every other check passed, record among them (the figures of
runs/signoff.csv as this run wrote them).

Stages
======

=============================  ======  ==========================================================
Stage                          Ended   Figures
=============================  ======  ==========================================================
Synthesis (1.0 base)           10:01   release 1.0's files, from an archive of 8fa44db
Floorplan and placement        10:08
Clock tree                     10:13
Global routing                 10:20   no overflow
Detailed routing               11:25   1 h 5 min; violations 21,720 / 2,649 / 1,608 / 43 /
                                       2 / 2 / 0, as in r10
Fill, report, 1.0 ECO          11:39   release 1.0's Vt-flavour swaps, extraction, GDS
Patch and repair               11:47   11 cells added, 0 removed, 0 moved; 15 fill cells
                                       out, 26 in; 16 setup swaps in func, 1 in capture;
                                       the new ``error_seen`` flop LVT to RVT for hold
Held routing                   12:00   37 nets routed in 5 rounds, 82,978 held unchanged
Fill, extraction, GDS, paths   12:10   section Against r12
Views                          12:15   built from the ECO database
Own checks, sign-off           12:47   section Verdict
=============================  ======  ==========================================================

Against r12
===========

Every figure of the patch, the repair and the held routing equals r12's
(runs/r12_patch.rst): the same read term at ``_055880_``, the same 11 cells
at the same places, the same 26 nets to route, the same swaps, and the same
held-routing rounds (markers 11, 3, 2, 3, 0; ``_001550_`` and ``net9198``
released for round 3, ``net8729`` and ``_018081_`` for round 5). The flow's
timing report after extraction:

=======  ==============  ============  ==============  ============  ==================
Mode     Setup SS        Hold SS       Setup FF        Hold FF       Clock-pin slew
=======  ==============  ============  ==============  ============  ==================
func     +51.7 ps        +4.8 ps       +258.8 ps       +1.2 ps       58.8 ps at worst
capture  +51.7 ps        +4.8 ps       +258.8 ps       +1.2 ps       58.8 ps
shift    +52.8 ps        +4.8 ps       +397.3 ps       +1.2 ps       58.8 ps
=======  ==============  ============  ==============  ============  ==================

Sign-off's figures:

=====================  ==================================  ==================================
Figure                 r13                                 r12
=====================  ==================================  ==================================
frozen                 11 added, 0 removed, 17 resized,    the same
                       0 moved, 37 nets rerouted
Setup, SS / TT / FF    func and capture +51.7 / +208.8 /   the same
                       +258.9 ps, shift +52.8 / +281.7 /
                       +397.3 ps
Hold, SS / TT / FF     func and capture +4.8 / +3.8 /      the same
                       +1.2 ps, shift +4.8 / +3.8 /
                       +0.9 ps
Worst setup at SS      ``u_egr_reset.delay_stage[1]`` to   the same
                       ``g_queue[7].u_queue.send_ptr[1]``
                       D, +51.7 ps
Clock-pin slew, TT     56.5 ps                             56.5 ps
Routing                0 violations, 700,626 um of wire    the same
Power on the workload  131.7 mW at TT, 89.6 mW of it the   129.8 mW
                       register files (estimate)
IR drop                1.08% (estimate)                    1.08%
gatesim                24 of 24                            22 of 22
Coverage (sign-off)    99.6% lines, 99.7% branches         not recorded in r12
Mutants, default draw  28 of 30, 19 of 20                  28 of 30, 19 of 20
=====================  ==================================  ==================================

The layout is the same, so the higher power comes from the activity:
``+test=workload``, whose run the power check reads, gained its two- to
four-beat spread section after r12 (commit 5ae7008). That cause is inferred
from the change and was not checked by running r12's bench on this database.
gatesim counts twelve bench runs since ``+test=queues`` was added.

The worst paths through the new cells (``patch_paths.rpt``) equal r12's:
setup +317.1 ps at SS and +626.2 ps at FF into ``u_ingress.error_last`` D in
func, +290.6 ps and +553.0 ps from ``core_rst_n`` in capture and shift, and
hold +32.3 ps at SS and +1.2 ps at FF from ``u_regs.error_seen`` QN to the SI
pin of ``u_regs.op_wdata[22]`` in every mode.

``r13_patch_units.png`` is the placement of this run's database coloured by
unit with the 11 new cells ringed (``scripts/layout_image.tcl``).

Own checks
==========

All in ``make signoff`` (``final-checks``), on the ECO's database and its SPEF:

- scan shift through all 16 chains, 33 of 33 (chain 5 out after 1,230 shifts);
- four-state after reset, 45 of 45, and the OCC simulation, 18 of 18, on the
  routed netlist and on the synthesized one;
- SLVT share 11.84% (9,844 of 83,173 cells);
- insertion and skew per domain, mode and corner, 54 of 54 (core insertion
  396.1 ps in shift at SS, skew 50.9, 57.1 and 26.2 ps at SS);
- Gray pointer spread 16 of 16, 219.9 ps at worst;
- the floorplan check on the base (48.6% at start, die and core as frozen,
  the ten macros' sides and tracks);
- ``make patch-bad``: the check of the next states refused the faulty term;
- the scan-mux proof, 36 of 36;
- ``make views-check views-bad``: 81 read-back items passed, and it failed on
  both bad views as it must.

The views built in the clone equal the committed ones (rebuilt 10 of 10, and
``git status`` showed no change under views/).

Open
====

- equiv's undecided point, on its tool row, so release 1.1 is not signed off;
  for the same reason ``signoff run --release`` fails.
- Eleven held nets were routed again, against "every other net held".
- No mutant of signoff's default draw falls in the new logic.
