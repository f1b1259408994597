# Gotland-LB

Gotland-LB is the flow-hash load-balancing splitter of a network packet broker. It takes a
time-ordered packet stream on a 128-bit credit link, hashes each packet's flow symmetrically
(CRC-32C over an ordered five-tuple key, so both directions of a flow meet), and sends it through
an indirection table to one of eight 64-bit analysis outputs on their own 1.2 GHz clock, with a
global watermark marker at a programmed interval. It also carries a 512-bit result bus across the
block in two register stages. The block is one flat level, `gotland_lb`, in ASAP7 with ten
`fakeregfile_128x64` macros, built with OpenROAD-flow-scripts and our own Tcl hooks, to be signed off
in the modes `func`, `shift` and `capture`.

![Run r16, the handed-off layout: placement coloured by unit, the ten register files outlined](runs/r16_final_small.png)

## Status

**The layout is SIGNOFF OPEN, not signed off.** `signoff run signoff/gotland_lb.toml --record` on run
r16's handed-off database passed 28 checks and left one open: the locked goal on the least spread
rate, which is 906 beats per 1000 cycles at 2,048 bytes and 967 at 1,792 against 1000. It stands in
`signoff/pending` with its cause: the holding FIFO's 128 entries cannot hold the last beats of one
packet and all that arrives while it is read out. Every other check passed, timing, power, IR drop,
DRC, LVS and the rebuilt views among them. The `--release` run on the same database, which must fail
on that open goal, was started and had not ended when these figures were written. The own checks
on the handed-off database all passed.

The layout is run r16 (runs/r16_layout.rst): the whole flow from synthesis to detailed routing on
the RTL, constraints and flow files of commit c07430f, then the post-route stage of commit c236f18
(flavour swaps for hold, and `test_mode`'s scan-output gates moved behind the port's input
buffer, with two nets routed). Later commits change views and documents only. Compared
with release 1.0 it holds three repairs and one feature:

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
the command cannot decide. The new layout replaces both, so the patch stage of release 1.1.1
(`flow/patch.mk`, `flow/patch*.tcl`, `eco/`, `scripts/eco_tree.sh`, `scripts/eco_design.py` and
`signoff/gotland_lb_eco.toml`) is no longer part of the build or CI. Its files stay in the tree and
run at commit 3b26627. Its held routing (`flow/eco_held_*`) now also routes the post-route stage's
two nets.

## Targets and results

The layout rows are sign-off's (`signoff run signoff/gotland_lb.toml --record`, run r16, at
commit 90a8fe6 on the handed-off database) unless the row names another tool. The bench, coverage
and mutant rows are CI's on a clean clone at 98ff7d7, on the same RTL and bench.

| Target | Limit | Measured | Measured by |
|---|---|---|---|
| Spread throughput, 256-byte packets to all outputs | >= 1000 beats per 1000 cycles | 1000 | signoff bench, +test=workload |
| Spread throughput, least over 32 to 2,048 bytes | >= 1000 | **906 (2,048 bytes); 967 at 1,792; 1000 up to 1,500** (missed, listed) | signoff bench, +test=workload |
| Single-output throughput, 256-byte packets | >= 500 | 500 | signoff bench, +test=workload |
| Single-output throughput, least over 32 to 2,048 bytes | >= 500 | 500 | signoff bench, +test=workload |
| Random flows, back-to-back packets of one flow | reported against 1000 | 893 (seed 1) | signoff bench, +test=random |
| Bus latency | exactly 2 core cycles | 2 | signoff bench, every run |
| Credit to next output beat | <= 6 egress cycles | 1 (largest seen) | signoff bench, +test=workload |
| Line and branch coverage of the RTL | >= 90% each | 100% lines (1,009 of 1,009), 100% branches (426 of 426) | scripts/coverage.sh in CI |
| Mutants caught, all modules / control | >= 26 of 30 / >= 14 of 20 | 28 of 30 / 19 of 20 | signoff mutants in CI |
| Bench on the synthesized and routed netlists | every run passes | 24 of 24 | signoff gatesim |
| Netlist equal to its synthesis / RTL | every register proved | equiv 6 of 6, rtl 7 of 7 | signoff equiv, rtl |
| Setup, every mode, SS / TT / FF | >= 0 | +24.5 / +194.5 / +243.4 ps (func, capture), +40.2 / +289.8 / +404.4 ps (shift) | signoff slack, 84 of 84 |
| Hold, every mode, SS / TT / FF | >= 0 | +17.9 / +9.2 / +3.0 ps (func, capture), +3.1 ps at FF (shift) | signoff slack |
| Clock-pin slew, TT | <= 60 ps | 56.4 ps | signoff clocks, 27 of 27 |
| Ports with a buffer, slew and capacitance | every port, Liberty limits | 19 of 19 | signoff electrical |
| Power on the workload, TT | reported | 128.3 mW, 89.6 mW of it in the register files (estimate) | signoff power |
| Static IR drop | <= 3% per rail | 1.08% (estimate) | signoff ir |
| DRC, LVS, routing | 0 violations, matched | drc 3 of 3 (0 violations in 65 of 325 windows), lvs 7 of 7, routing 6 of 6 | signoff drc, lvs, routing |
| Committed views equal to a fresh build | 11 of 11 | 11 of 11; read-back 81 of 81 | signoff rebuilt, make views-check |
| Insertion delay and skew per domain, SS | <= 420 ps, <= 80 ps | core 397.0 and 41.1 ps (shift), egress 399.8 and 60.1 ps (func) | scripts/clock_tree.tcl, flow's SPEF |
| scan_en at every clocked register input, shift | setup and hold timed, >= 0 | 18,326 of 18,326; hold +33.1 ps (FF) | scripts/scan_enable_timing.tcl, flow's SPEF |
| Die area | <= 31,000 um2 | 30,999.0 um2, 249.048 x 124.470 um (the frozen outline) | flow/config.mk, sign-off size |

