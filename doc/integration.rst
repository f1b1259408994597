============================
Gotland-LB integration notes
============================

Gotland-LB is one flat hard block, ``gotland_lb``, that the chip places once per
merged capture stream. It uses layers M1 to M7, and its supply pins are the M7
straps. The ingress and the bus input are on the west edge, the bus output on
the east edge, the eight outputs on the north edge in the fabric's order, and
AHB-Lite, clocks, resets and test on the south edge. Pin positions and the
outline are given in the Gotland-LB plan, section Floorplan, and the ports in
the Gotland-LB interface.

Hand-off views
==============

=============  ================================================================
View           Content
=============  ================================================================
GDS            layout of the block
LEF            abstract with pins, obstructions and the M7 supply pins
Liberty        timing model per mode (func, shift, capture), slow and fast corner
Netlist        final Verilog netlist with the scan chains stitched
SPEF           extracted parasitics of the final layout
SDC            ``constraints/func.sdc``, ``shift.sdc`` and ``capture.sdc``
Scan chains    order, clock domain and inversion parity of each chain
=============  ================================================================

None of these views has been built yet, because the flow has only reached
placement. The queue and holding FIFO macros have a typical Liberty view only,
so figures that rest on a macro path are estimates.

Clocks
======

- core_clk (chip PLL), egr_clk (fabric PLL), hclk (fabric) and scan_clk (test
  controller) are asynchronous to each other. Their pins are on the south
  edge, east of its centre.
- Insertion from each clock pin to every sink is budgeted at 420 ps, so that
  the chip tree can balance the block with the merge block and the fabric. The
  measured figure comes with the block's clock tree.
- scan_clk may be stopped in func, as the func constraints assume. In test all
  four clocks run.

Resets
======

- ``core_rst_n``, ``egr_rst_n`` and ``hresetn`` are active low, asserted
  asynchronously and synchronized inside the block. The clock of each domain
  must run while its reset is asserted and released.
- Each reset may be asserted alone. The minimum widths, the power-up rule and
  the outcome at the ports are given in the Gotland-LB interface, section
  Resets.
- In test mode the reset ports drive their domains directly and do not disturb
  the OCCs.

Test
====

- The test engineer drives the OCCs by the protocol in the Gotland-LB
  interface, section Test mode, which also gives what each domain does at each
  scan_clk edge.
- The chain file of the final netlist gives each chain's order, domain and
  parity for pattern generation.
- The flops outside the chains are listed in the Gotland-LB plan, section Scan.
  Pattern generation must treat them as non-scan flops.

Neighbours
==========

- The merge block, as ingress sender, starts with zero credits whenever
  ``core_rst_n`` is asserted and sends a beat only against a credit (interface,
  section Ingress link). It must see ``core_rst_n`` to reset its credit count.
- Each analysis-fabric receiver resets its credit state with ``egr_rst_n``,
  grants its free entries afresh only after the delay given in the interface,
  section Resets, and never holds more credits outstanding than the interface,
  section Output links, allows.
- The capture engine receives the bus exactly two core_clk cycles after the
  merge block drives it. ``bus_out_valid`` is low while the core domain is in
  reset.
- The AHB interconnect drives ``ahb_hready`` high while ``hresetn`` is low, and
  the masters drive ``htrans`` IDLE in that time.

Power
=====

The block's static IR drop is held to 3% per rail from its M7 supply
pins, with 3 mW per macro. The chip grid's drop to those pins adds to the
block's, so it must fit within the chip level's share of the limit.
