===============
Gotland-LB plan
===============

Design
======

Gotland-LB is the flow-hash splitter of the packet broker. It takes the merge
block's time-ordered packet stream on a 128-bit credit link, hashes each
packet's flow so that both directions of a flow give the same hash, and sends
the packet through an indirection table to one of eight 64-bit analysis
outputs. A marker unit sends every output the global watermark at a programmed
interval. The block also carries the merge block's 512-bit result bus from its
west edge to the capture engine east of it, through two register stages.

The block is one flat level, ``gotland_lb``, in ASAP7. The core runs at
1.0 GHz, the outputs at 1.2 GHz and the register interface at 250 MHz. It
holds ten ``fakeregfile_128x64`` macros and, with ``TABLE_ENTRIES`` = 128,
67,672 cells after synthesis. Sign-off covers the modes ``func``, ``shift``
and ``capture`` at the slow and fast corners. What is seen at the ports and
registers, including the parsing and hash rules, is specified in the
Gotland-LB interface.

Data flow
---------

::

   in_* ---> lb_ingress ---+---> lb_hold_fifo (bank 0: bytes 0-7, bank 1: bytes 8-15)
                           |          |  lane A, lane B (64 bits each)
                           +---> lb_parser -> lb_hash -> lb_table -> descriptor FIFO -> lb_distributor
                                                                                         | 8 x 64-bit writes
                                 lb_marker -> pending marker slots ----------------> lb_out_queue k -> outK_*

   bus_in_* ---> stage 1 ---> stage 2 ---> bus_out_*
   ahb_* <---> lb_ahb_slave (hclk) <--- toggle handshake ---> lb_regs (core_clk)

- The ingress writes each beat to both banks of the holding FIFO at one
  address. The parser keeps the first six beats (96 bytes) of a packet, and the
  hash and table turn its five-tuple into an output number.
- The descriptor FIFO (32 entries, flops) holds each packet's output, start
  address and timestamp until a lane takes it. A lane takes a packet as soon as
  it is routed and reads its beats as they arrive, so a packet waits in the
  holding FIFO only until it is hashed. The timestamps give the watermark W.
- Two lanes copy packets into the output queues, one 64-bit word per cycle
  each.
- Each queue is one macro, written on core_clk and read on egr_clk, with the
  sideband of every word (last, byte count, error) in flops at the same
  address. The pointers cross as 9-bit Gray codes. Each egress side prefetches
  words, counts credits, and sends words and markers.

Units
-----

=================================================  ===================  =========================================================
Module                                             Clock                Job
=================================================  ===================  =========================================================
``lb_ingress``                                     core_clk             beat register, ingress credits, cut at 128 beats, timestamp check
``lb_hold_fifo``                                   core_clk             two 128 x 64 banks, free pointer
``lb_parser``                                      core_clk             header window, five-tuple
``lb_hash``                                        core_clk             endpoint order, key, CRC-32C
``lb_table``                                       core_clk             ``TABLE_ENTRIES`` entries of 3 bits in flops
``lb_distributor``                                 core_clk             descriptor FIFO, two lanes, drop at a closed queue, timestamps in flight
``lb_marker``                                      core_clk             interval counter, watermark W, pending marker slots
``lb_out_queue``                                   core_clk, egr_clk    queue macro, sideband flops, Gray pointers, flush, egress, marker crossing
``lb_regs``                                        core_clk             working copy of the registers, handshake target
``lb_ahb_slave``                                   hclk                 AHB-Lite slave, handshake source
``lb_bus_pipe``                                    core_clk             two 513-bit stages with gated data flops
``lb_occ``, ``lb_clock_mux``                       own clocks           OCC A and B, hclk test mux
``lb_ram_1r1w``, ``lb_clock_gate``, ``lb_sync``    any                  wrappers for macros, clock gates and synchronizers
``lb_reset_sync``                                  each domain          reset synchronizer with test bypass
=================================================  ===================  =========================================================

Clocks and modes
================

