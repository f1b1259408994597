====================
Gotland-LB interface
====================

Gotland-LB takes one packet stream on a 128-bit credit link, sends each packet
whole to one of eight 64-bit outputs chosen by a symmetric flow hash and a
table, and sends each output a watermark marker at a programmed interval. A
512-bit bus passes through it with two cycles of latency. Registers are reached
over AHB-Lite. This document gives what is seen at the ports and registers. The
design, floorplan and clocking are in the Gotland-LB plan.

Ports
=====

Ingress, on core_clk:

==============  ====  =====  ==============================================================
Port            Dir   Width  Meaning
==============  ====  =====  ==============================================================
in_valid        in    1      a beat is presented, using one credit
in_sop          in    1      first beat of a packet
in_eop          in    1      last beat of a packet
in_empty        in    4      unused bytes at the top of the last beat, read only with in_eop
in_error        in    1      the packet is bad, read only with in_eop
in_data         in    128    beat data, byte i in bits 8i+7:8i
in_ts           in    64     packet timestamp, read only with in_sop
in_credit       out   1      a one-cycle pulse grants one beat
==============  ====  =====  ==============================================================

Pass-through bus, on core_clk:

==============  ====  =====  ==============================================================
Port            Dir   Width  Meaning
==============  ====  =====  ==============================================================
bus_in_valid    in    1      bus word valid
bus_in_data     in    512    bus word
bus_out_valid   out   1      bus_in_valid two core_clk cycles later
bus_out_data    out   512    bus_in_data two cycles later, meaningful only with bus_out_valid
==============  ====  =====  ==============================================================

Output k (k = 0 to 7), on egr_clk. out0 is at the west end of the north edge
and out7 at the east end.

==============  ====  =====  ==============================================================
Port            Dir   Width  Meaning
==============  ====  =====  ==============================================================
outK_valid      out   1      a word is sent, using one credit
outK_data       out   64     word data, byte j in bits 8j+7:8j, or W on a marker
outK_last       out   1      last word of a packet
outK_bytes      out   3      valid bytes in the word, 0 meaning 8
outK_error      out   1      the packet is bad, on its last word only
outK_marker     out   1      the word is a marker
outK_credit     in    1      a one-cycle pulse grants one word
==============  ====  =====  ==============================================================

AHB-Lite slave, on hclk:

==============  ====  =====  ==============================================================
Port            Dir   Width  Meaning
==============  ====  =====  ==============================================================
ahb_hsel        in    1      slave select
ahb_haddr       in    12     byte address, word address in bits 11:2
ahb_htrans      in    2      IDLE, BUSY, NONSEQ, SEQ
ahb_hwrite      in    1      write
ahb_hsize       in    3      must be 2 (word)
ahb_hburst      in    3      ignored
ahb_hprot       in    4      ignored
ahb_hwdata      in    32     write data
ahb_hready      in    1      bus ready, previous transfer complete
ahb_hreadyout   out   1      low for a wait state
ahb_hresp       out   1      ERROR response
ahb_hrdata      out   32     read data
==============  ====  =====  ==============================================================

Clocks, resets and test:

==============  ====  =====  ==============================================================
Port            Dir   Width  Meaning
==============  ====  =====  ==============================================================
core_clk        in    1      1.0 GHz from the chip PLL
egr_clk         in    1      1.2 GHz (833.3 ps) from the fabric PLL, asynchronous
hclk            in    1      250 MHz fabric clock, asynchronous
scan_clk        in    1      100 MHz from the test controller
core_rst_n      in    1      core domain reset, asynchronous assertion, active low
egr_rst_n       in    1      egress domain reset, asynchronous assertion, active low
hresetn         in    1      AHB domain reset, asynchronous assertion, active low
test_mode       in    1      1 in shift and capture
scan_en         in    1      1 in shift
test_capture    in    1      a rising edge, sampled on scan_clk, starts one at-speed capture
scan_in         in    16     chain inputs, chain i on bit i
scan_out        out   16     chain outputs, meaningful only in shift
==============  ====  =====  ==============================================================

