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

The model's ``STATUS`` has both bits, ``TS_DECREASE`` and ``ERROR_SEEN``, and
every ``STATUS`` read of every run is checked against it (section ERROR_SEEN).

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
optimized. The whole script took about nine minutes on one thread in our last
run, on a machine busy with a place-and-route run, and the twelve runs took
45 seconds of it.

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

The figures below are from ``scripts/coverage.sh`` on the twelve runs of
``design.json``, with the exclusions applied, in CI on a clean clone at 9db93a2.

=======================  ===========  ======  ============  ======
File                     Lines        %       Branches      %
=======================  ===========  ======  ============  ======
``gotland_lb.sv``        2/2          100.0   0/0           n/a
``lb_ahb_slave.sv``      63/63        100.0   18/18         100.0
``lb_bus_pipe.sv``       11/11        100.0   2/2           100.0
``lb_clock_mux.sv``      10/10        100.0   4/4           100.0
``lb_distributor.sv``    331/331      100.0   151/151       100.0
``lb_hash.sv``           53/53        100.0   28/28         100.0
``lb_hold_fifo.sv``      11/11        100.0   10/10         100.0
``lb_ingress.sv``        55/55        100.0   23/23         100.0
``lb_marker.sv``         28/28        100.0   16/16         100.0
``lb_occ.sv``            12/12        100.0   4/4           100.0
``lb_out_queue.sv``      211/211      100.0   82/82         100.0
``lb_parser.sv``         103/103      100.0   34/34         100.0
``lb_regs.sv``           81/81        100.0   34/34         100.0
``lb_reset_sync.sv``     11/11        100.0   4/4           100.0
``lb_sync.sv``           3/3          100.0   6/6           100.0
``lb_table.sv``          24/24        100.0   10/10         100.0
Total                    1009/1009    100.0   426/426       100.0
=======================  ===========  ======  ============  ======

The exclusions take out 17 lines. ``lb_clock_gate.sv`` and ``lb_ram_1r1w.sv`` hold only cell
and macro instances, so they have no coverage points.

Every counted line and branch is reached. The arm of ``free_pos`` in
``lb_distributor.sv`` that splits a release of 128 holding FIFO entries into
127 and 1 was the last one missed. The 128-beat packets that ``+test=parser``
now sends back to back reach it, because each one frees a whole lap of the
holding FIFO in one cycle.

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

Rate at every packet size
=========================

``+test=workload`` also sends runs of packets of one size, spread over the eight
outputs in turn and all into one output, at 32, 64, 256, 512, 1,024, 1,500,
1,792 and 2,048 bytes. Every receiver gives a credit in every
egr_clk cycle, and the sender presents a beat in the cycle after each credit
and keeps a backlog. Each size is counted over 3,000 core cycles after 1,500 of
warm-up and drains before the next. The run prints the least of the sizes as
``FIGURE spread_least_beats_per_kcycle`` and
``FIGURE single_least_beats_per_kcycle``, which sign-off's goals hold to 1,000
and 500. The run itself does not fail on them, because sign-off reads no figure
from a run that fails, and every run must pass for the mutant check. One-beat
packets are not among the sizes.

Beats per 1,000 core cycles, with the lanes that take a packet only once it is
whole (before) and with the lanes that take it once it is routed (after):

===========  ==============  ==============  =============  =============
Bytes        Spread, before  Single, before  Spread, after  Single, after
===========  ==============  ==============  =============  =============
32 to 512    1000            500             1000           500
1,024        915             500             1000           500
1,500        716             500             1000           500
1,792        552             500             967            500
2,048        479             479             906            500
===========  ==============  ==============  =============  =============

The before figures are from a bench that failed the run on each size below
its bound, run on the RTL of release 1.0 with ``STATUS.ERROR_SEEN``; it failed
with, among others, ``spread traffic of 1500-byte packets passed 716 beats per
1000 cycles, at least 1000 wanted``. The goal on the spread figure fails on both
states of the RTL. After the change it is missed at 1,792 and 2,048 bytes,
which the holding FIFO's 128 entries cannot carry (the Gotland-LB plan, section
Ingress credit loop and holding FIFO depth), and that miss is listed. The
3,000-cycle window gave figures within 5 per 1,000 of a 6,000-cycle window at
every size on the earlier RTL. The sender presents each beat one cycle after the credit, as section
Ingress link of the interface requires, in every run.

Exit from test mode
===================