==========  =========  ================================  ==============  ===============================================
Clock       Period     Path                              Modes           Drives
==========  =========  ================================  ==============  ===============================================
core_clk    1.000 ns   chip PLL, OCC A (``clk_core``)    func, capture   ingress to queue writes, marker, registers, bus
egr_clk     0.8333 ns  fabric PLL, OCC B (``clk_egr``)   func, capture   queue reads, egress
hclk        4.000 ns   fabric, test mux (``clk_h``)      func            AHB-Lite slave
scan_clk    10.000 ns  test controller                   shift, capture  every domain in shift, hclk domain in capture
==========  =========  ================================  ==============  ===============================================

Setup uncertainty is 30 ps for core_clk and hclk, 25 ps for egr_clk and 200 ps
for scan_clk. Hold uncertainty is 10 ps. The SDC creates only these four clocks,
on their ports.

OCC
---

Each OCC has two gated branches whose outputs are ORed into the domain clock.

- The PLL branch is an ICG on the PLL clock, enabled by (not ``test_mode``) or
  the capture window. ``test_mode``, ``scan_en`` and the sampled
  ``test_capture`` level each pass an ``lb_sync`` into the PLL domain, so a
  change of ``test_mode`` cannot cut a pulse. The branch closes within three PLL
  cycles of ``test_mode`` rising.
- The scan branch is an ICG on scan_clk, enabled by ``test_mode`` and
  ``scan_en``. Because ``scan_en`` changes only shortly after a scan_clk rising
  edge, the ICG latch passes whole pulses with no dead cycle. The scan_clk rising
  edges after ``scan_en`` rises are passed from the first one on.
- The capture window opens on a rising edge of the synchronized capture level
  while the synchronized ``scan_en`` is low, and lasts exactly two PLL cycles.
  It cannot reopen until the level has been low. A level that is already high
  when the OCC leaves reset opens nothing.
- Both ICGs have their test enable tied low, so ``scan_en`` never opens the PLL
  branch. The generic ``lb_clock_gate`` with ``scan_en`` as test enable serves
  only functional gating.
- The port reset of each domain reaches its OCC only in func, so test patterns
  can drive the resets without disturbing the OCCs.

The branches are ORed rather than joined by a glitch-free mux, which is safe
because the test protocol never lets both branches pass a pulse at once. The
hclk test mux (``lb_clock_mux``) is a glitch-free mux, handing over on the
falling edges of both clocks. The protocol that the test controller follows is given
once, in the Gotland-LB interface, section Test mode.

Modes in the constraints
------------------------

- The ``func`` constraints hold ``test_mode``, ``scan_en`` and scan_clk at 0,
  so the OCCs and the hclk mux pass their functional clock.
- The ``shift`` constraints hold the PLL clocks and hclk at 0, and only
  scan_clk is created. They time ``test_mode`` and ``scan_en`` as inputs
  against scan_clk, with the test controller's window of 0 to 2 ns after a
  rising edge, at every SE pin, clock gate enable, OCC scan gate and reset
  synchronizer.
- The ``capture`` constraints hold ``test_mode`` at 1 and ``scan_en`` at 0,
  and core and egress are timed apart. ``scan_en`` is low from a scan_clk
  period before the trigger until both bursts have ended, so the bursts are
  timed with it at 0, and its edges are timed against scan_clk in shift.
- hclk is created in capture as well, where it clocks only the select stages of
  the hclk mux. Its paths to scan_clk are bounded as a crossing.
- In ``shift``, the hold checks from registers to the D inputs of the scan
  flops are cut. Every scan flop's SE pin is driven from ``scan_en``, which the
  floorplan check counts (18,295 flops and clock gates, none elsewhere), so with
  ``scan_en`` at 1 each flop takes SI and its D input is not captured. The
  shift simulation through all 16 chains shows the same on the netlist. Without
  the cut, the data paths between the OCC A, OCC B and hclk mux branches of
  scan_clk would be held against each other, though they are never captured.
  Paths from the ports keep their hold checks.
- The flow SDC times every mode at once with ``scan_en`` free. It cuts the same
  D input hold checks under scan_clk, since a D input is captured under
  scan_clk only in capture mode and only in the hclk branch, where hclk times
  the same launch and capture tree below the mux.

Resets
======