Port timing
-----------

Delays count from the mean clock arrival at the port registers. Minimum delays
are 0. Every input is driven by BUFx4_ASAP7_75t_R and every output loads 10 fF.

==============================  ===============================  ==============  ======================
Ports                           Clock                            Modes           Input and output delay
==============================  ===============================  ==============  ======================
in_*                            core_clk                         func, capture   450 ps
bus_*                           core_clk                         func, capture   400 ps
out*                            egr_clk                          func, capture   420 ps
ahb_*                           hclk (scan_clk in capture)       func, capture   2.0 ns
test_capture                    scan_clk                         capture         2.0 ns
every port                      scan_clk                         shift           2.0 ns
==============================  ===============================  ==============  ======================

The resets are asynchronous and bounded by a maximum delay of 0.8333 ns to
their synchronizers. ``scan_in`` and ``scan_out`` serve only in shift, so in
func and capture ``scan_in`` is held at 0 and ``scan_out`` carries a false path
with that reason.

Ingress link
============

A packet is a run of beats from a beat with ``in_sop`` to a beat with
``in_eop`` (both on a one-beat packet). Beat b carries packet bytes 16b to
16b + 15, byte i of the beat in ``in_data[8i+7:8i]``. The last beat holds
16 - ``in_empty`` valid bytes in bytes 0 upward. ``in_error`` is taken from the
last beat and ``in_ts`` from the first. Multi-byte header fields are in network
order, so the first byte on the wire is the most significant (EtherType is
{byte 12, byte 13}).

Credits:

- The sender keeps a credit count, which is 0 after ``core_rst_n``. Each
  ``in_credit`` pulse adds one, each beat with ``in_valid`` uses one, and the
  sender presents a beat only while it holds a credit.
- The block grants at most one credit per cycle and at most 32 outstanding
  (one descriptor entry each), so a sender must not wait for more than that
  before it sends. It grants one only while a holding FIFO entry and a
  descriptor entry are both free, counting credits already granted.
- ``CONTROL.ENABLE`` = 0 stops new credits. Beats already credited are still
  accepted.

Packets of up to 128 beats (2,048 bytes) pass whole. A longer packet is cut.
Its 128th beat is taken as the last beat with the error flag set and 16 valid
bytes, and its further beats up to ``in_eop`` are accepted, credited and
dropped. ``STATUS.ERROR_SEEN`` is set when the ingress takes a
packet's last beat with the error flag, from ``in_error`` or from the cut. The
dropped beats of a cut packet do not set it, nor does ``in_error`` on a beat
without ``in_eop``. ``STATUS.TS_DECREASE`` is set when a packet's ``in_ts`` is lower
(unsigned) than the previous packet's. The first packet after ``core_rst_n`` is
not compared. A sender that breaks the framing (a beat outside a packet,
``in_sop`` inside one) gets no defined outcome.

Output selection
================

Each packet's output is ``TABLE[hash mod TABLE_ENTRIES]``, where the hash is
computed from the packet's first 96 bytes. Bytes beyond the packet's end read
as zero.

- Ethernet: destination MAC bytes 0 to 5, source MAC 6 to 11, EtherType 12
  and 13. Up to two VLAN tags (TPID 0x8100 or 0x88A8, 4 bytes each) are
  skipped, and the EtherType after them is used. A third tag is not followed,
  so its TPID is taken as a non-IP EtherType.
- IPv4 (0x0800), with IP the first byte after the EtherType: IHL is the low
  nibble of byte IP (header 4 x IHL bytes, IHL from 5 to 15, the hash of a
  smaller IHL is not specified), protocol at IP + 9, source address
  IP + 12 to 15, destination IP + 16 to 19. A fragment (MF, bit 13 of the
  halfword at IP + 6, set, or a non-zero offset in its low 13 bits) has ports 0.
  Otherwise, for protocol 6, 17 or 132, the source port is at L4 + 0 and the
  destination port at L4 + 2, with L4 = IP + 4 x IHL. Other protocols have
  ports 0.
