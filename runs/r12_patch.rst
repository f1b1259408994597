==================================================================
r12: the release 1.1 ECO by term insertion, routed with nets held
==================================================================

Run r12 is the second pass of the functional ECO that adds ``STATUS.ERROR_SEEN``
(release 1.1) to release 1.0's handed-off database. It was made in the working
build folder of r11 with the patch, repair and held-routing scripts of
commit f242d5f, from r11's rebuilt base (``make base``, an
archive of 8fa44db; runs/r11_patch.rst) and the new synthesis of the 1.1 RTL.
``make patch`` ran from the patch stage on, on twelve threads: 31 min from the
patch to the flow's timing report. It is not a clean-checkout release run.

What changed from r11
=====================

r11 copied the whole next-state cone of each changed register from the new
synthesis. For ``u_regs.ack_rdata[1]`` that was a new bit-1 read multiplexer of
25 cells over 51 leaf nets, and the ten cells of the old one were swept. Its
115 changed nets, most of them in the crowded register area, left 25 markers
after three rounds of held routing (runs/eco_held_trial.rst).

The new bit differs from the old one by one term of the read multiplexer, as
the plan expects ("about two flops and ten gates"). The patch now finds such a
term by simulation (``flow/patch_logic.tcl``):

- every signal net of the base gets its value over 8,192 random patterns on the
  sources that both netlists share (registers, macros, clock gates, latches,
  cells named alike, ports), with each cell's function from its Liberty view;
- for a changed base register, each net ``n`` of the cells that feed only its D
  input is tried, with ``n | (e & s)`` and ``n & !(e & s)``, where ``e`` is a new
  register's output and ``s`` a base net, each either way round; ``s`` must take
  the value that the new synthesis's next state asks for on every pattern where
  it matters;
- the cone of a new register is copied from the new synthesis as before, but
  stops at any net whose value a base net already has, and that base net is read
  instead;
- after placement, each input of a new cell reads the nearest base net of its
  value (buffered copies included);
- the next state of each changed register is then compared with the new
  synthesis's over a second pattern set, and the stage stops on a difference.

Matching by simulation is a search, not a proof; sign-off's equiv check is the
proof. ``make patch-bad`` gives the term its base net with the wrong polarity,
and the stage stops with ``the next state of u_regs.ack_rdata\[1\]$_SDFF_PP0_
differs from the new synthesis's`` (seen in this run).

The patch
=========

================================  =====================================================
Item                              r12
================================  =====================================================
Base nets simulated               76,372, in 21 s (8,192 patterns)
Term of ``ack_rdata[1]``          at ``_055880_``, the read multiplexer's output ahead
                                  of its reset gate ``_102981_``: ``_055880_ |
                                  (error_seen & sel_status)``, from ``error_seen``'s
                                  QN and ``u_regs.sel_status``'s QN (``_018083_``),
                                  both inverted; found in 11 s. That is the RTL's own
                                  term.
Cone cells copied                 6 for ``error_last`` and ``error_seen``, over 10 leaf
                                  nets
Cells added                       11: the two SDFHx1 flops, ``patch_cell_1`` to ``_9``
                                  (AND3, OR3, two OA21, AO21, four INVx1)
Base cells removed                0
Base cells moved                  0 (every base cell locked through legalization)
Fill                              15 fill cells taken out under new cells, 26 put in
                                  beside them
Clock                             ``error_last`` on ``clknet_leaf_880_clk_core_regs``,
                                  ``error_seen`` on ``clknet_leaf_919_clk_core_regs``,
                                  both reached from OCC A through buffers alone
Scan                              both in core chain 5 (after ``u_marker.elapsed[10]``
                                  and ``u_table.entry[336]``), now 1,230 flops long
Nets to route                     26: 11 new, 2 clock leaves, 3 scan enables, one scan
                                  link, and 9 base nets that gain a load (37 in the
                                  end, with the held nets of the routing stage)
Next states                       equal to the new synthesis's over the second
                                  pattern set
================================  =====================================================

Each cell and net is listed in ``reports/.../patch/patch.rpt`` of the build
folder, and ``r12_patch_units.png`` marks the new cells on the routed layout.

Repair
======

The passes of ``flow/patch_repair.tcl`` ran as in r11, with every base cell
under dont_touch and flavour swaps alone, with the base's SPEF and placement
estimates for the 26 changed nets:

======================  =============  =============  ==================================
Figure (flow estimate)  Before pass    After repair   Edits
======================  =============  =============  ==================================
Setup SS, func          +25.1 ps       +51.1 ps       17 setup swaps of base cells on
                                                      the egress reset path and its
                                                      neighbours
