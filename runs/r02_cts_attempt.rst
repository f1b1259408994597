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