- IPv6 (0x86DD): next header at IP + 6, source IP + 8 to 23, destination
  IP + 24 to 39. The ports are at IP + 40 and IP + 42 when the next header is 6,
  17 or 132, else 0. Extension headers are not followed. The protocol is the
  next header.
- Any other EtherType: the source MAC is the source address and the destination
  MAC the destination address, ports and protocol are 0, and the EtherType
  goes into the key.

Addresses are right-aligned in 16 bytes (an IPv4 address is 12 zero bytes and
then a, b, c, d, and a MAC is 10 zero bytes and its 6 bytes). An endpoint is
the 144-bit number {address, port}. The smaller endpoint is low and the other
high, and equal endpoints give the same key in either order. The 40-byte key,
fed to the CRC from byte 0, is:

==========  ==============================================================
Bytes       Field
==========  ==============================================================
0 to 15     low address
16 to 31    high address
32, 33      low port
34, 35      high port
36          protocol
37, 38      EtherType for non-IP frames, 0 for IP
39          kind: 0 non-IP, 4 IPv4, 6 IPv6
==========  ==============================================================

Key fields are in network order (byte 32 is the upper byte of the low port).

The hash is CRC-32C (reflected polynomial 0x82F63B78, reflected input and
output, final XOR 0xFFFFFFFF) with ``HASH_SEED``, not bit-reversed, as the
initial value of the reflected register. With the reset seed 0xFFFFFFFF the CRC
of ASCII "123456789" is 0xE3069283.

Output links
============

Word w of a packet carries packet bytes 8w to 8w + 7, byte j in
``outK_data[8j+7:8j]``. A packet of L bytes takes ceil(L / 8) words. Its last
word has ``outK_last`` and ``outK_bytes`` = L mod 8, every other word has
``outK_bytes`` = 0. Bytes beyond the valid count in a last word have no
meaning. ``outK_error`` is set on the last word of a packet that arrived with
``in_error`` or was cut.

- Each output counts ``outK_credit`` pulses (one word each) in an 8-bit count
  that saturates at 255, so a receiver must not hold more than 255 credits
  outstanding. A word or marker is sent only against a credit.
- A credit that arrives while the output holds none and data is waiting gives
  the next ``outK_valid`` within 6 egr_clk cycles, counting the credit's cycle
  as 0. Data is waiting once a word has been in the output's queue for 5
  egr_clk cycles.
- Packets for one output leave in ingress order. Words of one packet may be
  separated by idle cycles, also while the output holds credits. No other
  packet or marker comes between them. Order across outputs is free.

A marker word has ``outK_valid`` and ``outK_marker`` set, ``outK_data`` = W,
and ``outK_last``, ``outK_bytes`` and ``outK_error`` at 0. Markers are sent only
between packets.

Markers and the watermark
=========================

W is the timestamp of the oldest packet, in ingress order, not yet completely
written to its queue, or with none in flight, the timestamp of the newest
packet written. A packet is in flight from its first beat at ingress. A packet
dropped for a closed queue counts as written once it has been dropped to its
last word. W follows this definition up to 40 core_clk cycles late. Where the
definition gives a lower value, W keeps its own. W never decreases and is 0
after ``core_rst_n``.

Every ``MARKER_INTERVAL`` core cycles (0 stops them) a marker is made for every
output, carrying the value of W at that cycle and the position of that queue's
last written word. The output sends it once every word written before it has
gone, between packets, against a credit, and ahead of the next data
word if both could go. One marker per output can wait inside the egress side
and one in the core side, and a newer marker replaces the one waiting in the
core side. A backlogged output therefore still sends markers.

