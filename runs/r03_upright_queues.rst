=====================================================
r03: pin access on the turned queues, then upright
=====================================================

Two runs decided the queue floorplan. Both used eight threads and the r01 synthesis (the RTL of
commit 4e368bc).

Turned queue macros stop global routing
=======================================

With the tree fixed (r02, follow-up), the flow reached global routing on the r01 floorplan, where
the queue macros are turned (R270) with their pins facing north. The router's pin access stopped
at once::

   [ERROR DRT-0073] No access point for g_queue\[0\].u_queue.u_ram.u_macro/rdata_out[0] (fakeregfile_128x64).
   [ERROR DRT-0073] No access point for g_queue\[1\].u_queue.u_ram.u_macro/rdata_out[0] (fakeregfile_128x64).
   Error: global_route.tcl, 121 DRT-0073

``pin_access`` was then run alone on copies of the placed database, about a minute each:

===========================================================  ==========================================
Change to the copy                                           Result
===========================================================  ==========================================
M7 straps and their vias beside the pin removed              fails
every standard cell within 3 um removed, rows cut back       fails
whole power grid removed, every standard cell removed        fails
macros moved by 12 nm to 4.8 um in x, and in y onto M4       fails
tracks at several offsets
other turned orientations (MYR90, MXR90 with the pins        fails
facing south)
``-min_access_points 1``, via access layers M3 and M5,       fails
via in pin on M4 and M5
``rdata_out[0]`` disconnected on all eight                   fails at ``rdata_out[5]``
macros upright (MY and R0), pins on M4 tracks                passes
===========================================================  ==========================================

``rdata_out[0]`` and ``rdata_out[5]`` are the pins that lie beside the ends of the macro's M4
supply bars (at 0 and 0.768 um, 24 nm from the pins). Turned, such a pin sits on a horizontal
edge and can only be reached by a via from M5. We take the via's M4 enclosure against the bar end
to be the cause; the router's own reason was not read out. Upright, the pins are reached along M4
as the holding FIFO's are.

Fix: every macro stands upright. Column c holds queue 2c (MY, pins east) and queue 2c+1 (R0,
pins west) at the top of the core, facing a 23 um channel under their outputs
(``flow/macros.tcl``, doc/plan.rst, section Macro placement). The PDN lost its turned-macro grid.

Upright floorplan overflows at the bus corner
=============================================

The first run on the new floorplan built the tree (4,247 hold buffers, +2.8% area, hold +5.0 ps at
its 5 ps margin) and then global routing ended with congestion::

   Total          4177842       1290802           30.90%            32 / 16 / 1180
   [ERROR GRT-0116] Global routing finished with congestion.

All of the 1,180 overflow lay within 20 um of the south-west corner, where bus stage 1 is held in
a box at 60% density next to its 513 input pins. That corner held 844 HB4 hold cells, 653 buffers
and 539 flops on 560 um2 after the tree: the bus inputs need about 1.6 delay cells per bit at the
fast corner, because their minimum input delay of 0 counts from the mean clock arrival.

Fix (run r04): the stage 1 box is sized at 35% density (20.1 um wide instead of 11.7). Each register
file clock pin, 25 fF, also gets its own buffer from the net above its nearest register leaf,
because on the leaf net it slowed that leaf by about 30 ps.

Not run
=======

Detailed routing and everything after it, on both runs.
