# Issoudun-SGDMA

Issoudun-SGDMA is the tensor scatter-gather copy unit of an accelerator cluster. Eight
identical copy tiles move FP8, BF16 and FP32 tensors of up to four dimensions inside the
cluster's shared memory, each through its own port of eight 32-bit banks, and a top level
queues descriptors in SRAM, dispatches them, counts completions on 64 semaphores, keeps a
completion log, and holds an APB4 register port, an IEEE 1149.1 TAP and memory BIST. It is
built in ASAP7 at 1.5 GHz with scan. The tile (`sgdma_tile`) is hardened once and placed
eight times in the top (`sgdma_top`).

![sgdma_top after routing](runs/sgdma_top-routed-small.png)

**Release 1.0 is commit ff43bd0, signed off at both levels.** `make signoff
SIGNOFF_FLAGS=--release`, run as one command in a clean clone of ff43bd0, rebuilt both
levels to GDS with their hand-off views, and the sign-off command ended `SIGNOFF PASS`
under the release bars on the tile and then on the top, whose `levels` and `record`
checks passed too. All twelve project checks passed, and the target ended with exit 0
after 201 minutes. The hand-off views of the same clone read back with `HANDOFF VIEWS
PASS`. Later commits change only records, documents and checks that the release run does
not read.

The figures below come from that release run (*Sign-off of both levels*, release 1.0)
unless a row names another run.

## Targets and results

| target | requirement | measured | run |
|---|---|---|---|
| clock, tile | 1.5 GHz (666.7 ps) at SS 0.63 V 100 C, hold at FF, every mode | setup +5.5 ps, hold +10.7 ps | sign-off `slack` |
| clock, top | the same | setup +24.5 ps, hold +7.7 ps; flat with the tiles: setup +8.8 ps, hold +10.4 ps | sign-off `slack`, `make flat-timing` |
| worst tile on the mixed-stride workload, depth 16 | at least 28 B/cycle | 29.40 B/cycle | sign-off `bench` |
| same at depth 4 | at least 20 B/cycle | 25.07 B/cycle | `make throughput-depth4` |
| read data to write, no collision | at most 7 cycles | 5 cycles | sign-off `bench` |
| port skew | at most 33.3 ps at each level | tile 18.6 ps, top 11.2 ps | sign-off `clocks` |
| clock slew at TT | at most 60 ps | tile 31.0 ps, top 43.4 ps | sign-off `clocks` |
| skew within the tile | at most 60 ps | 32.0 ps (largest path skew, SS) | `make check-skew` |
| skew across the hierarchy | at most 120 ps | 51.0 ps spread over every register of both levels (SS) | `make check-skew` |
| tile outline | 1.25:1, 62% when routed | 157.4 x 126.4 um, 1.246:1, 62.2% routed | `make check-outline` |
| top | two rows of four tiles, channels at most 10 um, M1 to M7 | 647.1 x 360.7 um, clock pin in the north channel between tiles 1 and 2, signals on M2 to M7, M8 and M9 for power | sign-off `goals`, `make check-top` |
| SLVT share | at most 25% of cell area at each level | tile 4.88%, top 9.63% | `make check-vt` |
| idle power | at most 15% of full load | 9.55% for the top and eight tiles | `make check-power` |
| static IR drop | 3% in all, shared 0.5% tile and 1.9% top at workload power | tile 0.21% (VDD) and 0.22% (VSS), top 1.13% (VDD) and 1.05% (VSS), fed under 16 um bump pads | sign-off `ir` |
| scan | 16 chains per tile, 8 at the top, within 1% | shift through all 24 chains of the final netlists passes | `make scan-sim-tile`, `make scan-sim-top` |
| memory BIST and IDCODE on the final netlist | pass, and flag a seeded stuck bit | pass, and a stuck bit in each SRAM flagged | `make netlist-test` |
| no control output unknown after reset | four-state simulation | pass | `make xcheck` |
| coverage | 90% of lines and branches | top 99.9% and 99.8%, tile 100% and 100% | sign-off `coverage` |
| mutants | 85% of 30, 70% of 20 in control logic | tile 93.3% and 95.0%, top 90.0% and 75.0% | sign-off `mutants` |
| tile size | about 38,000 cells | 69,574 cells synthesized at depth 16 | sign-off `size` |
| whole design | about 325,000 cells | about 529,000 cells | *Trial synthesis and the queue depth* |

## Closed and open

Signed off in release 1.0: the specification and interface, the reference, throughput and
protocol models, the RTL with the small-queue change (the queue slot counted at arrival,
the pop credit reserved at issue), the self-checking testbench, both levels to GDS with
scan, clock trees, routing and the top's repair on its routed database, every check of the
sign-off command at both levels, and the project checks of scan, BIST and IDCODE, reset,
flat timing, skew, SLVT, idle power, the tile's outline, the depth-4 throughput and the
tile's clock gate. `make handoff` writes the hand-off views and `make check-handoff` reads
them back; *Integration notes*, *Scan chains* and *TAP instructions and registers* are
written for the integrators.

Open, and weaknesses that we know of:

- The design is about 529,000 cells against the estimate of 325,000, because the depth-16
  queues are kept for the 28 B/cycle goal. Depth 4 gives about 37,400 cells per tile and
  25.07 B/cycle on the worst tile.
- Mutants that only power can show survive the top-level bench, which may not look inside
  the design: the read pipeline's busy term (tile survivor 95) and the front's busy terms
  (tile survivor 12) hold the tile's root clock gate open while idle, as do the top
  run's survivors 98 and 99 on the same terms. `make unit-gate` catches each of these
  faults from inside the tile. Most terms of the tile's back-end busy never decide
  when the gate closes, because an open descriptor already keeps it open, so mutants on
  them will keep surviving. Tile survivor 27 (the decoder's idle case inverted) is
  unreachable from the ports by reading, not by proof.
- The tile meets setup by 5.5 ps at SS, the thinnest margin of the design, on the credit
  ledger's projection; its memory read inputs carry more hold buffering than they need.
- Flat timing does not join the two SPEF halves of the 7,847 nets that cross a tile pin,
  so boundary paths are slightly optimistic there.
- The top's DRC runs on a sample of windows, as the command draws them, and the SRAMs are
  black boxes in the top's GDS. The SRAM timing is typical only, so its paths at SS and FF
  are estimates.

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