If ``in_ts`` never decreases, every packet for output k that has a timestamp
below W and is not dropped is sent on output k before a marker that carries W.
The markers on one output carry W values that never decrease.

Registers
=========

Access
------

- Only word transfers (``hsize`` = 2) are carried out. Any other size gets an
  ERROR response. ``haddr[1:0]`` are ignored.
- IDLE and BUSY get a zero-wait OKAY and no access. NONSEQ and SEQ are each one
  access. ``hburst`` and ``hprot`` are ignored.
- Every access is carried out in the core domain and holds ``hreadyout`` low
  until the core answers. With the core running and no request left over from
  an ``hresetn``, the data phase ends within 16 hclk cycles.
- OKAY means that the access was carried out exactly once. ERROR means that it
  was not carried out.
- ERROR takes two cycles with ``hresp`` high in both and ``hreadyout`` low in
  the first.
- A read returns the register's value in the core cycle in which the core
  carries out the request. ``hrdata`` has no meaning on writes or errors.
- Unmapped addresses, and table addresses at or above ``TABLE_ENTRIES``, read 0
  and ignore writes with OKAY. Writes to read-only registers are ignored with
  OKAY. Bits not listed read 0 and ignore writes.

Register map
------------

Every register lives in the core domain and takes its reset value at
``core_rst_n``. ``hresetn`` leaves the registers as they are.

==============  ===================  ======  ===============  ==========================================================
Address         Name                 Access  Reset            Content
==============  ===================  ======  ===============  ==========================================================
0x000           CONTROL              RW      0x00000001       bit 0 ENABLE, grant ingress credits
0x004           STATUS               RW1C    0x00000000       bit 0 TS_DECREASE and bit 1 ERROR_SEEN, each sticky
                                                              and cleared by writing 1 to it
0x008           HASH_SEED            RW      0xFFFFFFFF       CRC-32C initial value
0x00C           MARKER_INTERVAL      RW      0x00000000       bits 31:0, core cycles between markers, 0 stops them
0x010           TABLE_ENTRIES        RO      parameter        table size (0x80 as built)
0x014           DROP_COUNT           RO      0x00000000       packets dropped at a closed queue, wraps
0x018           WATERMARK_LO         RO      0x00000000       W bits 31:0
0x01C           WATERMARK_HI         RO      0x00000000       W bits 63:32 as of the last read of WATERMARK_LO
0x040 + 4k      PKT_COUNT k          RO      0x00000000       packets completely written to queue k, wraps
0x800 + 4i      TABLE i              RW      i mod 8          bits 2:0 output number, i < TABLE_ENTRIES
==============  ===================  ======  ===============  ==========================================================

A ``STATUS`` bit is set within 3 core_clk cycles of the beat that causes it.

The table window spans 0x800 to 0xFFC, room for the largest table of 512
entries. A write to ``HASH_SEED`` or to a table entry applies to every packet
whose first beat arrives after the write's data phase has ended, and a packet
already looked up keeps its output. Packets in between may see either value.
After a write of 0 to ``ENABLE`` has ended, no further ``in_credit`` pulse is
sent.

A read of ``WATERMARK_LO`` returns W[31:0] and copies W[63:32] into a snapshot,
which the next read of ``WATERMARK_HI`` returns. Reading LO and then HI
therefore gives one consistent value of W. The snapshot is 0 after
``core_rst_n``.

Resets
======

Each reset port is asserted asynchronously and released synchronously inside
the block. A domain enters reset within three of its clock cycles after its
port falls, and leaves it four cycles after the port rises, so its clock must
run. State shared by two domains is cleared only when both are in reset, as at
power-up. Every reset must meet these widths, with every clock running:

===========  ==================================  ==================================
Reset        Low for at least                    High after release for at least
===========  ==================================  ==================================
core_rst_n   64 ns                               no limit
egr_rst_n    64 ns                               no limit
hresetn      8 ns, across two hclk rising edges  20 ns (five hclk cycles)
All three    64 ns together at power-up
===========  ==================================  ==================================

