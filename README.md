# Gotland-LB

Gotland-LB is the flow-hash load-balancing splitter of a network packet broker. It takes a
time-ordered packet stream on a 128-bit credit link, hashes each packet's flow symmetrically
(CRC-32C over an ordered five-tuple key, so both directions of a flow meet), and sends it through
an indirection table to one of eight 64-bit analysis outputs on their own 1.2 GHz clock, with a
global watermark marker at a programmed interval. It also carries a 512-bit result bus across the
block in two register stages. The block is one flat level, `gotland_lb`, in ASAP7 with ten
`fakeregfile_128x64` macros, built with OpenROAD-flow-scripts and our own Tcl hooks, to be signed off
in the modes `func`, `shift` and `capture`.

![Routed design, run r06](runs/r06_routed_small.png)

The design is **not signed off**, and release 1.0 is not made. RTL freeze is declared at commit
4e368bc (doc/plan.rst, section RTL freeze). Run r04 (flow of commit c65ad0b) was the first routed
database; its full `signoff run` ended SIGNOFF FAIL on hold, slew, clock-leaf slew, the scan buffer
names, the test-mode bench run and the RTL comparison. Each now has a fix at its cause in the flow,
the constraints, the stitch, the tree, the ECO stage or the bench. Run r06 (flow of commit 0d2650d,
runs/r05_r06_closure.rst) took the frozen RTL to a routed database and GDS with no router
violation; before any ECO its sign-off checks pass slew, parasitics, routing, output hold, power and
IR drop, and miss hold by at most 1.7 ps, clock-pin slew at TT (79.9 ps), core skew (88.7 ps) and
shift-mode core insertion (431.5 ps).

The release run r07 (`make signoff` from a clean checkout of commit f08ba47,
runs/r07_release.rst) repeated r06 up to global routing, routed with no violation, and ran the ECO
stage, whose repair passes bring hold to +3.0 ps, the worst clock pin to 56.8 ps, core skew to
47.1 ps and core insertion to 374.4 ps on the stage's own estimates. Its detailed routing took 3 hours 18 minutes on this machine, and
r07 was stopped during the ECO's reroute, before its own checks, `signoff run` and the views. No
sign-off figure of the ECO's database exists yet, and every open item stays in `signoff/pending`.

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
| Bench on the routed, stitched netlist | every run passes | 88 of 88 netlist runs (test_mode fixed) | signoff gatesim on r04's files |
| Setup, func, SS / TT / FF | >= 0 | +23.5 / +203.1 / +253.9 ps | r06 before the ECO, signoff slack |
| Setup, capture, SS / TT / FF | >= 0 | +23.5 / +203.1 / +253.9 ps | r06 before the ECO, signoff slack |
| Setup, shift, SS / TT / FF | >= 0 | +34.0 / +264.4 / +396.4 ps | r06 before the ECO, signoff slack |
| Hold, func / capture / shift, worst at FF | >= 0 | -0.7 / -0.7 / -1.7 ps (open; r04: -10.8 / -38.3 / -66.0) | r06 before the ECO, signoff slack |
| Hold after the ECO's repair passes, before reroute | >= 0 | +3.0 ps at BC in every mode (estimate of the stage) | r07, flow/eco.tcl log (runs/r07_release.rst) |
| Slew | Liberty's and the SDC's | none over 320 ps (r04: 87 pins) | r06, signoff electrical |
| Clock-pin slew at TT | <= 60 ps | 79.9 ps on 56 pins behind the marker crossing gates (open; r04: 63.8 ps on 20); 56.8 ps at WC after r07's ECO passes, before reroute (estimate of the stage) | r06, signoff clocks; r07, flow/eco.tcl log |
| Insertion delay, core, func / shift | <= 420 ps | 415.9 / 431.5 ps (open; r04: 402.5 / 421.6); 374.4 / 389.9 ps after r07's ECO passes, before reroute (estimate of the stage) | r06, scripts/clock_tree.tcl, SPEF; r07, flow/eco.tcl log |
| Insertion delay, egress and register | <= 420 ps | egress 383.0, register 258.0 ps at worst | r06, scripts/clock_tree.tcl, SPEF |
| Skew per domain | <= 80 ps | core 88.7 ps (open; r04: 80.1), egress 62.2, register 21.7 ps; core 47.1, egress 43.5 ps after r07's ECO passes, before reroute (estimate of the stage) | r06, scripts/clock_tree.tcl, SPEF; r07, flow/eco.tcl log |
| RTL comparison of the netlist | every register matches | 81 registers differed (r04); all match on r06's tree database | signoff rtl |
| Power on the workload | reported | 129.8 mW at TT, 89.6 mW of it the register files (estimate) | r06, signoff power |
| Static IR drop per rail | <= 3% | 1.08% VSS, 1.07% VDD (estimate, register files at 3 mW) | r06, signoff ir |
| SLVT share | <= 32% of cells | 11.81% (9,839 of 83,305) | r06, scripts/slvt_share.tcl |
| Router violations, DRC, LVS | 0; no error beyond a stock block's | 0 and routing passes (r06); DRC (65 of 325 windows sampled) and LVS pass on r04, not run on r06 | signoff routing, drc, lvs |
| Global-route overflow | 0 | 0 (869,989 um of wire) | r06 (r05 overflowed, runs/r05_r06_closure.rst) |
| Utilization at the floorplan | 48% | 48.6% (flops at SDFH area) | r06, scripts/check_floorplan.tcl |
| Die area | <= 31,000 um2 | 30,999.0 um2, 249.048 x 124.470 um, frozen in the settings | scripts/check_floorplan.tcl |
| Placed cells | about 50,000 planned | 83,305 standard cells placed | r06 |
| Scan chains | 16, one domain each | 16 (12 core, 3 egress, 1 hclk), shift simulated through all | r06, scripts/scan_shift.sh on the routed netlist |
| OCC pulses | exactly 2 per trigger, none under scan_en, none cut | 18 of 18 | r06, scripts/occ_sim.sh on the routed netlist |
| No control output unknown after reset | four-state | 45 of 45 (scan_out held low outside test mode) | r06, scripts/four_state.sh on the routed netlist |
| Gray pointer bit-to-bit spread | <= one egress period | 219.7 ps worst | r06, scripts/gray_spread.tcl, SPEF |
| Ordering rules, Murphi | no error | 7 checked runs pass; every broken variant caught | make model |

