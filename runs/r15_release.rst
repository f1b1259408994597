=========================================================================
r15: release run of 1.0 and 1.1.1, one make signoff from a clean checkout
=========================================================================

Run r15 is ``make signoff`` in a fresh clone of commit ba2fc1f with no build
folder, on twelve threads, on a machine of 15 cores and 47 GB, with the locked
limits beside the clone. It ran as one make, with no stop and no later commit,
from 22:52:59 to 02:38:15 (3 h 45 min wall clock, 33.6 GB peak resident, in
detailed routing). It built release 1.0's database in place and judged it with
``signoff/gotland_lb.toml``, then applied the patch set of ``eco/`` to a copy,
synthesized it, ran the ECO stage on release 1.0's database and judged the
result with ``signoff/gotland_lb_eco.toml``.

make ended with exit status 2. The one failing step is the last command of
``signoff-eco-run``, ``signoff run signoff/gotland_lb_eco.toml --release``,
which fails on the pending equiv row (section Release 1.1.1). Every other step
of ``make signoff`` ended with status 0.

Commits ba2fc1f and e9384f4 (run r14) build the same databases. Between them
lie the two Makefile fixes that r14 ran its ECO half on (4148f7a, 684fd58),
the ``test_mode`` case for mutant 93 (c7caeab), the committed chain table and
documents.

Release 1.0
===========

``signoff run signoff/gotland_lb.toml -j 4`` and ``signoff run
signoff/gotland_lb.toml --release -j 4``, side by side from about 00:38 (64 and
60 min):

    SIGNOFF PASS gotland_lb: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults

Both runs gave this verdict. Passed: lock, design, bench (18 of 18), coverage
(99.58% of lines, 99.72% of branches), mutants (28 of 30, 19 of 20), gatesim
(24 of 24), size, equiv (6 of 6), rtl, structure, crossings, placement,
macros, grid, routing, power, ir, drc, lvs, corners, parasitics, slack (81 of
81), clocks (27 of 27), electrical, sdc, constrained, exceptions, goals and
record (20 of 20 against release 1.0's rows of runs/signoff.csv, which r10
wrote and this run did not renew).

Against r10 and r14
-------------------

=============================  ==========================================  ======================
Figure                         r15                                         r10 and r14
=============================  ==========================================  ======================
Synthesis                      67,700 cells                                the same
Global route                   no overflow, 866,543 um                     the same
Detailed route violations      21,720 / 2,649 / 1,608 / 43 / 2 / 2 / 0     the same
by iteration                   (1 h 10 min, 32.8 GB peak in the router)    (r14: 1 h 12 min)
ECO passes                     94 Vt-flavour swaps (func 37, capture 0,    the same
                               shift 57)
Setup at SS / TT / FF, sign-   +25.1 / +208.8 / +258.9 ps; shift           the same
off                            +27.3 / +277.5 / +397.4 ps
Hold, sign-off                 +0.9 ps (shift, FF)                         the same
Cell area, wire                13,364.3 um2, 700,489 um                    the same
Power on the workload          131.73 mW (estimate)                        r14 131.73 mW;
                                                                           r10 129.8 mW
IR drop                        1.08% (estimate)                            the same
=============================  ==========================================  ======================

Own checks on release 1.0
-------------------------

``make final-checks LEVEL=base`` on release 1.0's handed-off database and SPEF:

- scan shift through all 16 chains, 33 of 33;
- four-state after reset, 45 of 45, and the OCC simulation, 18 of 18, on the
  routed and the synthesized netlists;
- SLVT share 11.83% (9,842 of 83,162 cells);
- insertion and skew per domain, mode and corner, 54 of 54 (worst insertion
  core 396.1, egress 384.2, register 263.9 ps; worst skew 50.9, 57.1 and
  26.2 ps);
- Gray pointer spread 16 of 16, 219.9 ps at worst;
- the floorplan check: die and core as frozen (30,999.00 um2), pins on their
  sides;
- the scan-mux proof, 36 of 36;
- ``make views views-check views-bad`` in ``build/views``: 81 read-back items
  passed, and both bad views failed as they must.

Release 1.1.1
=============

``signoff run signoff/gotland_lb_eco.toml -j 8 --record``, from about 01:33
(34 min):

    SIGNOFF OPEN gotland_lb_eco (not signed off): 29 passed; open: equiv;
    not applicable: antenna, levels, faults, record

