# Gotland-LB

Gotland-LB is the flow-hash load-balancing splitter of a network packet broker. It takes a
time-ordered packet stream on a 128-bit credit link, hashes each packet's flow symmetrically
(CRC-32C over an ordered five-tuple key, so both directions of a flow meet), and sends it through
an indirection table to one of eight 64-bit analysis outputs on their own 1.2 GHz clock, with a
global watermark marker at a programmed interval. It also carries a 512-bit result bus across the
block in two register stages. The block is one flat level, `gotland_lb`, in ASAP7 with ten
`fakeregfile_128x64` macros, built with OpenROAD-flow-scripts and our own Tcl hooks, to be signed off
in the modes `func`, `shift` and `capture`.

![Routed design, run r08](runs/r08_routed_small.png)

The design is **not signed off**, and release 1.0 is not made. RTL freeze is declared at commit
4e368bc (doc/plan.rst, section RTL freeze). Run r04 was the first routed database, and its full
`signoff run` ended SIGNOFF FAIL; each class of its misses now has a fix at its cause
(runs/r05_r06_closure.rst). Run r06 routed the frozen RTL with no router violation. Its detailed
routing took 2 to 3 hours, too long for `make signoff` to end in the time that a run has here
(r07, runs/r07_release.rst).

Run r08 (flow of commit b02114c, runs/r08_closure.rst) routes with global-routing layer
adjustments that keep M2 and M3 freer. Its detailed routing took 1 hour 38 minutes. Its routed
database, before the ECO stage, passes setup in every mode and corner (+53.5 ps at SS), core skew
(57.8 ps) and core insertion (388.6 ps in func, 404.9 ps in shift). Sign-off finds two misses
there:
- hold at FF by 1.9 ps (func, capture) and 2.6 ps (shift), on 4 and 26 endpoints;
- clock-pin slew at TT of 63.7 ps on 5 pins of one leaf.

