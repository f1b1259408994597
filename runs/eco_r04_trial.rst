==================================
ECO trial on r04's routed database
==================================

The post-route ECO stage (``make eco``, ``flow/eco*.tcl``) was written on a copy of run r04's
routed database and run there on six threads. Its three repair passes ran to the end. Its reroute
did not: two tries stopped on the router, and the third was stopped before it ended, so there is
no rerouted database and no sign-off figure from this trial.

Repair passes
=============

Each mode has a session of its own, with r04's extracted SPEF at both corners and the mode's own
sign-off SDC. In shift mode the clock gates' CLK to GCLK arc holds only when ENA or SE is high, and
OpenSTA then passes no edge through a gate whose SE is held at 1 by case analysis, so every
register behind a functional gate lost its hold check. The ECO reads copies of the sequential
libraries without that condition, as sign-off times them. (The flow itself leaves ``scan_en``
free, so the gates pass the clock there: the flow SDC on r04's routed netlist showed the shift miss
into bus stage 2 at -66.0 ps, as sign-off did.)

Worst slack after each pass, flow corners, r04's SPEF for unchanged nets and placement estimates for
changed ones (ps):

=======  ======================  ==============  ======================  ==============
Mode     Before: WC setup, hold  Before: BC hold  After: WC setup, hold   After: BC hold
=======  ======================  ==============  ======================  ==============
func     +23.5, +11.3            -10.8           +7.0, +14.8             +3.1
capture  +23.8, -21.5            -37.9           +5.3, +14.8             +3.1
shift    +55.9, -79.4            -66.0           +8.0, +8.7              +3.1
=======  ======================  ==============  ======================  ==============

The before figures equal sign-off's of r04 (func FF -10.8, capture SS -21.5, shift SS -79.2 and FF
-66.0). Slew went from 87 pins over the limit at WC to none, and the worst clock-pin slew at WC from
67.5 to 59.5 ps (about 56 ps at TT, by r04's TT to WC ratio of 0.945 at that pin). The edits were
153 slew buffers and 15 resized cells, 9 cells resized for setup, 120 hold buffers (68 func, 2
capture, 50 shift) and 4 clock leaves split in two. Setup at WC fell to +5 to +8 ps, because the
slew buffers sat on egress counter paths (func WC went to -68.9 ps before the setup pass).

The 22 ``ahb_hrdata`` output-hold misses in shift were not shown in these passes, and TT was not
loaded.

Reroute
=======

The router redid pin access for the whole block (9 minutes) and then worked through the whole die in
its first iteration (about 35 minutes), at a peak of 29 GB::

   first try:  DRT-1231 after 36 minutes, on u_distributor.desc_ts\[1624\]$_DFF_P_/D and
               u_distributor.desc_output\[42\]$_DFFE_PP_/SI, nets no pass had touched
   second try: the same, after 50 minutes, with every net that had a pin without an access point
               unrouted beforehand
   third try:  with a retry that unroutes the nets named in DRT-1231 and routes again; stopped
               before it ended

The retry is in ``flow/eco_route.tcl``; it has been seen to restart, not to finish.
