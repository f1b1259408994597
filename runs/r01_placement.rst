=====================================
r01: first full-size placement
=====================================

``make place-check`` from a clean build folder at commit 4e368bc, TABLE_ENTRIES = 128, four
threads: 13 minutes to the checked placement (Yosys 3 minutes, floorplan and grid 2, global
placement 2, repair and detailed placement 3, the three-mode constraint check 4).

Results
=======

==================================  =====================================
Synthesized cells                   67,672 (18,204 flops after the swap)
Placed standard cells               73,646 plus 3,740 taps, 10 macros
SLVT share                          8.8% (6,455 cells)
Die                                 249.05 x 124.47 um (ratio 2.001)
Utilization at the floorplan        48.5% with flops at SDFH area
Scan chains                         16: 12 core, 3 egress, 1 hclk
==================================  =====================================

Slow corner, ideal clocks, placement parasitics, from ``flow/check_placed.tcl``::

   INFO func     egr_clk   WNS      6.7 ps  TNS        0.0 ps (slow corner, placed)
   INFO func     core_clk  WNS     43.2 ps  TNS        0.0 ps (slow corner, placed)
   INFO capture  egr_clk   WNS     -1.4 ps  TNS       -1.4 ps (slow corner, placed)
   INFO capture  core_clk  WNS     19.5 ps  TNS        0.0 ps (slow corner, placed)

Worst paths
===========

- core_clk: ``u_distributor.d2_output[5]`` to ``u_distributor.pkt_written[7]`` (+43 ps), then the
  distributor's write stage into the queue sideband flops (+55 ps).
- egr_clk: the egress domain reset ``u_egr_reset.delay_stage[1]`` to ``g_queue[0]...out_last``
  (+7 ps). The one reset flop fans out to about 3,300 egress flops.
- capture: ``egr_rst_n`` through the reset bypass to the same egress flops misses its 833 ps bound
  by 1.4 ps.

The capture miss and the thin egress margin share one cause, the single egress reset tree. A
reset register per queue would cut the fanout by eight. This is within the 5% of the period that
placement may miss by, and is left for the clock-tree run.

Own checks on this run
======================

==============================================  ==========================================
``scripts/four_state.sh`` on ``1_2_yosys.v``    45 passed, 0 failed
``scripts/occ_sim.sh`` on the placed database   18 passed, 0 failed
``scripts/scan_shift.sh`` on the placed db      33 passed, 0 failed (16 chains)
``scripts/slvt_share.tcl``                      8.76% SLVT, at most 32%
``scripts/check_floorplan.tcl``                 FLOORPLAN CHECK PASS
``flow/check_placed.tcl``                       CHECK PASS (three modes, layout)
``signoff run --early``                         lock, placement, exceptions, constrained, sdc pass
==============================================  ==========================================

On the run before this one, the four-state simulation showed ``ahb_hreadyout``, ``ahb_hresp`` and
``in_credit`` unknown after reset (the AHB slave could stay in its held state through reset), and
the OCC simulation of the stitched netlist went unknown because the ``test_capture`` sample flop sat
in chain 0. Both were fixed ahead of this run (design review rows F1 and F2).

Not run
=======

Hold, the fast corner, the clock tree, routing, IR drop and DRC. The placement picture is
``r01_placed.png`` (made with ``scripts/layout_image.tcl``).
