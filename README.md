# Issoudun-SGDMA

Issoudun-SGDMA is the tensor scatter-gather copy unit of an accelerator cluster. Eight
identical copy tiles move FP8, BF16 and FP32 tensors of up to four dimensions inside the
cluster's shared memory, each through its own port of eight 32-bit banks, and a top level
queues descriptors in SRAM, dispatches them, counts completions on 64 semaphores, keeps a
completion log, and holds an APB4 register port, an IEEE 1149.1 TAP and memory BIST. It is
built in ASAP7 at 1.5 GHz with scan. The tile (`sgdma_tile`) is hardened once and placed
eight times in the top (`sgdma_top`).

![sgdma_top after placement](runs/sgdma_top-placed.png)

**Status: trial layout, not signed off.** Both levels are synthesized and placed at full
size, and the tile is routed to GDS. The top's clock tree and routing and the full
sign-off runs are not done yet.

## Targets and results

| target | requirement | measured | run |
|---|---|---|---|
| clock, tile | 1.5 GHz (666.7 ps) at SS 0.63 V 100 C, hold at FF | routed: setup +11.4 ps (SS), hold +10.9 ps (FF); partial sign-off run +13.8 and +10.2 | runs/sgdma_tile-route.rst, commit 448a814 |
| clock, top | the same | placed: setup +75.1 ps, ideal clocks (+4.5 ps on views from a tile routed with 8 threads) | CI run from a clean clone, commit 1b69485 |
| worst tile on the mixed-stride workload, depth 16 | at least 28 B/cycle | 29.5 B/cycle | bench `+test=mixed_stride`, commit ec9f0a2 |
| same at depth 4 | at least 20 B/cycle | 17.2 B/cycle (miss) | `scripts/throughput_depth4.py`, commit ec9f0a2 |
| read data to write, no collision | at most 7 cycles | 5 cycles | bench `+test=workload`, commit ec9f0a2 |
| skew within the tile | at most 60 ps | 19.5 ps (partial sign-off run) | runs/sgdma_tile-route.rst |
| tile outline | 1.25:1, 62% when routed | 164.5 x 132.0 um, 56.7% routed (under the target) | runs/sgdma_tile-route.rst |
| scan | 16 chains per tile, 8 at the top, within 1% | tile 911 to 912 flops (0.07%), top within 0.20% | placement, commit 9528c48 |
| tile size | about 38,000 cells | 63,622 cells at depth 16 | runs/trial-synthesis.rst |
| whole design | about 325,000 cells | about 529,000 cells | runs/trial-synthesis.rst |
| skew across the hierarchy, IR drop, idle power, SLVT share, BIST and IDCODE on the final netlist | see doc/spec.rst | not measured yet | |

## Closed and open

Closed at this commit: the interface specification, the reference and throughput models,
the protocol models, the RTL of every unit, a self-checking testbench whose twelve runs
all pass, sign-off's `lock`, `design`, `bench` and `mutants` checks at both levels (top 27 of 30
and 14 of 20 mutants caught, tile 26 of 30 and 17 of 20), synthesis and placement of both levels with scan, the
tile's clock tree, routing and GDS, equivalence of the last netlist of each level with
the RTL, the scan shift simulation through every chain of both placed levels (doc/scan.rst),
and the four-state reset check.

Open: the top's clock tree and routing, coverage, the whole sign-off run at each level,
the throughput at queue depth 4, the tile's routed utilization (56.7% against 62%), and the
size against the estimate. `signoff/pending` lists every open sign-off item that CI
runs. The throughput and size figures are judged by the specification's goals, which only
the whole sign-off run checks.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `sgdma_pkg.sv` holds the sizes |
| `tb/` | the top-level testbench, the SRAM models and unit benches |
| `model/` | the Python reference and throughput models, and the Murphi protocol models |
| `constraints/` | SDC by level and mode (`func`, `shift`, `capture`, `bist`) |
| `flow/` | the layout scripts by level and stage |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration and the open items |
| `doc/` | the specification, the interface, the design review, integration notes |
| `runs/` | records of the runs that decided something |
| `tools/` | the tool-specific make include, synthesis script and versions |

## Building and testing

The test command is `make ci`. It needs the machine's sign-off command `signoff`, the ASAP7
platform under `$FLOW_HOME`, Verilator, Python 3, and the synthesis, layout, simulation and
equivalence tools named in `tools/README.rst`, which also says which tool runs each step.
`.ci/run` installs what is missing and runs it. `make finish-tile place-top` builds the
tile to GDS and the top to detailed placement under `build/`. `make scan-sim-tile`,
`make scan-sim-top` and `make xcheck` run the scan shift simulation and the four-state
reset check, and `make model` the protocol models (they need Debian's `rumur`).
