# Gotland-LB

Gotland-LB is the flow-hash load-balancing splitter of a network packet broker. It takes a
time-ordered packet stream on a 128-bit credit link, hashes each packet's flow symmetrically
(CRC-32C over an ordered five-tuple key, so both directions of a flow meet), and sends it through
an indirection table to one of eight 64-bit analysis outputs on their own 1.2 GHz clock, with a
global watermark marker at a programmed interval. It also carries a 512-bit result bus across the
block in two register stages. The block is one flat level, `gotland_lb`, in ASAP7 with ten
`fakeregfile_128x64` macros, built with OpenROAD-flow-scripts and our own Tcl hooks, to be signed off
in the modes `func`, `shift` and `capture`.

![Release 1.1.1, run r14: placement coloured by unit, the ECO cells ringed in red; run r15's database gives this picture pixel for pixel](runs/r14_patch_units_small.png)

## Status

**Release 1.0 is signed off.** Run r15, one uninterrupted `make signoff` from a clean checkout of
commit ba2fc1f with the locked limits beside it (3 h 45 min on twelve threads), built release
1.0's database in place from this tree, equal to its release run r10 and to r14 (router violations
by iteration, ECO swaps and every sign-off figure but the power on the grown workload), and both
`signoff run signoff/gotland_lb.toml` and `signoff run --release` on it ended **SIGNOFF PASS**
(29 checks in func, shift and capture at SS, TT and FF), with every own check passing.

**Release 1.1.1 is not signed off, for the equiv tool row alone.** It is release 1.1's layout
(`STATUS.ERROR_SEEN`, bit 1, by a functional ECO on release 1.0's database) in the specification's
ECO form. In r15 its patch, repair and held routing gave r13's and r14's cells, swaps and routed
nets, its layout picture equals r14's pixel for pixel, and its views equal the committed ones byte
for byte. `signoff run signoff/gotland_lb_eco.toml --record` on it ended **SIGNOFF OPEN**: 29
checks pass in func, shift and capture at SS, TT and FF (frozen, goals, rebuilt, gatesim, slack,
clocks, drc, lvs and the rest), and equiv is open on its pending row, whose reason starts with
'tool:', because the command's fixed SAT budget leaves one unchanged hash register undecided. ABC's iprove proves that point (`make equiv-rest`). Every own
check passes on it. `signoff run --release` on the same database: **SIGNOFF FAIL** on that equiv row
alone (30 passed, record 20 of 20 against the rows that the run had just written), so `make signoff`
ends with make's exit status 2.

Release 1.0 was first released at 8fa44db (run r10); release 1.1 was first laid out in run r13
at 427863b, with the base rebuilt from an archive and the change in `rtl/`. The figures below are
r15's at ba2fc1f unless a row says otherwise. Commits after ba2fc1f change only the documents and
the run records.

## Two levels in one tree

The tree holds release 1.0 as released: `rtl/`, the flow files that build its database, the
constraints and `signoff/gotland_lb.toml` are release 1.0's and equal the locked copies, and `make`
builds its database in place. Release 1.1 adds `STATUS.ERROR_SEEN` (bit 1) by a functional ECO on
that database, and release 1.1.1 is the same layout in this form:

- `eco/` holds the change as patches: the RTL (`01_rtl.patch`), the reference model and the
  testbench's ERROR_SEEN cases (`02_bench.patch`) and the interface's rows (`03_interface.patch`).
  `make eco-tree` applies them in name order with no fuzz to a copy under `build/eco/tree`, whose
  design file names files in the copy only. A patch that does not apply stops make and CI.
- `make eco-synth` synthesizes the copy with the release's own synthesis script, and `make patch`
  runs the ECO's own scripts (`flow/patch*.tcl`, `flow/eco_held_*`) on release 1.0's database:
  the new cones copied in with every base cell locked, one repair pass per mode, and the changed
  nets routed with the other nets held.
- The level `gotland_lb_eco` (`signoff/gotland_lb_eco.toml`) includes the locked
  `signoff/gotland_lb_eco.limits.toml`, holds `[frozen]` against release 1.0's database, sets the
  ECO's own targets as goals (no base cell moved or removed, at most 12 cells added and 40 nets
  rerouted), and holds the committed views to the ones built in `build/views_eco`.

