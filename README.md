# Gotland-LB

Gotland-LB is the flow-hash load-balancing splitter of a network packet broker. It takes a
time-ordered packet stream on a 128-bit credit link, hashes each packet's flow symmetrically
(CRC-32C over an ordered five-tuple key, so both directions of a flow meet), and sends it through
an indirection table to one of eight 64-bit analysis outputs on their own 1.2 GHz clock, with a
global watermark marker at a programmed interval. It also carries a 512-bit result bus across the
block in two register stages. The block is one flat level, `gotland_lb`, in ASAP7 with ten
`fakeregfile_128x64` macros, built with OpenROAD-flow-scripts and our own Tcl hooks, to be signed off
in the modes `func`, `shift` and `capture`.

![Routed design, run r04](runs/r04_routed_small.png)

The design is **not signed off**. RTL freeze is declared at commit 4e368bc (doc/plan.rst, section
RTL freeze). Run r04 (flow of commit c65ad0b, runs/r04_routed.rst) took the frozen RTL to a routed
database and GDS, and its full `signoff run` met setup in every mode and corner and passed DRC,
LVS, routing, equivalence, the bench, coverage and mutants, but ended SIGNOFF FAIL on hold, slew,
clock-leaf slew, the scan buffer names, the test-mode bench run and the RTL comparison. Each of
those now has a fix at its cause in the flow, the constraints, the stitch, the tree or the bench,
shown where a run before routing can show it (the table names the run), and a post-route ECO stage
repairs what routing leaves. The closure run r06 (flow of
commit 0d2650d) routed globally with no overflow and was in detailed routing when these figures
were written; neither its ECO nor its sign-off has run yet, so the open items stay in
`signoff/pending` with their r04 figures and what has been measured since.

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
| Setup, func, SS / TT / FF | >= 0 | +23.5 / +206.4 / +253.9 ps | r04, signoff slack |
| Setup, capture, SS / TT / FF | >= 0 | +23.7 / +206.4 / +253.9 ps | r04, signoff slack |
| Setup, shift, SS / TT / FF | >= 0 | +27.4 / +271.7 / +392.7 ps | r04, signoff slack |
| Hold, func, SS / TT / FF | >= 0 | +11.3 / +4.1 / -10.8 ps (open) | r04, signoff slack |
| Hold, capture, SS / TT / FF | >= 0 | -21.5 / -30.5 / -38.3 ps (open) | r04, signoff slack |
| Hold, shift, SS / TT / FF | >= 0 | -79.2 / -70.8 / -66.0 ps (open) | r04, signoff slack |
| Hold after the ECO's repair passes, before reroute | >= 0 | +3.1 ps at FF in every mode | ECO trial on r04 (runs/eco_r04_trial.rst) |
| Slew | Liberty's and the SDC's | 87 pins over 320 ps at SS (open); none after the ECO's passes, before reroute | r04, signoff electrical; ECO trial |
| Clock-pin slew at TT | <= 60 ps | 63.8 ps on 20 pins of one leaf (open) | r04, signoff clocks |
| Insertion delay, core, func / shift | <= 420 ps | 402.5 / 421.6 ps routed (r04, open); 387.2 / 408.4 ps after the tree (r06, placement parasitics) | scripts/clock_tree.tcl |
| Insertion delay, egress and register | <= 420 ps | egress 377.9, register 251.6 ps routed (r04); 399.8 and 217.6 ps after the tree (r06) | scripts/clock_tree.tcl |
| Skew per domain | <= 80 ps | core 80.1 ps routed (r04, open); core 41.4, egress 46.8, register 19.1 ps after the tree (r06) | scripts/clock_tree.tcl |
| RTL comparison of the netlist | every register matches | 81 registers differed (r04); all match on r06's tree database | signoff rtl |
| Power on the workload | reported | 129.8 mW at TT, 89.6 mW of it the register files (estimate) | signoff power, copy of r04 with the scan buffers renamed |
| Static IR drop per rail | <= 3% | 1.08% VSS, 1.07% VDD (estimate, register files at 3 mW) | signoff ir, same copy of r04 |
| SLVT share | <= 32% of cells | 12.35% (10,108 of 81,873) | r04, scripts/slvt_share.tcl |
| Router violations, DRC, LVS | 0; no error beyond a stock block's | 0; DRC passes (65 of 325 windows sampled); LVS passes | r04, signoff routing, drc, lvs |
| Global-route overflow | 0 | 0 (869,989 um of wire) | r06 |
| Utilization at the floorplan | 48% | 48.6% (flops at SDFH area) | r06, scripts/check_floorplan.tcl |
| Die area | <= 31,000 um2 | 30,999.0 um2, 249.048 x 124.470 um, frozen in the settings | scripts/check_floorplan.tcl |
| Placed cells | about 50,000 planned | 81,873 (+4,984 taps), 67,672 synthesized | r04 |
| Scan chains | 16, one domain each | 16 (12 core, 3 egress, 1 hclk), shift simulated through all | scripts/scan_shift.sh, r04 routed and r05 placed |
| OCC pulses | exactly 2 per trigger, none under scan_en, none cut | 18 of 18 on the synthesized and on the routed netlist | r04, scripts/occ_sim.sh |
| No control output unknown after reset | four-state | 45 of 45 on r05's placed netlist (scan_out held low outside test mode); 44 of 45 on r04's routed one | scripts/four_state.sh |
| Gray pointer bit-to-bit spread | <= one egress period | 142.7 ps worst | r04, scripts/gray_spread.tcl, SPEF |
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

- hold, output hold, slew and clock-leaf slew, until a routed run has been through the ECO stage and
  sign-off (the ECO's reroute has not yet finished on any database: runs/eco_r04_trial.rst);
- parasitics, power and IR drop, until a routed run with the new scan buffer names is signed off;
- core skew and shift-mode core insertion, until measured on a routed run;
- `scan_out` in the four-state check, until run on a routed netlist;
- the run record (runs/signoff.csv);
- the release views, which are built from the signed-off database;
- three mutants that no test within the interface's protocol can catch (doc/verification.rst).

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

`build/` holds every result and is never committed. The flow runs on eight threads. On this
machine the flow to GDS took three hours in r04, most of it in detailed routing, and the sign-off
run 36 minutes. The ECO stage's three repair passes take about 12 minutes, and its reroute took
more than 45 minutes in the r04 trial without finishing, so a clean `make signoff` needs at least
five hours.

The figures above come from the runs named in each row, made with the flow of the commits given in
runs/runs.rst; the bench, coverage and mutant figures are those of CI at this commit.
