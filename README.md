# Gotland-LB

Gotland-LB is the flow-hash load-balancing splitter of a network packet broker. It takes a
time-ordered packet stream on a 128-bit credit link, hashes each packet's flow symmetrically
(CRC-32C over an ordered five-tuple key, so both directions of a flow meet), and sends it through
an indirection table to one of eight 64-bit analysis outputs on their own 1.2 GHz clock, with a
global watermark marker at a programmed interval. It also carries a 512-bit result bus across the
block in two register stages. The block is one flat level, `gotland_lb`, in ASAP7 with ten
`fakeregfile_128x64` macros, built with OpenROAD-flow-scripts and our own Tcl hooks, to be signed off
in the modes `func`, `shift` and `capture`.

![Release 1.1, run r13: placement coloured by unit, the ECO cells ringed in red](runs/r13_patch_units_small.png)

**Status: release 1.0 is signed off at commit 8fa44db. Release 1.1 is not signed off: its
release run r13, `make signoff` from a clean checkout of commit 427863b, ends SIGNOFF OPEN
(29 checks pass, equiv is open on a tool row, every own check passes), and `signoff run --release`
on its database ends SIGNOFF FAIL on that same equiv row.**
Release 1.1 adds `STATUS.ERROR_SEEN` (bit 1) by a functional ECO on release 1.0's layout, with
its placement frozen. `make patch` rebuilds release 1.0's database from an archive of 8fa44db,
adds the new bit's term to the old read multiplexer and copies the two new flops' cones in (11
cells, no base cell moved or removed), repairs each mode by flavour swaps alone, and routes the
changed nets, with the eleven base nets whose wires crossed the new cells, while every other net
is held. Sign-off's equiv check leaves one register of the unchanged hash unit undecided under
its fixed SAT budget; ABC's iprove proves that point (pending row `gotland_lb:equiv`, whose reason
starts with 'tool:'). The figures in the table below are release 1.1's from run r13
(runs/r13_release.rst) where a row names r13, and release 1.0's from r10 elsewhere. Commits after
427863b change tests and documents only (a `+test=markers` case for a seed 2 survivor).

