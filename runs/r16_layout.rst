=====================================
Run r16: the repairs laid out afresh
=====================================

Run r16 takes the whole flow from synthesis to the post-route repair on the RTL,
constraints and flow files of commit c07430f: ``STATUS.ERROR_SEEN`` in ``rtl/``,
the lanes that take a packet once it is routed, the reset synchronizers whose
plain stages a low port clears in test mode, and shift mode with ``scan_en``
and ``test_mode`` timed against scan_clk (the flow's SDC times ``scan_en`` as
it times ``test_mode``). Commits after c07430f change the testbench, the
documents and the Makefile's targets, not the flow's inputs. The run was made
with ``make place`` and then ``make eco`` in the working tree, on twelve
threads, with an empty build folder. It was not one ``make signoff`` from a
clean checkout.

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
Post-route repair passes       19:50     53 flavour swaps in func, none in capture and shift
Rerouting of the changed nets  stopped   stopped at 20:39 in the router's first pass, unfinished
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

Shift now times ``scan_en`` and ``test_mode`` with their 0 to 2 ns window, and
its hold at FF is +3.07 ps after the flow's own hold repair, so the SE pins and
the synchronizers did not need a pass of their own. The clock trees measured by
the pass: core_clk 14,778 sinks, 377.6 ps insertion and 41.1 ps skew; egr_clk
3,355 sinks, 400.3 and 60.1 ps.

Sign-off
========

Sign-off's full run on the handed-off database was not made: the rerouting of
the repair's changed nets had not ended at 20:39, when the run was stopped to
free the machine for CI before the landing. The handed-off database therefore
does not exist yet; ``make eco`` rebuilds from the routed database. Run on the database before the
post-route repair (``signoff run signoff/gotland_lb.toml -D layout=base --only
structure,crossings,equiv,rtl,gatesim``), structure passed 7 of 7, equiv 6 of
6, rtl 7 of 7 and gatesim 24 of 24 (every bench run on the synthesized and the
routed netlist). crossings passed 16 of 17 and failed in shift mode on 46
crossings from ``core_rst_n`` and ``hresetn`` into scan_clk flops, the reset
bypass that shift mode shows now that ``test_mode`` is free there. The test-mode
entry for the reset ports now names shift as well as capture, since the reset
ports are held high through every shift. With it, ``--only crossings`` on the
same database passed 17 of 17.

``r16_routed.png`` and ``r16_routed_small.png`` show the routed database before
the post-route repair (``scripts/layout_image.tcl``), coloured by unit.

Not run: the timing, power, IR drop, DRC and LVS checks of sign-off, the own
checks on the routed netlist, and the views.

