==================================================
r11: the release 1.1 ECO on the rebuilt 1.0 base
==================================================

Run r12 (r12_patch.rst) replaced this pass: it adds the new read term to the
old cone instead of copying a new one, and reaches sign-off. This record keeps
r11 as it ran.

Run r11 is the first pass of the functional ECO that adds ``STATUS.ERROR_SEEN``
(release 1.1) to release 1.0's handed-off database. It was made in a working
build folder with the patch and repair scripts of commit b7b0d23, whose last
edits (stale worst slack, dont_touch marks) were found in this run. The routing
of the changed nets ran an earlier version of the held-routing scripts, and did
not finish. No sign-off run was made on a 1.1
database, so release 1.1 is not signed off.

The 1.0 base
============

``make base`` unpacked an archive of 8fa44db under ``build/base_1.0`` and ran
that release's own ``make eco`` there, on twelve threads, from an empty build
folder. It took 3 h 0 min (14:41 to 17:36), of which detailed routing took
2 h 2 min against r10's 1 h 6 min, on a machine that was also running
testbench and mutant runs. Every figure that we compared equals r10's:

- detailed routing, violations by iteration: 21,720 / 2,649 / 1,608 / 43 / 2 /
  2 / 0, peak 32.9 GB;
- the ECO: 37 flavour swaps in func, 0 in capture and 57 in shift, with no
  placement edit and no router run;
- the worst setup path at SS in func at +25.1 ps, the same path as r10.

The patch
=========

``flow/patch.tcl`` reads the base and the new synthesis into one session. The
registers that the new synthesis has and the base lacks are the new ones, and
a register whose D input they reach through logic is changed.

================================  =====================================================
Item                              r11
================================  =====================================================
Changed registers                 ``u_ingress.error_last``, ``u_regs.error_seen`` (new),
                                  ``u_regs.ack_rdata[1]``
Cone cells copied                 32, named ``patch_cell_1`` to ``_32``, and the two
                                  new SDFHx1 flops under their register names
Leaf nets                         51, 18 of them then moved to a buffered copy of the
                                  same signal nearer to the reading cell
Base cells removed                10, the old read term of ``ack_rdata[1]``
                                  (``_102972_`` to ``_102981_``), dead once the new cone
                                  drives the flop
Base cells moved                  0 (every base cell locked through legalization)
Fill                              50 fill cells taken out under new cells, 68 put in
                                  beside them
Clock                             both flops on ungated core leaves
                                  (``clknet_leaf_918_clk_core_regs``,
                                  ``clknet_leaf_920_clk_core_regs``)
Scan                              both flops in core chain 5, now 1,230 flops long
Nets to route                     115
================================  =====================================================

Each cell and net that the patch adds or changes is listed in
``reports/.../patch/patch.rpt`` of the build folder, and the layout picture
``r11_patch_units.png`` marks the new cells on the placed patch.

Repair and the worst setup path
===============================

The per-mode passes of ``flow/patch_repair.tcl`` ran with every base cell under
dont_touch, after flavour swaps only. No cell was added and no clock leaf
needed a copy of its buffer (worst clock pin 58.8 ps at SS, as in the base).

The worst setup path at SS (+25.1 ps in r10, against +53.5 ps in r08) runs
from ``u_egr_reset.delay_stage[1]`` through the reset bypass ``u_egr_reset.u_bypass``
into the egress reset distribution and ends at
``g_queue[7].u_queue.send_ptr[1]/D``. Its data part is 748 ps, of which the
distribution that synthesis built takes most: BUFx2 cells drive 28.6, 19.4 and
14.0 fF at 157, 153 and 112 ps of slew, 275 ps for the three of them. The
launch leaf is also 36 ps later than the capture leaf. None of its cells was
touched by the base ECO's hold swaps. We have not found what moved the path by
28 ps between r08 and r09, because r08's database is not rebuilt, and the slow
buffers were there in both.

Upsizing those buffers would widen base cells into their neighbours. Faster
flavours keep every outline, pin and wire, so each pass swaps the logic cells
of paths under 50 ps of setup slack to a faster flavour, keeping a swap only
where the endpoint gains and hold through the cell stays above 5 ps.

===========================  =============  =============  =====================
Figure (flow estimate)       Base, r10 DB   After repair   Base cells changed
===========================  =============  =============  =====================
Setup SS, func               +25.1 ps       +51.1 ps       16 setup swaps
Setup SS, capture            +25.1 ps       +51.7 ps       1 setup swap
Setup SS, shift              +27.3 ps       +52.8 ps       none
Hold FF, func                +3.0 ps        +3.0 ps        1 hold swap (patch
                                                           dropped it to 2.8 ps
                                                           at a scan link)
Hold FF, shift               +1.2 ps        +1.2 ps        none
===========================  =============  =============  =====================

These figures are the flow's, with the base's SPEF and placement estimates for
the 115 changed nets. They are not sign-off figures. The paths through the new
cells had 253 ps of setup and 18.7 ps of hold at worst.

Routing the changed nets
========================

``flow/eco_held_route.tcl`` wrote the patched database as DEF, turned the
82,903 other nets into special wiring (1,735,508 shapes) and routed the 115 nets
in a scratch session. Violations by iteration were 501, 47, 29 and then 2 from
the 20th iteration on, two shorts on M2 that the router never cleared through
iteration 64. A second round started with 4 and rose to 7. We stopped the run
at 19:36 for lack of time, so no spliced database, fill check, extraction or
GDS of release 1.1 exists.

Sign-off
========

Only ``frozen`` was run, on the repaired but unrouted database of the shift
pass (``signoff run ... --only frozen``, with ``files.odb`` pointed at it).
pins and outline passed. placement named the ten removed cells, and
clock_tree the two new flops, which are now the entries under
``[frozen] except``. With them, frozen passed 5 of 5 items on the same
database. Fill cells are not compared.

Open
====

- The two M2 shorts of the held routing, and with them every check of a
  routed 1.1 database.
- No mutant of signoff's draw falls in the new logic, with the default seed
  and with seeds 1 to 3 (seeds 1 and 3 also fail the all-module bar, 23 of 30).
- The views of 1.1 are not built, so ``views/`` is empty and the rebuilt
  check fails until ``make views-commit`` runs on a signed-off 1.1 database.