Figures that rest on a register-file path or its power use the macro's typical-only view with a
10% derate and are estimates. Sign-off figures are per mode and corner with extracted parasitics;
the own checks time with the flow's SPEF of the same database.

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
- `scan_en` and `test_mode` timed in shift mode: sign-off's slack check times both as inputs against
  scan_clk and passes (hold +3.1 ps at FF in shift). `make final-scan-enable` finds a setup and a
  hold path from `scan_en` at all 18,326 clocked register inputs that it reaches, with hold +33.1 ps
  at FF, and fails with `0 of 18326 ... timed` on shift mode as it was constrained before
  (doc/verification.rst, section Scan enable in shift mode);
- `test_mode`'s port buffer: once shift mode timed `test_mode`, sign-off's electrical check found
  the 16 scan-output gates on the port net. The post-route stage moves them behind the port's
  input buffer, and electrical passes 19 of 19;
- the Murphi models now let a lane take a packet whose words are still arriving
  (`make model` at d9abda9: seven runs pass and all 28 broken variants are caught, listed in
  model/README.rst);
- the interface's twelve clarifications, among them that in test mode an access in the first hclk
  cycle after `hresetn` may get ERROR, which the bench's `+first_cycle_read` case now follows;
- CI on a clean clone at 98ff7d7 passed in 38 minutes: bench 18 of 18, mutants 28 of 30 and 19 of
  20 (survivors 5, 12 and 93, read in doc/verification.rst), coverage 100% of lines and branches,
  the placed design's checks and early sign-off, and the self-tests 30 of 30.

Open:

- The spread rate at 1,792 and 2,048 bytes (967 and 906 beats per 1000 cycles) misses the locked
  goal of 1000 at every size, listed in `signoff/pending`. With two lanes that each write one
  output word per cycle, the holding FIFO must hold the last beats of one packet and all that
  arrives while it is read out, about B + 26 beats for packets of B beats, and two 128x64 macros
  give 128 (doc/plan.rst, section Ingress credit loop and holding FIFO depth). The requirements fix
  both the FIFO and the rate, so the goal cannot be met by this architecture at 2,048 bytes.
- The `--release` run had not ended when these figures were written.
- The scan stitch (`flow/scan_stitch.tcl`) still gates the scan outputs at the `test_mode` port
  net, and only the post-route stage moves them behind the buffer. A new layout of the whole flow
  gets the same step, but the stitch itself is not mended.
- The post-route stage's full form (`ECO_EDITS=all`) reads its own setup wrongly after the swaps
  (-1,041.9 ps, where the saved database gives +24.5 ps), which starts placement edits that are
  not needed. The default form stops after the swaps.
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
| `make ci` | the test command: the bench and its mutants, coverage and its bad inputs, the flow through placement with its checks and early sign-off, the own checks' self-tests (38 minutes on 15 cores beside other runs; 43 minutes on four) |
| `make bench`, `make coverage` | the bench through `signoff run`, and its line and branch coverage |
| `make place`, `make place-check`, `make check-floorplan`, `make early` | synthesis, floorplan, grid, scan swap and stitch, placement, and the checks of the placed design |
| `make cts`, `make route`, `make final`, `make eco` | clock tree, routing, fill, extraction and GDS, then the post-route stage (flavour swaps for hold, the `test_mode` port rewire with its two nets routed, extraction and GDS): the handed-off database |
| `make final-checks` | the own checks on the synthesized and routed netlists |
| `make views`, `make views-check`, `make views-commit` | hand-off views in `build/views`, their read-back, and the copy of the LEF, Liberty and chain table into `views/` |
| `make signoff` | everything from a clean checkout: the database, its own checks, its views and the sign-off runs (`--record`, then `--release`) |
| `make model` | the Murphi models (outside CI) |

`build/` holds every result and is never committed. The flow's stages run on twelve threads, one
after another. Make builds a stage again only when its inputs are newer.

The bench, coverage and mutant figures are CI's on a clean clone at 98ff7d7. The layout and sign-off
figures are run r16's (runs/r16_layout.rst): the flow to detailed routing from commit c07430f, the
post-route stage from c236f18, views and sign-off at 90a8fe6. Later commits change documents only.
