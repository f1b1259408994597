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
holds ten ``fakeregfile_128x64`` macros and about 48,000 placed cells, and is
signed off in the modes ``func``, ``shift`` and ``capture`` at the slow and fast
corners. What is seen at the ports and registers, including the parsing and
hash rules, is specified in the Gotland-LB interface.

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
- The descriptor FIFO (32 entries, flops) holds each packet's output and start
  address until a lane takes it, once the packet is whole in the holding FIFO.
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
on their ports, and selects the mode by case analysis on ``test_mode`` and
``scan_en`` (func 0 and 0, shift 1 and 1, capture 1 and 0). Core and egress are
timed apart in capture.

Each OCC contains a glitch-free mux between its PLL clock and scan_clk, and its
own clock gate on the PLL branch with the gate's test enable tied low. The gate
is enabled by (not ``test_mode``) or the capture window. The window opens on a
rising edge of the synchronized ``test_capture`` level while the synchronized
``scan_en`` is low, and lasts exactly two PLL cycles. The PLL branch is closed
before the mux moves to scan_clk and stays closed when it returns, so no PLL
edge reaches a flop while ``scan_en`` is high. The generic ``lb_clock_gate``
takes ``scan_en`` as its test enable, so it serves only functional gating.
The procedure that the test controller follows is given in the Gotland-LB
interface, section Test mode.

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
  domain resets directly.

The write pointer of a queue never adopts a value. After a reset on either
side, the core side of queue k accepts no writes and raises ``stop_req`` once
both domains are out of reset. The egress side ends a packet in progress with an
error word, sets its read pointer to the synchronized write pointer, clears its
marker slot and raises ``stop_ack``. The core side then drops ``stop_req`` and
reopens the queue, and writing resumes at the next packet's first word. What
each reset does at the ports is given in the Gotland-LB interface, section
Resets.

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
With a sender that sends on the cycle after a credit, about five entries are
always in that loop at full rate.

For 256-byte packets spread over the outputs, let S be the cycles from a
packet's first beat at ingress to its first lane read (the packet must be
whole, then parsed, hashed and looked up, so S is at least 16). Space is freed
behind the oldest unfinished packet's read position, which trails the arrivals
by at most S + 16 beats. The FIFO then holds at most S + 16 + 5 entries, so its
128 entries sustain full rate for any S up to about 107 cycles. The parser,
hash and table need a small fraction of that.

The descriptor FIFO needs one entry per packet between first beat and lane
start. Ingress grants a credit only when a descriptor entry is free as well, so
a run of one-beat packets slows ingress instead of overflowing it.

Packet length limit
-------------------

A packet is forwarded only when it is whole in the 128-beat holding FIFO, so a
longer packet could never be forwarded. Packets are therefore cut at 128 beats
(2,048 bytes, 256 output words). Every standard Ethernet frame fits. The cut
rule is given in the Gotland-LB interface, section Ingress link.

Output queues and the credit figure
-----------------------------------

A credit that meets waiting data must give the next word within 6 egress
cycles. The egress keeps a prefetch pipeline of P words already read from the
macro, so the credit path is only input register, credit count and output
register, about three cycles. The rest of the budget covers the late macro read
data and the marker decision.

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
is at most 32 and m at most 48. We expect P of about 3 and m below 16. With 8-bit
pointers the two ranges overlap, and no threshold can tell an early marker from
a late one.

Bench figures
-------------

The workload run prints ``FIGURE spread_beats_per_kcycle`` (256-byte packets in
turn to all outputs, at least 1,000), ``FIGURE single_beats_per_kcycle`` (all to
one output, at least 500), ``FIGURE bus_latency_cycles`` (exactly 2) and
``FIGURE credit_to_beat_cycles`` (largest seen, at most 6). It also gives the
activity for power. The random run prints ``FIGURE random_beats_per_kcycle``,
which the README reports against 1,000.

Floorplan
=========

Outline
-------

The outline is a 2:1 rectangle, long side east-west, sized for 48% utilization
of cells and macros over the core. Every chain flop is counted at SDFHx1 area
(0.3645 µm²) rather than DFFHQNx1 (0.2916 µm²), because the scan swap comes after
the floorplan. On 10,000 chain flops the swap adds 729 µm², or 3% of the core.