- ``core_rst_n``, ``egr_rst_n`` and ``hresetn`` each pass through
  ``lb_reset_sync``: two flops with asynchronous assertion and synchronous
  release, then two plain flops of the domain. The domain logic uses the last
  flop as a synchronous reset, so both edges of a reset reach the logic on a
  clock edge, and release takes four cycles.
- Assertion is kept synchronous because an asynchronous edge in mid-cycle can
  leave a kept pointer half updated.
- Every other flop has a synchronous reset or none, because no ASAP7 scan flop
  has an asynchronous reset.
- State shared by two domains (queue pointers, handshake toggles) is cleared
  only while both domains are in reset. After a one-sided reset, a receiver
  loads its last-seen toggle from its synchronized input.
- In test mode the synchronizers are bypassed and the port resets drive the
  domain resets directly. The last plain flop is held low in test mode, and a
  low port also clears both plain flops there, so a domain whose reset port is
  low stays in reset across the exit from test mode.

The minimum reset widths and what each reset does at the ports are given in the
Gotland-LB interface, section Resets.

Queue flush
-----------

The write pointer of a queue never adopts a value. Only the read side adopts
the write pointer, after the core side has stopped writing.

- The request ``flush_req`` (core) and the acknowledge ``flush_ack`` (egress)
  are toggles. They are never withdrawn and are cleared only while both domains
  are in reset.
- The core side stops writing at its own reset and whenever it sees the level
  ``egress_down`` from the egress side, which is high while the egress is in
  reset or waiting for its flush. Even a very short egress reset therefore
  stops writing.
- Once out of reset, the core side flips ``flush_req``. The egress side serves
  the request only after both resets have been released for seven egress
  cycles, because until then the core may still be clearing its pointer.
- The egress ends a packet in progress with one terminating word, then sets
  its read pointer to the synchronized write pointer, empties its prefetch and
  clears its marker slot. After the terminating word it sends nothing until
  the flush is done, even if a new core reset postpones the flush.
- After its own reset the egress reads nothing until it has flushed.
- The egress flips ``flush_ack`` four cycles after the read pointer jump, so
  the core's free count already holds the new pointer when writing reopens at
  the next packet's first word.

Toggles that are never withdrawn leave no stale answer. With a four-phase
level handshake, a core reset during the acknowledge would drop the request,
and the late acknowledge of the old request would then complete the next one,
so the core would write while the egress flushes.

Memories
========

All ten macros are ``fakeregfile_128x64`` (1R1W with separate write and read
clocks, 8.36 x 33.6 µm, every signal pin on the west edge on M4 at a 0.144 µm
pitch, supply bars on M4). Each sits behind ``lb_ram_1r1w`` with the write mask
tied high. The holding FIFO uses two, with both clocks on core_clk. Each output
queue uses one, written on core_clk and read on egr_clk.

The kit gives the macro a typical Liberty view only. Timing at SS and FF uses
it with a 10% derate, so the read data arrival (about 240 ps after the clock)
and every slack on a macro path are estimates. IR drop is computed with 3 mW per
macro. The simulation model is our own and carries the LEF's pins.

Throughput and sizes
====================

Two lanes
---------

A beat is two 64-bit words, and a queue's write port takes one word per cycle.
One output can therefore take at most one beat every two cycles, and a beat per
cycle needs two queues written at once. The holding FIFO's two banks each give
one read per cycle. Lane A reads bank 0 on even cycles and bank 1 on odd
cycles, and lane B does the opposite, so the lanes never want the same bank and
both run at one word per cycle.

- Spread over two or more outputs, both lanes run, which gives 1,000 beats per
  1,000 cycles. This needs every lane to start its next packet on the cycle
  after its last word, so the next choice is always made a cycle ahead.
- Into one output, only one lane may hold that output, because order per output
  is kept. The next packet for the output goes to the same lane, chosen a cycle
  ahead, so its first bank-0 read follows the last bank-1 read. A 256-byte
  packet then costs exactly 32 cycles, which gives 500 beats per 1,000 cycles.
  Had it gone to the other lane, the bank phase would cost a cycle (33 cycles,
  485 per 1,000).