``core_rst_n`` alone:

- Registers, table (entry i to output i mod 8), counters, W and the
  ``WATERMARK_HI`` snapshot return to their reset values. Packets in the
  holding FIFO and markers not yet handed to the egress sides are lost.
- ``in_credit`` stays low, beats presented are ignored, and ``bus_out_valid``
  is low. After release the block grants credits afresh, the first within 16
  core_clk cycles.
- Each output goes on sending the complete words already in its queue until
  the queue is flushed, after release. Until the flush, the output may also
  send the marker that waits on its egress side. A packet in progress on the
  output, also one whose later beats had not yet arrived, is ended by one flush
  word (``outK_last`` and ``outK_error`` set, ``outK_bytes`` = 0, data without
  meaning, sent against a credit), after which the output sends nothing until
  the flush is done. The rest of the queue is
  discarded and the waiting marker is dropped. New packets follow the flush,
  each whole. Packets routed to an output whose flush still waits for a credit
  are dropped and counted in ``DROP_COUNT``.
- AHB accesses follow the rules given below under AHB requests and the core.

``egr_rst_n`` alone:

- Every output drops ``outK_valid`` within three egr_clk cycles and holds zero
  credits. Words sent in those cycles fall into the receiver's own reset.
- Credit pulses while ``egr_rst_n`` is low and in the first 8 egr_clk cycles
  after release may be lost. A receiver resets its credit state with
  ``egr_rst_n`` and grants all its free entries afresh, starting 8 or more
  egr_clk cycles after release.
- Every queued word and marker on the egress side is discarded. The core drops
  whole packets for every output from when it sees the egress reset until each
  queue's flush has completed after release. A packet whose first beat arrives
  after the release is not dropped, unless its output's flush word still waits
  for a credit. A packet that was partly written is dropped to its last word.
  Each dropped packet counts in ``DROP_COUNT``. Packets completely written
  before the reset count in ``PKT_COUNT`` even when the reset discards them.
- After release every output starts with a whole packet or a marker. Ingress,
  registers and the bus are untouched.

``hresetn`` alone:

- The AHB slave is cleared. Traffic and registers are untouched.
- While ``hresetn`` is low the interconnect drives ``ahb_hready`` high (its
  data-phase select is reset) and every master drives ``htrans`` IDLE.
- From the third hclk cycle after ``hresetn`` falls until release,
  ``hreadyout`` is high and ``hresp`` low. A transfer in progress when
  ``hresetn`` falls is abandoned.
- The slave's address phase registers are not reset. A transfer whose address
  phase falls between ``hresetn`` rising and the slave's release, four hclk
  cycles later, is held with wait states. It is carried out once the slave has
  left reset and the core has answered any request from before the reset.

AHB requests and the core:

- A request that the slave has passed to the core is always answered by the
  core. The core answers ERROR to any request that reaches it while it or the
  slave is in reset, and never carries that request out.
- While the slave sees the core in reset, every new access gets ERROR and no
  request is passed. An access that starts 8 or more hclk cycles after
  ``core_rst_n`` rises is carried out.
- A request that is still in the core's synchronizer when a core reset shorter
  than about 15 ns ends is carried out and answered OKAY. With the 64 ns
  minimum, no request issued before a core reset is carried out after it.

First transfer after each reset:

============  =================================================================================
Reset         First transfer
============  =================================================================================
core_rst_n    a beat after the first ``in_credit``. An AHB access from the first hclk cycle
              gets ERROR or is carried out, and from the 8th cycle on it is carried out.
egr_rst_n     credits from the 8th egr_clk cycle after release, then a whole packet or a marker
hresetn       an AHB access in the first hclk cycle, carried out after wait states
============  =================================================================================

In test mode, an access in the first hclk cycle after ``hresetn`` may get ERROR.