==============================  ========  ==================  ===========
Item                            Count     Unit area (µm²)     Area (µm²)
==============================  ========  ==================  ===========
Chain flops at SDFHx1 area      10,000    0.3645              3,645
Other cells (assumed mean)      37,700    0.122               4,600
``fakeregfile_128x64``          10        280.9               2,809
Total                                                         11,054
==============================  ========  ==================  ===========

At 48% the core is 23,030 µm², which is 214.6 x 107.3 µm at 2:1. We round it to
whole rows and sites, 214.92 x 107.46 µm (398 rows of 0.27 µm), about
215 x 107 µm. ``TABLE_ENTRIES`` of 512 would double the table and add about
1,300 µm² (6%) of core, so the outline is resized with it. The rule stays the
same when the first synthesis replaces the estimates: chain flops at SDFHx1
area, other cells at their mapped area, 15% for scan, tree and repair on the
synthesized count, 48%, 2:1.

Cell count by unit
------------------

The figures below are the plan's first estimates. They will be replaced by the
counts of the first synthesis, and the outline derived again from them.

=========================================  =================
Unit                                       Cells (estimate)
=========================================  =================
Parser                                     6,000
Hash                                       6,000
Table, 256 entries                         3,000
Ingress, holding FIFO and distributor      5,000
Output queues and egress                   16,000
Marker                                     2,000
Registers and AHB slave                    2,000
Bus                                        1,500
Sum                                        41,500
Scan, tree and repair (15%)                6,200
Total                                      47,700
=========================================  =================

The eight queues' sideband flops alone are 8 x 128 x 5 = 5,120 of the estimated
10,000 chain flops.

Macro placement
---------------

====================  ==================  =====================================================
Macros                Orientation         Place
====================  ==================  =====================================================
Holding FIFO banks    MY (pins east)      upright at the west above the bus band, one above the
                                          other, inward of the ingress pins
Queues 0, 2, 4, 6     R270 (pins north)   north row, column c holds queue 2c
Queues 1, 3, 5, 7     R270 (pins north)   south row, column c holds queue 2c + 1
====================  ==================  =====================================================

Column c lies under the pins of out(2c) and out(2c+1). Turned, a queue macro is
33.6 µm wide and 8.36 µm high. Each queue's egress logic sits on its pin side,
for the north row in the strip along the north edge, for the south row in the
channel between the rows. Outputs of the south row cross the north row on M5
and M7, which the macro does not block (its obstruction covers M1 to M4). Each
queue macro is placed so that its pin centres fall on M5 tracks (pitch
0.048 µm), and with its 0.144 µm pin pitch every pin then has a track of its
own. Halos are 2.16 µm (eight rows) on the pin edge and 1.08 µm elsewhere, and
the channels between macros carry placement blockages.

Across the width we plan about 15 µm for the holding FIFO strip, 40 µm for the
parser, hash and table in the west-centre, and four queue columns of about
39.6 µm. From the north edge down, the queue columns take a 12 µm egress strip,
the north row with halos (11.6 µm), a 12 µm channel, the south row (11.6 µm),
about 30 µm for the distributor and sideband flops, and the 30.24 µm bus band.

Pins
----

West and east pins are on M4 and M6, north and south pins on M5 and M7. The
track counts below are for the 214.92 x 107.46 µm outline (M4 and M5 at
0.048 µm, M6 and M7 at 0.064 µm).

===========================  ======  ========  ====================  ==================================================
Side, group                  Ports   Layers    Tracks on the edge    Pitch and span
===========================  ======  ========  ====================  ==================================================
West, ingress                201     M6        1,679 M6              0.128 µm (every second track), 25.7 µm
West, bus in                 513     M4, M6    2,238 M4, 1,679 M6    0.096 µm on M4, 0.128 µm on M6, 28.1 µm
East, bus out                513     M4, M6    2,238 M4, 1,679 M6    as bus in, level with it
North, out0 to out7          576     M5, M7    4,477 M5, 3,358 M7    0.384 µm on each layer (8 M5 or 6 M7 tracks),
                                                                     alternating, 13.8 µm per output
South, AHB, clocks, test     135     M5, M7    4,477 M5, 3,358 M7    as north, clock pins on M7 with an empty slot on
                                                                     each side, 27.5 µm
===========================  ======  ========  ====================  ==================================================

The ingress pins use M6 only, because M4 is blocked over the holding FIFO
macros and ``in_data`` crosses them to the ingress registers east of them. The
north pins use 6.4% of the M5 tracks and 8.6% of the M7 tracks on that edge,
which leaves the rest for the south row's outputs and the straps. Pin slots
under a supply strap are skipped. Outputs are ordered out0 at the west to out7
at the east, in the fabric's order.

