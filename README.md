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
database and GDS with no router violation, and the first full `signoff run` on it met setup in
every mode and corner and passed DRC, LVS, routing, equivalence, the bench, coverage and mutants.
It ended SIGNOFF FAIL: hold misses on a few short paths, slew on 87 pins and on one clock leaf,
three checks stopped by the scan buffer names, a failing test-mode run on the routed netlist, an
unexplained RTL comparison and the missing run record, each in `signoff/pending`. Its crossing and
structure failures were mended after the run and pass alone. The bench, coverage and mutant
figures are also those of CI at commit d82c09b.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Spread throughput, 256-byte packets to all outputs | >= 1000 beats per 1000 cycles | 1000 | signoff bench, +test=workload |
| Single-output throughput | >= 500 | 500 | signoff bench, +test=workload |
| Random flows, back-to-back packets of one flow | reported against 1000 | 882 (seed 1), 846 (seed 2) | signoff bench, +test=random |
| Bus latency | exactly 2 core cycles | 2 | signoff bench, every run |
| Credit to next output beat | <= 6 egress cycles | 1 (largest seen) | signoff bench, +test=workload |
| Line and branch coverage of the RTL | >= 90% each | 100% lines, 99.8% branches | make coverage (CI); signoff coverage passes |
| Mutants caught, all modules | >= 85% of 30 | 93% (28 of 30) | signoff mutants (CI, r04) |
| Mutants caught, control logic | >= 70% of 20 | 95% (19 of 20) | signoff mutants (CI, r04) |
| Setup, func, SS / TT / FF | >= 0 | +23.5 / +206.4 / +253.9 ps | r04, signoff slack |
| Setup, capture, SS / TT / FF | >= 0 | +23.7 / +206.4 / +253.9 ps | r04, signoff slack |
| Setup, shift, SS / TT / FF | >= 0 | +27.4 / +271.7 / +392.7 ps | r04, signoff slack |
| Hold, func, SS / TT / FF | >= 0 | +11.3 / +4.1 / -10.8 ps (open, 4 endpoints) | r04, signoff slack |
| Hold, capture, SS / TT / FF | >= 0 | -21.5 / -30.5 / -38.3 ps (open, test_capture) | r04, signoff slack |
| Hold, shift, SS / TT / FF | >= 0 | -79.2 / -70.8 / -66.0 ps (open, scan_in[4]) | r04, signoff slack |
| Insertion delay per domain, func | <= 420 ps | core 402.5, egress 377.9, register 251.6 ps | r04, scripts/clock_tree.tcl, SPEF |
| Insertion delay, shift | <= 420 ps | core 421.6 ps (open), egress 376.9, register 299.3 ps | r04, scripts/clock_tree.tcl, SPEF |
| Skew per domain | <= 80 ps | core 80.1 ps (open), egress 59.0, register 25.9 ps | r04, scripts/clock_tree.tcl, SPEF |
| Slew | Liberty's and the SDC's | 87 pins over 320 ps at SS (open) | r04, signoff electrical |
| Clock-pin slew at TT | <= 60 ps | 63.8 ps on 20 pins of one leaf (open) | r04, signoff clocks |
| SLVT share | <= 32% of cells | 12.35% (10,108 of 81,873) | r04, scripts/slvt_share.tcl |
| Static IR drop per rail | <= 3% | not measured: the analysis stopped on the scan buffer names (open) | r04, signoff ir |
| Router violations, DRC, LVS | 0; no error beyond a stock block's | 0; DRC passes (65 of 325 windows sampled); LVS passes (metal traced to cell pins) | r04, signoff routing, drc, lvs |
| Global-route overflow | 0 | 0 (868,508 um of wire) | r04 |
| Utilization at the floorplan | 48% | 48.5% (flops at SDFH area) | r01, scripts/check_floorplan.tcl |
| Utilization after global routing | | 54.1% with macros | r04 |
| Outline | 2:1, east-west | 249.05 x 124.47 um (2.001), 30,999.25 um2 | r01, frozen |
| Placed cells | about 50,000 planned | 81,873 (+4,984 taps), 67,672 synthesized | r04 |
| Scan chains | 16, one domain each | 16 (12 core, 3 egress, 1 hclk), shift simulated through all | r04, scripts/scan_shift.sh on the routed netlist |
| OCC pulses | exactly 2 per trigger, none under scan_en, none cut | 18 of 18 on the synthesized and on the routed netlist | r01, r04, scripts/occ_sim.sh |
| No control output unknown after reset | four-state | 45 of 45 on the synthesized netlist; 44 of 45 on the routed one (`scan_out` unknown, open) | r01, r04, scripts/four_state.sh |
| Gray pointer bit-to-bit spread | <= one egress period | 142.7 ps worst | r04, scripts/gray_spread.tcl, SPEF |
| Ordering rules, Murphi | no error | 7 checked runs pass; every broken variant caught | make model |

Figures that rest on a macro path use the macro's typical-only view with a 10% derate and are
estimates. The flow figures count both corners at once with the flow's own parasitics; the
sign-off figures are per mode and corner with extracted parasitics.

## What is closed and what is open

Closed: the specification (`doc/`), the frozen RTL, the self-checking testbench and its reference
model with line and branch coverage in CI, the mutant bars, the Murphi models of the ordering rules
(now with the toggle flush), constraints for the three modes with their crossings listed, and the
flow to a routed database and GDS on the designed floorplan, with scan stitched. Setup is met in
every mode and corner, and routing, DRC, LVS, equivalence, bench, coverage and mutants pass in
sign-off.

Open, each listed in `signoff/pending`:

- hold on a few short paths in every mode, slew on 87 pins and clock slew on one leaf, all for an
  ECO on the routed database (the flow repairs them at global route, not after detailed routing);
- parasitics, power and IR drop, stopped by the bracketed names of the scan port buffers in the
  extracted SPEF; the stitch now names them without brackets, for the next run;
- the test-mode bench run on the routed netlist, which checks function after a shift that on the
  stitched netlist moves chain data (the bench must reset after shifting);
- the RTL comparison of the routed netlist (81 registers differ from the RTL, while the netlist
  matches the synthesized one);
- core skew 80.1 ps and shift-mode core insertion 421.6 ps, each just over its target;
- `scan_out` unknown after reset in the four-state simulation of the stitched netlist;
- the run record (runs/signoff.csv), since the first full run was made without `--record`;
- two mutants (hclk mux reset, OCC A controller reset) and one control mutant that no port-level
  test within the interface's protocol can catch (doc/verification.rst).

The queue macros stand upright, not turned as first planned, because the router found no access to
the pins beside their supply bars when turned (runs/r03_upright_queues.rst).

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
| `make final-checks` | own checks on the synthesized and routed netlists |
| `make signoff` | everything from a clean checkout: flow to GDS, own checks, then `signoff run` |
| `make model` | the Murphi models (outside CI) |

`build/` holds every result and is never committed. The flow runs on eight threads; a clean
`make signoff` takes about four hours on this machine: three for the flow, most of it in
detailed routing, and 36 minutes for the sign-off run.
