# Gotland-LB

Gotland-LB is the flow-hash load-balancing splitter of a network packet broker. It takes a
time-ordered packet stream on a 128-bit credit link, hashes each packet's flow symmetrically
(CRC-32C over an ordered five-tuple key, so both directions of a flow meet), and sends it through
an indirection table to one of eight 64-bit analysis outputs on their own 1.2 GHz clock, with a
global watermark marker at a programmed interval. It also carries a 512-bit result bus across the
block in two register stages. The block is one flat level, `gotland_lb`, in ASAP7 with ten
`fakeregfile_128x64` macros, built with OpenROAD-flow-scripts and our own Tcl hooks, to be signed off
in the modes `func`, `shift` and `capture`.

![Routed design, run r10](runs/r10_routed_small.png)

**Status: signed off, release 1.0 at commit 8fa44db.** The release run r10, `make signoff` from
a clean checkout of 8fa44db with an empty build folder (2 h 21 min on twelve threads), ends
**SIGNOFF PASS** for gotland_lb in the modes func, shift and capture at SS, TT and FF, with every
own check passing and the hand-off views built and read back (runs/r10_release.rst).
`signoff run --release` on the same database: SIGNOFF PASS (28 passed, the run record compared within its 2% on 20 of 20 figures). Later commits add the records and the
proof behind one timing exception: a script with its self-test cases, `make scan-mux-proof` in
`final-checks`, and a comment in `constraints/shift.sdc`. None of them changes a command of the
flow or of sign-off.

The closure since the first routed database (r04, SIGNOFF FAIL) is recorded run by run in
`runs/`: each class of r04's misses fixed at its cause (r05, r06), global-routing layer
adjustments that halved detailed routing (r08), and in r09 the last two misses: the clock tree
stage now places far clock leaves at their registers, and the post-route ECO repairs small hold
misses by swapping cells to a slower threshold-voltage flavour, which keeps every outline and
pin, so the router runs once (runs/r09_closure.rst).

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Spread throughput, 256-byte packets to all outputs | >= 1000 beats per 1000 cycles | 1000 | signoff bench, +test=workload |
| Single-output throughput | >= 500 | 500 | signoff bench, +test=workload |
| Random flows, back-to-back packets of one flow | reported against 1000 | 882 (seed 1) | signoff bench, +test=random |
| Bus latency | exactly 2 core cycles | 2 | signoff bench, every run |
| Credit to next output beat | <= 6 egress cycles | 1 (largest seen) | signoff bench, +test=workload |
| Line and branch coverage of the RTL | >= 90% each | 100% lines, 99.8% branches | make coverage |
| Mutants caught, all modules | >= 85% of 30 | 93% (28 of 30) | signoff mutants |
| Mutants caught, control logic | >= 70% of 20 | 95% (19 of 20) | signoff mutants |
| Bench on the routed, stitched netlist | every run passes | 11 of 11 bench runs on the synthesized and 11 of 11 on the routed netlist, each from four start states | r10, signoff gatesim |
| Setup, func, SS / TT / FF | >= 0 | +25.1 / +208.8 / +258.9 ps | r10, signoff slack |
| Setup, capture, SS / TT / FF | >= 0 | +25.1 / +208.8 / +258.9 ps | r10, signoff slack |
| Setup, shift, SS / TT / FF | >= 0 | +27.3 / +277.5 / +397.4 ps | r10, signoff slack |
| Hold, func / capture / shift, SS / TT / FF | >= 0 | func and capture +4.8 / +3.8 / +3.0 ps, shift +4.8 / +3.8 / +0.9 ps (r08 before its ECO: -2.6 ps) | r10, signoff slack |
| Slew | Liberty's and the SDC's | none over its limit | r10, signoff electrical |
| Clock-pin slew at TT | <= 60 ps | 56.5 ps at worst (r08: 63.7 ps) | r10, signoff clocks |
| Insertion delay, core, func / shift | <= 420 ps | 380.1 / 396.1 ps | r10, scripts/clock_tree.tcl, SPEF |
| Insertion delay, egress and register | <= 420 ps | egress 384.2, register 263.9 ps at worst | r10, scripts/clock_tree.tcl, SPEF |
| Skew per domain | <= 80 ps | core 50.9, egress 57.1, register 26.2 ps | r10, scripts/clock_tree.tcl, SPEF |
| RTL comparison of the netlist | every register matches | passes; 28 of 56,604 compare points rest on 20,000 random cycles, not a proof | r10, signoff rtl |
| Power on the workload | reported | 129.8 mW at TT, 89.6 mW of it the register files (estimate) | r10, signoff power |
| Static IR drop per rail | <= 3% | 1.08% at worst (estimate, register files at 3 mW) | r10, signoff ir |
| SLVT share | <= 32% of cells | 11.83% (9,842 of 83,162) | r10, scripts/slvt_share.tcl |
| Router violations, DRC, LVS | 0; no error beyond a stock block's | 0; routing, DRC (65 of 325 windows sampled) and LVS (metal traced to the cells' pins) pass | r10, signoff routing, drc, lvs |
| Global-route overflow | 0 | 0 (866,543 um of wire) | r10 |
| Utilization at the floorplan | 48% | 48.6% (flops at SDFH area) | r10, scripts/check_floorplan.tcl |
| Die area | <= 31,000 um2 | 30,999.0 um2, 249.048 x 124.470 um, frozen in the settings | scripts/check_floorplan.tcl |
| Placed cells | about 50,000 planned | 83,162 standard cells placed, 55.5% utilization | r10, signoff size |
| Scan chains | 16, one domain each | 16 (12 core, 3 egress, 1 hclk), shift simulated through all (33 of 33) | r10, scripts/scan_shift.sh on the routed netlist |
| OCC pulses | exactly 2 per trigger, none under scan_en, none cut | 18 of 18 | r10, scripts/occ_sim.sh on the routed netlist |
| No control output unknown after reset | four-state | 45 of 45 (scan_out held low outside test mode) | r10, scripts/four_state.sh on the routed netlist |
| Gray pointer bit-to-bit spread | <= one egress period | 219.9 ps worst | r10, scripts/gray_spread.tcl, SPEF |
| Ordering rules, Murphi | no error | 7 checked runs pass; every broken variant caught | make model |