``+test=test_mode`` ends with five exits from test mode. Each shifts 40
scan_clk edges, lowers ``scan_en`` 0.5 ns after a scan_clk edge, lowers the
three resets 2, 2, 60, 60 or 31 ns later and ``test_mode`` 0.7, 0.2, 1.9, 1.4
or 1.15 ns after a scan_clk edge, and holds the resets for 90 ns more. The bus
input stays valid, and the last four exits leave words queued on every output
and give a credit at each shift edge. At every core_clk and egr_clk edge from
the exit until each reset rises, ``in_credit``, ``bus_out_valid`` and each
``outK_valid`` may fall but never rise, and they must be low from the third
edge on. On the RTL whose synchronizers clear only the asynchronous stages,
every exit fails with ``in_credit rose at core_clk edge 4 after the exit from
test mode, with core_rst_n low``. A copy whose egress synchronizer does not hold
its last stage low fails on ``outK_valid``. A copy with ``TABLE_ENTRIES`` at
512 fails and passes as the default does. These copies were built outside the
tree and are not among the bench's runs.

``+first_cycle_read`` (not among the runs) accepts ERROR for the read in the
first hclk cycle after ``hresetn`` over captures, as the first-transfer table of
the interface allows in test mode, and then requires the read one capture later
to be answered OKAY.

Core reset and a packet still arriving
======================================

A lane now forwards a packet's first beats before its last beat arrives, so a
core reset can end on an output a packet that the ingress never completed. The
model accepts a packet ended by a flush word when its words are a prefix of
one that the reset cut at the ingress, and counts it as cut short.
``+test=core_reset`` sends a 1,600-byte packet to out2 and resets the core
after 20 of its words have left, which is such a case.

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
bench runs took 2.3 s together. Three mutants survive. Each changes a port
only in a case that the test-mode protocol of the Gotland-LB interface
excludes, so we wrote no test for them:

- 5 inverts ``hresetn`` at the reset of the hclk mux. In function mode the mux
  is then held in reset while ``hresetn`` is high and runs while it is low,
  and it selects hclk either way. In test mode the mux ignores its reset, as in
  the design, so the entry is the same. Only the exit differs, for up to two
  scan_clk and two hclk falling edges (about 21 ns) after ``test_mode`` falls.
  With ``hresetn`` high the mutant switches to hclk at once instead of handing
  over, and with ``hresetn`` low it hands over instead of switching at once.
  No AHB transfer may be in progress as ``test_mode`` falls and none may start
  in the 8 scan_clk cycles after it, and with ``hresetn`` low the slave is in
  reset, so the hclk domain only gets more or fewer idle edges. An access in
  the first cycle that the protocol allows after the exit finds the same slave
  state with and without the mutant.
- 12 takes the port reset away from the capture controller of OCC A, and 92
  holds the controller of OCC B in reset in function mode. In function mode
  the PLL branch is open whatever the controller holds, in test mode the port
  resets do not act on the OCCs, and at the exit both the design and the
  mutants reset the controller through the synchronizer stage that test mode
  holds low. Only the controller state at the entry can differ. Out of reset
  the controller follows the synchronized capture level within three PLL
  cycles, so the states differ only when that level rises in the last three
  PLL cycles before ``test_mode`` rises, with ``core_rst_n`` low (12) or
  ``egr_rst_n`` high (92). The controller that was not held in reset then takes
  the level as a trigger and the domain gets a different number of PLL pulses
  after the entry. The level rises there only when ``test_capture`` was sampled
  high at the scan_clk edge before the entry, which rule Entry excludes. A
  capture trigger in the first cycle that the protocol allows, with
  ``test_capture`` rising after the same scan_clk edge as ``test_mode``, is
  sampled one scan_clk cycle later, when both controllers hold the same state.

On the release 1.1 RTL, with the cases of section ERROR_SEEN, the same command
again catches 28 of 30 and 19 of 20, and the survivors are still 5, 12 and 92.
None of the 50 drawn mutants lies in the new logic. On the present RTL, with
the lanes that take a packet once it is routed and the synchronizers whose plain
stages a low port clears in test mode, the command (CI on a clean clone at
9db93a2) catches 28 of 30 and 19 of 20, and the survivors are 5, 12 and 93.
Mutant 93 holds ``release_stage[0]`` of OCC B's synchronizer at 0, which holds
the controller of OCC B in reset in function mode, the change that 92 made
before, so the reading above covers it.

Seeds 1 and 3
-------------

