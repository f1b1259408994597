==========================
Gotland-LB design review
==========================

The plan was reviewed before design work by reviewers who had no part in it
and were given only the requirements and the plan. They worked concrete cases
through it in three readings (ordinary operation, then limits, errors and mode
changes, then budgets) and one general reading, and reported faults R1 to R15,
each with its failing case. A second review of the amended plan added C1 to C5.
Every fix below is in the Gotland-LB plan and the Gotland-LB interface.

In the last column, ``+test=NAME`` is a run of the top-level testbench and
``make model`` runs the Murphi models. None of these runs has been made yet, so
every entry is planned.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 32 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - 256-byte packets, all to out0. The next packet went to the other lane, whose bank-0 slot came a cycle late, so a packet took 33 cycles (485 beats per 1,000 cycles).
     - The next packet for the output that a lane is finishing goes to the same lane, chosen a cycle ahead.
     - ``+test=workload``, ``single_beats_per_kcycle`` at least 500, planned
   * - R2
     - high
     - Lanes took descriptors strictly in order. With outputs 0, 0, 1, 2 to 7, the second packet for out0 waited a packet time and held back the rest, so one lane idled (900 per 1,000).
     - A free lane takes the oldest of the first four descriptors whose output the other lane does not hold and that no older one in the window shares. Order is kept per output, and space is freed behind the oldest unfinished packet.
     - ``+test=random`` with back-to-back packets of one flow, order checked by the scoreboard, ``make model``, planned
   * - R3
     - high
     - Bus stages gated by their own valid. After valid 1 then 0, stage 1 kept valid high and stage 2 reloaded the same word every cycle. At power-up the gated valid never reset.
     - Valid flops ungated and reset. Only the 512 data bits of a stage are gated, by the valid at its input.
     - ``+test=workload`` with one valid pulse then idle, ``bus_latency_cycles`` = 2, four-state reset simulation, planned
   * - R4
     - high
     - ``core_rst_n`` cleared the write pointer alone. 86 to 0 changes six Gray bits at once, and the egress saw a count of 170 before it saw the reset and sent stale words.
     - Pointer pairs are cleared only with both domains in reset. The read side adopts the write pointer through the flush handshake, and writing resumes after the egress has acknowledged.
     - ``+test=core_reset`` and ``+test=egr_reset`` mid-traffic with random synchronizer delays, ``make model``, planned
   * - R5
     - high
     - Handshake toggles replayed across a one-sided reset. A table write answered ERROR at a core reset ran after release, and a cleared marker toggle sent W = 0.
     - A receiver loads its last-seen toggle from its synchronized input when it leaves reset. Toggles are cleared only with both domains in reset.
     - ``+test=core_reset``, ``+test=egr_reset`` and ``+test=h_reset`` during an AHB write and a marker handshake, with an access in the first cycle after release, planned
   * - R6
     - high
     - The OCC gate was an ``lb_clock_gate`` with its test enable on ``scan_en``, so after capture the PLL clock reached every core flop at speed while ``scan_en`` was high.
     - Each OCC has its own gate with the test enable tied low, and the PLL branch is closed before the mux select changes.
     - OCC netlist simulation, ``+test=test_mode``, planned
   * - R7
     - high
     - With ``MARKER_INTERVAL`` = 3 the marker slot changed while the egress sampled it, and W could read 0x1FF between 0x0FF and 0x100.
     - A pending slot per output that newer markers overwrite, and a crossing register loaded only while its handshake is idle and held until the acknowledge.
     - ``+test=markers`` with ``MARKER_INTERVAL`` = 1 and long backpressure, planned
   * - R8
     - high
     - ``test_capture`` with a 2.0 ns input delay could not meet a 0.8333 ns maximum delay into the PLL domains.
     - ``test_capture`` is sampled by a scan_clk flop at its pin and then synchronized. Resets carry a maximum delay and no input delay. ``scan_in`` and ``scan_out`` carry a false path with its reason in func and capture. The locked port entry was narrowed to those ports.
     - sign-off timing in func, shift and capture, ``signoff run --early`` in CI, planned
   * - R9
     - medium
     - An egress reset in the middle of a 24-word packet let words 18 to 23 out as a six-word packet.
     - Whole packets are discarded. A lane that has dropped any word drops to the last word, and writing resumes at a packet's first word.
     - ``+test=egr_reset`` mid-packet, every packet checked to start at a first word, planned
   * - R10
     - medium
     - The marker compared its tag with the read pointer while prefetch still held two packets (timestamps 98 and 99), so a marker with W = 100 overtook them.
     - The tag is compared with the next word to send, which is the read pointer less the words in prefetch.
     - ``+test=markers`` with one-beat packets, ``make model``, planned
   * - R11
     - medium
     - With the OCCs at the south pins, 170 ps of OCC and gate cells and about 300 ps of tree exceeded the 420 ps insertion.
     - 100 ps of trunk, 90 ps of OCC and 230 ps of tree, fastest Vt on the clock path, trunk on M5 and M7, each OCC at the centre of its sinks, and a trial tree before routing.
     - own insertion and skew script after clock tree synthesis, each domain, planned
   * - R12
     - medium
     - Turned queue macros have north-south M4 supply bars, parallel to M5, so an M5 strap might touch none of them.
     - M6 straps cross the turned macros with stacked vias, M5 straps stop short of the pin edge, and the pin centres lie on M5 tracks.
     - sign-off grid and ir checks, global route with no pin access failure, planned
   * - R13
     - medium
     - The outline was sized before the SDFH swap. About 10,000 chain flops add 730 µm², which gave 51% before the tree.
     - The outline is sized with every chain flop at SDFH area (about 215 x 107 µm).
     - floorplan and scan check in CI, utilization script, planned
   * - R14
     - medium
     - A 0.8333 ns bound on the Gray pointers, with 80 ps of clock skew at each end, allowed about 920 ps of spread between bits.
     - The Gray bits are bound at 0.6 ns, and an own script checks their spread with clock latency.
     - Gray spread script on the routed design, planned
   * - R15
     - medium
     - ``cells`` = 100000 is twice the 50,000 estimate, so the size check passes up to 150,000 synthesized cells.
     - None. The bar is a ceiling against synthesis settings, which alone move the count by half. The planned size is held by the placed-cell count in the README, and ``TABLE_ENTRIES`` is set to come nearest it.
     - size check at the first synthesis, placed-cell count, planned
   * - C1
     - high
     - A backlogged output never received a marker. Its receiver granted a credit every second cycle and ``MARKER_INTERVAL`` was 50, so each new marker, with a tag again about 120 words ahead, replaced the waiting one before it was reached.
     - The egress keeps a marker until it has sent it and only then acknowledges. Newer markers replace the one waiting in the core's pending slot.
     - ``+test=markers`` with a backlogged output and ``MARKER_INTERVAL`` = 1, ``make model``, planned
   * - C2
     - high
     - 8-bit tags wrapped. A tag 130 words ahead (a full queue and two words in prefetch) and one 126 words passed gave the same code, so any threshold sent one of them at the wrong time, and an early marker passed a packet with a lower timestamp.
     - 9-bit pointers and tags. At capture the marker counts as reached when (tag - n) mod 512 is 0 or above 160, and later when n equals the tag.
     - ``+test=markers`` and ``+test=long_packet`` with a full queue, ``make model``, planned
   * - C3
     - high
     - After a short core reset both sides adopted each other's pointer. The core took the synchronized read pointer while the egress, seeing the reset late, took the old write pointer, so the read pointer passed the write pointer and unwritten words were sent.
     - The write pointer never adopts a value. A four-phase ``stop_req`` and ``stop_ack`` handshake lets the read side adopt the write pointer only after the core side has stopped writing.
     - ``+test=core_reset`` with short pulses mid-traffic, ``make model``, planned
   * - C4
     - high
     - An asynchronous reset edge in mid-cycle reached part of a kept pointer's update within its setup window (0x0FF to 0x100), so its Gray copy jumped by many words.
     - Two plain flops follow each reset synchronizer, so assertion too reaches the logic on a clock edge.
     - sign-off timing of the domain resets as synchronous paths, ``+test=core_reset`` and ``+test=egr_reset`` at random phases, planned
   * - C5
     - high
     - Receivers granted their credits in the first cycles after ``egr_rst_n`` rose, while the egress was still in reset. The pulses were lost, the receivers waited for words against them, and the outputs stalled for good.
     - Receivers grant afresh 8 or more egr_clk cycles after release, and the Gotland-LB interface states that earlier pulses may be lost.
     - ``+test=egr_reset`` with the first credits at cycle 8, planned