Figures that rest on a macro path use the macro's typical-only view with a 10% derate and are
estimates. Sign-off figures are per mode and corner with extracted parasitics;
the own checks time with the flow's SPEF of the same database.

## What is closed and what is open

Closed, each shown by run r10 from a clean checkout:

- every check of `signoff run`: SIGNOFF PASS, and the figures that its `--record` wrote equal
  those committed in runs/signoff.csv; `signoff run --release`: SIGNOFF PASS (28 passed, the run record compared within its 2% on 20 of 20 figures);
- every own check: scan shift through all 16 chains, four-state after reset on the synthesized and
  routed netlists, OCC pulses on both, SLVT share, insertion and skew per domain, mode and corner,
  Gray pointer spread, the floorplan check, and the proof behind shift mode's scan-flop hold
  exception (doc/verification.rst, section Timing exceptions);
- the hand-off views (`make views`): GDS, LEF, netlist, SPEF per corner, SDC per mode and Liberty
  per mode at SS, TT and FF, each Liberty file written in a session with one corner loaded, from
  constraints without drivers and loads; their read-back passes 71 of 71 items
  (doc/integration.rst);
- the findings K1 to K9 of the review of r04: the flow constraints see the mode-only hold paths,
  slew is repaired with margin and after routing, clock-gate and far clock leaves are sized and
  placed in the tree stage (56.5 ps at TT at worst), core skew and insertion have margin
  (50.9 ps, 396.1 ps in shift), the RTL comparison matches, the outline is frozen in the
  settings, power and IR drop are measured, the test-mode bench run follows the interface, and
  `scan_out` is held low outside test mode.

Open, or resting on something weaker than a sign-off check:

- three mutants that no test within the interface's test-mode protocol can catch (5, 12, 92;
  doc/verification.rst, section Mutants);
- every figure through a register file rests on its typical-only view with a 10% derate, so power,
  IR drop and those paths are estimates;
- sign-off's RTL comparison rests 28 of its 56,604 compare points on 20,000 random cycles, and its
  DRC samples 65 of the die's 325 windows; both are the command's own notes;
- the hand-off LEF and Liberty are not committed, so no `[[rebuilt]]` entry holds them;
- the ECO stage's path for cell edits and a reroute was not needed in r10 and is untested since
  r08, where the router stopped with DRT-1231 (runs/r08_closure.rst);
- setup at SS fell from +53.5 ps (r08) to +25.1 ps, on an egress reset path; its cause was not
  looked into.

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
| `make eco` | post-route repair in each mode: hold by Vt-flavour swaps first, then, only if anything is left, cell edits and a reroute; report and GDS |
| `make views`, `make views-check` | hand-off views into `build/views`, and their read-back |
| `make final-checks` | own checks on the synthesized and routed netlists, and the proof behind shift mode's scan-flop hold exception (`make scan-mux-proof`) |
| `make signoff` | everything from a clean checkout: flow to GDS, ECO, own checks, `signoff run`, views |
| `make model` | the Murphi models (outside CI) |

`build/` holds every result and is never committed. The flow's stages run on twelve threads, one
after another; `make signoff` then runs the own checks, the sign-off command and the views side by
side. Make builds a stage again only when its inputs are newer, so after a change to a flow file,
rebuild from the stage that reads it.

Every figure in the tables comes from run r10 (commit 8fa44db; runs/r10_release.rst), which
repeated r09 (commit cda9b40, runs/r09_closure.rst) figure for figure, except these: the
throughput, latency and credit rows are the bench figures of r10's sign-off run and of CI; line
and branch coverage is `make coverage` in CI at commit 40b69e8; the Murphi row is `make model`.
Building the views: `make views` after `make eco` (or `make signoff`, which builds them last)
writes them into `build/views`, and `make views-check` reads them back.
