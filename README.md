# Gotland-LB

Gotland-LB is the flow-hash load-balancing splitter of a network packet broker. It takes a
time-ordered packet stream on a 128-bit credit link, hashes each packet's flow symmetrically
(CRC-32C over an ordered five-tuple key, so both directions of a flow meet), and sends it through
an indirection table to one of eight 64-bit analysis outputs on their own 1.2 GHz clock, with a
global watermark marker at a programmed interval. It also carries a 512-bit result bus across the
block in two register stages. The block is one flat level, `gotland_lb`, in ASAP7 with ten
`fakeregfile_128x64` macros, built with OpenROAD-flow-scripts and our own Tcl hooks, to be signed off
in the modes `func`, `shift` and `capture`.

![Placed design, run r01](runs/r01_placed_small.png)

The design is **not signed off**. The RTL, testbench, constraints and the flow through placement
are complete at full size; the clock tree, routing, GDS and the full sign-off run are open. The
flow figures below come from commit 4e368bc (flow run r01); the bench and mutant figures from
`signoff run --only lock,design,bench,mutants` at commit 8a77fd2.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Spread throughput, 256-byte packets to all outputs | >= 1000 beats per 1000 cycles | 1000 | signoff bench, +test=workload |
| Single-output throughput | >= 500 | 500 | signoff bench, +test=workload |
| Random flows, back-to-back packets of one flow | reported against 1000 | 882 (seed 1) | signoff bench, +test=random +seed=1 |
| Bus latency | exactly 2 core cycles | 2 | signoff bench, every run |
| Credit to next output beat | <= 6 egress cycles | 1 (largest seen) | signoff bench, +test=workload |
| Setup at SS, func, core_clk 1.0 ns | >= 0 | +43.2 ps, placed, ideal clocks | r01 |
| Setup at SS, func, egr_clk 0.8333 ns | >= 0 | +6.7 ps, placed, ideal clocks | r01 |
| Setup at SS, capture | >= 0 | core +19.5 ps, egress -1.4 ps (reset bypass), placed | r01 |
| Hold at SS and FF, every mode | >= 0 | not run (no clock tree yet) | |
| Insertion delay per domain | <= 420 ps | not run | |
| Skew per domain | <= 80 ps | not run | |
| SLVT share | <= 32% of cells | 8.76% (6,455 of 73,646) | r01, scripts/slvt_share.tcl |
| Static IR drop per rail | <= 3% | not run | |
| Utilization at the floorplan | 48% | 48.5% (flops at SDFH area) | r01, scripts/check_floorplan.tcl |
| Outline | 2:1, east-west | 249.05 x 124.47 um (2.001) | r01 |
| Placed cells | about 50,000 planned | 73,646 (+3,740 taps), 67,672 synthesized | r01 |
| Scan chains | 16, one domain each | 16 (12 core, 3 egress, 1 hclk), shift simulated through all | r01, scripts/scan_shift.sh |
| OCC pulses | exactly 2 per trigger, none under scan_en, none cut | 18 of 18 items pass on the stitched netlist | r01, scripts/occ_sim.sh |
| No control output unknown after reset | four-state | 45 of 45 outputs known (synthesized netlist) | r01, scripts/four_state.sh |
| Mutants caught, all modules | >= 85% of 30 | 80% (24 of 30), open | signoff mutants |
| Mutants caught, control logic | >= 70% of 20 | 95% (19 of 20) | signoff mutants |
| Ordering rules, Murphi | no error, under 5 minutes | 6 checked runs pass; 18 broken variants caught | make model |

Figures that rest on a macro path use the macro's typical-only view with a 10% derate and are
estimates. Timing before the clock tree uses ideal clocks and placement parasitics.

## What is closed and what is open

Closed: the specification (`doc/`), the full RTL, the self-checking testbench and its reference
model, the Murphi models of the ordering rules, constraints for the three modes, the flow through
placement on the designed floorplan with scan stitched, and the checks that CI runs on it.

Open, each listed in `signoff/pending` where sign-off reports it:

- clock tree, routing, GDS and the whole `signoff run` in every mode at both corners (the first
  clock-tree attempt, r02, stopped in hold repair on a crossing path: runs/r02_cts_attempt.rst);
- hold, insertion and skew, IR drop, DRC and LVS;
- coverage (joins CI at RTL freeze) and gate simulation;
- six surviving mutants that need better tests (listed in `signoff/pending`);
- the Murphi message model still checks the first plan's four-phase flush, not the toggle flush that
  the RTL uses (model/README.rst);
- the capture-mode reset path that misses its bound by 1.4 ps at placement (runs/r01_placement.rst);
- RTL freeze is not declared.

## Tools

The project needs the machine's `signoff` command (the project's sign-off; it is not part of this
repository), OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, Yosys with `read_slang`,
OpenROAD, Verilator, Icarus Verilog and, for `make model`, the Debian package `rumur`.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: bench and mutants, flow through placement, its checks, early sign-off, own-check self-tests (about 20 minutes on 15 cores) |
| `make bench` | `signoff run` of the testbench on the RTL |
| `make place` | synthesis, floorplan, grid, scan swap and stitch, placement (`build/orfs`) |
| `make place-check`, `make check-floorplan`, `make early` | checks of the placed design |
| `make four-state`, `make occ-sim`, `make scan-shift`, `make slvt` | own checks on the netlists |
| `make model` | the Murphi models (outside CI) |

`build/` holds every result and is never committed.