- A free lane takes the oldest of the first four descriptors whose output the
  other lane does not hold and that no older descriptor in the window shares. A
  packet behind one for a busy output then does not idle the second lane.

Ingress credit loop and holding FIFO depth
------------------------------------------

An entry freed by a lane read comes back as a beat after about five cycles:
free count update, credit register, the sender's reply, input register, write.
The free pointer itself trails the lane's read by three registers. With a
sender that sends on the cycle after a credit, about eight entries are always
in that loop at full rate.

Let S be the cycles from a packet's first beat at ingress to its first lane
read. The parser waits for six beats (or the last beat), and the parse, hash
and table stages, the routed flag, the window snapshot and the lane's next
slot add about 13 cycles, so S is about 18. A lane reads B beats in 2B cycles
and never waits for the ingress, which writes twice as fast.

- Into one output, the lane that holds the output reads its packets back to
  back, and the ingress follows it at one beat per two cycles. The FIFO fills
  and stays full, which costs nothing, so 500 beats per 1,000 cycles hold for
  every size up to the 128-beat cut.
- Spread over the outputs, packet n starts at nB and is read from nB + S to
  nB + S + 2B by one lane, while the other lane reads packet n + 1. Space is
  freed behind the older packet's read position. Just before packet n ends, the
  FIFO holds the last beats of packet n and all that has arrived since, which
  is B + S beats, plus the eight in the credit loop. Full rate therefore needs
  B + S + 8 <= 128, that is packets of up to about 102 beats (1,630 bytes).
  Longer packets stall the ingress for the difference at every packet, and both
  lanes then idle for part of each packet.

A holding FIFO of two 128x64 macros therefore carries one beat per cycle spread
over the outputs for packets of up to about 1,630 bytes, which covers
1,500-byte frames, but not for 2,048-byte packets. Those would need about 154
entries. The workload run measures the rate at each size (section Bench
figures).

The descriptor FIFO needs one entry per packet between first beat and retire.
Ingress grants a credit only when a descriptor entry is free as well, so a run
of one-beat packets slows ingress instead of overflowing it, to about 860 beats
per 1,000 cycles spread over the outputs.

Packet length limit
-------------------

Packets are cut at 128 beats (2,048 bytes, 256 output words), the depth of the
holding FIFO, so that every packet lies within one lap of the FIFO and its start
and end positions are unique. Every standard Ethernet frame fits. The cut rule
is given in the Gotland-LB interface, section Ingress link.

Output queues and the credit figure
-----------------------------------

A credit that meets waiting data must give the next word within 6 egress
cycles. The egress keeps a prefetch of P words already read from the macro, so
the credit path is only input register, credit count and output register,
about three cycles. The rest of the budget covers the late macro read data and
the marker decision. As built the prefetch holds two words and one more read
can be in flight, so P is at most 3.

The queue must cover its own pointer loop at full write rate. A word written at
a core edge is seen by the egress after one core and up to three egress cycles
(Gray launch, two synchronizer flops, phase), about 3.5 ns. The freed slot is
seen by the core after one egress and up to three core cycles, about 3.8 ns. At
one word per core cycle about eight words sit in that loop, so 120 of the 128
words are left for backlog, which is four 256-byte packets or half of the
longest packet. Note that the egress drains at 1.2 words per ns against at most
1.0 written, so a queue whose receiver keeps credits flowing stays nearly
empty. A receiver that returns a credit r egress cycles after a word must keep
6 + r credits outstanding for a word every cycle, and the block counts up to 255.

Marker tag compare
------------------

A marker's tag is queue k's write pointer at the expiry. The egress compares it
with the next word to send, n (read pointer less the P words in prefetch), in
9-bit arithmetic:

- At capture the tag can be ahead of n by at most 128 + P words, because no more
  words can be queued.
- It can be behind n by at most one longest packet plus twice the m words that
  go out while a marker handshake crosses, that is 255 + 2m. This happens when
  the previous marker waited for the end of a packet.

