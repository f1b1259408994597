========================================================
ECO trial: changed nets routed with every other net held
========================================================

Every whole-block ECO reroute on this design redid pin access over the whole block and then
stopped with DRT-1231 on pins of nets that no pass had touched, or did not end
(runs/eco_r04_trial.rst, runs/r08_closure.rst). The held routing stage routes only the nets whose
pins changed and keeps every other wire as it is. It was tried on release 1.0's database, rebuilt
by that release's own ``make eco`` from an archive of 8fa44db, and then on the 115 changed nets
of the 1.1 patch (run r11's shift-pass database).

Method
======

``flow/eco_held_route.tcl`` runs in the flow's environment (``make ... run``) on a placed
database whose changed nets are listed one name a line. Each round:

- the listed nets lose their wires and the database is written as DEF;
- a scratch session (``flow/eco_held_scratch.tcl``) reads that DEF, turns every other net into
  special wiring with the same shapes (segments and vias from odb's path shapes, the router's
  RECT patches from the DEF), routes globally and in detail on twelve threads, and writes DEF;
- ``flow/eco_held_def.py`` takes the listed nets' wiring out of that DEF, and odb's wire
  encoder writes it into the first session's database, as ``read_def`` does for a net
  (``read_def -incremental`` reads no wiring);
- the DEF entry of every other net, component, pin and supply net is compared with the round's
  input, and each routed net with the scratch session's wiring;
- the router's checker (``drt::check_drc``, ``flow/eco_held_check.tcl``) reads the new DEF in a
  session of its own and checks a box 1 um around each routed net.

Nets with a marker are routed again in a second round, with an obstruction over each marker in
the scratch session only. With ``ECO_HELD_RELEASE = 1`` the third round also routes the held
nets that the remaining markers name, and lists them.

Cause and fix
=============

The first version ended after the splice. On a copy of the base's routed database (before its ECO
passes, four threads) it routed 26 trial nets, held the other 82,983 nets unchanged, and the
router counted 48, 7, 6 and 0 violations. ``signoff run ... --only routing`` on the result
failed::

    FAIL  routing      5 of 7 items passed, 1319 s
            fail rules/Corner_Spacing/M2: 1 in build/signoff/gotland_lb/routing/violations.txt: _002182_ and _024963_ at 121.776 27.063 um
            fail rules/Corner_Spacing/M3: 1 in build/signoff/gotland_lb/routing/violations.txt: net3205 and net3218 at 150.147 11.508 um

``_024963_`` and ``net3205`` were routed by the stage; the other two nets were held. The router
takes special wiring as fixed metal, and its checker passes over these corners between fixed and
new metal: ``drt::check_drc`` on the same box found the M2 fault on the spliced database, where
every wire is a regular one, and nothing on the scratch session's DEF, where the held nets are
special. The check after each round and the further rounds are the fix.

Steps that failed on the way:

- A scratch session read from the .odb stopped on the held nets' old guides
  (``[ERROR DRT-0218] Guide is not connected to design for net _215_``), so it reads DEF.
- ``drt::check_drc`` over the whole block reached 46.6 GB and was stopped by the kernel's
  out-of-memory killer after 2 min 52 s. It now checks boxes only (about 5 s and 3 GB each),
  overlapping ones merged up to 50 um a side.
- Run in the first session, the checker kept its first copy of the design and reported round 1's
  markers again after every later round, so it runs in a session of its own.
- On ORFS's gcd, obstructions one pitch wider than the marker kept the router going for 45
  iterations with one fault left. Obstructions are now the marker's own box, and each round stops
  after ten iterations (``ECO_HELD_END_ITERATION``), since every iteration passes over the whole
  block.
- Held nets left regular, with their wires but without guides (``set_nets_to_route`` on the
  listed nets), kept gcd clean in one round, but on the trial below the router carried all of
  them through every iteration: 31 min in the scratch session, 36.5 GB, 70 violations at the
  end and 8 of the 26 nets without wires. Held nets are special again.
- A scratch script edited while a round ran stopped that run (``invalid command name "gs"``),
  because OpenROAD reads its script as it goes.

Trial on the rebuilt base
=========================

The base is ``results/asap7/gotland_lb/eco/6_final.odb`` of release 1.0's rebuild. A trial
script outside the repository took the fill out, put five BUFx2 cells on nets found by query
(the D inputs of ``u_regs.ts_sticky`` and ``u_regs.ack_rdata[1]``, ``rdata_out[1]`` of queue 3's
register file, ``wdata_in[7]`` of holding bank 1, the D input of ``u_bus.stage1_data[344]``),
legalized them with every other cell locked (largest move 1.9 um), filled again, and took the
wires off 26 nets: the ten on either side of the buffers and sixteen more, among them the clock
leaf of ``u_regs.ts_sticky`` (12 pins), nets of ``u_regs``, ``u_ingress``, ``u_hash``,
``u_distributor``, ``u_parser``, ``u_table``, ``u_marker`` and ``u_ahb``, three register-file
data pins, and the bus nets ``net3205`` (88 um) and ``u_bus.stage1_data[100]`` (20 um).

