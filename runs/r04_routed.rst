==========================================
r04: clock tree, global and detailed route
==========================================

The flow of commit c65ad0b on eight threads, from the synthesis of r01 (the frozen RTL), with the
upright queue floorplan and the bus stage 1 box at 35% density: floorplan, placement, tree and
global routing in 45 minutes, detailed routing in 2 hours 28 minutes, then fill, extraction and
GDS in 6 minutes (3 hours in all).

Clock tree
==========

The tree was built with the register files' clock pins off the clock nets, each given its own
buffer afterwards, and clock wires estimated as M5. Repair after the tree, both corners loaded::

   [INFO RSZ-0046] Found 3843 endpoints with hold violations.
       final |       0 |    3855 |            0 |    +2.5% |   5.010 |   0.000 | u_distributor.desc_ts[1870]$_DFF_P_/SI
   [INFO RSZ-0032] Inserted 3855 hold buffers.

``scripts/clock_tree.tcl`` on the tree, slow corner with the late derate, placement parasitics:

==========  ===============================  ===============================  ==================
Domain      func                             capture                          shift
==========  ===============================  ===============================  ==================
core        451.9 ps insertion, 76.9 ps skew  451.9 ps, 76.9 ps               472.4 ps, 76.9 ps
egress      449.8 ps, 79.7 ps                 449.8 ps, 79.7 ps               425.7 ps, 79.7 ps
register    242.1 ps, 23.5 ps (hclk)          308.0 ps, 23.5 ps (scan_clk)    308.0 ps, 23.5 ps
==========  ===============================  ===============================  ==================

Skew meets its 80 ps in every domain, with little to spare. Insertion misses its 420 ps in the core
and egress domains: the latest core sinks are the bus stage 2 flops at the east edge, 120 um from
OCC A, and the latest egress sink is queue 5's register file clock pin behind its own buffer. Before
the macro pins had their own buffers (run r03b), the core's latest sink was a holding FIFO clock pin
at 485 ps and the core skew 86.8 ps.

Global routing
==============

No overflow, 868,508 um of wire, M2 at 44% and M7 at 2%::

   Total          4177906       1234169           29.54%             0 /  0 /  0

Repair on global-route parasitics, both corners loaded: 207 buffers for slew and capacitance, 435
setup endpoints repaired to +0.3 ps, 530 hold endpoints to +5.0 ps with 522 buffers. Antenna
check: 0 net and 0 pin violations.

=============================================  ========================================
Placed standard cells (no taps)                81,873 (+4,984 taps and end caps, 10 macros)
Cell area                                      13,106 um2
Utilization with macros, core 29,404 um2       54.1%
Hold cells (HB4) from the tree                 3,855
Clock buffers                                  2,514
SLVT share (``scripts/slvt_share.tcl``)        12.35% (10,108 cells), at most 32%
=============================================  ========================================

Own checks on the global-route database
=======================================

============================================  =============================================
``scripts/scan_shift.sh``                     33 passed, 0 failed (16 chains)
``scripts/occ_sim.sh``                        18 passed, 0 failed
``scripts/four_state.sh``                     44 passed, 1 failed: ``scan_out`` unknown at
                                              200 ns, since the chains end on flops without
                                              a reset
``scripts/gray_spread.tcl``                   16 passed, worst 154.7 ps of 833.3 ps
                                              (placement parasitics)
============================================  =============================================

Detailed routing
================

The router started from 29,242 violations after its first pass, mostly on M2 and M3 (end-of-line
keep-out, shorts, spacing), and reached none after 28 iterations::

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0198] Complete detail routing.

Its passes after the third ran on one thread for the few regions left, about four minutes each.

Sign-off on the routed design
=============================

``signoff run signoff/gotland_lb.toml`` (twelve jobs) on the r04 database, GDS and SPEF. Setup
and hold from the slack check, per mode and corner:

========  ===========  ===========  ===========  ===========  ===========  ===========
Mode      Setup SS     Setup TT     Setup FF     Hold SS      Hold TT      Hold FF
========  ===========  ===========  ===========  ===========  ===========  ===========
func      +23.5 ps     +206.4 ps    +253.9 ps    +11.3 ps     +4.1 ps      -10.8 ps
capture   +23.7 ps     +206.4 ps    +253.9 ps    -21.5 ps     -30.5 ps     -38.3 ps
shift     +27.4 ps     +271.7 ps    +392.7 ps    -79.2 ps     -70.8 ps     -66.0 ps
========  ===========  ===========  ===========  ===========  ===========  ===========