Setup SS, capture       +45.1 ps       +51.7 ps       none
Setup SS, shift         +52.8 ps       +52.8 ps       none
Hold FF, func           -7.5 ps        +1.1 ps        ``error_seen`` LVT to RVT (its QN
                                                      feeds the next chain flop's SI)
======================  =============  =============  ==================================

No cell was added and no clock leaf needed a copy of its buffer (worst clock
pin 58.8 ps at SS, as in the base). The worst setup path's cause is in
runs/r11_patch.rst: the egress reset distribution that synthesis built, with
BUFx2 cells at 112 to 157 ps of slew. Faster flavours keep every outline, pin
and wire, so they fix it at its cause with placement frozen; upsizing would
widen base cells.

Routing the changed nets
========================

``flow/eco_held_route.tcl`` held every other net as special wiring (about
82,970 nets and 1.74 M shapes) and routed the changed nets in a scratch session
on twelve threads, then checked a box 1 um around each routed net with the
router's checker.

A first route of the 26 nets alone ended in four rounds with no marker on a
routed net, but the sign-off run on it (``signoff run``, in full) failed lvs
and routing at the two new flops: held M2 wires of ``_009884_``, ``_044525_``
and ``_020489_``, laid where fill stood in the base, shorted or crowded the
SDFH cells' own M2 (their D, SE and SI pins and M2 obstructions). The
router's checker had reported them, but with the held net and the cell as
sources and no routed net, and the stage had dropped such markers as tile-edge
noise. The stage now routes, from the first round, every held net with a wire
or via on one of a new cell's layers over that cell's outline, and it counts a
marker that names a new cell. The final route:

=======  ============================  ===========================  ========================
Round    Nets routed                   Violations by iteration      Markers after the round
=======  ============================  ===========================  ========================
1        33: the 26, and 7 held nets   150, 4, 1, 1, 1, 1           11, corner spacing on M2
         over the new flops                                         and M3
2        8, with obstructions          75, 7, 5, 1, 1, 1, 1         3
3        6, two held nets released     27, 4, 3, 0                  2
4        3                             34, 16, 10, 4, 4, 4, 4       3
5        5, two more released          30, 18, 12, 7, 7, 6, 6, 4,   0
                                       4, 4, 4
=======  ============================  ===========================  ========================

The router's last counts in rounds 4 and 5 are against the scratch session's
own obstructions over earlier markers, which do not exist in the design; the
checker on the spliced result found none on a routed net or a new cell.

Eleven held nets were routed again and are base edits: ``_002164_``,
``_009884_``, ``_018077_``, ``_020489_``, ``_044480_``, ``_044525_`` and
``_046835_`` (their wires crossed the new flops), and ``_001550_``,
``net9198``, ``net8729`` and ``_018081_`` (named by markers from round 2 on).
Each keeps its pins. 82,978 nets kept their wiring entry for entry, and
components, pins and supply nets equal the input; 37 nets were routed in all.
``check_antennas``: 0 net and 0 pin violations. ``make patch`` took 48 min from
the routing stage to the end, with a sign-off run beside it.

The flow's own final report, extraction and GDS then ran as
``FLOW_VARIANT=patch``. Its timing report with the flow's extraction of the
result (``eco_timing.rpt``):

=======  ==============  ============  ==============  ============  ==================
Mode     Setup SS        Hold SS       Setup FF        Hold FF       Clock-pin slew
=======  ==============  ============  ==============  ============  ==================
func     +51.7 ps        +4.8 ps       +258.8 ps       +1.2 ps       58.8 ps at worst
capture  +51.7 ps        +4.8 ps       +258.8 ps       +1.2 ps       58.8 ps
shift    +52.8 ps        +4.8 ps       +397.3 ps       +1.2 ps       58.8 ps
=======  ==============  ============  ==============  ============  ==================

No pin is over its slew or capacitance limit. These are the flow's figures.

Worst paths through the new cells
=================================

``make patch`` ends with ``flow/patch_paths.tcl``: each mode at SS and FF, with
the flow's extraction of the routed result, the worst setup and hold path
through any pin of the 11 new cells (``patch_paths.rpt``, one line a path
group):

=======  ======  ==========  =============================================================
Mode     Corner  Slack       Path
=======  ======  ==========  =============================================================
func     SS      +317.1 ps   setup, ``u_ingress.beat_sop`` QN to ``u_ingress.error_last`` D
func     SS      +32.3 ps    hold, ``u_regs.error_seen`` QN to ``u_regs.op_wdata[22]`` SI
func     FF      +626.2 ps   setup, as at SS
func     FF      +1.2 ps     hold, as at SS (the scan link into the next chain flop)
capture  SS      +290.6 ps   setup, ``core_rst_n`` to ``u_ingress.error_last`` D
capture  SS      +32.3 ps    hold, as in func
capture  FF      +553.0 ps   setup, ``core_rst_n`` to ``u_ingress.error_last`` D
capture  FF      +1.2 ps     hold, as in func
shift    SS      +290.6 ps   setup, ``core_rst_n`` to ``u_ingress.error_last`` D
shift    SS      +32.3 ps    hold, as in func
shift    FF      +553.0 ps   setup, ``core_rst_n`` to ``u_ingress.error_last`` D
shift    FF      +1.2 ps     hold, as in func
=======  ======  ==========  =============================================================

The hold path at FF is the new ``error_seen`` flop's QN into the SI pin of
``u_regs.op_wdata[22]``, the next flop of chain 5: -7.5 ps before the func
pass, which swapped the new flop from LVT to RVT.

Sign-off
========

``make views`` (11 min on three jobs), ``make views-commit``, then
``make signoff-run``: ``signoff run signoff/gotland_lb.toml -j 8 --record``
(59 min, beside ``make final-checks`` and ``make views-check views-bad``):

    SIGNOFF OPEN gotland_lb (not signed off): 29 passed; open: equiv; not applicable:
    antenna, levels, faults, record

Passed: lock, rebuilt (10 of 10: the committed LEF and nine Liberty views
equal the ones just built), placement, size, structure, design, frozen, grid,
lvs, crossings, parasitics, electrical, slack (81 of 81), corners, bench,
routing, power, macros, coverage, ir, rtl, gatesim (22 of 22, the ERROR_SEEN
cases on the routed ECO netlist among them), drc, mutants, exceptions,
constrained, clocks (27 of 27), sdc, goals. record wrote its 18 figures to
runs/signoff.csv.

=====================  =======================================================
Figure                 r12
=====================  =======================================================
frozen                 11 cells added, 0 removed, 17 resized (flavour swaps),
                       0 moved, 37 nets rerouted; except matched both flops
Setup, SS / TT / FF    func and capture +51.7 / +208.8 / +258.9 ps, shift
                       +52.8 / +281.7 / +397.3 ps
Hold, SS / TT / FF     func and capture +4.8 / +3.8 / +1.2 ps, shift +4.8 /
                       +3.8 / +0.9 ps
Worst setup at SS      ``u_egr_reset.delay_stage[1]`` to
                       ``g_queue[7].u_queue.send_ptr[1]`` D, +51.7 ps (r10:
                       +25.1 ps)
Clock-pin slew, TT     56.5 ps at worst
Routing                0 violations, 0 shorts, 0 opens, 700,626 um of wire
=====================  =======================================================

equiv proved every register's next state but one: ``u_hash.part_crc[2]`` is
undecided under its fixed budget (``&fraig -x -C 50000``, ``&sat -C 50000``).
``patience = 4`` in a copy of the settings left the command line as it was,
so the budget does not follow it. The hash unit's RTL is unchanged, but the
layout holds release 1.0's CRC logic while the 1.1 synthesis structures it
another way. ``make equiv-rest`` then ran ABC's ``iprove`` on the check's miter
of that point (``abc.rest.aig``, 236 AND nodes): UNSATISFIABLE, so it passes.
equiv stays open on the pending row ``gotland_lb:equiv``, whose reason starts
with 'tool:'.

The first sign-off run of this run, on the route of the 26 nets alone, failed
lvs (a short into ``u_regs.error_seen``) and routing (shorts and end-of-line
faults at both new flops); those led to the routing fix above. It also showed
that the rebuilt and record rows of signoff/pending had nothing left under
them, so they are gone.

Own checks
==========

``make final-checks`` on the ECO database (24 min): four-state after reset 45
of 45, OCC simulation 18 of 18, scan shift 33 of 33 (chain 5 out after 1,230
shifts), SLVT share 11.84% (9,844 of 83,173), insertion and skew per domain,
mode and corner 54 of 54 (core 396.1 ps insertion in shift at SS, skew 50.9,
57.1 and 26.2 ps), Gray pointer spread 16 of 16 (219.9 ps at worst), the
floorplan check on the base, ``make patch-bad``, the scan-mux proof 36 of 36,
and four-state and OCC on the synthesized netlist. ``make views-check
views-bad``: the read-back passed, and it failed on both bad views as due.

Open
====

- equiv's undecided point, on its tool row; release 1.1 is not signed off.
- The release run of 1.1: ``make signoff`` from a clean checkout, then
  ``signoff run --release``.
- Eleven held nets were routed again, against "every other net held".
- No mutant of signoff's draw falls in the new logic.