``--seed 1`` and ``--seed 3`` draw other mutants. On the release 1.1 bench the
first caught 23 of 30 over all modules and 17 of 20 in control logic, and the
second 23 of 30 and 19 of 20, so seed 1 missed the bar of 26. We read each
survivor as a change at the ports, and wrote a test from the Gotland-LB
interface and plan wherever the ports can show it. The RTL is unchanged. We
ran each survivor on the command's own mutated netlist with
``+signoff_mutant=N``, most of them also by hand on a copy of the RTL, and
checked that the unchanged RTL passes every run.

One run is new, ``+test=queues``, for the output queues. The others are
extensions of existing runs.

=======  ================================================  ====================================================
Seed,    Change                                            Test that catches it
mutant
=======  ================================================  ====================================================
1, 2     the lap bit of descriptor entry 13's start        ``+test=parser`` sends 34 packets of 128 beats back
         toggles every cycle                               to back, so that each entry waits at the head of an
                                                           almost full holding FIFO for its last beat. While
                                                           entry 13 waits, the free count swings by 128, the
                                                           ingress grants credits it has no room for, and
                                                           packets leave corrupted.
1, 11    the core sets the error flag of its acknowledge   ``+test=core_reset`` makes 56 accesses with the core
         in reset only when no request waits               reset falling in 0.25 ns steps across the request's
                                                           arrival. A write of 1 to ``MARKER_INTERVAL`` that
                                                           gets ERROR must send no marker (section Access:
                                                           ERROR means not carried out), and a TABLE_ENTRIES
                                                           read answered OKAY must return the table size. The
                                                           mutant answers ERROR to writes already carried out,
                                                           and their markers appear on every output.
1, 12    out4's waiting marker is dropped when the         ``+test=markers`` holds every output over two
         crossing cannot take it at once                   expiries and expects exactly two markers on each
                                                           afterwards, one from each side (section Markers and
                                                           the watermark). out4 sends one.
3, 1     lane B chooses its next packet only when idle     ``+test=workload`` sends 2, 3 and 4 beat packets over
                                                           all outputs and expects 1,000 beats per 1,000
                                                           cycles (plan, section Two lanes). Lane B leaves a
                                                           gap after each packet, 833 for 2 beats.
3, 3     a write to ``WATERMARK_LO`` also takes the        ``+test=registers`` moves the upper half of W, writes
         upper-half snapshot                               ``WATERMARK_LO`` and expects ``WATERMARK_HI`` to keep
                                                           the value of the last read.
3, 4     bit 2 of queue 6's read pointer is stuck at 1     ``+test=queues`` slows one output at a time, so its
         in the core's synchronizer                        lane waits on a full queue while the read pointer
                                                           passes every address. The core counts up to 7 words
                                                           too many free and overwrites words still queued.
3, 7     the endpoint compare drops the term decided by    ``+test=parser`` sends both directions of flows whose
         16-bit slice 1                                    endpoints agree down to each slice in turn (IPv6
                                                           prefixes, IPv4 and MAC upper halves, equal
                                                           addresses) against the reference key.
3, 11    lookups read bit 1 of table entry 95 as 1         ``+test=config`` sends a packet through every entry,
                                                           with the table at i mod 8 and then inverted.
3, 24    queue 5 reads byte-count bit 1 as 0 at one        ``+test=queues`` puts a last word of 7 bytes with the
         address                                           error flag at every address of every queue, then
                                                           last and other words with these bits clear.
=======  ================================================  ====================================================

With these tests ``signoff run signoff/gotland_lb.toml --only mutants --seed 1``
catches 26 of 30 over all modules (87%, bar 85%) and 17 of 20 in control logic
(85%, bar 70%), and ``--seed 3`` catches 29 of 30 and 19 of 20. With the
default seed it catches 28 of 30 and 19 of 20 as before, and the survivors
are still 5, 12 and 92. The twelve bench runs took 8.1 s together.

Spread traffic of one-beat packets passes about 870 beats per 1,000 cycles,
because each packet takes a descriptor entry (plan, section Ingress credit
loop), so that size is not held to 1,000. The core reset sweep must see both
ERROR and OKAY answers, or it has missed the cycle it aims at. In our runs 46
of the 56 accesses were refused.

The other survivors change no port in any case that the interface defines, so
we wrote no test for them:

- Seed 1, mutant 0 holds the write enable of queue 3's macro high, so the word
  at the write address is written every cycle. A lane issues a word only with
  eight words free, and at most four are then on their way, so the write
  address never holds a word still queued. ``+test=queues`` keeps every queue
  full and passes.
