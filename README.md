# Gotland-LB

Gotland-LB is the flow-hash load-balancing splitter of a network packet broker. It takes a
time-ordered packet stream on a 128-bit credit link, hashes each packet's flow symmetrically
(CRC-32C over an ordered five-tuple key, so both directions of a flow meet), and sends it through
an indirection table to one of eight 64-bit analysis outputs on their own 1.2 GHz clock, with a
global watermark marker at a programmed interval. It also carries a 512-bit result bus across the
block in two register stages. The block is one flat level, `gotland_lb`, in ASAP7 with ten
`fakeregfile_128x64` macros, built with OpenROAD-flow-scripts and our own Tcl hooks, to be signed off
in the modes `func`, `shift` and `capture`.

![Run r17, the handed-off layout: placement coloured by unit, the ten register files outlined](runs/r17_final_small.png)

## Status

**The layout is not signed off.** `signoff run signoff/gotland_lb.toml --record` on run r17's
handed-off database, at commit 0d2fcf5, gave SIGNOFF OPEN: 28 checks passed, and the locked goal
on the least spread rate stays open with its row in `signoff/pending`. Timing in every mode and
corner, electrical, clocks, power, IR drop, DRC, LVS, routing, equivalence, coverage, mutants, the
RTL and gate-level benches and the rebuilt views passed. The `--release` run on the same database
at commit 5811006 gave SIGNOFF FAIL: 29 checks passed, record among them (22 of 22 figures equal to
runs/signoff.csv), and goals failed on the same rate goal, since a release run takes no pending
row.

The own checks pass except the clock tree check, on which r17's core domain misses its insertion
and skew limits (section What is closed and what is open).

The layout is run r17 (runs/r17_layout.rst): the whole flow from synthesis to the handed-off
database on the RTL, constraints and flow files of commit 174b9d4, in one `make eco` in the
working tree from an empty build folder. Its post-route stage swaps cell flavours for hold and
moves `test_mode`'s 16 scan-output gates behind the port's input buffer, with the two changed
nets routed and every other net held.

The clock tree step has changed since r17 (commit 07d4967): a clock gate whose registers span more
than 50 um is split into copies before the tree is built, and a late gate may take its clock from
above its driving buffer. `make` at this commit therefore builds the tree differently from r17.
Run r18 lays out r17's placed database with the new step (runs/r18_layout.rst). After its tree
step the core registers lie between 355.6 and 391.0 ps at SS on placement estimates. Its detailed
routing was stopped by the machine's memory limit while a sign-off run ran beside it, so r18 has
no routed figures yet.

The patch stage of release 1.1.1 (`flow/patch.mk`, `flow/patch*.tcl`, `eco/`,
`scripts/eco_tree.sh`, `scripts/eco_design.py` and `signoff/gotland_lb_eco.toml`) is not part of
the build or CI. Its files stay in the tree and run at commit 3b26627.

## Targets and results

The rows are sign-off's (`signoff run signoff/gotland_lb.toml --record`, run r17's handed-off
database, at commit 0d2fcf5) unless the row names another tool. The line and branch coverage row
is `scripts/coverage.sh` on a clean clone at 5811006, with the same RTL and bench, where `.ci/run`
(`make ci`) also passed in 41 minutes, with the self-tests 30 of 30.