Passed: lock, rebuilt (11 of 11: LEF, nine Liberty views and the chain table),
placement, size, structure, design, frozen (5 of 5: 11 cells added, 0
removed, 17 resized, 0 moved, 37 nets rerouted), goals (10 of 10, the ECO's
own targets among them), lvs, grid, crossings, parasitics, electrical, slack
(81 of 81), corners, bench (18 of 18), macros, power, routing, ir, coverage
(99.58% of lines, 99.73% of branches), gatesim (24 of 24), drc, exceptions,
constrained, clocks (27 of 27), sdc, rtl and mutants (28 of 30, 19 of 20).
record wrote the level's 18 figures to runs/signoff.csv: the file in the
clone was byte for byte the committed one afterwards, so they equal r13's
and r14's. equiv proved 5 of its 6 items and left ``u_hash.part_crc[2]``
undecided, as in r12 to r14, on the pending row ``gotland_lb_eco:equiv``.
``make equiv-rest`` then ran ABC's ``iprove`` on the check's miter of that
point (236 AND nodes): UNSATISFIABLE, so it passed.

``signoff run signoff/gotland_lb_eco.toml --release -j 8`` on the same
database, after the record run, from 02:07 (31 min):

    SIGNOFF FAIL gotland_lb_eco (not signed off): 30 passed; failed: equiv;
    not applicable: antenna, levels, faults

The release bars allow nothing open, so the pending equiv row counts as a
failure there. Every other check passed, record among them (20 of 20 against
the rows that the record run had just written).

The sign-off figures equal r13's and r14's: setup +51.7 / +208.8 / +258.9 ps
in func and capture and +52.8 / +281.7 / +397.3 ps in shift at SS / TT / FF,
hold +4.8 / +3.8 / +1.2 ps and +0.9 ps in shift at FF, clock-pin slew 56.5 ps
at TT, 700,626 um of wire, power 131.74 mW on the workload with 89.6 mW of it
in the register files (estimate), IR drop 1.08% (estimate).

gatesim ran the bench of ba2fc1f, with the ``+test=test_mode`` case for
mutant 93 (a write waiting for the core, then ``hresetn`` over two capture
triggers), on the synthesized and the routed netlists of both levels. It
passed on each (24 of 24 in every run).

Stages
------

=============================  ========  ==========================================================
Stage                          Ended     Figures
=============================  ========  ==========================================================
Synthesis (release 1.0)        22:54:37  67,700 cells
Floorplan and placement        22:59:40
Clock tree                     23:04:17
Global routing                 23:11:15  no overflow, 866,543 um
Detailed routing               00:21:51  1 h 10 min; violations as in r10
Fill, report, 1.0 ECO          00:38:03  94 Vt-flavour swaps, extraction, GDS, paths
Copy and its synthesis         00:39:44  3 patches applied with no fuzz
Patch and repair               00:48:55  11 cells added, 0 removed, 0 moved; 16 setup swaps in
                                         func, 1 in capture
Held routing                   01:05:34  37 nets routed in 5 rounds, 82,978 held unchanged
Fill, extraction, GDS, paths   01:18:27  section Against r13 and r14
ECO views and read-back        01:32:59  views equal to the committed ones
Release 1.0 sign-off           01:42:46  two runs, both SIGNOFF PASS
ECO sign-off                   02:38:15  --record OPEN on equiv, equiv-rest, --release FAIL on equiv
=============================  ========  ==========================================================

Times are the files' and logs' stamps in the build folder (UTC).

Against r13 and r14
-------------------