The marker counts as reached at capture when (tag - n) mod 512 is 0 or above
160, and later when n equals the tag. Both ranges fit the 512 codes as long as P
is at most 32 and m at most 48. P is at most 3 and we expect m below 16. With
8-bit pointers the two ranges overlap, and no threshold can tell an early
marker from a late one.

Bench figures
-------------

The workload run prints ``FIGURE spread_beats_per_kcycle`` (256-byte packets in
turn to all outputs, at least 1,000), ``FIGURE single_beats_per_kcycle`` (all to
one output, at least 500), ``FIGURE spread_least_beats_per_kcycle`` and
``FIGURE single_least_beats_per_kcycle`` (the least of runs of one packet size
from 32 to 2,048 bytes, against the same bounds), ``FIGURE bus_latency_cycles``
(exactly 2) and ``FIGURE credit_to_beat_cycles`` (largest seen, at most 6). It
also gives the activity for power. The random run prints ``FIGURE
random_beats_per_kcycle``, which is reported against 1,000.

Cell count
----------

The architecture's first estimates are set against single-unit Yosys
syntheses below. The parser, hash and table figures are generic Yosys cells.
The others are mapped to ASAP7 RVT at the slow corner.

==========================================  ===========  ========================================
Unit                                        Cells        First estimate
==========================================  ===========  ========================================
``lb_parser``                               5,723        6,000
``lb_hash``                                 5,215        6,000
``lb_table``, 128 entries                   1,917        3,000 at 256 entries
``lb_ingress``                              825          5,000 with holding FIFO and distributor
``lb_hold_fifo``                            207
``lb_distributor``                          16,241
``lb_out_queue``, eight of 4,492            35,936       16,000
``lb_marker``                               1,365        2,000
``lb_regs``                                 1,958        2,000 with the AHB slave
``lb_ahb_slave``                            323
``lb_bus_pipe``                             1,030        1,500
Clock and reset wrappers                    114          not estimated
Sum of units                                70,854       41,500
Top, flat synthesis at 128 entries          67,672       47,700 with 15% for scan, tree and repair
==========================================  ===========  ========================================

The clock and reset wrappers are two ``lb_occ`` of 34 cells, ``lb_clock_mux``
of 19 and three ``lb_reset_sync`` of 9. The top was synthesized by the flow
(Yosys with ABC), which inserted 132 functional clock gates. It holds 18,204 flops, 18,161 of them in the scan
chains. The sum of the units is not the top's count, partly because three of
the figures are generic cells and partly because the flat synthesis optimizes
across unit boundaries.

Two units account for most of the difference from the estimates:

- ``lb_distributor`` has 3,753 flops. 2,048 of them are the 64-bit timestamps
  of the 32 descriptors, which W needs and the estimate left out.
- Each ``lb_out_queue`` has 1,196 flops, 640 of them sideband (128 words of
  5 bits). ASAP7 has no flop with an enable, so a flop that holds its value
  needs a mux in front of it unless it sits behind a clock gate. The flow gates
  only groups of eight or more flops with one enable, and a sideband word is
  five bits, so the sideband flops stay ungated and each carries a mux.

Table size
----------

At 256 entries the top synthesized to 71,353 cells (18,619 flops, ten macros),
and at 128 entries to 67,672. ``lb_table`` alone grows from 1,917 cells at 128
entries to 3,787 at 256 and 7,776 at 512. The design is above the planned
50,000 cells at every accepted table size, so the smallest comes nearest and
``TABLE_ENTRIES`` is set to 128.

Floorplan
=========

Outline
-------

The outline is a 2:1 die, long side east-west, sized for 48% utilization of
cells and macros over the core from the first synthesis. Every chain flop is
counted at its SDFH area rather than DFFHQN, because the scan swap comes after
the floorplan. The core keeps a 2.16 µm margin on all four sides for the port
buffers.

==============================================  ===========
Item                                            Area (µm²)
==============================================  ===========
Cells, chain flops at SDFH area                 11,304
``fakeregfile_128x64``, ten of 280.9            2,809
Total                                           14,113
Core at 48%                                     29,402
==============================================  ===========