Bus band
--------

The 513 bus nets (valid and 512 data bits) run east-west along the south edge on
M4 and M6, with stage 1 near the west pins and stage 2 near the east pins. We
give the bus half of the horizontal tracks in the band. That is 10.4 M4 and 7.8
M6 tracks per µm, 18.2 nets per µm, so the bus needs 28.1 µm. The band is 112
rows (30.24 µm), which also holds the bus pin spans. The 1,026 bus flops take
374 µm² of the band's 6,500 µm², so the band's rows stay open to the AHB slave,
registers and reset synchronizers and to logic spilling from the west-centre.
The band takes no tracks or rows from the distribution fanout above it.

Power grid
----------

- M1 rails under the rows, M5 and M6 straps, and M7 straps that are the block's
  supply pins.
- The holding FIFO macros stand upright, so their M4 supply bars run east-west
  and the M5 straps cross them.
- The queue macros are turned, so their M4 bars run north-south, parallel to M5,
  and an M5 strap may touch none of them. M6 straps cross them instead, with
  stacked M4 to M6 vias, and the M6 pitch puts at least one VDD and one VSS strap
  over every turned macro (8.36 µm high). M5 straps stop short of the pin edge to
  keep pin access free.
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
OCC, mux and gate      90 ps     fastest Vt
Tree                   230 ps    fastest Vt, functional clock gates near the top
Insertion              420 ps    own script after clock tree synthesis, trial tree after placement
Skew                   80 ps     per domain, same script
=====================  ========  ==============================================================

Each OCC is placed at the centre of its domain's sinks (OCC B in the north
band among the egress sinks), not at the pins, because a south-edge OCC with a
full tree behind it reaches about 470 ps. The clock pins sit near the middle of
the south edge. At-speed capture times the macro reads through the OCCs at
full rate, so those paths are estimates like every macro path.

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
Flush ``stop_req`` and ``stop_ack``                  both ways             8 + 8        0.8333 ns
Marker register {W, tag}, qualified by its toggle    core to egress        8 x 73       0.8333 ns
Marker request and acknowledge toggles               both ways             8 + 8        0.8333 ns
Reset-state indicators                               core, egress, hclk    4            0.8333 ns
AHB request (toggle, write, address, data)           hclk to core          44           0.8333 ns
AHB answer (toggle, error, data)                     core to hclk          34           0.8333 ns
``test_capture`` level and ``scan_en``               into each OCC         2 x 2        0.8333 ns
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
into one. ``scan_in`` and ``scan_out`` serve only in shift and carry a false
path with that reason in func and capture.

Scan
====

- Full scan with 16 chains, each in one clock domain and balanced within it. The
  chains are shared out in proportion to each domain's chain flops, with at
  least one for the hclk domain. About 10,000 chain flops give about 660 on the
  longest chain, 6.6 µs of shift at 100 MHz.
- An own odb script swaps the flops to SDFH after the floorplan, and the chains
  are stitched by location after global placement.
- SDFH has only a QN output, so every stage inverts. The stitch script writes
  each chain's order, domain and inversion parity, and the shift simulation
  reads them.
- The OCC controllers (with the scan_clk flop that samples ``test_capture``),
  the clock muxes and the reset synchronizers are the only flops outside the
  chains. No chain ends on a synchronizer's first stage.
- The scan ports stand in the RTL, with ``scan_out`` tied low until stitching.
- Own scripts simulate shift through every chain on the netlist, and each OCC on
  the netlist (exactly two functional-rate pulses per ``test_capture``, none
  under ``scan_en``, none cut at a mode switch).

Protocol models
===============

The ordering rules (lanes, watermark and markers, credits, queue flush at a
domain reset) are a main job of the block, so two small Murphi models are
checked with ``make model``, outside CI. One models the messages between the
core and egress sides of a queue, where a message that a state does not expect
is an error. The other follows the distributor and marker pipeline cycle by
cycle, with the stalls and bypasses stated here. They check ownership, data,
order and deadlock. Their results, the decisions they force and what each
leaves out will be entered in this section. Neither has been run yet.

RTL freeze
==========

RTL freeze has not been declared. At freeze the outline derived from the
first synthesis joins the locked limits, and coverage joins CI.