Every figure of the patch, the repair and the held routing equals r14's
(and so r13's):

- the read term at ``_055880_``, from ``error_seen``'s QN and ``_018083_``,
  both inverted;
- the same 11 cells: the two SDFHx1 flops, AND3, OR3, two OA21, AO21 and four
  INVx1, with 15 fill cells taken out under them;
- the two flops on ``clknet_leaf_880`` and ``clknet_leaf_919`` of
  ``clk_core_regs``, and in chain 5 after ``u_marker.elapsed[10]`` and
  ``u_table.entry[336]`` (chain 5 at 1,230 flops);
- 26 nets to route, the same 16 func and 1 capture swaps;
- held routing rounds with 33, 8, 6, 3 and 5 nets routed and 11, 3, 2, 3 and 0
  markers on them, the same eleven released held nets, 37 nets routed, and
  82,978 held nets unchanged entry for entry.

The places of the cells were compared through the layout picture:
``scripts/layout_image.tcl`` on r15's ECO database gave, at both sizes,
pictures equal pixel for pixel to runs/r14_patch_units.png and
r14_patch_units_small.png (decoded and compared; the PNG files differ only in
their encoding). The records of r13 and r14 hold no coordinates, so the
coordinates are listed here for later runs, from ``patch.rpt`` (x, y in um):

====================================  ======================  =================
Cell                                  Master                  Place
====================================  ======================  =================
``u_ingress.error_last$_SDFF_PN0_``   SDFHx1_ASAP7_75t_L      97.578, 34.290
``u_regs.error_seen$_SDFFE_PN0P_``    SDFHx1_ASAP7_75t_L      109.512, 26.730
``patch_cell_1``                      AND3x1_ASAP7_75t_R      96.552, 35.370
``patch_cell_2``                      OA21x2_ASAP7_75t_R      106.002, 32.400
``patch_cell_3``                      OA21x2_ASAP7_75t_R      101.196, 13.500
``patch_cell_4``                      INVx1_ASAP7_75t_R       106.650, 21.870
``patch_cell_5``                      OR3x1_ASAP7_75t_R       114.318, 27.270
``patch_cell_6``                      INVx1_ASAP7_75t_R       102.924, 33.210
``patch_cell_7``                      INVx1_ASAP7_75t_R       110.808, 25.650
``patch_cell_8``                      INVx1_ASAP7_75t_R       118.098, 29.160
``patch_cell_9``                      AO21x1_ASAP7_75t_R      117.882, 28.080
====================================  ======================  =================

The LEF, the nine Liberty files and the chain table built in
``build/views_eco`` equal the committed ones in ``views/`` byte for byte
(``cmp``, and sign-off's rebuilt check, 11 of 11).

Own checks on release 1.1.1
---------------------------

``make final-checks LEVEL=eco`` on the ECO's database and SPEF, and on the
copy's synthesis:

- scan shift through all 16 chains, 33 of 33, chain 5 at 1,230 flops;
- four-state after reset, 45 of 45, and the OCC simulation, 18 of 18, on the
  routed and the synthesized netlists;
- SLVT share 11.84% (9,844 of 83,173 cells);
- insertion and skew per domain, mode and corner, 54 of 54, the same worst
  figures as release 1.0's;
- Gray pointer spread 16 of 16, 219.9 ps at worst;
- the floorplan check: die and core as frozen, pins on their sides;
- ``make patch-bad``: the check of the next states refused the faulty term
  (``the next state of ... differs from the new synthesis``);
- the scan-mux proof, 36 of 36;
- ``make views-check views-bad`` in ``build/views_eco``: 81 read-back items
  passed, and both bad views failed as they must.

Further DRC draws
=================

Sign-off's drc runs the deck on 65 of the die's 325 windows, and ``--seed``
draws others. After the release run, ``signoff run CONFIG --only drc --seed N
-j 3`` ran on both databases of this run for seeds 1 and 2 (four runs side by
side, 14 min each, separate ``--out`` folders):

==============  ==========  ===========  ==================================
Database        Seed        Verdict      Stock-rule markers, not judged
==============  ==========  ===========  ==================================
release 1.0     default     drc passed   31,117 (in the release run)
release 1.0     1           drc passed   31,799 in 14 rules
release 1.0     2           drc passed   29,503 in 15 rules
release 1.1.1   default     drc passed   31,120 (in the release run)
release 1.1.1   1           drc passed   31,795 in 14 rules
release 1.1.1   2           drc passed   29,503 in 15 rules
==============  ==========  ===========  ==================================

Each run gave 0 violations (3 of 3 items). The windows' centres, estimated from
the shapes in each window's GDS, give about 153 distinct windows of 325 over
the three draws of each database. By the same estimate, seven of the 11 ECO
cells lie in a drawn window. ``error_last`` and the three gates near it (x 96
to 106 um, y 32 to 36 um) lie in none.

Open
====

- equiv's undecided point, on its tool row (signoff 1.6d, tried again in
  this run with the same result), so release 1.1.1 is not signed off, and
  ``--release`` of its level fails on that row alone; make signoff therefore
  ends with status 2.
- In test mode, an AHB access in the first hclk cycle after ``hresetn`` has
  been low over a capture trigger gets ERROR on the RTL of both releases; the
  stricter reading of the interface's first-transfer table is kept as
  ``+test=test_mode +first_cycle_read``, which fails and is not one of the
  bench's runs. This run did not run it.
- Paths, power and IR drop through the register files rest on their
  typical-only view with a 10% derate, and are estimates.
- DRC is sampled: about 153 of 325 windows over three draws on each database,
  and four of the ECO cells lie in no drawn window.
