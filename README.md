# Issoudun-SGDMA

Issoudun-SGDMA is the tensor scatter-gather copy unit of an accelerator cluster. Eight
identical copy tiles move FP8, BF16 and FP32 tensors of up to four dimensions inside the
cluster's shared memory, each through its own port of eight 32-bit banks, and a top level
queues descriptors in SRAM, dispatches them, counts completions on 64 semaphores, keeps a
completion log, and holds an APB4 register port, an IEEE 1149.1 TAP and memory BIST. It is
built in ASAP7 at 1.5 GHz with scan. The tile (`sgdma_tile`) is hardened once and placed
eight times in the top (`sgdma_top`).

![sgdma_top after routing](runs/sgdma_top-routed.png)

**Status: not signed off, no release yet.** The release run, `make signoff
SIGNOFF_FLAGS=--release` from a clean clone of commit 055ac6a (frozen RTL of 448a814),
passed every check of the layout at both levels: timing in every mode and corner, port
skew, clock slews, IR drop, DRC, LVS by metal trace, routing and the grid, and every
project check but the depth-4 throughput of the frozen RTL. It still ended `SIGNOFF FAIL`, on three
faults of the project's own set-up that are fixed since: the tile's configuration held
the old memory-port budget, the target ran the top before the tile, whose own PASS the
top's `levels` check needs, and `runs/signoff.csv` held the figures of an older layout.
Since then the tile's RTL takes the small-queue change below, which meets the depth-4
throughput. Its layouts went through the flow with positive slack at both levels, but not
through sign-off. Release 1.0 needs a run with `--record` on the final layouts, its
commit, and then the release run of that commit.

Unless a row names another run, the figures below come from the release run of 055ac6a
(*Sign-off of both levels*, third sign-off).

## Targets and results

| target | requirement | measured | run |
|---|---|---|---|
| clock, tile | 1.5 GHz (666.7 ps) at SS 0.63 V 100 C, hold at FF, every mode | setup +8.4 ps, hold +9.1 ps | sign-off `slack`, 055ac6a |
| clock, top | the same | setup +9.6 ps, hold +9.8 ps; flat with the tiles: setup +12.3 ps, hold +10.2 ps | sign-off `slack`, `make flat-timing`, 055ac6a |
| worst tile on the mixed-stride workload, depth 16 | at least 28 B/cycle | 29.5 B/cycle (frozen RTL); 29.40 with the small-queue RTL | sign-off `bench`; *Throughput at queue depth 4* |
| same at depth 4 | at least 20 B/cycle | 17.2 B/cycle with the frozen RTL (miss); 25.07 with the small-queue RTL | `make throughput-depth4` on 055ac6a and on 026de9e |
| read data to write, no collision | at most 7 cycles | 5 cycles | sign-off `bench` |
| port skew | at most 33.3 ps at each level | tile 7.1 ps, top 10.6 ps | sign-off `clocks`, 055ac6a |
| clock slew at TT | at most 60 ps | tile 30.9 ps, top 33.7 ps | sign-off `clocks`, 055ac6a |
| skew within the tile | at most 60 ps | 31.9 ps (largest path skew, SS) | `make check-skew`, 055ac6a |
| skew across the hierarchy | at most 120 ps | 35.3 ps spread over every register of both levels (SS) | `make check-skew`, 055ac6a |
| tile outline | 1.25:1, 62% when routed | 157.0 x 126.1 um, 62.1% routed | `make check-outline`, 055ac6a |
| top | two rows of four tiles, channels at most 10 um, M1 to M7 | 646.7 x 360.2 um, 5.3 um channels, clock pin in the north channel between tiles 1 and 2, signals on M2 to M7, M8 and M9 for power | sign-off `goals`, `make check-top` |
| SLVT share | at most 25% of cell area at each level | tile 4.28%, top 8.60% | `make check-vt`, 055ac6a |
| idle power | at most 15% of full load | 9.65% for the top and eight tiles | `make check-power`, 055ac6a |
| static IR drop | 3% in all, shared 0.5% tile and 1.9% top at workload power | tile 0.29% (VDD), top 1.11% (VDD) and 0.99% (VSS), fed under 16 um bump pads | sign-off `ir`, 055ac6a |
| scan | 16 chains per tile, 8 at the top, within 1% | shift through all 24 chains of the final netlists passes | `make scan-sim-tile`, `make scan-sim-top`, 055ac6a |
| memory BIST and IDCODE on the final netlist | pass, and flag a seeded stuck bit | pass, and a stuck bit in each SRAM flagged | `make netlist-test`, 055ac6a |
| no control output unknown after reset | four-state simulation | pass | `make xcheck`, 055ac6a |
| coverage | 90% of lines and branches | top 99.9% and 99.8%, tile 100% and 100% | sign-off `coverage` |
| tile size | about 38,000 cells | 69,136 cells synthesized at depth 16 (69,574 with the small-queue RTL) | *Throughput at queue depth 4* |
| whole design | about 325,000 cells | about 529,000 cells | *Trial synthesis and the queue depth* |