Test mode
=========

In test mode (``test_mode`` high) each OCC passes scan_clk to its domain while
``scan_en`` is high and two pulses of its PLL clock per capture trigger while
``scan_en`` is low. The hclk domain runs on scan_clk throughout test mode. The
reset ports act on their domains directly, bypassing the synchronizers, and
are held high during shift. They do not disturb the OCCs.

The test controller must follow this protocol at the pins:

=============  ==================================================================================
Step           Rule
=============  ==================================================================================
Clocks         core_clk, egr_clk, hclk and scan_clk run throughout test. hclk is needed for the
               hclk mux to hand over in both directions.
Control edges  ``test_mode``, ``scan_en`` and ``test_capture`` change only within 2 ns after a
               scan_clk rising edge.
Entry          ``test_mode`` rises while ``scan_en`` is low, ``test_capture`` was sampled low at
               the scan_clk edge before, and no AHB transfer is in progress. The PLL branches
               close within three PLL cycles. ``scan_en`` then stays low, and no shift or
               traffic starts, for at least 8 scan_clk cycles, which covers the hclk mux
               handover.
Shift          Every chain shifts on exactly the scan_clk rising edges at which ``scan_en`` is
               high, starting with the first edge after ``scan_en`` rises.
Trigger        With ``scan_en`` low, ``test_capture`` rises after a scan_clk rising edge R0 and
               is sampled at the next, R1.
Bursts         Each OCC gives exactly two consecutive full-width pulses of its PLL clock, which
               end within 5.5 ns of R1. ``scan_en`` stays low until after R2, the edge that
               follows R1.
Rearm          ``test_capture`` must be sampled low before the next trigger. A level held high
               gives one burst only.
Exit           ``test_mode`` falls at least 10 ns after ``scan_en`` fell, with no AHB transfer
               in progress. PLL pulses resume within three PLL cycles, whole. Traffic waits 8
               scan_clk cycles. After a shift every domain is reset across the exit, as
               given in section Shift and return to function.
=============  ==================================================================================

One at-speed capture, with the values held at each scan_clk rising edge:

====  =======  ============  ===========================================  =====================
Edge  scan_en  test_capture  Core and egress domains                      hclk domain
====  =======  ============  ===========================================  =====================
S     1        0             last shift of the load                       last shift
R0    0        0             no edge                                      capture
R1    0        1             two PLL pulses, ended before R1 + 5.5 ns     capture
R2    0        0 or 1        no edge                                      capture
R3    1        0 or 1        first shift of the unload                    first shift
====  =======  ============  ===========================================  =====================

R0 may follow S at once, as shown, or later, and the hclk domain captures on
every edge at which ``scan_en`` is low. The 16 chains run from ``scan_in[i]``
to ``scan_out[i]``. Each lies in one clock domain, and every flop inverts, so a
chain's parity is its length mod 2. In ``func`` (``test_mode`` low)
``scan_en`` must be low and ``test_capture`` is ignored.

Shift and return to function
----------------------------

In shift every chain flop takes the output of the flop before it at each
scan_clk rising edge. The core domain gets scan_clk through OCC A, the egress
domain through OCC B and the hclk domain through the hclk mux. Every flop of the
design is in a chain except these, which keep their state through shift:

- the OCC controllers, with their reset synchronizers and the synchronizers of
  ``test_mode``, ``scan_en`` and the capture level;
- the hclk mux;
- the reset synchronizers of the three domains;
- ``capture_level``, the scan_clk flop that samples ``test_capture``.

=======================  =====================================================================
Ports                    In shift
=======================  =====================================================================
test_mode, scan_en       high
scan_clk                 moves every chain by one flop at each rising edge
core_clk, egr_clk, hclk  running, and kept from every flop by the OCCs and the hclk mux
reset ports              high
test_capture             gives no burst
scan_in[i]               next bit of chain i, taken at each scan_clk rising edge
scan_out[i]              last flop of chain i
other inputs             no effect
other outputs            chain data with no meaning, changing only at scan_clk rising edges
                         (``in_credit``, ``bus_out_*``, ``outK_*``, ``ahb_hreadyout``,
                         ``ahb_hresp``, ``ahb_hrdata``)
