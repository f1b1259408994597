# Gotland-LB

Gotland-LB is the flow-hash load-balancing splitter of a network packet broker. It takes a
time-ordered packet stream on a 128-bit credit link, hashes each packet's flow symmetrically
(CRC-32C over an ordered five-tuple key, so both directions of a flow meet), and sends it through
an indirection table to one of eight 64-bit analysis outputs on their own 1.2 GHz clock, with a
global watermark marker at a programmed interval. It also carries a 512-bit result bus across the
block in two register stages. The block is one flat level, `gotland_lb`, in ASAP7 with ten
`fakeregfile_128x64` macros, built with OpenROAD-flow-scripts and our own Tcl hooks, to be signed off
in the modes `func`, `shift` and `capture`.

![Run r16, routed before the post-route repair: placement coloured by unit, the ten register files outlined](runs/r16_routed_small.png)

## Status

**The present layout is not signed off.** Run r16 laid it out from the repaired RTL through
detailed routing with 0 violations, and its post-route repair passes left setup at +24.5 ps and
hold at +3.0 ps at the flow's corners. The rerouting of the nets that those passes changed was
stopped unfinished, so the handed-off database has not been written. The full sign-off run on the handed-off database, its own checks
and its views have not been run yet. On the routed database before the post-route repair, sign-off's
structure, equiv, rtl, gatesim and crossings checks pass (crossings once shift mode's reset bypass
is listed). The locked goal on the least spread rate is missed at 2,048 and 1,792 bytes (906 and 967
beats per 1000 cycles), because the holding FIFO's 128 entries cannot hold the last beats of one
packet and all that arrives while it is read out, and stands in `signoff/pending` with that cause.
The committed views in `views/` are still release 1.1.1's and do not match this layout.

The layout is run r16 (runs/r16_layout.rst): the whole flow, from synthesis to the post-route
repair, on the RTL, constraints and flow files of commit c07430f, which later commits leave
unchanged. Compared with release 1.0 it holds three repairs and one feature:

- `STATUS.ERROR_SEEN` (bit 1), which release 1.1 had added to release 1.0's layout by an ECO, is
  now in `rtl/` and laid out with the rest.
- The distributor's lanes take a packet as soon as it is routed and read its beats as they arrive,
  so a packet waits in the holding FIFO only until it is hashed. Release 1.0's lanes waited until
  the packet was whole, which cut the rate above about 900 bytes.
- Each reset synchronizer clears both of its plain stages while `test_mode` is high and its port
  is low, so a domain whose reset port is low stays in reset across the exit from test mode.
- Shift mode times `scan_en` and `test_mode` as inputs against scan_clk (0 to 2 ns after a rising
  edge), so setup and hold are checked at every SE pin, clock gate enable, OCC scan gate and reset
  synchronizer.

Release 1.0 was signed off at 8fa44db (run r10) and again at ba2fc1f (run r15). Release 1.1.1,
release 1.1 in the specification's ECO form, was SIGNOFF OPEN at 3b26627 on one equiv point that
the command cannot decide. The new layout replaces both, so the ECO stage (`flow/patch.mk`,
`flow/patch*.tcl`, `flow/eco_held_*`, `eco/`, `scripts/eco_tree.sh`, `scripts/eco_design.py` and
`signoff/gotland_lb_eco.toml`) is no longer part of the build or CI. Its files stay in the tree and
run at commit 3b26627.

## Targets and results

The bench figures are `signoff run signoff/gotland_lb.toml --only lock,design,bench,mutants` in CI on a
clean clone at 9db93a2, on the RTL that run r16 lays out. The layout rows are the flow's own figures
from run r16 (runs/r16_layout.rst); sign-off's timing, power, DRC and LVS of this layout are not
measured yet.

