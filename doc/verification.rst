=======================
Gotland-LB verification
=======================

The block is verified by one self-checking testbench, ``tb/gotland_lb_tb.sv``,
which drives every port and checks what comes out against the reference model
in ``tb/lb_ref_pkg.sv``. The model computes the flow key and CRC-32C, follows
the table and ``HASH_SEED`` writes, and keeps a scoreboard of packet content,
order per output, credits, markers and the watermark. The runs are the
``bench`` plusargs in ``design.json``, and ``signoff`` uses the same runs for
its bench, mutant and coverage checks.

Coverage
========

``scripts/coverage.sh`` builds the RTL of ``design.json`` with the testbench,
the macro model and the cell models in Verilator with line coverage, runs
every bench run as its own simulation, merges the data and writes:

- ``coverage.info``, in lcov format;
- ``summary.txt``, with lines and branches reached per RTL file;
- ``missed.txt``, every line and branch not reached;
- ``annotated/``, the sources with their counts;
- ``coverage.result``, the status and the two totals.

It fails unless line coverage and branch coverage over ``rtl/`` are each at
least 90%. It also fails when a run fails, a file is missing, a tool cannot be
found or a line of the lcov file cannot be read. We count a line or branch as
reached when any instance of its module reaches it. A branch is a Verilator
coverage point on a line that has more than one: both arms of each ``if`` and
``?:``, and each ``case`` item. The testbench and the models are built without
coverage points, so only the RTL counts.

The bench's test tasks end up in one coroutine of about 200,000 lines of C++,
which gcc takes over 20 minutes to optimize, so the coverage build is not
optimized. The whole script then takes about three minutes on four threads,
of which the eleven runs take 17 seconds.

Exclusions
----------

Exclusions stand in ``tb/coverage_exclusions.txt``, and the script applies no
other. Each line gives the file, the text of the excluded line (or
``first ... last`` for the lines from one text to the next) and the reason,
separated by ``|``. An entry without a reason, or one that matches no counted
line, fails the script.

===================  ======================================  =====================================================
File                 Lines                                   Reason
===================  ======================================  =====================================================
``lb_hash.sv``       function ``crc_matrix``                 constant function, run once at elaboration to build
                                                             ``CRC_ROWS``
``lb_ahb_slave.sv``  ``default`` item of the state ``case``  the state register holds only the six named states
===================  ======================================  =====================================================

Results
-------

The figures below are from ``scripts/coverage.sh`` on the eleven runs of
``design.json``, with the exclusions applied.

=======================  ===========  ======  ============  ======
File                     Lines        %       Branches      %
=======================  ===========  ======  ============  ======
``gotland_lb.sv``        2/2          100.0   0/0           n/a
``lb_ahb_slave.sv``      63/63        100.0   18/18         100.0
``lb_bus_pipe.sv``       11/11        100.0   2/2           100.0
``lb_clock_mux.sv``      10/10        100.0   4/4           100.0
``lb_distributor.sv``    280/280      100.0   134/135       99.3
``lb_hash.sv``           53/53        100.0   28/28         100.0
``lb_hold_fifo.sv``      11/11        100.0   10/10         100.0
``lb_ingress.sv``        50/50        100.0   21/21         100.0
``lb_marker.sv``         28/28        100.0   16/16         100.0
``lb_occ.sv``            12/12        100.0   4/4           100.0
``lb_out_queue.sv``      211/211      100.0   82/82         100.0
``lb_parser.sv``         103/103      100.0   34/34         100.0
``lb_regs.sv``           76/76        100.0   32/32         100.0
``lb_reset_sync.sv``     8/8          100.0   2/2           100.0
``lb_sync.sv``           3/3          100.0   6/6           100.0
``lb_table.sv``          24/24        100.0   10/10         100.0
Total                    945/945      100.0   403/404       99.8
=======================  ===========  ======  ============  ======

Without the exclusions the totals are 945 of 962 lines (98.2%) and 403 of 416
branches (96.9%). ``lb_clock_gate.sv`` and ``lb_ram_1r1w.sv`` hold only cell
and macro instances, so they have no coverage points.