| Target | Limit | Measured | Measured by |
|---|---|---|---|
| Spread throughput, 256-byte packets to all outputs | >= 1000 beats per 1000 cycles | 1000 | signoff bench, +test=workload |
| Spread throughput, least over 32 to 2,048 bytes | >= 1000 | **906 (2,048 bytes); 967 at 1,792; 1000 up to 1,500** (missed, listed) | signoff bench, +test=workload |
| Single-output throughput, 256-byte packets | >= 500 | 500 | signoff bench, +test=workload |
| Single-output throughput, least over 32 to 2,048 bytes | >= 500 | 500 | signoff bench, +test=workload |
| Random flows, back-to-back packets of one flow | reported against 1000 | 893 (seed 1) | signoff bench, +test=random |
| Bus latency | exactly 2 core cycles | 2 | signoff bench, every run |
| Credit to next output beat | <= 6 egress cycles | 1 (largest seen) | signoff bench, +test=workload |
| Packet held by its sender across an egress reset | dropped to its last word, counted once | DROP_COUNT +1, PKT_COUNT +3, no fragment, at 3 hold points | signoff bench, +test=egr_reset |
| Line and branch coverage of the RTL | >= 90% each | 100% lines (1,013 of 1,013), 100% branches (426 of 426) | scripts/coverage.sh |
| Mutants caught, all modules / control | >= 26 of 30 / >= 14 of 20 | passed; survivors 5 and 12 (all), 93 (control) | signoff mutants |
| Bench on the synthesized and routed netlists | every run passes | 24 of 24 | signoff gatesim |
| Bench runs under coverage instrumentation | every run passes | 3 of 3 (+test=markers: 241 data words at most between two markers, bound 334 in that section) | signoff coverage |
| Netlist equal to its synthesis / RTL | every register proved | equiv 6 of 6, rtl 7 of 7 | signoff equiv, rtl |
| Setup, every mode, SS / TT / FF | >= 0 | +32.8 / +212.1 / +257.8 ps (func), +28.7 ps at SS (capture), +28.7 / +289.1 / +410.1 ps (shift) | signoff slack, 84 of 84 |
| Hold, every mode, SS / TT / FF | >= 0 | +15.2 / +7.3 / +0.3 ps (func, capture), +2.8 ps at FF (shift) | signoff slack |
| Clock-pin slew, TT | <= 60 ps | 51.4 ps | signoff clocks, 27 of 27 |
| Ports with a buffer, slew and capacitance | every port, Liberty limits | 19 of 19 | signoff electrical |
| Power on the workload, TT | reported | 128.3 mW, 89.6 mW of it in the register files (estimate) | signoff power |
| Static IR drop | <= 3% per rail | 1.24% (estimate) | signoff ir |
| DRC, LVS, routing | 0 violations, matched | drc 3 of 3 (0 violations), lvs 7 of 7, routing 6 of 6 | signoff drc, lvs, routing |
| Committed views equal to a fresh build | 11 of 11 | 11 of 11; read-back 81 of 81 | signoff rebuilt, make views-check |
| Insertion delay and skew per domain, SS | <= 420 ps, <= 80 ps | **core 446.9 and 90.9 ps (func), 463.0 ps (shift)** (missed, open); egress 384.2 and 51.2 ps | scripts/clock_tree.tcl, flow's SPEF of r17 |
| scan_en at every clocked register input, shift | setup and hold timed, >= 0 | 18,328 of 18,328; hold +23.4 ps (FF) | scripts/scan_enable_timing.tcl, flow's SPEF |
| Die area | <= 31,000 um2 | 30,999.0 um2, 249.048 x 124.470 um (the frozen outline) | flow/config.mk, sign-off size |

Figures that rest on a register-file path or its power use the macro's typical-only view with a
10% derate and are estimates. Sign-off figures are per mode and corner with extracted parasitics;
the own checks time with the flow's SPEF of the same database.

## What is closed and what is open

Closed:

- the rate at every packet size into one output, 500 beats per 1000 cycles from 32 to 2,048 bytes,
  and 1000 spread over the outputs up to 1,500 bytes (doc/verification.rst, section Rate at every
  packet size), judged by sign-off's goals;
- a packet that its sender holds across an egress reset: it is dropped to its last word and
  counted once in `DROP_COUNT`, and its output starts again with a whole packet.
  `+test=egr_reset` holds a packet at three points and also resets the egress inside sender
  pauses of random traffic (doc/verification.rst, section Egress reset and a held packet);
- the exit from test mode with the resets low: `+test=test_mode` checks `in_credit`,
  `bus_out_valid` and every `outK_valid` at each edge from the exit;
- `scan_en` and `test_mode` timed in shift mode: sign-off's slack check times both as inputs against
  scan_clk, and `make final-scan-enable` finds a setup and a hold path from `scan_en` at every
  clocked register input that it reaches (doc/verification.rst, section Scan enable in shift mode);
- `test_mode`'s port buffer: the post-route stage moves the 16 scan-output gates behind the port's
  input buffer, and sign-off's electrical check passes;