With a 2:1 die and the margin, the core is 244.73 x 120.15 µm (29,404.31 µm²),
rounded to whole rows (0.27 µm) and sites (0.054 µm), and the die
249.05 x 124.47 µm (30,999.25 µm², ratio 2.001). After the scan swap and the
port buffers, the floorplan of run r01 measures 48.5% utilization.

From RTL freeze on, the die (0 0 249.048 124.470) and the core (2.160 2.160
246.888 122.310) stand as fixed settings in the flow, so that a later
synthesis cannot move them. The floorplan check holds the database to both
and the die to the specification's 31,000 µm² goal.

Macro placement
---------------

====================  ==================  =====================================================
Macros                Orientation         Place (lower left, µm)
====================  ==================  =====================================================
Holding FIFO banks    MY (pins east)      stacked at x 8.16, bank 1 at y 43.4 and bank 0 at
                                          y 79.2, centred on the ingress pins
Queues 0, 2, 4, 6     MY (pins east)      x 34.2, 89.3, 144.4 and 199.5, y 87.6
Queues 1, 3, 5, 7     R0 (pins west)      x 65.5, 120.6, 175.8 and 230.8, y 87.6
====================  ==================  =====================================================

- Column c holds queues 2c and 2c + 1 side by side at the top of the core,
  centred under the pins of out(2c) and out(2c + 1). The two macros of a column
  face each other across a channel, so the egress logic of both queues lies
  between them and right under their output pins.
- The columns stand 55.0 µm apart, one quarter of the span of the output pins.
  The channel takes 60% of what the two macros (8.36 µm wide each) leave of that
  pitch, 23.0 µm, and the rest separates the columns for the routes from the
  distribution logic below to the north pins. The queue logic that does not fit
  in the channel is placed under the macros.
- Every macro stands upright, with its pins on M4 tracks (pitch 0.048 µm),
  and its pins are reached along M4. A queue macro turned so that its pins
  face north (R270) gives the router no access point for ``rdata_out[0]`` and
  ``rdata_out[5]`` (DRT-0073), at any position and in every turned orientation
  tried. Both pins lie next to the ends of the macro's M4 supply bars, 24 nm
  away, and on a horizontal edge a pin can only be reached by a via from M5.
  We take the via's M4 enclosure against the bar end to be the cause, but the
  router's own reason has not been read out.
- Halos are 1.08 µm wide all round. The slot between the two holding FIFO banks
  carries a hard blockage.

Pins
----

Pins are placed by ``flow/pins.tcl`` at even steps, each on the nearest track,
alternating between two layers (M4 and M6 on the west and east edges, M5 and M7
on the north and south edges). Positions below are on the 249.05 x 124.47 µm
die.

===========================  ======  ========  ==============================  ==========================
Side, group                  Ports   Layers    Span (µm)                       Step
===========================  ======  ========  ==============================  ==========================
West, bus in                 513     M4, M6    y 3.2 to 27.8                   0.048 µm
West, ingress                201     M4, M6    y 35.8 to 120.3                 0.42 µm
East, bus out                513     M4, M6    as bus in, level with it        0.048 µm
North, out0 to out7          576     M5, M7    x 26.5 to 246.9, 27.5 per out   0.38 µm
South, AHB, clocks, test     135     M5, M7    x 74.7 to 174.3                 0.74 µm
===========================  ======  ========  ==============================  ==========================

- The outputs start east of the holding FIFO and its 10 µm channel, in the
  fabric's order (out0 at the west to out7 at the east). They take 6.3% of the
  M5 tracks and 8.4% of the M7 tracks along their span, which leaves the rest
  for the straps and the routes into the queue channels.
- The south group runs from ``scan_in`` through the AHB ports, the resets, the
  clocks and the test controls to ``scan_out``. The clock pins lie between x 156
  and 162 µm.

Bus band
--------

The 513 bus nets (valid and 512 data bits) run east-west along the south edge,
with stage 1 at the west pins and stage 2 at the east pins. The pins are packed
at 0.048 µm on M4 and M6, so the bus spans 24.6 µm and the band, 1 µm above the
top pin, is 26.6 µm high. The band has about 970 horizontal M4 and M6 tracks,
and the bus needs 513 of them.

