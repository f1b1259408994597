=========
Flow runs
=========

Each run was made with the flow's Makefile from a clean build folder, four threads, at the commit
named. Timing is at the slow corner (SS, 0.63 V, 100 C) with 5% derates and the mode's uncertainty.
Before the clock tree the clocks are ideal and the parasitics are placement estimates.

=====  =======  ============  ============  =============  ========  =========  ==========  ======  =====================================
Run    Commit   Stage         WNS func      WNS capture    TNS       Hold       Overflow    DRC     Area
=====  =======  ============  ============  =============  ========  =========  ==========  ======  =====================================
r01    4e368bc  placement     +6.7 ps       -1.4 ps        -1.4 ps   not run    not routed  n/a     die 249.05 x 124.47 um, 48.5% start
r02    6fa507c  CTS, stopped  not reported  not reported   n/a       -133 ps    not routed  n/a     +7.6% cell area in hold buffers
=====  =======  ============  ============  =============  ========  =========  ==========  ======  =====================================

Records: r01_placement.rst, r02_cts_attempt.rst.