A full `signoff run` on that routed database ends SIGNOFF OPEN: 26 checks pass (DRC, LVS,
routing, electrical, power, IR drop, the RTL comparison and the netlist bench among them), and
slack, clocks and the run record stay open. The own checks pass on it too. The ECO stage repairs
both misses on its own estimates (hold +3.0 ps at FF in every mode, 53.9 ps at the worst clock pin
at WC), but its reroute of the whole block stopped twice on pins that no pass had touched
(DRT-1231) and was stopped in its third attempt. No ECO database exists yet, so every open item
stays in `signoff/pending`.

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
| Bench on the routed, stitched netlist | every run passes | 11 of 11 bench runs on the synthesized and 11 of 11 on the routed netlist, each from four start states | r08 before the ECO, signoff gatesim |
| Setup, func, SS / TT / FF | >= 0 | +53.5 / +212.3 / +261.1 ps | r08 before the ECO, signoff slack |
| Setup, capture, SS / TT / FF | >= 0 | +53.5 / +212.3 / +261.1 ps | r08 before the ECO, signoff slack |
| Setup, shift, SS / TT / FF | >= 0 | +56.9 / +300.0 / +417.3 ps | r08 before the ECO, signoff slack |
| Hold, func / capture / shift, worst at FF | >= 0 | -1.9 / -1.9 / -2.6 ps on 4 / 4 / 26 endpoints (open; r06: -0.7 / -0.7 / -1.7) | r08 before the ECO, signoff slack |
| Hold after the ECO's repair passes, before reroute | >= 0 | +3.0 ps at BC in every mode (estimate of the stage) | r08, flow/eco.tcl log (runs/r08_closure.rst) |
| Slew | Liberty's and the SDC's | none over 320 ps, worst 285.1 ps at SS (r04: 87 pins) | r08 before the ECO, signoff electrical |
| Clock-pin slew at TT | <= 60 ps | 63.7 ps on 5 pins of one leaf (open; r06: 79.9 ps on 56); 53.9 ps at WC after the ECO's passes, before reroute (estimate of the stage) | r08 before the ECO, signoff clocks; r08, flow/eco.tcl log |
| Insertion delay, core, func / shift | <= 420 ps | 388.6 / 404.9 ps (r06: 415.9 / 431.5) | r08 before the ECO, scripts/clock_tree.tcl, SPEF |
| Insertion delay, egress and register | <= 420 ps | egress 386.9, register 263.2 ps at worst | r08 before the ECO, scripts/clock_tree.tcl, SPEF |
| Skew per domain | <= 80 ps | core 57.8 (r06: 88.7), egress 57.6, register 25.6 ps | r08 before the ECO, scripts/clock_tree.tcl, SPEF |
| RTL comparison of the netlist | every register matches | 1,116 outputs proved equal; 18,000 of 18,028 registers' next states proved, the other 28 equal over 64 random runs of 20,000 cycles (r04: 81 registers differed) | r08 before the ECO, signoff rtl |
| Power on the workload | reported | 129.8 mW at TT, 89.6 mW of it the register files (estimate) | r08 before the ECO, signoff power |
| Static IR drop per rail | <= 3% | 1.08% VSS, 1.07% VDD (estimate, register files at 3 mW) | r08 before the ECO, signoff ir |
| SLVT share | <= 32% of cells | 11.84% (9,838 of 83,126) | r08 before the ECO, scripts/slvt_share.tcl |
| Router violations, DRC, LVS | 0; no error beyond a stock block's | 0; routing, DRC (65 of 325 windows sampled) and LVS (metal traced to the cells' pins) pass | r08 before the ECO, signoff routing, drc, lvs |
| Global-route overflow | 0 | 0 (866,610 um of wire) | r08 (r05 overflowed, runs/r05_r06_closure.rst) |
| Utilization at the floorplan | 48% | 48.6% (flops at SDFH area) | r06, scripts/check_floorplan.tcl |
| Die area | <= 31,000 um2 | 30,999.0 um2, 249.048 x 124.470 um, frozen in the settings | scripts/check_floorplan.tcl |
| Placed cells | about 50,000 planned | 83,126 standard cells placed, 55.5% utilization | r08, signoff size |
| Scan chains | 16, one domain each | 16 (12 core, 3 egress, 1 hclk), shift simulated through all (33 of 33) | r08 before the ECO, scripts/scan_shift.sh on the routed netlist |
| OCC pulses | exactly 2 per trigger, none under scan_en, none cut | 18 of 18 | r08 before the ECO, scripts/occ_sim.sh on the routed netlist |
| No control output unknown after reset | four-state | 45 of 45 (scan_out held low outside test mode) | r08 before the ECO, scripts/four_state.sh on the routed netlist |
| Gray pointer bit-to-bit spread | <= one egress period | 217.8 ps worst | r08 before the ECO, scripts/gray_spread.tcl, SPEF |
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

Since r06, and each shown by run r08 (runs/r08_closure.rst):

- global routing keeps M2 and M3 freer (layer adjustments 0.65 and 0.5, 0.15 and 0.1 above),
  which took detailed routing from 2 to 3 hours to 1 hour 38 minutes and put the clock tree's
  wires on lower-resistance layers; core skew and insertion now pass on the routed database
  before any ECO.

Open (hold, clock-pin slew and the record are rows of `signoff/pending`):

- hold at FF, by 1.9 to 2.6 ps on r08's routed database before the ECO (4 endpoints in func and
  capture, 26 in shift); the ECO's passes take every mode to +3.0 ps on their estimate;
- clock-pin slew at TT, 63.7 ps on the 5 pins of one leaf whose buffer sat 71 um from most of
  its sinks; the ECO moves that leaf to its sinks (53.9 ps at WC on its estimate);
- the ECO's reroute: on r08 the router, run over the whole block after the passes, stopped twice
  with DRT-1231 on flops' scan enable pins that no pass had touched, about 40 minutes into each
  attempt (runs/r08_closure.rst, section ECO stage: reroute); the next run moves the leaf
  placement and the hold repair ahead of detailed routing instead;
- the run record (runs/signoff.csv), a sign-off verdict on the database that is handed off, and
  the release run with its views: `make signoff` from a clean checkout has not yet run to its end;
- three mutants that no test within the interface's protocol can catch (doc/verification.rst).

Closed on r06 and dropped from `signoff/pending`: output hold, slew, parasitics, power and IR drop,
the RTL comparison, the test-mode bench run and `scan_out` in the four-state check. Closed on r08:
core skew and shift-mode core insertion.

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
runs/runs.rst (r08: commit b02114c, with the TT and FF clock-tree figures from the check of commit 9804606); the bench, coverage and mutant figures are those of CI at commit 40b69e8.