- Each stage is held during global placement in a box at its end of the band,
  11.7 µm wide, sized for its 514 cells at SDFH area and 60% density. The boxes
  are freed after global placement, so repair and legalization can move the
  cells as any other.
- Two soft blockages keep the rest of the band, apart from the middle of the
  south edge with its pins, clear of the distribution logic above it.
- The middle of the band, next to the south pins, stays open to the AHB slave
  and the reset synchronizers.

Power grid
----------

- M1 and M2 rails under the rows, M5 straps (0.12 µm at a 5.4 µm pitch), M6
  straps (0.288 µm at 5.4 µm) and M7 straps (0.288 µm at 10.8 µm) that are the
  block's supply pins.
- Every macro stands upright, so its M4 supply bars run east-west. Extra M5
  straps at a 2.7 µm pitch cross them and connect to the bars.
- Static IR drop is held to 3% per rail from the M7 supply pins, with 3 mW per
  macro. Because that figure rests on the macro's typical view, the drop is an
  estimate.

Clock budget
============

Insertion from each clock pin through its OCC (or the hclk test mux) to every
sink must stay within 420 ps to balance with the merge block and the fabric,
and skew within 80 ps per domain.

=====================  ========  ==============================================================
Part                   Budget    How
=====================  ========  ==============================================================
Trunk, pin to OCC      100 ps    M5 and M7, with the clock wire model on those layers
OCC, gates and OR      90 ps     fastest Vt
Tree                   230 ps    fastest Vt, functional clock gates near the top
Insertion              420 ps    own script after clock tree synthesis, trial tree after placement
Skew                   80 ps     per domain, same script
=====================  ========  ==============================================================

Each OCC is placed at the centre of its domain's sinks, not at the pins,
because a south-edge OCC with a full tree behind it reaches about 470 ps. During
global placement OCC A is held near the middle of the die, between the bus band
and the queue columns, and OCC B halfway up the queue columns, between columns
1 and 2. The ICGs, the OCC gates and the hclk mux gates are swapped to SLVT
before placement. At-speed capture times the macro reads through the OCCs
at full rate, so those paths are estimates like every macro path.

Crossings
=========

Every crossing path gets ``set_max_delay -ignore_clock_latency`` of at most one
egress period (0.8333 ns) with ``set_false_path -hold``. There are no full false
paths and no clock groups on crossings.

===================================================  ====================  ===========  ==========
Crossing                                             Direction             Bits         Bound
===================================================  ====================  ===========  ==========
Write pointers, Gray                                 core to egress        8 x 9        0.6 ns
Read pointers, Gray                                  egress to core        8 x 9        0.6 ns
Word sideband, qualified by the write pointer        core to egress        8 x 128 x 5  0.8333 ns
Flush toggles ``flush_req`` and ``flush_ack``        both ways             8 + 8        0.8333 ns
``egress_down``                                      egress to core        8            0.8333 ns
Marker register {W, tag}, qualified by its toggle    core to egress        8 x 73       0.8333 ns
Marker request and acknowledge toggles               both ways             8 + 8        0.8333 ns
Reset-state indicators                               core, egress, hclk    8 + 8 + 2    0.8333 ns
AHB request (toggle, write, address, data)           hclk to core          44           0.8333 ns
AHB answer (toggle, error, data)                     core to hclk          34           0.8333 ns
``test_mode``, ``scan_en`` and capture level         into each OCC         2 x 3        0.8333 ns
hclk mux select stages                               hclk and scan_clk     2            0.8333 ns
===================================================  ====================  ===========  ==========

The Gray bits get 0.6 ns because the bound ignores clock latency, and up to
80 ps of skew at each end plus 50 ps of setup must fit within one egress
period: 0.8333 - 2 x 0.08 - 0.05 = 0.623 ns, rounded down. An own script checks
on the routed design that the arrival spread of each pointer's bits, clock
latency included, stays within one egress period. The resets are asynchronous
inputs with a ``set_max_delay`` of 0.8333 ns to their synchronizers and no input
delay. The queue macro's storage is not a timed path between the clocks.

Port budgets
============