Release 1.0 stays buildable as released: `make base` rebuilds its handed-off database under
`build/base_1.0` with its own files, and `git checkout 8fa44db && make signoff` repeats its
release run r10 (`make signoff` from a clean checkout, 2 h 21 min, **SIGNOFF PASS** for gotland_lb
in func, shift and capture at SS, TT and FF, every own check passing; `signoff run --release`:
SIGNOFF PASS, runs/r10_release.rst).

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Spread throughput, 256-byte packets to all outputs | >= 1000 beats per 1000 cycles | 1000 | r13, signoff bench, +test=workload |
| Single-output throughput | >= 500 | 500 | r13, signoff bench, +test=workload |
| Random flows, back-to-back packets of one flow | reported against 1000 | 882 (seed 1) | r13, signoff bench, +test=random |
| Bus latency | exactly 2 core cycles | 2 | r13, signoff bench, every run |
| Credit to next output beat | <= 6 egress cycles | 1 (largest seen) | r13, signoff bench, +test=workload |
| Line and branch coverage of the RTL | >= 90% each | 100% lines (955 of 955), 100% branches (408 of 408); sign-off's own count 99.6% and 99.7% | make coverage at 427863b; r13, signoff coverage |
| Mutants caught, all modules | >= 85% of 30 | 93% (28 of 30) | r13, signoff mutants |
| Mutants caught, control logic | >= 70% of 20 | 95% (19 of 20) | r13, signoff mutants |
| Bench on the routed, stitched netlist | every run passes | 12 of 12 bench runs on the synthesized and 12 of 12 on the routed ECO netlist, each from four start states | r13, signoff gatesim |
| Routed netlist equal to the new synthesis | every register proved | all but `u_hash.part_crc[2]`, undecided under the check's budget; iprove proves that point | r13, signoff equiv (open, tool row); make equiv-rest |
| Placement frozen against release 1.0 | pins, outline, placement, clock tree kept | 11 cells added, 0 removed, 17 resized (flavour), 0 moved, 37 nets rerouted | r13, signoff frozen |
| Setup, func, SS / TT / FF | >= 0 | +51.7 / +208.8 / +258.9 ps (release 1.0: +25.1 ps at SS) | r13, signoff slack |
| Setup, capture, SS / TT / FF | >= 0 | +51.7 / +208.8 / +258.9 ps | r13, signoff slack |
| Setup, shift, SS / TT / FF | >= 0 | +52.8 / +281.7 / +397.3 ps | r13, signoff slack |
| Hold, func / capture / shift, SS / TT / FF | >= 0 | func and capture +4.8 / +3.8 / +1.2 ps, shift +4.8 / +3.8 / +0.9 ps | r13, signoff slack |
| Slew | Liberty's and the SDC's | none over its limit | r13, signoff electrical |
| Clock-pin slew at TT | <= 60 ps | 56.5 ps at worst | r13, signoff clocks |
| Insertion delay, core, func / shift | <= 420 ps | 380.1 / 396.1 ps | r13, scripts/clock_tree.tcl, SPEF |
| Insertion delay, egress and register | <= 420 ps | egress 384.2, register 263.9 ps at worst | r13, scripts/clock_tree.tcl, SPEF |
| Skew per domain | <= 80 ps | core 50.9, egress 57.1, register 26.2 ps | r13, scripts/clock_tree.tcl, SPEF |
| RTL comparison of the netlist | every register matches | passes; 28 of 56,610 compare points rest on 20,000 random cycles, not a proof | r13, signoff rtl |
| Power on the workload | reported | 131.7 mW at TT, 89.6 mW of it the register files (estimate) | r13, signoff power |
| Static IR drop per rail | <= 3% | 1.08% at worst (estimate, register files at 3 mW) | r13, signoff ir |
| SLVT share | <= 32% of cells | 11.84% (9,844 of 83,173) | r13, scripts/slvt_share.tcl |
| Router violations, DRC, LVS | 0; no error beyond a stock block's | 0; routing, DRC (65 of 325 windows sampled) and LVS (metal traced to the cells' pins) pass | r13, signoff routing, drc, lvs |
| Global-route overflow | 0 | 0 (866,543 um of wire) | r13, the rebuilt base (release 1.0's route, which the ECO keeps) |
| Utilization at the floorplan | 48% | 48.6% (flops at SDFH area) | r13, scripts/check_floorplan.tcl on the base |
| Die area | <= 31,000 um2 | 30,999.0 um2, 249.048 x 124.470 um, frozen in the settings | scripts/check_floorplan.tcl |
| Placed cells | about 50,000 planned | 83,173 standard cells placed | r13, scripts/slvt_share.tcl |
| Scan chains | 16, one domain each | 16 (12 core, 3 egress, 1 hclk), chain 5 at 1,230 flops; shift simulated through all (33 of 33) | r13, scripts/scan_shift.sh on the routed netlist |
| OCC pulses | exactly 2 per trigger, none under scan_en, none cut | 18 of 18 | r13, scripts/occ_sim.sh on the routed netlist |
| No control output unknown after reset | four-state | 45 of 45 (scan_out held low outside test mode) | r13, scripts/four_state.sh on the routed netlist |
| Gray pointer bit-to-bit spread | <= one egress period | 219.9 ps worst | r13, scripts/gray_spread.tcl, SPEF |
| Ordering rules, Murphi | no error | 7 checked runs pass; every broken variant caught | make model |

Figures that rest on a macro path use the macro's typical-only view with a 10% derate and are
estimates. Sign-off figures are per mode and corner with extracted parasitics;
the own checks time with the flow's SPEF of the same database.

## What is closed and what is open

Closed for release 1.0, each shown by run r10 from a clean checkout of 8fa44db: every check of
`signoff run` and `signoff run --release`, every own check (scan shift through all 16 chains,
four-state after reset, OCC pulses, SLVT share, insertion and skew per domain, mode and corner,
Gray pointer spread, the floorplan check, the scan-flop hold exception's proof), and the views
with their read-back.

Done for release 1.1, each shown by its release run r13, `make signoff` from a clean checkout of
427863b (runs/r13_release.rst):

- `STATUS.ERROR_SEEN` in the interface, RTL, reference model and testbench, with directed cases
  for an errored packet with the AHB idle, cut packets, a clearing write in the cycle of a set,
  and each reset alone (doc/verification.rst, section ERROR_SEEN); coverage 100% of lines and of
  branches;
- the ECO stage from the rebuilt 1.0 base: the read term added to the old cone of
  `ack_rdata[1]` at one net, found by simulation, and the two new flops' cones copied in (11 cells
  added, none removed or moved, 17 base cells swapped in flavour), both flops on ungated core
  leaves and in core chain 5; the next states checked against the new synthesis, with
  `make patch-bad` showing that check refuse a wrong term;
- the held routing: 37 nets routed (the 26 changed ones and 11 held nets that crossed the new
  flops' metal or were named by markers), 82,978 held unchanged;
- the worst setup path's cause, the egress reset distribution's two-fold buffers, fixed with
  faster flavours (setup at SS from +25.1 to +51.7 ps in sign-off);
- sign-off: `signoff run` in full on the ECO database, SIGNOFF OPEN: 29 checks pass in func,
  shift and capture at SS, TT and FF (lock, frozen, lvs, routing, drc, gatesim, rtl, slack,
  clocks, rebuilt, record and the rest), and equiv is open;
- every own check on the ECO database: scan shift through all 16 chains (chain 5 at 1,230),
  four-state after reset and the OCC simulation on the routed netlist, SLVT share, insertion and
  skew per domain, mode and corner, Gray pointer spread, the floorplan check, the scan-flop hold
  proof;
- the views, built from the ECO database and committed in `views/`, which `[[rebuilt]]` holds;
- the hclk mux's two reset pins that no mode times, explained in doc/verification.rst.

Run r13's patch, repair, held routing and sign-off figures equal those of the development run r12
(runs/r12_patch.rst), but for the power on the workload, whose bench run grew after r12.

Open:

- sign-off's equiv check leaves `u_hash.part_crc[2]` undecided: its SAT budget is fixed (the
  patience setting does not raise it), and the layout keeps release 1.0's CRC logic while the
  1.1 synthesis structures it differently. ABC's iprove proves the check's own miter of that
  point UNSATISFIABLE in 3 s (`make equiv-rest`, run after every `signoff run` of
  `make signoff`). The row `gotland_lb:equiv` in signoff/pending stays, with a reason that starts
  with 'tool:', so release 1.1 is not signed off, and `signoff run --release` fails on it;
- eleven held base nets were routed again (listed in runs/r12_patch.rst), against the plan's
  "every other net held": their wires crossed the new flops' M2 or blocked their pins;
- signoff's mutant draw has put no mutant in the new logic (default seed and seeds 1 to 3). With
  the tests added for their survivors, seed 1 catches 26 of 30 over all modules and 17 of 20 in
  control logic, seed 3 29 of 30 and 19 of 20, and the default draw 28 of 30 and 19 of 20 (in
  r13 too). The survivors left of those draws change no port in any case that the interface
  defines (doc/verification.rst, section Mutants). Seed 2 caught 28 of 30 and 16 of 20 on the
  bench of 427863b (`signoff run --only mutants --seed 2`). Of its six survivors, mutant 2 is now
  caught by a new `+test=markers` case on the command's mutated netlist, four change no port, and
  mutant 93 can be shown in test mode but has no test yet (a listed miss). Seed 2 and the other
  draws have not been rerun with the new case, and coverage was last measured without it;
- what moved the egress reset path from +53.5 ps (r08) to +25.1 ps (r09) was not found, since
  r08's database was not rebuilt;
- the ECO follows the plan of a base rebuilt from an archive of 8fa44db with the new RTL in
  `rtl/`, not as a patch in `eco/` applied to a copy of the frozen design, and its sign-off
  configuration (signoff/gotland_lb.toml, with its `[frozen]` table) takes the place of release
  1.0's instead of standing beside it;
- every figure through a register file rests on its typical-only view with a 10% derate, so power,
  IR drop and those paths are estimates;
- sign-off's RTL comparison rests some compare points on random cycles, and its DRC samples
  windows (the command's own notes).

## Tools

The project needs the machine's `signoff` command (the project's sign-off; it is not part of this
repository), OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, Yosys with `read_slang`,
OpenROAD, Verilator, Icarus Verilog, KLayout and, for `make model`, the Debian package `rumur`.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: bench and mutants, flow through placement, its checks, early sign-off, coverage, own-check self-tests (about 20 minutes on 15 cores) |
| `make bench` | `signoff run` of the testbench on the RTL |
| `make coverage` | line and branch coverage of the RTL over every bench run, at least 90% of each |
| `make place` | synthesis, floorplan, grid, scan swap and stitch, placement (`build/orfs`) |
| `make place-check`, `make check-floorplan`, `make early` | checks of the placed design |
| `make cts`, `make route`, `make final` | clock tree, routing, then fill, extraction, netlist and GDS |
| `make eco` | post-route repair of a full run in each mode: hold by Vt-flavour swaps first, then, only if anything is left, cell edits and a reroute; report and GDS |
| `make base` | release 1.0's handed-off database, rebuilt from an archive of 8fa44db under `build/base_1.0` |
| `make patch` | the release 1.1 ECO on that base: the new term and the new flops' cones patched in, repair per mode, changed nets routed with the others held, then fill, extraction, GDS and the timing reports |
| `make patch-bad` | the patch with a wrong term, which its check of the next states must refuse |
| `make views`, `make views-check`, `make views-commit` | hand-off views into `build/views`, their read-back, and the copy of LEF and Liberty into `views/` |
| `make final-checks` | own checks on the synthesized and routed netlists, `make patch-bad`, and the proof behind shift mode's scan-flop hold exception (`make scan-mux-proof`) |
| `make equiv-rest` | ABC's iprove on the miter of the points that sign-off's equiv left undecided (run by `make signoff` after `signoff run`) |
| `make signoff` | everything from a clean checkout: the 1.0 base, the 1.1 ECO, own checks, views, then `signoff run` |
| `make model` | the Murphi models (outside CI) |

`build/` holds every result and is never committed. The flow's stages run on twelve threads, one
after another; `make signoff` then runs the own checks, the sign-off command and the views side by
side. Make builds a stage again only when its inputs are newer, so after a change to a flow file,
rebuild from the stage that reads it.

Figures marked r13 come from run r13 (runs/r13_release.rst): `make signoff` from a clean checkout
of commit 427863b with an empty build folder, then `signoff run --release` on its database.
Figures marked r10 are release 1.0's (commit 8fa44db; runs/r10_release.rst). Line and branch
coverage is `make coverage` at commit 427863b; the Murphi row is `make model`.