The hold misses are few endpoints, each a short path that the flow's repair, which loaded both
corners and timed every mode at once, did not see:

- func FF: 4 endpoints, worst ``g_queue[3].u_queue.sideband[214]`` to ``u_bus.out_data[316]/SI``
  (a scan link, -10.8 ps);
- capture: ``test_capture`` to ``capture_level`` (-21.5 to -38.3 ps);
- shift: ``scan_in[4]`` to ``u_bus.out_data[342]/SI`` (-79.2 ps), 7 to 14 endpoints, and 22
  ``ahb_hrdata`` outputs at FF (-8.3 ps at worst).

Other sign-off failures of this run, each in ``signoff/pending``:

- ``electrical``: 87 pins over the 320 ps slew limit at SS (worst 458.6 ps at ``_072991_/A1``).
  The flow repairs slew at global route but not after detailed routing.
- ``parasitics``: 32 of 81,709 loaded nets without full parasitics, among them the 16 ``scan_in``
  nets.
- ``crossings`` and ``structure``: no ``[[crossing]]`` entry and 10 unread AHB inputs not listed.
  Both were listed after this run; ``signoff run --only crossings`` then passed 15 of 15 items and
  ``--only structure`` 7 of 7.

- ``power`` and ``ir`` stopped: ``the parasitics do not fit the layout (instance
  scan_in\[0\]_scan_buffer:A not found)``. The stitch now names those buffers without brackets.
- ``gatesim``: the ``test_mode`` run fails on the routed netlist from every start (``ingress
  granted 129 credits outstanding, at most 128``). We take the cause to be its shift section,
  which checks function after shifting, as holds only where no chain is stitched.
- ``rtl``: 81 of 18,028 registers' next states differ from the RTL (``u_ahb.hrdata`` and others),
  while ``equiv`` against the synthesized netlist passes. Yosys recoded the AHB slave's state
  register; whether the differences lie only in unreachable codes has not been shown.

Passed in this run: lock, design, placement, size, macros, equiv, lvs (metal traced to the cells'
pins; the kit has no LVS deck), grid, routing (no marker), drc (65 of the 325 windows drawn; the
29,414 markers in rules that stock blocks break too are not judged), bench, coverage, mutants
(28 of 30 and 19 of 20), corners, constrained, exceptions, sdc and goals. The run ended::

   SIGNOFF FAIL gotland_lb (not signed off): 18 passed; failed: gatesim, rtl, structure, crossings,
   power, ir, parasitics, slack, clocks, electrical, record

- ``clocks``: clock-pin slew at TT up to 63.8 ps against 60 ps on 20 pins of one gated leaf.
- ``record``: no row in runs/signoff.csv; the run was made without ``--record``.

The whole run took 36 minutes.

Own checks on the routed design
===============================

With the SPEF of the final report, slow corner with the late derate:

==========  ===============================  ===============================  ==================
Domain      func                             capture                          shift
==========  ===============================  ===============================  ==================
core        402.5 ps insertion, 80.1 ps skew  402.5 ps, 80.1 ps               421.6 ps, 80.1 ps
egress      377.9 ps, 59.0 ps                 377.9 ps, 59.0 ps               376.9 ps, 59.0 ps
register    251.6 ps, 25.9 ps (hclk)          299.3 ps, 25.9 ps (scan_clk)    299.3 ps, 25.9 ps
==========  ===============================  ===============================  ==================

The core skew misses 80 ps by 0.1 ps in every mode, and the core insertion in shift misses 420 ps
by 1.6 ps. The extracted wires are faster than the estimate after the tree.

============================================  =============================================
``scripts/scan_shift.sh``                     33 passed, 0 failed (16 chains)
``scripts/occ_sim.sh``                        18 passed, 0 failed
``scripts/four_state.sh``                     44 passed, 1 failed (``scan_out`` unknown)
``scripts/gray_spread.tcl``                   16 passed, worst 142.7 ps of 833.3 ps (SPEF)
``scripts/slvt_share.tcl``                    12.35% (10,108 of 81,873 cells)
============================================  =============================================

The first Gray-spread run on the routed database crashed in the timer (signal 11 in
``Graph::pinVertices``): the script asked for arrivals before timing had been updated after the
SPEF was read. It now updates timing first.

Not run
=======

An ECO for the hold misses and the slew violations on the routed database, and a second full
sign-off run with the crossings and the AHB inputs listed.