Budgets count from the mean clock arrival at the port registers
(``at_mean_arrival``). Minimum delays are 0, every input is driven by
BUFx4_ASAP7_75t_R and every output loads 10 fF. The budgets per port are listed
in the Gotland-LB interface, section Port timing. What they leave inside the
block:

====================  =====================================  ===========
Interface             Period less budget and uncertainty     Left
====================  =====================================  ===========
Ingress               1,000 - 450 - 30 ps                    520 ps
Bus                   1,000 - 400 - 30 ps                    570 ps
Outputs               833.3 - 420 - 25 ps                    388 ps
AHB-Lite              4,000 - 2,000 - 30 ps                  1,970 ps
Any port in shift     10,000 - 2,000 - 200 ps                7,800 ps
====================  =====================================  ===========

388 ps is room for a wire and a buffer, not logic, so every ``outK_*`` output
comes straight from a flop near its pin and every ``outK_credit`` goes straight
into one. ``scan_in`` and ``scan_out`` serve only in shift. In func and capture
``scan_in`` is held at 0 by case analysis and ``scan_out`` carries a false path
with that reason.

Scan
====

- Full scan with 16 chains, each in one clock domain and balanced within it. The
  chains are shared out in proportion to each domain's chain flops, with at
  least one for the hclk domain. In run r01 the 18,161 chain flops form 12 core
  chains of 1,227 or 1,228 flops, 3 egress chains of 1,110 and one hclk chain
  of 100. The longest chain takes 12.3 µs to load at 100 MHz.
- An own odb script swaps the flops to SDFH after the floorplan, and the chains
  are stitched by location after global placement. The 132 functional clock
  gates take ``scan_en`` as their test enable at the same time.
- SDFH has only a QN output, so every stage inverts. The stitch script writes
  each chain's order, domain and inversion parity, and the shift simulation
  reads them.
- The OCC controllers, the scan_clk flop that samples ``test_capture``, the hclk
  mux and the reset synchronizers are the only flops outside the chains. The
  sample flop must stay out, because a shifted sample that goes high would
  trigger a burst after shift. No chain ends on a synchronizer's first stage.
- The scan ports stand in the RTL, with ``scan_out`` tied low until stitching.
- Own scripts simulate shift through every chain on the netlist, and each OCC on
  the netlist (exactly two functional-rate pulses per ``test_capture``, none
  under ``scan_en``, none cut at a mode switch).

Protocol models
===============

The ordering rules (lanes, watermark and markers, credits, queue flush at a
domain reset) are a main job of the block, so two small Murphi models are
checked with ``make model``, outside CI.

- ``model/lb_messages.m`` follows the messages between the core and egress
  sides of a queue, where a message that a state does not expect is an error.
  It runs with 3 packets of up to 2 words, 2 outputs of which one has a full
  queue, crossing and flush, a queue depth of 2 words and pointers counted
  mod 8 (four times the depth, as 512 is for 128 words).
- ``model/lb_pipeline.m`` follows the distributor and marker pipeline cycle by
  cycle, with the stalls and bypasses stated here. It runs with 4 packets of up
  to 3 words, a holding FIFO of 4 beats, 3 descriptors, the window of 4, and
  one output with prefetch, credits, markers and flush.

Both check ownership, data, order and deadlock. Seven checked runs, with and
without resets, markers, queue closes and egress resets too short for the core
to see, passed with no error, between 1.3 and 17.9 million states and at most
196 s each on three threads. A lane may take a packet whose words are still
arriving, and both models stop if it reads a word before it is written or
reads past the packet's end. Each decision that the models forced has a
broken variant that must stop with its expected error, for example the write side adopting a pointer, a
marker compared with the read pointer (R10), a marker replaced on the egress
side (C1), tags that wrap at the queue depth (C2), and a read side that adopts
the write pointer before the core has stopped writing.

The messages model follows the toggle flush of the RTL (``flush_req``,
``flush_ack`` and the ``egress_down`` level). The timings that the RTL relies
on are written into the model as orders of events, for example that a reset
lasts longer than a synchronizer and that ``flush_ack`` flips four cycles after
the read pointer jump. Whether the quiet and settle counts give those orders
has not been checked by timing analysis.