=======================  =====================================================================

``scan_out`` carries chain data only in shift. In capture it follows the last
flop of each chain without meaning, and in ``func`` it is held low, as in the
RTL, by a gate on ``test_mode`` that the stitch adds in front of each output.

A shift leaves each chain flop with the bit shifted into it. The holding FIFO
and queue macros are written at scan_clk edges wherever the shifted write
enables are set, so their contents are lost too. The function state of every
domain (credits, queue pointers, the AHB slave, the registers and the table) is
therefore undefined after a shift until that domain is reset. A capture works
on this loaded state, which is its purpose. The flops outside the chains keep
their state, so the OCCs and the hclk mux need no reset. The ingress sender and
the output receivers ignore ``in_credit`` and the outputs from the first shift
edge on, and reset their own credit counts with the resets below.

The domain flops take their reset at a clock edge. In test mode the core and
egress domains are clocked only by capture bursts, so a reset port asserted in
test mode without a capture leaves their state as it is. Before function use
the tester therefore resets every domain across the exit from test mode, with
``scan_en`` low:

1. Assert ``core_rst_n``, ``egr_rst_n`` and ``hresetn``.
2. Lower ``test_mode``, at least 10 ns after ``scan_en`` fell.
3. Hold the three resets low together for at least 64 ns with every clock
   running, as at power-up, and then release them.

The resets must be low before ``test_mode`` falls. Each reset synchronizer
holds its last stage low in test mode, so a domain whose reset port is low
stays in reset across the exit, and no PLL edge acts on its loaded state.
Resetting the core and egress domains together also clears the state that they
share. After the release each domain behaves as after power-up, and the first
transfers follow section Resets.

Where requests meet
===================

==================================================  ==============================================================
Case                                                Outcome
==================================================  ==============================================================
Table write and lookup of one entry in one cycle    The lookup gets the old value, and the new value is used from
                                                    the next cycle. At the ports the rule of section Register map
                                                    holds.
Two lanes and one queue                             Cannot happen. A lane holds its output until the packet's last
                                                    word, and the other lane takes no packet for a held output.
A marker and a packet on one output                 A marker goes only between packets, and ahead of the next
                                                    packet when both are ready.
AHB access during a core reset                      ERROR, and the access is not carried out. An access that the
                                                    core carried out just before the reset gets OKAY, and the
                                                    reset clears its effect.
AHB access during ``hresetn``                       None starts, because the masters drive IDLE in reset. A request
                                                    already passed to the core is carried out at most once, see
                                                    section Resets.
A credit in the cycle a word is sent                Both count, and the credit count is unchanged. At 255 a credit
                                                    with no word sent is lost.
``MARKER_INTERVAL`` written with a marker pending   Markers already made are still sent. The interval restarts at
                                                    the write, and 0 stops new markers.
W1C of ``TS_DECREASE`` and a new decrease           In one core cycle the bit stays set.
W1C of ``ERROR_SEEN`` and a new errored last beat   In one core cycle the bit stays set.
``PKT_COUNT`` read while it increments              The count before that cycle's increment. At the ports, any
                                                    value between the counts at the start and end of the access.
``DROP_COUNT`` read while it increments             As for ``PKT_COUNT``.
W read while W moves                                ``WATERMARK_LO`` then ``WATERMARK_HI`` gives one value of W.
                                                    A HI read returns the upper half of W as of the last LO read.
A full queue and the lane writing it                The lane stalls and nothing is lost. The other lane goes on
                                                    with other outputs.
An ingress beat and an ``in_credit`` pulse          Independent. The credit counts from the next cycle.
==================================================  ==============================================================