Held nets follow one rule: a held net whose wires cross a new cell's pins or metal, or that the
rule check names after a routing round, is released, routed with the changed nets and listed as
a base edit. In r13, r14 and r15 the same eleven held nets were released:
`_002164_`, `_009884_`, `_018077_`, `_044480_`, `_044525_`, `_020489_` and `_046835_` (their
wires crossed the new flops' M2), and `_001550_`, `net9198`, `net8729` and `_018081_` (named by
markers after rounds 2 and 4). 37 nets were routed in all, and 82,978 kept their wiring.

## Targets and results

Release 1.0 is `signoff/gotland_lb.toml` on the tree's own database; release 1.1.1 is
`signoff/gotland_lb_eco.toml` on the ECO's database and the patched copy. Both columns are run
r15 (runs/r15_release.rst, commit ba2fc1f) unless marked.

| Target | Limit | Release 1.0 | Release 1.1.1 | Measured by |
|---|---|---|---|---|
| Spread throughput, 256-byte packets to all outputs | >= 1000 beats per 1000 cycles | 1000 | 1000 | signoff bench, +test=workload |
| Single-output throughput | >= 500 | 500 | 500 | signoff bench, +test=workload |
| Random flows, back-to-back packets of one flow | reported against 1000 | 882 (seed 1) | 882 (seed 1) | signoff bench, +test=random |
| Bus latency | exactly 2 core cycles | 2 | 2 | signoff bench, every run |
| Credit to next output beat | <= 6 egress cycles | 1 (largest seen) | 1 | signoff bench, +test=workload |
| Line and branch coverage of the RTL | >= 90% each | 99.6% lines, 99.7% branches (sign-off's count) | 100% lines (955 of 955), 100% branches (408 of 408) of the copy; sign-off's count 99.6% and 99.7%; 100% and 100% again with the `test_mode` case in CI at 3232bbb | signoff coverage; make eco-coverage at 5ccce3f |
| Mutants caught, all modules / control | >= 85% of 30 / >= 70% of 20 | 28 of 30 / 19 of 20 | 28 of 30 / 19 of 20; seeds 1, 2 and 3: 26, 29 and 29 of 30 / 17, 17 and 19 of 20 | signoff mutants; `--seed N` runs at c7caeab |
| Bench on the synthesized and routed netlists | every run passes | 24 of 24 | 24 of 24 | signoff gatesim |
| Netlist equal to its synthesis | every register proved | 6 of 6 | 5 of 6; `u_hash.part_crc[2]` undecided under the check's budget (tool row), proved by iprove | signoff equiv; make equiv-rest |
| Frozen against release 1.0 (ECO only) | no base cell moved or removed; added <= 12; rerouted <= 40 | not applicable | 0 moved, 0 removed, 11 added, 17 resized (flavour), 37 nets rerouted; goals 10 of 10 | signoff frozen and goals |
| Setup, func and capture, SS / TT / FF | >= 0 | +25.1 / +208.8 / +258.9 ps | +51.7 / +208.8 / +258.9 ps | signoff slack |
| Setup, shift, SS | >= 0 | +27.3 ps | +52.8 ps | signoff slack |
| Hold, every mode, SS / TT / FF | >= 0 | +0.9 ps at worst | +0.9 ps at worst (shift, FF) | signoff slack |
| Slew, capacitance, fanout | Liberty's and the SDC's | none over its limit; clock-pin slew 56.5 ps at TT | none over its limit; clock-pin slew 56.5 ps at TT | signoff electrical |
| Insertion delay per domain | <= 420 ps | core 396.1, egress 384.2, register 263.9 ps at SS at worst | the same as release 1.0 (54 of 54 items) | scripts/clock_tree.tcl, SPEF |
| Skew per domain | <= 80 ps | core 50.9, egress 57.1, register 26.2 ps | the same | scripts/clock_tree.tcl, SPEF |
| Power on the workload | reported | 131.7 mW at TT (estimate; r10: 129.8 mW on the smaller bench) | 131.7 mW at TT, 89.6 mW of it the register files (estimate) | signoff power |
| Static IR drop per rail | <= 3% | 1.08% (estimate) | 1.08% (estimate) | signoff ir |
| SLVT share | <= 32% of cells | 11.83% (9,842 of 83,162) | 11.84% (9,844 of 83,173) | scripts/slvt_share.tcl |
| Router violations, DRC, LVS | 0; no error beyond a stock block's | 0; routing, DRC (65 of 325 windows sampled) and LVS pass | 0; routing, DRC (65 of 325 windows sampled) and LVS pass | signoff routing, drc, lvs |
| Global-route overflow | 0 | 0 (866,543 um) | the same route, held | the flow's global router |
| Die area | <= 31,000 um2 | 30,999.0 um2, 249.048 x 124.470 um | the same | scripts/check_floorplan.tcl |
| Placed cells | about 50,000 planned | 83,162 standard cells | 83,173 | scripts/slvt_share.tcl |
| Scan chains | 16, one domain each, shifted through | 16, 33 of 33 | 16, chain 5 at 1,230 flops, 33 of 33 | scripts/scan_shift.sh on the routed netlist |
| OCC pulses | exactly 2 per trigger | 18 of 18 | 18 of 18 | scripts/occ_sim.sh on the routed netlist |
| No control output unknown after reset | four-state | 45 of 45 | 45 of 45 | scripts/four_state.sh on the routed netlist |
| Gray pointer bit-to-bit spread | <= one egress period | 219.9 ps | 219.9 ps | scripts/gray_spread.tcl, SPEF |
| Views read back | every item | 81 of 81 | 81 of 81; views equal the committed ones byte for byte | make views-check, make eco-views-check |
| Ordering rules, Murphi | no error | 7 checked runs pass; every broken variant caught | the same RTL | make model (earlier run, not in r15) |

Figures that rest on a macro path use the macro's typical-only view with a 10% derate and are
estimates. Sign-off figures are per mode and corner with extracted parasitics; the own checks
time with the flow's SPEF of the same database.

## What is closed and what is open

Closed, each by the run named:

- in r15, one `make signoff` from a clean checkout with no stop: release 1.0 built in place
  from this tree, equal to r10 and r14, with `signoff run` and `signoff run --release` SIGNOFF PASS and every own check passing (scan shift through all 16
  chains, four-state after reset and the OCC simulation on the synthesized and routed netlists,
  SLVT share, insertion and skew per domain, mode and corner, Gray pointer spread, the floorplan
  check, the scan-flop hold exception's proof, the views' read-back);
- in r14 and r15, the power inference of r13: on release 1.0's own layout the present bench
  gives 131.7 mW, as r13 gave on the ECO's, so the rise from r10's 129.8 mW is the workload run's;
- release 1.1 in the specification's ECO form: the change as patches in `eco/`, applied with no
  fuzz to a copy whose design file names the copy only, its own level with `[frozen]`, goals and
  views in a folder of its own, and CI that runs both levels (CI on a clean clone passed at
  7aaf1a5 in 19 min; a stale patch stops it at `make eco-tree`, and the ECO bench fails on release
  1.0's RTL);
- in r15, release 1.1.1's patch, repair and held routing equal to r13's and r14's, its views
  equal to the committed ones, and every own check passing on it (scan shift through all 16 chains
  with chain 5 at 1,230, four-state and OCC on both netlists, SLVT share, insertion and skew, Gray spread,
  the floorplan check, `make patch-bad`, the scan-mux proof and the views' read-back);
- in r14 and r15, the held nets, released by the rule above and listed;
- seed 2's mutant 93, now caught by a `+test=test_mode` case (a write waiting for the core, then
  `hresetn` over two capture triggers), and seeds 1 to 3 and the default draw rerun on release
  1.1.1's level at c7caeab with every bar met (doc/verification.rst, section Seed 2); in r15
  sign-off's gatesim ran that case on the synthesized and routed netlists of both levels, and it
  passed.

Open:

- Release 1.1.1 is not signed off: sign-off's equiv check leaves `u_hash.part_crc[2]` undecided.
  Its SAT budget is fixed (the patience setting does not raise it), and the layout keeps release
  1.0's CRC logic while the 1.1 synthesis builds the same function another way. ABC's iprove
  proves the check's own miter of that point UNSATISFIABLE (`make equiv-rest`, run after the
  level's sign-off run in `make signoff`). The row `gotland_lb_eco:equiv` in signoff/pending
  stays, with a reason that starts with 'tool:', and `signoff run --release` of the level fails
  on it. The command is still version 1.6d, and r15 tried the row again with the same result.
- In test mode, an AHB access in the first hclk cycle after `hresetn` has been low over a capture
  trigger gets ERROR on the RTL of both releases, while the interface's first-transfer table
  carries it out. The table may not be meant for test mode, but the interface does not say so.
  The stricter reading is kept as `+test=test_mode +first_cycle_read`, which fails and is not one
  of the bench's runs (doc/verification.rst, section Seed 2).
- What moved the egress reset path from +53.5 ps (r08) to +25.1 ps (r09) was not found, since
  r08's database was not rebuilt.
- Every figure through a register file rests on its typical-only view with a 10% derate, so
  power, IR drop and those paths are estimates.
- Sign-off's RTL comparison rests 28 compare points on random cycles, and its DRC samples 65 of
  325 windows (the command's own notes). After r15, `--only drc` with seeds 1 and 2 on both
  databases passed with 0 violations; the three draws cover about 153 of the 325 windows on each,
  and four of the eleven ECO cells lie in no drawn window (runs/r15_release.rst, section Further
  DRC draws).

## Tools

The project needs the machine's `signoff` command (the project's sign-off; it is not part of this
repository), OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, Yosys with `read_slang`,
OpenROAD, Verilator, Icarus Verilog, KLayout, GNU patch and rsync, and, for `make model`, the
Debian package `rumur`.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: both levels' benches, the ECO level's mutants and coverage, the stale-patch and release-1.0-RTL tests, the flow through placement with its checks and early sign-off, own-check self-tests (20 to 25 minutes on 15 cores) |
| `make bench`, `make coverage` | release 1.0's bench through `signoff run`, and its line and branch coverage |
| `make eco-tree`, `make eco-bench`, `make eco-coverage` | release 1.1's copy, its bench and its coverage |
| `make eco-patch-bad`, `make eco-bench-bad` | a bench patch one context line off must stop the copy; the copy's bench must fail on release 1.0's RTL |
| `make place`, `make place-check`, `make check-floorplan`, `make early` | synthesis, floorplan, grid, scan swap and stitch, placement, and the checks of the placed design |
| `make cts`, `make route`, `make final`, `make eco` | clock tree, routing, fill, extraction and GDS, then release 1.0's post-route repair: its handed-off database |
| `make eco-synth`, `make patch`, `make patch-bad` | release 1.1's synthesis and ECO stage, and the patch with a wrong term, which its check of the next states must refuse |
| `make final-checks`, `make eco-final-checks` | the own checks on each level's synthesized and routed netlists (`LEVEL=base` or `LEVEL=eco`) |
| `make views`, `make eco-views`, `make eco-views-check`, `make eco-views-commit` | hand-off views of each level in `build/views` and `build/views_eco`, their read-back, and the copy of release 1.1's LEF, Liberty and chain table into `views/` |
| `make equiv-rest` | ABC's iprove on the miter of the points that the ECO level's equiv left undecided |
| `make signoff` | everything from a clean checkout: release 1.0's database, its sign-off runs, own checks and views, then the ECO, and the ECO level's own checks, views and sign-off runs |
| `make model` | the Murphi models (outside CI) |

`build/` holds every result and is never committed. The flow's stages run on twelve threads, one
after another. Make builds a stage again only when its inputs are newer, and the copy under
`build/eco/tree` is synced by content, so an unchanged patch set does not redo the ECO.

Unmarked figures come from run r15 (runs/r15_release.rst): one `make signoff` from a clean
checkout of commit ba2fc1f with an empty build folder, which ended with make's status 2 on the
ECO level's `--release` run alone. The layout picture is r14's (runs/r14_release.rst, commit
e9384f4), and r15's database gives it again pixel for pixel. Release 1.0's first release run is r10 at
8fa44db (runs/r10_release.rst), and release 1.1's first is r13 at 427863b
(runs/r13_release.rst). Coverage of the copy is `make eco-coverage` at 5ccce3f; the mutant seeds
are `signoff run signoff/gotland_lb_eco.toml --only mutants --seed N` at c7caeab; the Murphi row
is `make model` from an earlier commit, not rerun in r15.
