==========================================
r05 trials: clock tree on r04's placement
==========================================

Run r04 ended with core skew of 80.1 ps and shift-mode core insertion of 421.6 ps on the routed
database (``scripts/clock_tree.tcl`` with the final SPEF). Before the next full run we rebuilt the
tree alone on r04's placed database, with the flow's settings (clock wires on M5, the register
file clock pins off the nets, then each on its own buffer), and measured it with
``scripts/clock_tree.tcl`` on placement parasitics. The check now takes the clock wires at M5's
figures, as the flow does when it builds the tree. With the platform's figures it had read 451.9 ps
against 402.5 ps after routing.

Cause
=====

The latest and earliest core sinks of r04 were both behind clock gates, not in the bus stage 2
box. Per gate, on the routed database at SS in func mode:

=============================================  =========  ================  ===========
Group                                          Registers  Arrival (ps)      To the mean
=============================================  =========  ================  ===========
Ungated registers                              9,331      338.4 to 380.3    mean 357.9
Gate _111507_ (distributor ``cur_*``)          20         400.6 to 402.5    +43.8
Gate of bus stage 2                            512        387.7 to 392.8    +32.0
Gate _111391_ (parser window)                  129        322.4 to 327.1    -33.9
=============================================  =========  ================  ===========

The tree builder puts the 92 clock gates of the core domain on a tree of their own and pads their
inputs with delay buffers from an estimate of each gated subtree. Gate _111507_ sat behind four
such buffers and a leaf, the parser's wide gates behind none. The estimate missed by up to 44 ps
either way, and that spread was the skew.

Trials
======

Each trial rebuilt the tree on r04's ``3_place.odb``. Core domain, slow corner, placement
parasitics with M5 clock wires:

===========================================================  ==============  ==============  =========
Tree                                                         Insertion func  Insertion shift  Skew
===========================================================  ==============  ==============  =========
As in r04                                                    424.8 ps        not run          77.8 ps
With ``-balance_levels``                                     as r04 [#]_     as r04          as r04
Late gates moved up their buffer chains, early ones delayed  449.4 ps        469.2 ps        84.2 ps
Early gates delayed, builder's delay buffers above late      406.4 ps        426.2 ps        41.2 ps
gates taken out (``flow/balance_gates.tcl``)
===========================================================  ==============  ==============  =========

.. [#] Measured with the platform's clock wire figures only: 451.9 ps and 76.9 ps, exactly the
   figures of the tree built without the option.

Moving a late gate onto a net higher up its chain added a long wire to that net and slowed every
register below it, so the third trial was worse. The last one touches no shared net: it adds
delay buffers in front of an early gate and removes a builder's delay buffer only where every gate
below it is late by most of a buffer's delay. It runs twice after the tree, before timing repair.
The clock leaf sizing runs before it (every register leaf driver up to 45 ps at SS on placement
parasitics; 7 drivers sized on r04's tree).

The clock, reset and test pins were also moved from 0.78 of the south pin span to its centre, under
OCC A, to shorten the trunks from the ports.