On twelve threads, with ``/usr/bin/time -v`` around the stage::

    eco_held: 82973 held nets as special wiring, 1739641 shapes, 27 s
    eco_held: NETS 82983 held, 82983 unchanged, 0 differ
    eco_held: round 1, Corner Spacing on M2 at 121.7750 27.0540, net:_002182_ net:_024963_
    eco_held: round 1, Corner Spacing on M3 at 150.1380 11.5070, net:net3205 net:net3218
    eco_held: round 1, 26 nets routed, 2 markers on them
    eco_held: round 2, 2 nets routed, 0 markers on them
    Elapsed (wall clock) time (h:mm:ss or m:ss): 12:44.19
    Maximum resident set size (kbytes): 10136464

========================  ========================  ========================
Step                      Round 1, 26 nets          Round 2, 2 nets
========================  ========================  ========================
Scratch session           5 min 47 s                2 min 30 s
Pin access                1 min 6 s                 under 1 s
Detailed routing          3 min 44 s                1 min 30 s
Violations by iteration   48, 7, 6, 0               16, 4, 4, 0
Rule check                3 min 2 s, 26 boxes       25 s, 2 boxes
Markers on routed nets    2, corner spacing         0
========================  ========================  ========================

Both rounds and the end compared 82,983 held nets, 190,803 components, 1,940 pins and both supply
nets with the input entry by entry, and none differed. ``check_antennas`` found 0 net and 0 pin
violations. ``signoff run signoff/gotland_lb.toml --only routing`` on the output, from a copy of
the repository::

    PASS  routing      6 of 6 items passed, 889 s

The final scripts repeated the trial in 12 min 43 s at 10.0 GB, with round 1's check on 16
merged boxes in 2 min 21 s. Their output's DEF equals the first run's from COMPONENTS to NETS, so
the sign-off result above stands for it.

=====================================  =============  ================  =======  ===========================
Run                                    Nets routed    Time              Peak     End
=====================================  =============  ================  =======  ===========================
Base rebuild, detailed route           every net      2 h 8 min 49 s    33.7 GB  0 violations
r08 ECO reroute, attempt 1             whole block    38 min            n/a      DRT-1231, untouched pin
Held, first version, four threads      26             14 min 26 s       9.5 GB   2 faults at sign-off
Held, final scripts, twelve threads    26, then 2     12 min 43 s       10.0 GB  sign-off routing passes
=====================================  =============  ================  =======  ===========================

The 1.1 patch's nets
====================

The 115 nets of run r11's patch, on a copy of its shift-pass database, with
``ECO_HELD_RELEASE = 1`` (47 min 7 s, 11.0 GB, before the boxes were merged; 13 min of it was
the round 1 check of 115 boxes):

=======  ====================  ===========================================  ===========
Round    Nets routed           Violations by iteration                      Markers
=======  ====================  ===========================================  ===========
1        115                   501, 47, 29, 3, 3, 2, 2, 2, 2                45
2        30, 45 obstructions   260, 48, 28, 10, 10, 7, 7, 7, 7              26
3        43, 25 held released  239, 25, 12, 0                               25
=======  ====================  ===========================================  ===========

Round 1's markers were 38 corner-spacing faults (10 on M2, 26 on M3, one each on M4 and M5),
4 shorts on M2, 2 end-of-line keep-outs and one spacing fault on M3, where the router itself had
ended at 2 violations. Round 3 left 19 corner-spacing faults, 5 end-of-line keep-outs and one
spacing fault. Every held net stayed unchanged, but the stage ended with 25 markers, so it does
not close a change of this density.

The 1.1 patch by term insertion (run r12)
=========================================

With the read term of ``ack_rdata[1]`` added to its old cone instead of a new
cone in its place, the patch changes 26 nets (runs/r12_patch.rst). On twelve
threads the stage took 12 min 58 s:

=======  ==========================  ========================  =========
Round    Nets routed                 Violations by iteration    Markers
=======  ==========================  ========================  =========
1        26                          86, 2, 0                   7
2        7, 7 obstructions           45, 6, 3, 0                2
3        4, 2 held nets released     25, 0                      1
4        2                           0                          0
=======  ==========================  ========================  =========

The M2 short of rounds 1 and 2 lay at the scan-enable pin of a new flop, under a
held M2 wire of ``_018077_`` that had run over the fill there. No round can give
that pin another access point while the wire is held, so from round 2 on the
held nets that the markers name are routed in the next round
(``ECO_HELD_RELEASE = 2``): ``_018077_`` and ``_001550_``, which keep their pins.
82,987 nets kept their wiring entry for entry.

Not checked, and open
=====================

- The held routing did not converge on the 115 nets of r11's patch: every round that routes
  nets next to held metal brought new corner-spacing faults with it, and round 3 left 25 markers
  on 43 nets. The 26 nets of r12's patch converged in four rounds, with two held nets released.
- Markers that name no routed net are taken for the checker's false markers at its tile edges
  and left out, as sign-off does by checking at three tile sizes. On the first version's output
  the 26 boxes gave 42 markers, and the 40 that named only held nets matched no sign-off
  finding, but a true fault between two held nets would not be seen by the stage. Sign-off's
  routing check remains the judge.
- Nets with a non-default rule are held as plain special wiring, so a routed net next to a clock
  trunk keeps the LEF's spacing to it, not the rule's.
- Timing and the drc deck were not run on any output.
