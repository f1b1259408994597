==========================================
r02: first clock-tree attempt, stopped
==========================================

The ORFS ``cts`` stage on the r01 placement (commit 6fa507c, four threads) stopped after 12.5
minutes in the hold repair that follows the tree::

   final |       0 |   16304 |            0 |    +7.6% | -133.162 | -17535.967 | u_regs.op_wdata[1]$_DFF_P_/D
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 16304 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

The tree itself was built (``clk_core`` with 9,331 register sinks and 104 macro clock pins, the two
gated bus branches of 512 flops, and the Yosys clock-gate branches).

Diagnosis, not yet confirmed
============================

The worst hold endpoint, ``u_regs.op_wdata``, takes the AHB request data, a crossing whose hold check
is cut in every sign-off mode. The flow SDC times all modes at once with scan_en free, and scan_clk
reaches both the hclk test mux and OCC A's scan branch. The request data path is then timed from
scan_clk to scan_clk across two unrelated tree branches, which no mode runs (in shift the flops take
their scan input, in capture the two domains are clocked apart). The database of the stopped step
was not written, so the path was not reported. The next run reports it from a tree built without
hold repair, and if confirmed, the flow SDC cuts the functional crossings under scan_clk with a
written reason.

Not run
=======

Everything after the tree: setup repair after CTS, routing, sign-off.

Follow-up: the cause
====================

The tree was built again on the r01 placement with the register files' clock pins hung on the
register leaves and clock wires estimated as M5 (commit of run r03's flow settings), and the hold
slack of every register input was read before repair. The scan-branch crossing was real but small.
The main cause was the 20 ps hold margin:

================================  ==========  ===================  =========
Endpoints at the fast corner      Timed       Below the 20 ps      Below 0
================================  ==========  ===================  =========
Scan inputs (SI)                  17,877      16,121               1,737
Data inputs (D)                   2,381       1,555                895
================================  ==========  ===================  =========

Most scan links held with 10 to 20 ps to spare, so repair went after all of them with BUFx2 cells
of about 8 ps each at the fast corner. The worst data inputs are port paths (512 bus flops, the
ingress beat and timestamp flops) at -40 to -60 ps, where the input's minimum delay of 0 counts
from the mean clock arrival.

With the margin at 5 ps, the HB delay cells freed for hold repair (the platform bars them with the
other *xp* cells) and scan flop D inputs under scan_clk no longer timed across the OCC and mux
branches, repair ended at +5.0 ps with 4,247 buffers (+2.8% area) in 5 minutes. That run then
stopped at the router's pin access on the turned queue macros, recorded under r03.