Figures that rest on a macro path use the macro's typical-only view with a 10% derate and are
estimates. The flow figures count both corners at once with the flow's own parasitics; the
sign-off figures are per mode and corner with extracted parasitics.

## What is closed and what is open

Closed: the specification (`doc/`), the frozen RTL and outline, the self-checking testbench and its
reference model with coverage in CI, the mutant bars, the Murphi models, the constraints of the
three modes with their crossings, the flow to a routed database and GDS with scan stitched, and the
hand-off view scripts with their read-back (`make views`, `make views-check`; doc/integration.rst).
Since r04, and each shown by its own run or check:

- the flow SDC carries shift-mode budgets on every port and the capture mode's reference for
  `test_capture`, so the flow sees the hold paths that only those modes had;
- repair aims 20% inside the slew and capacitance limits and buffers long nets;
- the gated clock branches are balanced after the tree and the leaf drivers sized
  (runs/r05_tree_trials.rst);
- synthesis keeps the AHB slave's state encoding, and the netlist now matches the RTL;
- `scan_out` is held low outside test mode, and the test-mode bench run resets every domain after
  shifting, as the interface now states;
- the die and core are fixed settings, held by the floorplan check;
- the bus stage boxes are less dense, after run r05 overflowed there in global routing.

Open, each listed in `signoff/pending`:

- hold, by 0.7 to 1.7 ps at FF on r06 (20 endpoints); the ECO passes of r07 take it to +3.0 ps on
  their estimate, but their reroute has not yet finished on any database;
- clock-pin slew at TT, 79.9 ps on r06 on the leaves behind the marker crossing gates, whose
  buffers sat 25 to 31 um from their sinks; the ECO now moves such leaves to their sinks (56.8 ps
  at WC on its estimate, not yet routed);
- core skew (88.7 ps) and shift-mode core insertion (431.5 ps) on r06, where the gated-branch
  balancing over-delayed two groups on placement estimates; the ECO balances again on routed
  parasitics (47.1 ps and 389.9 ps on its estimate, not yet routed);
- the run record (runs/signoff.csv), the release run's sign-off verdict and the release views,
  which need the ECO's rerouted database; a clean `make signoff` reached the ECO's reroute only
  after 4 hours 34 minutes on this machine, 3 hours 18 minutes of it in detailed routing
  (runs/r07_release.rst);
- three mutants that no test within the interface's protocol can catch (doc/verification.rst).

Closed on r06 and dropped from `signoff/pending`: output hold, slew, parasitics, power and IR drop,
the RTL comparison, the test-mode bench run and `scan_out` in the four-state check.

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
| `make eco` | post-route hold, slew and clock-leaf repair in each mode, reroute, report and GDS |
| `make views`, `make views-check` | hand-off views into `build/views`, and their read-back |
| `make final-checks` | own checks on the synthesized and routed netlists |
| `make signoff` | everything from a clean checkout: flow to GDS, ECO, own checks, `signoff run`, views |
| `make model` | the Murphi models (outside CI) |

`build/` holds every result and is never committed. The flow's stages run on twelve threads, one
after another; `make signoff` then runs the own checks, the sign-off command and the views side by
side. Make builds a stage again only when its inputs are newer, so after a change to a flow file,
rebuild from the stage that reads it.

The figures above come from the runs named in each row, made with the flow of the commits given in
runs/runs.rst; the bench, coverage and mutant figures are those of CI at commit 40b69e8.