| Target | Limit | Measured | Measured by |
|---|---|---|---|
| Spread throughput, 256-byte packets to all outputs | >= 1000 beats per 1000 cycles | 1000 | signoff bench, +test=workload |
| Spread throughput, least over 32 to 2,048 bytes | >= 1000 | **906 (2,048 bytes); 967 at 1,792; 1000 up to 1,500** (missed, listed) | signoff bench, +test=workload |
| Single-output throughput, 256-byte packets | >= 500 | 500 | signoff bench, +test=workload |
| Single-output throughput, least over 32 to 2,048 bytes | >= 500 | 500 | signoff bench, +test=workload |
| Random flows, back-to-back packets of one flow | reported against 1000 | 893 (seed 1) | signoff bench, +test=random |
| Bus latency | exactly 2 core cycles | 2 | signoff bench, every run |
| Credit to next output beat | <= 6 egress cycles | 1 (largest seen) | signoff bench, +test=workload |
| Line and branch coverage of the RTL | >= 90% each | 100% lines (1,009 of 1,009), 100% branches (426 of 426) | scripts/coverage.sh in CI at 9db93a2 |
| Mutants caught, all modules / control | >= 26 of 30 / >= 14 of 20 | 28 of 30 / 19 of 20 | signoff mutants in CI at 9db93a2 |
| Bench on the synthesized and routed netlists | every run passes | 24 of 24, on the routed database before the post-route repair | signoff gatesim |
| Netlist equal to its synthesis | every register proved | 6 of 6, on the routed database before the post-route repair | signoff equiv |
| Setup, every mode, flow's SS | >= 0 | +24.5 ps (func, capture), +39.2 ps (shift) | the flow's post-route repair report, r16 |
| Hold, every mode, flow's FF | >= 0 | +3.0 ps (func, capture), +3.1 ps (shift, with scan_en and test_mode timed) | the flow's post-route repair report, r16 |
| Insertion delay and skew per domain | <= 420 ps, <= 80 ps | core 377.6 and 41.1 ps, egress 400.3 and 60.1 ps (flow's SPEF, SS) | the post-route repair pass, r16 |
| Router violations | 0 | 0 after 7 iterations | the flow's detailed router, r16 |
| Global-route overflow | 0 | 0 (876,884 um) | the flow's global router, r16 |
| Die area | <= 31,000 um2 | 30,999.0 um2, 249.048 x 124.470 um (the frozen outline) | flow/config.mk |
| Power, IR drop, DRC, LVS, views | see the limits | not run on this layout | signoff, make views |

Figures that rest on a macro path use the macro's typical-only view with a 10% derate and are
estimates. Sign-off figures are per mode and corner with extracted parasitics; the own checks
time with the flow's SPEF of the same database.

## What is closed and what is open

Closed:

- the rate at every packet size into one output: 500 beats per 1000 cycles from 32 to 2,048 bytes,
  and 1000 spread over the outputs up to 1,500 bytes (it was 716 at 1,500 and 479 at 2,048 before
  the lanes changed); the workload run measures it (doc/verification.rst, section Rate at every
  packet size), and sign-off's goals judge it;
- the exit from test mode with the resets low: `+test=test_mode` checks `in_credit`,
  `bus_out_valid` and every `outK_valid` at each edge from the exit, fails on the old
  synchronizers (`in_credit rose at core_clk edge 4 after the exit from test mode`) and passes on
  the new ones;
- `scan_en` and `test_mode` timed in shift mode, which sign-off reads: the early run on r16's
  placed database passes sdc, constrained and exceptions in every mode, and the flow's repair
  leaves shift hold at +3.1 ps at FF;
- the interface's twelve clarifications, among them that in test mode an access in the first hclk
  cycle after `hresetn` may get ERROR, which the bench's `+first_cycle_read` case now follows;
- CI on a clean clone at 9db93a2 passed: bench 18 of 18, mutants 28 of 30 and 19 of 20 (survivors
  5, 12 and 93, read in doc/verification.rst), coverage 100% of lines and branches, the placed
  design's checks and early sign-off, and the self-tests 27 of 27.

Open:

- The layout is not signed off. Sign-off's full run on run r16's handed-off database, its `--record`
  and `--release` runs, the own checks on it (scan shift, four-state, OCC simulation, SLVT share,
  clock tree, Gray spread, floorplan) and its views have not been run; `views/` still holds
  release 1.1.1's views, which sign-off's rebuilt check will refuse until `make views-commit`.
- The spread rate at 1,792 and 2,048 bytes (967 and 906 beats per 1000 cycles) misses the locked
  goal of 1000 at every size, listed in `signoff/pending`. With two lanes that each write one
  output word per cycle, the holding FIFO must hold the last beats of one packet and all that
  arrives while it is read out, about B + 26 beats for packets of B beats, and two 128x64 macros
  give 128 (doc/plan.rst, section Ingress credit loop and holding FIFO depth). The requirements fix
  both the FIFO and the rate, so the goal cannot be met by this architecture at 2,048 bytes.
- The Murphi models in `model/` still describe lanes that wait for whole packets. They were not
  updated or run for this RTL.
- Every figure through a register file rests on its typical-only view with a 10% derate, so
  power, IR drop and those paths are estimates once measured.

## Tools

The project needs the machine's `signoff` command (the project's sign-off; it is not part of this
repository), OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, Yosys with `read_slang`,
OpenROAD, Verilator, Icarus Verilog, KLayout, GNU patch and rsync, and, for `make model`, the
Debian package `rumur`.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: the bench and its mutants, coverage and its bad inputs, the flow through placement with its checks and early sign-off, the own checks' self-tests (about 20 minutes on 15 cores; 43 minutes on four) |
| `make bench`, `make coverage` | the bench through `signoff run`, and its line and branch coverage |
| `make place`, `make place-check`, `make check-floorplan`, `make early` | synthesis, floorplan, grid, scan swap and stitch, placement, and the checks of the placed design |
| `make cts`, `make route`, `make final`, `make eco` | clock tree, routing, fill, extraction and GDS, then the post-route repair: the handed-off database |
| `make final-checks` | the own checks on the synthesized and routed netlists |
| `make views`, `make views-check`, `make views-commit` | hand-off views in `build/views`, their read-back, and the copy of the LEF, Liberty and chain table into `views/` |
| `make signoff` | everything from a clean checkout: the database, its own checks, its views and the sign-off runs (`--record`, then `--release`) |
| `make model` | the Murphi models (outside CI) |

`build/` holds every result and is never committed. The flow's stages run on twelve threads, one
after another. Make builds a stage again only when its inputs are newer.

The bench, coverage and mutant figures are CI's on a clean clone at 9db93a2. The layout figures are
run r16's, from the RTL, constraints and flow files of commit c07430f, which later commits leave
unchanged; the sign-off checks named above ran on its routed database at 1b1f4ba with the crossing
entry of the following commit.