Not reached:

- ``lb_distributor.sv``, the arm of ``free_pos`` that splits a release of
  128 holding FIFO entries into 127 and 1. No run frees a whole lap of the
  holding FIFO in one cycle, including the runs with 128-beat packets.

Apart from the exclusions, the first coverage runs missed the two error
paths of the AHB slave that follow a held or waiting transfer, and the
saturation of the output credit count. Three checks were added for them, each
written from the Gotland-LB interface:

- ``+test=registers`` grants an idle output 300 credits and expects exactly
  255 words, because the count saturates at 255 (section Output links).
- ``+test=ahb_reset`` sends a byte write in the first hclk cycle after
  ``hresetn``, which must be held with wait states and then refused with ERROR
  (sections Resets and Access).
- ``+test=test_mode`` resets the core while an access waits behind a request
  from before ``hresetn``, and expects ERROR (section Where requests meet).

Bad inputs
----------

The script judges a given lcov file when called with ``--info``, and its own
exclusion list can be replaced with ``--exclusions``. Two cases in
``tests/cases/coverage/`` must fail:

- ``low.info`` has 50% of its lines and branches reached and fails on the
  90% bar;
- ``broken.info`` has a malformed ``DA`` line and fails on it.

.. code-block:: sh

   scripts/coverage.sh --info tests/cases/coverage/low.info \
       --exclusions tests/cases/coverage/no_exclusions.txt --out build/verif/coverage_low

Mutants
=======

``signoff`` draws mutants of the RTL and runs the bench on each one. The
first run on this bench caught 24 of the 30 drawn over all modules (bar 26).
We wrote a test for each survivor from what the Gotland-LB interface says the
block must do, and changed no RTL.

=======  ================================================  ====================================================
Mutant   Change                                            Test that catches it
=======  ================================================  ====================================================
0        out7's read pointer does not jump at the queue    ``+test=core_reset`` fills every queue while the
         flush                                             receivers hold their credits, resets the core and
                                                           returns the credits only after release. The flush
                                                           discards the backlog (section Resets), but out7
                                                           sends words of it.
11       no scan_clk pulse reaches the egress domain       ``+test=test_mode`` keeps a backlog and a credit on
                                                           out0 through the shift, and expects the egress
                                                           outputs to move on at least 10 of the 12 shift
                                                           edges. They move on none.
14       the ``hresetn`` test bypass input is held high    ``+test=test_mode`` applies ``hresetn`` in test mode
                                                           while a read waits for the core, and expects the
                                                           slave idle with OKAY from the third cycle, then an
                                                           access in the first cycle after release to be
                                                           carried out. The slave stays busy.
19       lane B's near-end compare sees bit 2 of the beat  ``+test=workload`` sends single-output traffic of 9
         stuck at 1                                        to 16 beat packets twice, starting on an even and an
                                                           odd core cycle, and expects 1,999 of the 2,000 beats
                                                           in 4,000 cycles. On lane B it passes 1,978.
=======  ================================================  ====================================================

With these tests ``signoff run signoff/gotland_lb.toml --only
lock,design,bench,mutants`` catches 28 of the 30 mutants drawn over all
modules (93%, bar 85%) and 19 of the 20 in control logic (95%, bar 70%). The
bench runs took 2.4 s together. Three mutants survive:

- 5 inverts ``hresetn`` at the reset of the hclk mux. The mux is then held in
  reset while ``hresetn`` is high in function mode, where it selects hclk
  anyway. The only change is at the end of test mode, when the hclk domain
  goes over to hclk at once instead of through the idle cycles of the
  handover (and the reverse with ``hresetn`` low). No traffic may start in
  those cycles (Gotland-LB interface, section Test mode), so no port shows the
  difference in simulation.
- 12 and 92 keep the capture controller of OCC A out of reset, or that of OCC B
  in reset, in function mode. There the PLL branch is open whatever the
  controller holds, and in test mode the port resets do not act on the OCCs,
  so the controller's state can differ only in its first cycles after a
  release or after test mode is entered, before any capture trigger is
  allowed.
