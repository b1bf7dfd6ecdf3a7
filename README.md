# Issoudun-SGDMA

Issoudun-SGDMA is the tensor scatter-gather copy unit of an accelerator cluster. Eight
identical copy tiles move FP8, BF16 and FP32 tensors of up to four dimensions inside the
cluster's shared memory, each through its own port of eight 32-bit banks, and a top level
queues descriptors in SRAM, dispatches them, counts completions on 64 semaphores, keeps a
completion log, and holds an APB4 register port, an IEEE 1149.1 TAP and memory BIST. It is
built in ASAP7 at 1.5 GHz with scan. The tile (`sgdma_tile`) is hardened once and placed
eight times in the top (`sgdma_top`).

![sgdma_top after routing](runs/sgdma_top-routed-small.png)

**Release 1.3 is commit 9822362, the functional ECO of release 1.2, signed off at both
levels** with `make signoff SIGNOFF_FLAGS=--release` from a clean clone (2 h 42 min,
`SIGNOFF PASS` at the tile and the top, every project check passed; *Sign-off of both
levels*, release 1.3). It mends four faults that release 1.2 shows at its pins:
`test_mode` now enters `clk` through a synchronizer of its own, the BIST done bit is final two cycles before busy falls, a
completion counts as taken when the round-robin arbiter takes it, and a queued word that
waits past the range of its age stamp still reads as past the age limit (*What changed
from release 1.2*). Release 1.2's layouts are rebuilt as before and checked bit for bit
against `eco/release-1.2.sha256`; the RTL and test changes are patches in `eco/`, and a
stage of each level builds the new registers and gates in release 1.2's routed database
without moving a cell (*Functional ECO of release 1.3*). The `--record` run on the
layouts of 79fed4a wrote the figures of the column "release 1.3" below, and the release
run rebuilt those layouts bit for bit from an empty build folder and found every figure
equal. The commits after 9822362 change benches, CI and documents, not the layouts.

**Release 1.2 is the functional ECO of release 1.1 (c6fadd7), and was not released.** The
tile drops a write credit pulse that no write of its bank waits for, and the top's IDCODE
reads version 2 (0x25D4A001). Its `--record` run on the layouts of f4a04a3 ended `SIGNOFF
PASS` at both levels with every project check passed (the column "release 1.2" below);
no release run was made before release 1.3 replaced it.

**Release 1.1 is commit e3f20c4, signed off at both levels** with `make signoff
SIGNOFF_FLAGS=--release` from a clean clone (175 minutes, `SIGNOFF PASS` at the tile and
the top, every project check passed; *Sign-off of both levels*, release 1.1). It carries
the area recovery of the tile: each reorder-queue slot loads the word of its own parity
on a clock gate of its own, which takes the tile from 69,574 to 48,670 synthesized cells
and the whole design from 572,864 to 405,632 (*Area recovery of the tile*). The picture
above and the column "release 1.1" below come from that run.

**Release 1.0 is commit ff43bd0, signed off at both levels** with `make signoff
SIGNOFF_FLAGS=--release` from a clean clone (201 minutes, *Sign-off of both levels*,
release 1.0).

Releases 1.3, 1.1 and 1.0 rebuild and sign off from their own commits, for example `git
checkout e3f20c4 && make signoff SIGNOFF_FLAGS=--release`, and release 1.2 with `git
checkout c6fadd7 && make signoff`. In this tree `make finish-tile finish-top` still builds
release 1.1's layouts under `build/`, `make eco` checks them against
`eco/release-1.1.sha256` and applies release 1.2's ECO under `build/eco/`, and `make eco2`
checks that result against `eco/release-1.2.sha256` and applies release 1.3's under
`build/eco2/`. Release 1.2's sign-off configurations (`signoff/*_eco.toml`), the synthesis
and equivalence of its patched RTL (`make eco-synth`, `make eco-equiv-tile`, `make
eco-equiv-top`) and its picture target stay in the tree outside the build and CI; they
run at c6fadd7.