## Closed and open

Closed: the specification and interface, the reference, throughput and protocol models,
the RTL, a self-checking testbench with every protocol-model counterexample as a case,
both levels to GDS with scan, clock trees, routing and the top's repair on its routed
database, equivalence of each level's final netlist with the RTL, and, on the layouts of
055ac6a, every sign-off check of the layout at both levels and the project checks of
scan, BIST and IDCODE, reset, SLVT and idle power. The top's clock now enters in the north
channel between tiles 1 and 2, which cut its mean latency from 566 to 391 ps at SS, and
the tile's memory-port budgets are derived from the top's (*Issoudun-SGDMA
specification*, Clock and Timing budgets). `make handoff` writes the hand-off views and
`make check-handoff` reads them back; *Integration notes*, *Scan chains* and *TAP
instructions and registers* are written for the integrators.

Open:

- No `make signoff` run has yet given `SIGNOFF PASS`. The release run of 055ac6a failed
  on the set-up faults above, and the layouts of the small-queue RTL have not been through
  sign-off. `runs/signoff.csv` must be renewed with `--record` on the final layouts first.
- The small-queue change: a control mutant of the read pipeline's busy term
  (`|stage_valid` inverted) survives the bench, its new runs included, and needs a better
  test.
- The design is about 529,000 cells against the estimate of 325,000, because the depth-16
  queues are kept for throughput.
- `make check-handoff` reads every view of 055ac6a back and finds them equal to the
  layouts, but fails on the top's 27 unconstrained endpoints (23 unread APB input bits and
  the first stages of four reset synchronizers), which the integration notes list.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `sgdma_pkg.sv` holds the sizes |
| `tb/` | the top-level testbench, the SRAM models, unit benches, the netlist and power benches |
| `model/` | the Python reference and throughput models, and the Murphi protocol models |
| `constraints/` | SDC by level and mode (`func`, `shift`, `capture`, `bist`) |
| `flow/` | the layout scripts by level and stage, and the hand-off views |
| `scripts/` | the project's own checks |
| `make/` | make includes of the netlist, power and timing checks |
| `signoff/` | sign-off configuration and the open items (`signoff/pending`) |
| `doc/` | the specification, the interface, the design review, integration, scan and TAP notes |
| `runs/` | records of the runs that decided something, and the sign-off figures |
| `tools/` | the tool-specific make include, synthesis script and versions |

## Building and testing

The test command is `make ci`. It needs the machine's sign-off command `signoff`, the ASAP7
platform under `$FLOW_HOME`, Verilator, Python 3, and the synthesis, layout, simulation and
equivalence tools named in `tools/README.rst`, which also says which tool runs each step.
`.ci/run` installs what is missing and runs it. CI runs the sign-off command's `lock`,
`design`, `bench`, `mutants` and `coverage` checks at both levels, the model self-checks,
both levels to GDS, the floorplan and scan check, the early sign-off run of each placed
level, the routed slack and router markers against `signoff/pending`, and equivalence of
each level's last netlist with the RTL.

| target | what it does |
|---|---|
| `make finish-tile finish-top` | both levels to GDS under `build/` |
| `make handoff` | GDS, abstract LEF, Liberty at SS, TT and FF, netlist, SPEF and the SDC of each mode, for both levels, under `build/handoff/` |
| `make signoff` | both levels to GDS with their views, then the sign-off command on the tile and after it on the top, with `make project-checks` beside them; `SIGNOFF_FLAGS=--release` applies the release bars |
| `make project-checks` | the project's own checks, each held to its row in `signoff/pending` |
| `make scan-sim-tile`, `make scan-sim-top` | scan shift through every chain of the final netlists |
| `make netlist-test` | IDCODE and memory BIST, with a stuck bit in each SRAM, on the final netlists |
| `make xcheck` | four-state simulation: no control output unknown after reset |
| `make check-vt`, `make check-power` | SLVT share of each level; idle against full-load power |
| `make flat-timing`, `make check-skew` | the top and its tiles timed flat; clock skew within a tile and across the levels |
| `make check-outline`, `make throughput-depth4` | the routed tile's aspect and utilization; throughput at `QUEUE_DEPTH` 4 |
| `make unit-gate` | the tile's root clock gate from inside, on four seeds and seven mutants of its enable |
| `make check-handoff` | every hand-off view read back in the layout and timing tools |
| `make model` | the protocol models (they need Debian's `rumur`) |