- Seed 1, mutant 7 sets bit 8 of the request address while the AHB slave is in
  reset and the core is not. The core reads the address only when it takes a
  request. In function mode it sees the slave's reset no later than the last
  request, through synchronizers of the same depth, and refuses it unread. In
  test mode the core can take that request after the reset, but bit 8 set turns
  every mapped word address into an unmapped one (0x400 to 0x7FC, or table
  entries 256 and up). A write is then ignored, and a read's data never reaches
  the bus, because the slave abandoned that transfer at its reset. The
  interface allows this, since such a request is carried out at most once.
- Seed 1, mutant 15 lets scan_clk's branch of the hclk mux open without waiting
  for the hclk branch to close. The hclk branch closes within two hclk falling
  edges (8 ns) and scan_clk's opens after two of its own (more than 10 ns), so
  the branches never overlap. The hclk domain gets its first scan_clk edge up
  to a cycle earlier, inside the 8 scan_clk cycles after entry in which no
  transfer may start.
- Seed 1, mutant 26 lets queue 4 reopen for writing after a flush even when the
  core already sees a new egress reset. That happens only when the flush
  acknowledge and the reset reach the core in the same cycle. One cycle later,
  the design opens for that cycle too. Words written in the cycle are discarded
  by the flush that follows the reset in both cases, and the interface leaves
  open the cycle in which the core sees the reset.
- Seed 1, mutant 98 (control) clears header byte 19 at every beat instead of
  only at a first beat. Byte 19 is never part of the key of a frame that the
  interface defines: it is the IPv4 identification, the IPv6 payload length,
  the traffic class behind one tag or the inner tag behind two. It would be a
  port byte only for an IPv4 IHL of 1, whose hash the interface leaves
  unspecified.
- Seed 1, mutant 106 (control) resets the AHB request toggle to 1 instead of 0.
  Both sides only compare toggles, and each realigns to the other at its reset,
  so the mutant behaves as the design with every toggle of the handshake
  inverted.
- Seed 1, mutant 107 (control) clears queue 7's egress pointers, sideband line,
  flush acknowledge and marker toggles at an egress reset alone. The flush
  after every egress reset loads the pointers and the line from the
  synchronized write pointer, and the marker toggles realign while the egress
  waits for it. A cleared acknowledge can only make the core ask for that flush
  once more.
- Seed 3, mutant 12 holds OCC B's capture controller in reset in function mode,
  the same case as 92 above.
- Seed 3, mutant 92 (control) copies the core's read data into ``hrdata`` in
  every wait state, not only in the last. The value in the last cycle, the only
  one that AHB-Lite gives a meaning, is the same.

Seed 2
------

``signoff run signoff/gotland_lb.toml --only mutants --seed 2 -j 3`` on the
bench before the change below caught 28 of 30 over all modules (bar 26) and
16 of 20 in control logic (bar 14), in 568 s. Six mutants survived. We read
each as a change at the ports, as for seeds 1 and 3. The RTL is unchanged.

=======  ================================================  ====================================================
Mutant   Change                                            Test that catches it
=======  ================================================  ====================================================
2        descriptor entry 29 counts as written out from    ``+test=markers`` holds one output at a time while a
         its allocation on                                 1,500-byte packet for it and two short packets for
                                                           other outputs go in, 32 rounds of three packets, so
                                                           the held packet takes every descriptor entry. The
                                                           packet cannot fit its queue, so W must read its
                                                           timestamp and no marker may carry more (section
                                                           Markers and the watermark). The mutant moves W on
                                                           to the next packet and out0 to out7 send markers
                                                           above it.
=======  ================================================  ====================================================

We ran ``+test=markers`` on the unchanged RTL, which passed, and on the
command's mutated netlist with ``+signoff_mutant=2``, which failed with 41
errors:

.. code-block:: text

   ERROR at 33141.838 ns: out0: marker W 4294968818 is above the timestamp 4294968814 of a packet still in flight

The run now takes 37 us of simulated time, 0.4 s.

Mutant 93 lets the core see the slave's reset one core cycle later. In
function mode a request cannot reach the core in that cycle, because masters
drive IDLE during ``hresetn`` and the reset stays high for five hclk cycles. In
test mode it can, and ``+test=test_mode`` now ends with that case:

- A write of 0x2468ACE0 to ``HASH_SEED`` is passed to the core, which gets no
  clock pulse, so the write waits.
- ``hresetn`` is held low over two capture triggers, and the slave must stay
  idle with OKAY. The core can first see the request only at a capture pulse,
  while the slave is in reset, so it must refuse the write and never carry it
  out (section Resets, AHB requests and the core).