## What changed from release 1.2

* `test_mode` from the TAP overrode the `clk` synchronizers of the APB request, the BIST
  request, `presetn` and the `pclk` half's reset report with no synchronizer of its own.
  Set in the last `pclk` cycle of an APB write, it made the bridge's `clk` half drop its
  acknowledge, so the `pclk` half started the same write again and the next access
  completed with the stale response; a BIST request under `test_mode` followed by
  Test-Logic-Reset started a run. It now crosses through one `sgdma_sync`, whose copy is
  the override, the bridge keeps acknowledge while that copy is 1, and the BIST request's
  edge detector sees no edge when the override lifts. The functional mode's constraints
  leave `test_mode` free, and the test modes hold the TAP's flop and the copy
  (`constraints/sgdma_top/eco2`). Release 1.2's layout misses setup by 166.8 ps under
  these constraints, on the unsynchronized path (flow extraction).
* The BIST done bit is set two `clk` cycles before busy falls, as the TAP document says,
  so a poll that reads busy 0 reads the result.
* Dispatch counts a completion as taken when the arbiter takes it, not when it lands, so a
  fence waits for the records ahead of it and STATUS shows a tile busy until then.
* Each reorder queue counts the words queued before the last two marks, one every
  `QUEUE_AGE_LIMIT` cycles, and a word queued before the earlier mark sets the head age to
  its maximum, so the age hold holds for a word that waited past its stamp's range
  (*Specification*, Reorder queues). Stamps are at least 8 bits at every depth.
* The tile gains 663 cells (81 registers) on the sites of filler cells, and the top 30 (2
  registers); no start cell moved, was resized or removed. The new registers are not on a
  scan chain. In fresh sessions with the flow's extraction, setup and hold are as in
  release 1.2 at both levels (tile +12.0 / +11.0 ps, top +20.4 / +9.2 ps), and the new
  paths keep at least 17.6 ps of setup and 14.7 ps of hold (*Functional ECO of release
  1.3*).
