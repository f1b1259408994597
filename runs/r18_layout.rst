===========================================
Run r18: the clock tree step mended
===========================================

In run r17 the core clock domain missed the clock budget after routing
(insertion 446.9 ps and skew 90.9 ps in func at SS, 463.0 ps in shift). Two
causes showed at the tree step already, on placement estimates:

- Synthesis gives each enable one clock gate, and some gates clock registers
  across the die. The marker unit's gate reached 136 registers over 134 x 52 um,
  and the descriptor timestamp and queue marker gates 72 to 80 registers over 60
  to 80 um. Their subtrees got long wires that the estimate underrates. The
  marker gate's registers spread over 32 ps at the tree step and over 70 ps once
  routed.
- After balancing, gates were left up to +33.7 ps behind the ungated mean,
  because a late gate could only lose a delay buffer that served late gates
  alone, and these had none.

Commit 07d4967 splits every gate whose registers span more than 50 um into
copies with the same inputs, one for each part of the span, before the tree is
built (``flow/pre_cts.tcl``), and lets a late gate take its clock from the
input of the buffer that drives it (``flow/balance_gates.tcl``). The RTL,
constraints and the rest of the flow are those of r17, so r18 starts from r17's
placed database: the build folder ``build/orfs_r18`` holds copies of r17's
synthesis, floorplan and placement results, and ``make FLOW_WORK=build/orfs_r18
FLOW_CORES=8 eco`` runs from the tree step on, on eight threads, beside sign-off
runs on r17.

Tree step on r17's placement
============================

The tree step alone was first run on r17's placed database in two forms, four
threads each. Core registers at SS, func, on placement estimates, grouped by
their first clock gate as ``flow/balance_gates.tcl`` groups them (a scratch
script, not committed):

=============================  ==========  ==========  ===========  ==========
Tree                           Ungated     Gated vs    Earliest to  Spread
                               mean        mean        latest
=============================  ==========  ==========  ===========  ==========
r17 (flow of 174b9d4)          384.8 ps    -9.3 to     373.0 to     49.9 ps
                                           +33.7 ps    422.9 ps
Gates split, BUFx4 to BUFx12f  367.6 ps    -10.6 to    355.6 to     35.4 ps
                                           +15.4 ps    391.0 ps
Gates split, BUFx12f only      360.2 ps    -9.7 to     345.8 to     59.5 ps
                                           +12.9 ps    405.3 ps
=============================  ==========  ==========  ===========  ==========

The tree of BUFx12f alone left its leaves at 58.6 ps of slew at SS (44.0 ps
with the stock list) and spread the ungated registers further, so the flow
keeps its buffer list. 45 gates were split, into 91. The tree step placed 3,581
hold buffers (r17: 4,360).

With ``scripts/clock_tree.tcl`` on r18's tree-step database and placement
estimates, the core domain read 400.3 ps and 44.7 ps of skew in func at SS and
420.9 ps in shift, the latest sink being a register file's write clock. In r17
the routed tree came out 15 ps faster than its estimate for the ungated
registers, but 37 ps slower at the marker gate's far registers, so only the
routed database decides.

Stages
======

=============================  ========  ====================================================
Stage                          Ended     Figures
=============================  ========  ====================================================
Clock tree                     13:28:22  3,581 hold buffers; core gates -10.6 to +15.4 ps
Global routing                 13:54:16  no overflow, 868,926 um; setup +5.8 ps, hold +5.0 ps
                                         after 464 hold buffers
Detailed routing               16:30:45  killed at the start of the 2nd iteration
=============================  ========  ====================================================

The router's iterations on eight threads:

=========  ==========  ===========  ===========
Iteration  Elapsed     Violations   r17 (12 threads)
=========  ==========  ===========  ===========
0          52 min      21,360       29 min, 21,371
1          83 min      2,414        45 min, 2,595
=========  ==========  ===========  ===========

At 16:30:45 the kernel's out-of-memory killer stopped the router (31.4 GB
resident) while the ``--release`` run on r17 built and ran its gate-level
benches beside it::

    Out of memory: Killed process 31690 (openroad.bin) total-vm:31926400kB, anon-rss:31425804kB
    make[2]: *** [/opt/orfs/flow/Makefile:553: do-5_2_route] Error 1

The machine has 47 GB. r17's router peaked at 33.2 GB, so a detailed route
of this block leaves room for no sign-off run beside it. The tree-step and
global-route results are kept in ``build/orfs_r18``. ``make
FLOW_WORK=build/orfs_r18 eco`` starts again at detailed routing, which must
run alone.

Not measured: the routed clock tree, timing after routing, the post-route
stage, the own checks and sign-off. The clock budget therefore stays open on
r17's figures.