- the spacing of markers in `+test=markers`: the bound on data words between two markers follows
  the plan's tag figures for each section, 146 words plus the section's longest packet, and a tag
  window that misses passed tags fails it (doc/verification.rst, section Coverage);
- the Murphi models of the lanes, the watermark and the queue flush (`make model`, model/README.rst).

Open:

- The spread rate at 1,792 and 2,048 bytes (967 and 906 beats per 1000 cycles) misses the locked
  goal of 1000 at every size, listed in `signoff/pending`. With two lanes that each write one
  output word per cycle, the holding FIFO must hold the last beats of one packet and all that
  arrives while it is read out, about B + 26 beats for packets of B beats, and two 128x64 macros
  give 128 (doc/plan.rst, section Ingress credit loop and holding FIFO depth). The requirements fix
  both the FIFO and the rate, so the goal cannot be met by this architecture at 2,048 bytes.
- r17's core clock domain misses the specification's budget: insertion 446.9 ps (limit 420) and
  skew 90.9 ps (limit 80) in func at SS, 463.0 ps in shift, from `scripts/clock_tree.tcl` on the
  flow's SPEF (`make final-checks` fails on it). Gated groups arrived up to 48 ps after the
  ungated mean, and the marker unit's gated branch spread 70 ps under one gate that clocked
  registers 134 um apart (runs/r17_layout.rst, section Clock tree). The tree step now splits such
  gates and raises late ones (commit 07d4967). On r17's placement it brings the core registers
  from 373.0 to 422.9 ps down to 355.6 to 391.0 ps on placement estimates, which are not the
  routed figures. Run r18 with it stopped in detailed routing, out of memory beside a sign-off
  run, so the budget stays open. r18 starts again at detailed routing, alone on the machine, and
  then needs its own checks and sign-off runs.
- r17 and its sign-off runs were not made by one `make signoff` from a clean checkout, and `make`
  at this commit builds the clock tree of r18, not of r17.
- The scan stitch (`flow/scan_stitch.tcl`) gates the scan outputs at the `test_mode` port net, and
  only the post-route stage moves them behind the buffer.
- The post-route stage's full form (`ECO_EDITS=all`) reads its own setup wrongly after the swaps,
  which starts placement edits that are not needed. The default form stops after the swaps.
- Every figure through a register file rests on its typical-only view with a 10% derate, so
  power, IR drop and those paths are estimates.

## Tools

The project needs the machine's `signoff` command (the project's sign-off; it is not part of this
repository), OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, Yosys with `read_slang`,
OpenROAD, Verilator, Icarus Verilog, KLayout, GNU patch and rsync, and, for `make model`, the
Debian package `rumur`.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: the bench and its mutants, coverage and its bad inputs, the flow through placement with its checks and early sign-off, the own checks' self-tests (41 minutes on a clean clone at 5811006, beside a sign-off run) |
| `make bench`, `make coverage` | the bench through `signoff run`, and its line and branch coverage |
| `make place`, `make place-check`, `make check-floorplan`, `make early` | synthesis, floorplan, grid, scan swap and stitch, placement, and the checks of the placed design |
| `make cts`, `make route`, `make final`, `make eco` | clock tree, routing, fill, extraction and GDS, then the post-route stage (flavour swaps for hold, the `test_mode` port rewire with its two nets routed, extraction and GDS): the handed-off database |
| `make final-checks` | the own checks on the synthesized and routed netlists |
| `make views`, `make views-check`, `make views-commit` | hand-off views in `build/views`, their read-back, and the copy of the LEF, Liberty and chain table into `views/` |
| `make signoff` | everything from a clean checkout: the database, its own checks, its views and the sign-off runs (`--record`, then `--release`) |
| `make model` | the Murphi models (outside CI) |

`build/` holds every result and is never committed. The flow's stages run on twelve threads, one
after another. Make builds a stage again only when its inputs are newer.

The layout and sign-off figures are run r17's (runs/r17_layout.rst): the flow and its post-route
stage from commit 174b9d4, views at 6f5c129, and sign-off at 0d2fcf5 (`--record`) and 5811006
(`--release`). The coverage figures are `scripts/coverage.sh` on a clean clone at 5811006. The
tree-step figures of r18 are from commit 07d4967 (runs/r18_layout.rst).