* Benches for each fault, written from the documents, fail on release 1.2's RTL and pass on
  release 1.3's: `make top-faults` (test_mode, bist_done, completion_taken) and `make
  queue-age` (at depths 16, 4 and 20). The queue-age bench is an extra bench of the tile's
  sign-off and the completion bench one of the top's.

## What changed from release 1.1

* A registered `mem_wr_credit` pulse on a bank whose write-order ring is empty (read and
  write pointers equal, credit count not 0) is dropped, for the credit ledger and for
  retirement alike. Release 1.1 counted such a pulse whenever the tile's clock ran, which
  could keep the root clock gate open for good and leave a descriptor uncompleted or
  completed early. The specification derives that at most nine credits of a bank are
  reserved and not yet written, which makes the test exact (*Specification*, Credits and
  completion), and the interface says what the tile does with every stray pulse
  (*Interface of Issoudun-SGDMA*, Shared-memory port). A pulse while writes of that bank
  wait for credits still retires the oldest one early.
* IDCODE is 0x25D4A001, version 0x2, so that test can tell release 1.2 from 1.1 and 1.0
  (0x15D4A001; *TAP instructions and registers*).
* The base layers of both levels are release 1.1's apart from the new cells. The tile
  gains 118 cells (87 gates of the filter and 31 repeaters of its long nets) on the sites
  of 509 filler cells, and the top 6 cells on 21; no other cell moved, was resized or
  removed, and 305 and 16 nets were routed again. The pins, outlines, clock trees and scan
  chains are unchanged, and the scan description regenerated from the ECO netlists is the
  same.
* `make stray-credit` runs a tile bench with a stray pulse on each bank in each window of
  the change, then checked traffic: it fails on release 1.1's RTL and netlist and passes
  on the patched RTL and the ECO netlist, and it is an extra bench of the tile's sign-off.
  The netlist test reads the new IDCODE on the ECO'd top.
* `make signoff` rebuilds release 1.1, applies both ECOs, and signs off the ECO
  configurations (`signoff/sgdma_tile_eco.toml`, `signoff/sgdma_top_eco.toml`) with their
  `[frozen]` tables and goals; the project checks and hand-off views come from the ECO'd
  layouts. CI runs the ECO stages after routing and proves each ECO netlist equivalent to
  the patched RTL. A rehearsal of 48a9eb8 from a clean clone with an empty environment passed
  in 30 minutes, four parts at a time; one of e7c7962, three parts at a time and with the
  unit tests and the ECO's tests in one part, took 38. The rehearsals of 171070b and
  48a9eb8, at 4 threads, gave the ECO'd layouts of both levels the same bit for bit as
  the working build's at 8 threads.

## What changed from release 1.0

* The reorder queues: a fixed even and odd word for each slot in place of a per-slot
  choice, and a clock gate for each of the 128 slots in place of their hold multiplexers
  (design review A1 to A5 and B1 to B7, *Specification*, Reorder queues and Slot clock
  gates). The locked testbench, the mutants, coverage and equivalence pass unchanged; a
  new unit bench drives the queue slots and their gates (`make unit-queue`).
* The tile's outline, 144.9 by 116.4 um at 61.9% routed (157.4 by 126.4 um before), and
  the top's, 597.0 by 340.7 um (647.1 by 360.7 um), with the slot registers of each slot
  in a strip of their own and stitched into scan as one group (207 lockup latches a tile,
  47 before).
* The repair stages on the routed databases: hold buffers that the tile's memory read
  inputs do not need come off, each input of the tile and each port path of the top is
  balanced between setup and hold, shift paths at the top get hold on the extracted
  wires, and a delay limit on the tile's root clock gate enable keeps the timing view's
  minimum period under the clock period (*Area recovery of the tile*, Closing the
  margins).
* The top's power grid stops its spine straps a halo short of the tiles and SRAMs, and
  the placement stage puts back a port buffer that its repair folded into logic.
* CI runs the sources of each level, the unit tests and the flow side by side: 26 minutes in
  a rehearsal of 60c3907 from a clean clone with an empty environment, against 37 before,
  where the two levels' sign-off source checks (bench, mutants, coverage) had run one after
  the other ahead of the flow. The unit tests of the mutant survivors (7 minutes on 2
  threads) came after the release. A rehearsal of 75aa03c with them took 31 minutes, all
  of it beside the last half hour of the release run, and one of 0058ab1 took 24 minutes
  alone.

## Targets and results

| target | requirement | release 1.0 (ff43bd0) | release 1.1 (e3f20c4) | release 1.2 (`--record` run of f4a04a3) | release 1.3 (9822362; `--record` run of 79fed4a, release run equal) | run |
|---|---|---|---|---|---|---|
| clock, tile | 1.5 GHz (666.7 ps) at SS 0.63 V 100 C, hold at FF, every mode | setup +5.5 ps, hold +10.7 ps | setup +12.6 ps, hold +11.1 ps | setup +11.9 ps, hold +11.1 ps | setup +13.3 ps, hold +11.1 ps | sign-off `slack` |
| clock, top | the same | setup +24.5 ps, hold +7.7 ps | setup +17.1 ps, hold +10.3 ps | setup +17.1 ps, hold +10.3 ps | setup +17.2 ps, hold +10.3 ps | sign-off `slack` |
| margins, both levels | 10 ps of setup and hold (release 1.1 aim) | not met | met: tile +12.6 / +11.1 ps, top +17.1 / +10.3 ps | met: tile +11.9 / +11.1 ps, top +17.1 / +10.3 ps | met: tile +13.3 / +11.1 ps, top +17.2 / +10.3 ps | sign-off `slack` |
| worst tile on the mixed-stride workload, depth 16 | at least 28 B/cycle | 29.40 B/cycle | 29.40 B/cycle | 29.40 B/cycle | 29.40 B/cycle | sign-off `bench` |
| same at depth 4 | at least 20 B/cycle | 25.07 B/cycle | 25.07 B/cycle | 25.07 B/cycle | 25.07 B/cycle | `make throughput-depth4` |
| read data to write, no collision | at most 7 cycles | 5 cycles | 5 cycles | 5 cycles | 5 cycles | sign-off `bench` |
| tile size | at most 55,000 cells (release 1.1 goal) | 69,574 | 48,670 | 48,298 (patched RTL, synthesized for equivalence only); the layout holds release 1.1's cells and 118 more | 48,864 (patched RTL); the layout holds release 1.2's cells and 663 more | sign-off `size` |
| whole design | about 325,000 cells | 572,864 (8 x 69,574 + 16,272) | 405,632 (8 x 48,670 + 16,272) | 402,643 (8 x 48,298 + 16,259) synthesized; 401,914 logic cells in the ECO netlists | 406,988 (8 x 48,864 + 16,076) synthesized; 406,339 logic cells in the ECO netlists | sign-off `size` of both levels |
| tile outline | 1.25:1, 62% when routed | 157.4 x 126.4 um, 62.2% | 144.9 x 116.4 um, 61.9% | 144.9 x 116.4 um, 62.0% | 144.9 x 116.4 um, 62.5% | `make check-outline` |
| top | two rows of four tiles, channels at most 10 um | 647.1 x 360.7 um | 597.0 x 340.7 um, channels 5.0 um | 597.0 x 340.7 um, channels 5.0 um (unchanged) | 597.0 x 340.7 um, channels 5.0 um (unchanged) | `make check-top` |
| port skew | at most 33.3 ps at each level | tile 18.6 ps, top 11.2 ps | tile 15.2 ps, top 12.5 ps | tile 15.2 ps, top 12.5 ps | tile 15.1 ps, top 12.5 ps | sign-off `clocks` |
| skew within the tile, across the levels | at most 60 ps, 120 ps | 32.0 ps, 51.0 ps | 25.1 ps, 48.5 ps (53.3 ps with the flat-timing join after the release) | 25.1 ps, 53.3 ps | 25.1 ps, 53.3 ps | `make check-skew` |
| SLVT share | at most 25% of cell area | tile 4.88%, top 9.63% | tile 6.11%, top 9.53% | tile 6.14%, top 9.53% | tile 6.11%, top 9.54% | `make check-vt` |
| idle power | at most 15% of full load | 9.55% | 12.24% | 12.24% | 12.19% | `make check-power` |
| power on the workload, TT | | tile 13.0 mW, top with tiles 153.8 mW | tile 10.6 mW, top with tiles 136.0 mW | tile 10.6 mW, top with tiles 136.0 mW | tile 10.6 mW, top with tiles 136.3 mW | sign-off `power` |
| static IR drop | tile 0.5%, top 1.9% at workload power | tile 0.21% / 0.22%, top 1.13% / 1.05% | tile 0.35% / 0.30%, top 1.25% / 1.07% | tile 0.35%, top 1.25% (worse rail) | tile 0.35%, top 1.25% (worse rail) | sign-off `ir` |
| scan | 16 chains per tile, 8 at the top, within 1% | pass | pass; tile 915 to 916 flops a chain, 207 lockup latches; top 654 to 655, 8 latches | pass, chains unchanged | pass, chains unchanged; the 81 new registers of each tile and 2 of the top are not on a chain | `make check-tile`, `make scan-sim-tile`, `make scan-sim-top` |
| memory BIST and IDCODE on the final netlist | pass, and flag a seeded stuck bit | pass | pass (4 runs) | pass, IDCODE 0x25D4A001 (4 runs) | pass, IDCODE 0x25D4A001 (4 runs) | `make netlist-test` |
| no control output unknown after reset | four-state simulation | pass | pass | pass | pass | `make xcheck` |
| coverage | 90% of lines and branches | top 99.9% / 99.8%, tile 100% / 100% | top 99.9% / 99.8%, tile 100% / 100% | top 99.9% / 99.8%, tile 100% / 100% | top 99.9% / 99.8%, tile 100% / 100% | sign-off `coverage` |
| mutants | 85% of 30, 70% of 20 in control logic | tile 93.3% / 95.0%, top 90.0% / 75.0% | tile 93.3% / 95.0%, top 90.0% / 75.0% | tile 93.3% / 95.0%, top 90.0% / 70.0% | tile 93.3% / 95.0% (90.0% control in the release run, which leaves out the extra benches), top 90.0% / 70.0% | sign-off `mutants` |
| stray write credits | a pulse that no write waits for is dropped (release 1.2) | | | pass: 104 cases a seed on 2 seeds, on the patched RTL and the ECO netlist; 7 mutants caught; fails on release 1.1 | pass, on release 1.3's RTL and tile netlist | `make stray-credit` |
| ECO of release 1.1 | start databases bit for bit, no start cell moved, removed or resized | | | met: tile 118 cells added, 305 nets rerouted; top 6 and 16 |  | `make eco-start`, sign-off `frozen` and `goals` |
| queue age past the stamps' range | a word past the limit never reads younger (release 1.3) | | | | pass: every bank, 3 and 4 words past the range, mark phase swept; fails on release 1.2; 16 edits of the counts caught | `make queue-age`, sign-off `bench` (extra bench) |
| test_mode, BIST done, completions taken | the interface's and TAP document's outcomes (release 1.3) | | | | pass on release 1.3's RTL; each fails on release 1.2's | `make top-faults` |
| ECO of release 1.2 | start databases bit for bit, no start cell moved, removed or resized | | | | met: tile 663 cells added, 1,225 nets rerouted; top 30 and 62 | `make eco2-start`, sign-off `frozen` and `goals` |

## Closed and open

Release 1.3 (9822362) is signed off at both levels: its release run from a clean clone
ended `SIGNOFF PASS` at the tile and the top with every project check passed, and `make
check-handoff` read its hand-off views back (`HANDOFF VIEWS PASS`). The four faults'
benches fail on release 1.2 and pass on it. Under the release bars, which leave the extra
benches out, the tile's control mutants read 18 of 20 and the top's 14 of 20; with them
(`--record`) the tile's read 19 of 20.

Signed off in releases 1.0, 1.1 and 1.3: the specification and interface, the reference,
throughput and protocol models, the RTL, the self-checking testbench, both levels to GDS
with scan, clock trees, routing and repair on the routed databases, every check of the
sign-off command at both levels, and the project checks. `make handoff` writes the
hand-off views and `make check-handoff` reads them back; *Integration notes*, *Scan
chains* and *TAP instructions and registers* are written for the integrators.

Open, and weaknesses that we know of:

- Release 1.2 had no release run; release 1.3 replaces it.
- The 81 registers that release 1.3 adds to each tile and the 2 at the top are not on a
  scan chain: an ECO on the routed database can't stitch them without moving the chains.
  Their logic is covered by the functional benches only.
- Release 1.3's benches run in the simulator with fixed clock phases. The test_mode bench
  moves `tck` in 1 ns steps at eight `pclk` phases against `clk`; release 1.2 fails in the
  same trials at all eight, so a window edge that moves by less than a `clk` cycle is not
  seen. Its back-to-back trials repeat one pattern of five accesses to the semaphore
  registers, and its check that an access started under `test_mode` waits for it to clear
  never fired on release 1.2, whose fault shows as lost writes and stale reads. The
  completion bench can't stall the STATUS case for less than about 1,100 cycles, because
  of its reads, and each case sends one fixed set of copies. The bist_done bench reaches inside the design to delay the done bit, so it is a project
  check and not a sign-off bench, and it tries delays up to 150 ps only. The queue-age
  bench holds at most four words a bank, and its longest wait is 4,110 cycles, so a fix
  that only widened the stamps to 13 bits or more would pass it.
- The locked top-level testbench's APB driver changes its outputs and samples
  `apb_pready` on the same `pclk` edge; under the simulator's scheduling the block then
  never sees `apb_psel` still high on the edge that ends an access, so the testbench
  could not show release 1.2's `test_mode` fault. The release 1.3 benches drive the APB
  pins 1 ns after the edge.
- The top's control mutants are at the bar, 14 of 20, as in release 1.2. New survivor 97
  inverts bit 4 of a queue's marked count at a mark, which the top's bench never reaches,
  since no word there waits past the limit; `make queue-age` catches the same edit on the
  tile, as it catches the tile's new survivor 92 (bit 0 of bank 2's aged count held at 0).
  The other survivors are release 1.2's, renumbered, and `make unit-survivors` answers
  them as before.
- The stray-credit bench checks that the root clock gate closes only through a probe into
  the tile, which its sign-off runs leave out. Before the gate closes it tries the pulse
  1 to 9 cycles after the last credit on every bank, with one copy and one release delay
  a case. A stray pulse while writes of its bank wait for credits is not tested, since
  the design takes it as a credit by definition.
- The register block's VERSION register still reads 0x00010000; only the IDCODE tells
  release 1.2 and later from 1.1 and 1.0, and nothing tells 1.3 from 1.2 at the pins.

- The whole design is 405,632 synthesized cells against the requirements' estimate of
  325,000. The queues are at their planned size (18,200 cells with the hierarchy kept,
  plan 19,000); the rest of the tile (30,275) and the top are as at release 1.0.
- The slot clock gates add a level to the tile's tree: its latency at SS went from 193 to
  220 ps, and the 5% derates take that much more of every port window at both levels.
  The top's hold is +10.3 ps, just over the 10 ps aim, on a descriptor link input.
- The flow and sign-off read the top's port paths differently, and the repair balances
  them against targets set from that comparison (22 ps setup, 12 ps hold in the flow's
  terms). `make port-readings` times every link and memory input under both extractions,
  one corner a session: on release 1.1's layouts sign-off reads setup at SS between 8.0
  ps worse and 6.4 ps better (mean 2.8 ps worse) and hold at FF between 5.1 ps worse and
  0.9 ps better. The clock channel from the clock pin is routed 0.16 um wide on M7, and
  sign-off's extraction, whose rules hold one width a layer, gives it the resistance of a
  minimum-width wire (2,088 ohm against 371), so its wire delay is 21 ps there against
  10 ps in the flow. Every top register's clock passes through it, so the shift is common
  to launch and capture and moves a port path only through the 5% derates and the
  trunk's slew (about 2 ps on the worst input). The rest of each port's difference comes
  from the tree's branches below the root, traced on one path only.
- The tile's timing view takes its minimum period from the root clock gate's enable check,
  counted about 50 ps more strictly than the timer counts it. The repair holds that period
  at 658.7 ps, 8.0 ps under the clock, through a delay limit on the enable.
- Mutants that the top-level bench does not show. The slot-gate enable mutants are caught
  only by `make unit-queue`, since sign-off's bench refuses a bind into the design.
  `make unit-survivors` applies each survivor of the 1.1 sign-off runs to a copy of
  release 1.3's RTL, and unit benches catch seven of the eleven: top 12, 15, 98, 99 and
  102 and tile 13 and 95. Four are listed as misses, since none of them has shown an effect: top 28 and
  93 (the issue and decode terms of the front's busy flag), top 107 (the walk's constants
  loaded in every cycle) and tile 28 (the decoder's IDLE match in the logic of its entry
  count). A copy of the tile with each of them ran beside the RTL for 100,000 cycles on
  each of five seeds with no difference at its pins or its root clock gate. That is
  random simulation, not a proof. Tile 28's edit takes the case statement as a parallel
  select, which is one reading of the mutation.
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
`.ci/run` installs what is missing and runs it. CI runs, in parallel parts, the sign-off
command's `lock`, `design`, `bench`, `mutants` and `coverage` checks of release 1.3's ECO
configurations on the patched sources, the model self-checks, unit benches, and the
stray-credit, queue-age and top-fault benches on the RTL, both levels to release 1.1's
GDS, the floorplan and scan check, the early sign-off run of each placed level, the routed
slack and router markers against `signoff/pending`, and the ECO stages of releases 1.2 and
1.3; at the end it proves each release 1.3 ECO netlist equivalent to the patched RTL. A
rehearsal of 4b01e8f from a clean clone with an empty environment passed in 41 minutes,
four parts at a time, and gave the release 1.3 DEF and GDS of both levels the same bit
for bit at 4 threads as the working build's at 8 (one of 15ba847 took 42).

The layouts of release 1.1 came out the same bit for bit (DEF of both levels) at 8 threads
in the working build and in the release run's clean clone, and at 4 in a CI rehearsal.
A whole `make signoff` takes about three hours on 15 cores and peaks near 41 GB, most of
it in the top's `clocks` check, which times four audits at SS one after another.

| target | what it does |
|---|---|
| `make finish-tile finish-top` | release 1.1's layouts of both levels under `build/` |
| `make eco` | release 1.2: the start databases checked against release 1.1's sums, then the tile's ECO, its views, and the top's ECO, under `build/eco/` |
| `make eco2` | release 1.3: release 1.2's databases checked against `eco/release-1.2.sha256`, then the tile's ECO, its views, and the top's ECO, under `build/eco2/` |
| `make eco2-src`, `make eco2-synth` | release 1.3's patched copy of the sources, and its synthesis, from which the new registers' logic is taken |
| `make eco2-equiv-tile`, `make eco2-equiv-top` | each release 1.3 ECO netlist against its patched RTL |
| `make eco2-picture` | the tile after release 1.3's ECO with its new gates marked (`runs/sgdma_tile-eco2.png`) |
| `make stray-credit` | the stray-credit bench on release 1.1's RTL (must fail), release 1.3's RTL, its tile netlist, and seven mutants of the filter |
| `make queue-age` | the queue-age bench on release 1.2's RTL (must fail at depths 16 and 4) and on release 1.3's at depths 16, 4 and 20 |
| `make top-faults` | the test_mode, bist_done and completion_taken benches, each on release 1.2's RTL (must fail) and on release 1.3's |
| `make handoff` | GDS, abstract LEF, Liberty at SS, TT and FF, netlist, SPEF and the SDC of each mode, for both levels of release 1.3, under `build/handoff/` |
| `make signoff` | release 1.1's layouts, the ECOs of releases 1.2 and 1.3 and the views, then the sign-off command on the tile's release 1.3 configuration and after it on the top's, with `make project-checks` beside them; `SIGNOFF_FLAGS=--release` applies the release bars |
| `make project-checks` | the project's own checks, each held to its row in `signoff/pending` |
| `make scan-sim-tile`, `make scan-sim-top` | scan shift through every chain of the final netlists |
| `make netlist-test` | IDCODE and memory BIST, with a stuck bit in each SRAM, on the final netlists |
| `make xcheck` | four-state simulation: no control output unknown after reset |
| `make check-vt`, `make check-power` | SLVT share of each level; idle against full-load power |
| `make flat-timing`, `make check-skew` | the top and its tiles timed flat; clock skew within a tile and across the levels |
| `make check-outline`, `make throughput-depth4` | the routed tile's aspect and utilization; throughput at `QUEUE_DEPTH` 4 |
| `make unit-gate` | the tile's root clock gate from inside, on four seeds and seven mutants of its enable, on release 1.3's RTL |
| `make unit-queue` | the queue slots and their clock gates from inside, at depths 16 and 5, with nine mutants, on release 1.3's RTL |
| `make unit-survivors` | each mutant that survived the top-level bench, on a copy of release 1.3's RTL: caught by a unit bench, or compared with the RTL in a twin run |
| `make area-kinds` | the tile's cells by unit and kind, from the synthesis that keeps every module |
| `make check-handoff` | every hand-off view read back in the layout and timing tools |
| `make model` | the protocol models (they need Debian's `rumur`) |
