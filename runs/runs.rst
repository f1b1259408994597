=============
Flow runs
=============

Each run was made with the flow's Makefile from a clean build folder, four threads, at the commit
named. Timing is at the slow corner (SS, 0.63 V, 100 C) with 5% derates and the mode's uncertainty.
Before the clock tree the clocks are ideal and the parasitics are placement estimates.

=====  ==========  ===========  ==============  ==============  =========  ========  =====  ============  =========================================
Run    Commit      Stage        WNS func (ps)   WNS capt. (ps)  TNS (ps)   Hold      Ovfl.  DRC           Area
=====  ==========  ===========  ==============  ==============  =========  ========  =====  ============  =========================================
r01    4e368bc     placement    +6.7 egr        -1.4 reset      -1.4       not run   n/a    not routed    die 249.05 x 124.47 um, 48.5% start
=====  ==========  ===========  ==============  ==============  =========  ========  =====  ============  =========================================

Records: r01_placement.rst.