- After the release and one more capture trigger, a read of ``HASH_SEED`` must
  be answered OKAY with 0xFFFFFFFF, the value of the read just before.

The mutant carried the write out with one trigger as well. We hold the reset
over two because after one, two core pulses, the request may still be in the
core's synchronizer, and the interface then allows it to be carried out once.

The unchanged RTL passes. ``signoff run signoff/gotland_lb.toml --only bench
-j 4 --out build/signoff/bench`` passed 18 of 18 items (the twelve runs, the
design's instance, the four clocks and the reset) in 183 s. ``make eco-tree``
followed by ``signoff run signoff/gotland_lb_eco.toml --only lock,design,bench
-j 4 --out build/signoff/eco-bench`` passed design (14 of 14) and bench (18 of
18, 276 s). Its lock check was N/A, because the work tree it ran in had no
locked copy beside it, so the lock was not compared.

For the mutant we took the mutated design that ``signoff run
signoff/gotland_lb_eco.toml --only mutants --seed 2 -j 3 --out
build/signoff/mut2_before`` wrote before the change (``mutated.v``,
``nets.v``, ``rtl17.sv`` and ``models.sv`` of its ``mutants`` folder, with the
RTL of release 1.1's copy), built it with the new bench by the command's own
Verilator and make lines, and ran ``+test=test_mode``. With
``+signoff_mutant=93`` it fails:

.. code-block:: text

   ERROR at 5296.050 ns: HASH_SEED reads 2468ace0 after a write refused in hresetn over captures, expected FFFFFFFF

With no mutant on (``+signoff_mutant=150``) it passes.

The read waits one capture trigger after the release because the interface
and the RTL disagree about the first hclk cycle. The first-transfer table of
section Resets carries out an access in that cycle after ``hresetn``. In test
mode, once ``hresetn`` has been low over a capture trigger, the RTL answers it
ERROR. The core's view of the slave's reset moves on only at capture pulses,
so it still sees the slave in reset. In a scratch copy of the run on the same
mutated design with no mutant on, a read in the first cycle got ERROR after
one to four triggers with no access waiting, and after two and three triggers
with the write waiting. A read one trigger later was carried out each time.
``+first_cycle_read`` makes the run read in the first cycle, and on release
1.0's RTL it fails:

.. code-block:: text

   ERROR at 5206.050 ns: HASH_SEED read after hresetn over captures: answered 1, error 1

This miss stays open. It is not one of the runs of ``design.json``, so no
sign-off check makes it, and it needs either a change of the interface's rule
for test mode or an RTL change in a later release.

The other four change no port in a case that the interface defines:

- 22 clears bit 58 of the newest written timestamp, which W takes when nothing
  is in flight. Every packet is the oldest in flight for at least one cycle
  before it retires, so W has already taken its timestamp, and W only moves
  up. The cleared value is never above W and is never taken.
- 92 never clears the AHB request toggle at a reset. The core's acknowledge
  follows the request toggle whenever the core or the slave is in reset, so
  the two sides agree after every reset whatever the toggle holds, as for seed
  1, mutant 106.
- 105 lets queue 2's egress read words into its prefetch while it waits for a
  flush or after the flush word. Sending is held by the same condition, and
  the flush then empties the prefetch and sets the read pointer to the write
  pointer. The core does not write while the flush is pending, so the extra
  reads free no space that it can use.
- 107 lets queue 2 flush again in each of the four cycles before it
  acknowledges. The core writes nothing until it sees the acknowledge, so each
  repeat loads the same write pointer, and no marker can arrive in those
  cycles because the core takes markers only while writing is open.

Reruns on release 1.1
---------------------

We reran the mutants on release 1.1's level, ``gotland_lb_eco``, with the
bench of commit c7caeab (the ``markers`` case and the case above), after
``make eco-tree``. Each line is ``signoff run signoff/gotland_lb_eco.toml
--only mutants -j 3`` with the seed shown and an ``--out`` folder of its own.
The first line ran on the bench of commit 7ba9fa2, before the case above.
The bars are 26 of 30 over all modules and 14 of 20 in control logic.

===========================  ==========  ==========  ==========================  ======
Seed, bench                  All         Control     Survivors                   Time
===========================  ==========  ==========  ==========================  ======
2, before the case above     29 of 30    16 of 20    22, 92, 93, 105, 107        518 s
2                            29 of 30    17 of 20    22, 92, 105, 107            520 s
default                      28 of 30    19 of 20    5, 12, 92                   427 s
1                            26 of 30    17 of 20    0, 7, 15, 26, 98, 106, 107  560 s
3                            29 of 30    19 of 20    12, 92                      421 s
===========================  ==========  ==========  ==========================  ======

Every seed meets both bars. The command proved one more mutant equivalent for
seed 1 (all modules) and one for seed 3 (control), and replaced each. The
survivors of the default seed and of seeds 1 and 3 match the ones read in the
sections above by place and change, so none of them is new.

``make eco-coverage`` with the new case, in the CI run of commit 3232bbb,
counted 100% of the copy's lines (955 of 955) and branches (408 of 408). The
netlist runs (sign-off's gatesim) ran it in release run r15 (commit ba2fc1f),
on the synthesized and the routed netlists of both levels, and it passed in
each (24 of 24 in every gatesim run). Release run r14 ran the bench of commit
e9384f4, before the case.

ERROR_SEEN
==========

Release 1.1 adds ``STATUS.ERROR_SEEN`` (sections Ingress link, Register map
and Where requests meet of the Gotland-LB interface). The reference model
knows each set, clearing write and core reset only as a span of time, from the
beat or the address phase at the port until it must have acted. A ``STATUS``
read is judged wherever no order of those spans could change the value it
returns, and left unjudged elsewhere. The directed cases below also check their
own expected values. Each was written from the Gotland-LB interface.

- ``+test=registers`` sends an errored packet and keeps the AHB idle from
  before its first beat until after it has left its output, then expects
  ``STATUS`` to read 0x2. The case is aimed at a sticky flop that gets a
  clock edge only while a register access runs. The RTL cannot do that, but a
  layout change can, so the case matters most on the netlists (section Netlist
  runs). Sign-off's gatesim ran it on the synthesized and the routed release
  1.1 netlists in runs r12 and r13, from four start states each, and it
  passed.
- ``+test=registers`` then writes 0, a 1 to ``TS_DECREASE`` alone, ones to
  every other ``STATUS`` bit and ones to ``CONTROL``, ``HASH_SEED``,
  ``DROP_COUNT`` and an unmapped address, and reads ``STATUS`` after each. The
  bit must stay set until a 1 is written to it.
- It sets and clears the two bits apart: a lower timestamp on a good packet,
  an errored packet, a write of 1 to each bit alone, and one errored packet
  with a lower timestamp, which sets both.
- ``in_error`` on every beat but the last, and noise on the ingress inputs
  between beats, must leave the bit clear. So must a good packet of 128 beats,
  while one of 129 beats is cut and sets it.
- A packet of 400 beats with ``in_error`` on its last beat is cut at 128
  beats. We clear the bit after its 160th beat, and it must still read clear
  once the dropped tail has gone.
- A write of 1 in the core cycle of a new errored last beat must leave the bit
  set. The bench cannot see that core cycle, so it finds it from the ports.
  Reads of ``STATUS`` beside an errored one-beat packet, whose beat goes out one
  core cycle later each time, find the latest beat that a read still sees. In
  our runs it is presented 10 core cycles after the hclk falling edge that
  comes before the address phase. A write with the same timing takes the same
  number of wait states and is carried out in the same core cycle, so the next
  beat falls in the cycle of the write. Writes beside beats at the three
  offsets from there must leave the bit clear, set and set.
  On an RTL copy in which the clearing write wins, the middle case failed.
- ``+test=core_reset`` sets the bit with an errored packet in error-free
  random traffic, resets the core while the traffic runs and reads ``STATUS``
  in the first hclk cycle after release (ERROR in our runs, which the
  interface allows), from the 8th hclk cycle, after the settling time and
  after the rest of the traffic. Each read that is carried out must show the
  bit clear.
- ``+test=egr_reset`` and ``+test=ahb_reset`` do the same around an
  ``egr_rst_n`` and an ``hresetn`` pulse in traffic. Every read must show the
  bit set. The read in the first hclk cycle was answered OKAY after 5 and 9
  wait states.
- ``+test=random`` (both seeds) counts the packets with an errored last beat
  and expects the bit set at the end when there was one. ``+test=parser``,
  which sends errored and cut packets, expects it set. ``+test=test_mode``
  expects ``STATUS`` at 0 after the shift and the resets.

With these cases ``signoff run signoff/gotland_lb.toml --only
lock,design,bench`` passed all eleven runs of release 1.1, which took 3.5 to
4.6 s together in our runs. In the present tree the cases are in
``eco/02_bench.patch``, and ``signoff run signoff/gotland_lb_eco.toml --only
lock,design,bench`` on the copy passes all 18 runs (commit 7ba9fa2), as does
release 1.0's bench without them on release 1.0's RTL.

ECO logic checks
================

Release 1.1's patch (``flow/patch.tcl`` with ``flow/patch_logic.tcl``) finds
the new bit's read term and the base nets that its new cones can reuse by
simulating both netlists over 8,192 random patterns. Equal values over those
patterns are a search, not a proof. Before it writes its database the stage
compares the next state of each changed register with the new synthesis's
over a second pattern set, and stops on a difference. ``make patch-bad``
gives the term its base net inverted and requires that stop; it ran in run
r12 and the stage refused the term (``the next state of
u_regs.ack_rdata\[1\]$_SDFF_PP0_ differs from the new synthesis's``).

The proof is sign-off's equiv check, which compares the routed netlist with
the new synthesis register by register. On run r12 it proved every register
but ``u_hash.part_crc[2]``, which its fixed SAT budget left undecided: the
hash unit's RTL did not change, but the layout keeps release 1.0's CRC logic
while the 1.1 synthesis built the same function another way. The check writes
the miter of its undecided points to ``abc.rest.aig``. ``make equiv-rest``
(``scripts/equiv_rest.sh``) runs ABC's ``iprove`` on it after every sign-off
run of ``make signoff`` and passes only on UNSATISFIABLE. On r12's miter it
answered UNSATISFIABLE in 3 s, and on the miter of release run r13, the same
point again, in under 1 s. The self-test shows it pass on an
unsatisfiable miter and fail on a satisfiable one and on a missing file. This
stands in for the one point only; equiv stays open in signoff/pending.

Netlist runs
============

``signoff`` runs every bench run on the synthesized netlist and on the routed
netlist, from three random starts and from all ones. On the routed netlist of
run r04, which is scan-stitched, ``+test=test_mode`` failed from every start
with 50 to 1,016 errors. The first 40 of each run, all that the bench prints,
were of this kind:

.. code-block:: text

   ERROR at 1742.000 ns: ingress granted 129 credits outstanding, at most 128

The run passed on the RTL and on the synthesized netlist. It checked the
block again after its shift section, still in test mode and without a reset.
In the RTL and the synthesized netlist no chain is stitched, so a shift only
clocks each flop with its function input and the state stays consistent. In
the routed netlist the twelve shift edges moved chain data through every flop,
the ingress credit count among them. ``in_credit`` was left high with the core
clock stopped, and the bench's sender counted it at every core_clk cycle.

The Gotland-LB interface now gives the ports and the state in and after a
shift (section Test mode, Shift and return to function). The function state
is undefined after a shift until each domain is reset, and before function use
the tester resets all three domains across the exit from test mode. The run
follows it:

- The sender ignores ``in_credit`` from the first shift edge until the core
  is reset in function mode.
- After the shift the run asserts ``core_rst_n``, ``egr_rst_n`` and
  ``hresetn``, lowers ``test_mode``, holds the resets for 100 ns and releases
  them as at power-up.
- It then checks the function on every output with the checks of the reset
  runs: no ``in_credit``, ``bus_out_valid`` or output word in reset, the
  first ``in_credit`` within 16 cycles, the reset values of the registers and
  the table, 24 packets through the scoreboard, ``PKT_COUNT`` per output, the
  watermark and every bus word.
- It enters test mode again for the seven captures and the AHB cases. All
  seven captures now check the bus word, where the first capture after the
  shift used to only load the bus.

Three bench changes came with it. The bench's interconnect holds
``ahb_hready`` high while ``hresetn`` is low, as section Resets states. A shift
can load the AHB slave's held state, which ends in reset only with
``ahb_hready`` high, although the shifts of these runs did not. The cycles in
reset that time the reset checks are counted only in function mode, because in
test mode the core and egress domains see no PLL edge outside a capture. A new
check fails when an AHB output moves in test mode off a scan_clk edge. It
failed on an RTL copy whose hclk mux was held on hclk.

==========================  =================================  =================================
Netlist                     Before                             After
==========================  =================================  =================================
RTL                         pass                               pass
Synthesized netlist         pass, 4 of 4 starts                pass, 4 of 4 starts
Routed netlist of r04       fail, 4 of 4 starts                pass, 4 of 4 starts
==========================  =================================  =================================

The Before column is from the full sign-off of run r04. The After column is
from ``signoff run signoff/gotland_lb.toml --only gatesim`` on the files of
r04, in which all 88 netlist runs (eleven runs from four starts on two
netlists) passed in 556 s. For the RTL it is from the bench group of the run in
section Mutants.

Timing exceptions
=================

Every exception in ``constraints/`` carries its reason in a comment beside it.
Sign-off's exceptions check names one that it cannot prove itself, a false path
inside one clock: in shift mode, hold checks from registers and from the
``test_mode`` port to the D pins of the SDFH scan flops are dropped
(``constraints/shift.sdc``, section Functional inputs), because scan_en holds
every scan flop on its SI input. ``test_mode`` reaches D pins through the
domain resets, and ``scan_en`` itself is timed at every SE pin in the same
mode. The exception stands on two facts, each shown by a run:

- The cell. ``scripts/scan_mux_proof.py`` reads the flip-flop group of every
  SDFH cell in the kit's sequential Liberty files (LVT, RVT and SLVT at SS, TT
  and FF) and enumerates D, SI and SE. For each of the 36 cells, ``next_state``
  is ``(!D * !SE) + (!D * !SI) + (SE * !SI)``, which does not depend on D with SE
  at 1 and does with SE at 0 (``make scan-mux-proof``: 36 passed, 0 failed). The
  self-test runs it on the kit and on three bad inputs in
  ``tests/cases/scan_mux``: a flop whose D still reaches the state with SE at 1,
  an expression that does not parse, and a missing file. Each of those fails.
- The netlist. In run r16's handed-off database ``scripts/scan_shift.sh``
  finds all 18,186 SDFH instances on the 16 chains of ``scan_chains.txt``
  (its coverage item) and shifts patterns through every chain with scan_en
  high (33 of 33 items), so SE is 1 at each of them during a shift.

Resets of the hclk mux's scan_clk stages
----------------------------------------

The reset pins of the hclk mux's scan_clk-side select stages,
``u_hclk_mux.clk1_stage[0]`` and ``[1]``, follow ``hresetn`` or ``test_mode``,
and the stages are clocked on the falling edge of scan_clk. In ``func``
scan_clk is stopped, so the stages have no clock. In ``shift`` ``test_mode`` is
timed as an input against scan_clk (0 to 2 ns after a rising edge), so its
recovery and removal at these pins are checked there. ``hresetn`` is bounded by
its set_max_delay alone, as in every mode. Sign-off's constrained check on run
r16's placed database named no register input that no mode times, where it had
named these two pins while every mode held ``test_mode`` by case analysis.

Scan enable in shift mode
-------------------------

Shift mode times ``scan_en`` and ``test_mode`` as inputs against scan_clk, 0 to
2 ns after a rising edge. ``scripts/scan_enable_timing.tcl`` (``make
final-scan-enable``) reads the routed database with its SPEF and
``constraints/shift.sdc`` at one corner. It walks from each port through
combinational cells to the data inputs of registers, clock gates and macros,
and requires a setup and a hold path from ``scan_en`` at every such input
whose register has a clock in shift mode, with no slack below zero. For
``test_mode`` it judges the worst setup and hold, since the mode's exception
cuts its hold checks at the scan flops' D pins. The two scan_en synchronizers
of the OCCs run on the PLL clocks, which shift mode stops, and are named in the
log but not held to a path.

``make final-scan-enable-bad`` runs the same check with shift mode as it was
constrained before (``tests/cases/scan_enable/shift_held.sdc``, both ports held
by case analysis) and must fail with no input timed. The self-test builds a
small case of two scan flops, a clock gate and an OCC-like gate, and requires a
pass with the ports timed, and a fail with them held and with ``scan_en``
changing 300 ps ahead of the scan_clk edge.

On run r16's handed-off database with the flow's SPEF (``make final-checks``),
in ps:

=======  ======  ======================  ==========  =========  ==============  =============
Corner   Inputs  Timed, setup and hold   scan_en     scan_en    test_mode       test_mode
                                         setup       hold       setup           hold
=======  ======  ======================  ==========  =========  ==============  =============
SS       18,328  18,326                  +6,862.9    +86.3      +2,446.4        +117.2
FF       18,328  18,326                  +7,278.4    +33.1      +2,588.8        +47.5
=======  ======  ======================  ==========  =========  ==============  =============

The two inputs left are the OCCs' scan_en synchronizers. The worst hold from
``scan_en`` is at a scan flop's SE pin (``u_table.entry[256]`` at FF), and
from ``test_mode`` at the removal check of ``u_core_reset.delay_stage[1]``
(FF) and ``[0]`` (SS).
With the held constraints the check fails on the same database with ``0 of
18326 clocked register inputs timed for setup and hold``.
