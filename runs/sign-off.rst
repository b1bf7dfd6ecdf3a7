Sign-off of both levels
=======================

The newest run comes first. The RTL of release 1.3 is release 1.1's with release 1.2's and
release 1.3's patches in ``eco/``, that of release 1.2 is release 1.1's with release 1.2's
patches, that of release 1.1 is e3f20c4's, that of release 1.0 is 3d1226e's, and that of
every earlier run is 448a814's.

Release 1.3: make signoff --release from a clean clone of 9822362
------------------------------------------------------------------

``make signoff SIGNOFF_FLAGS=--release THREADS=8 SIGNOFF_TOP_JOBS=12`` ran as one command
in a fresh clone of 9822362, from an empty ``build/``, with an empty environment apart
from the tools' paths, and its ``lock`` checks compared the locked limits and passed. It
built release 1.1's layouts of both levels (``eco/release-1.1.sha256`` matched), applied
release 1.2's ECO (``eco/release-1.2.sha256`` matched) and release 1.3's, synthesized the
patched RTL and wrote the hand-off views and the scan description, in 516 s. The DEF,
GDS, netlist and SPEF of both release 1.3 layouts, and every hand-off view, are the same
bit for bit as those of the working build on which the ``--record`` runs below were made.
The command ran on the tile (8 jobs) and, straight after its PASS, on the top (12 jobs),
with the project checks beside the two. The whole command took 2 h 42 min and exited 0.

::

    PASS  frozen       7 of 7 items passed, 192 s
    PASS  slack        45 of 45 items passed, 633 s
    PASS  bench        15 of 15 items passed, 736 s
    PASS  mutants      2 of 2 items passed, 1491 s
    PASS  clocks       15 of 15 items passed, 1559 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       92 of 92 items passed, 0 s
    SIGNOFF PASS sgdma_tile_eco2: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults

    PASS  frozen       7 of 7 items passed, 276 s
    PASS  mutants      2 of 2 items passed, 696 s
    PASS  crossings    14 of 14 items passed, 1209 s
    PASS  slack        72 of 72 items passed, 2468 s
    PASS  ir           2 of 2 items passed, 5655 s
    PASS  clocks       44 of 44 items passed, 6567 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       93 of 93 items passed, 0 s
    SIGNOFF PASS sgdma_top_eco2: 31 passed; not applicable: antenna, rebuilt, faults

The ``record`` check compared every recorded figure with ``runs/signoff.csv`` and found
them equal: tile setup +13.3 ps and hold +11.1 ps, 663 cells added, 1,225 nets rerouted,
10.6 mW, IR drop 0.35%, port skew 15.1 ps; top setup +17.2 ps and hold +10.3 ps, 30 cells
added, 62 nets rerouted, 136.3 mW with the tiles, IR drop 1.25%, port skew 12.5 ps,
crossings 14 of 14. Under the release bars the extra benches don't count for mutants, so
the tile's control mutants read 90.0% (18 of 20) and the top's 70.0% (14 of 20), the bar.
The survivors are those of the ``--record`` runs: the tile's control survivors are 92
(bit 0 of bank 2's aged count held at 0, caught by ``make queue-age``) and 96 (the read
pipeline's busy term inverted, caught by ``make unit-gate``). Of the top's, 97 is caught
by ``make queue-age``, 100 by ``make stray-credit``, and 99, 101 and 105 by ``make
unit-survivors``; 93 (the decode term of the front's busy flag) showed no difference in
the survivors' twin runs and stays a listed miss.

Every project check passed, each with exit 0 in ``build/checks/results``: flat timing,
the scan shift of both levels, the four-state reset check, the netlist test, the SLVT
share, idle power, clock skew, the tile's outline, the depth-4 throughput (25.07
B/cycle), the unit benches and the survivors' tests on release 1.3's RTL, the
stray-credit bench, the queue-age bench with its 16 mutants and the three top-fault
benches. ``make check-handoff`` then read back the hand-off views of the same clone
(``HANDOFF VIEWS PASS``, 50 s), with the figures of the ``--record`` run's read-back.

.. list-table:: Run time and peak memory of each part (``build/checks/results/resources.tsv``)
   :header-rows: 1

   * - part
     - seconds
     - peak of the part, GB
     - peak of the machine, GB
   * - build of both levels, both ECOs, views and scan description
     - 516
     - 6.0
     - 8.0
   * - command on the tile
     - 1,573
     - 25.0
     - 39.0
   * - command on the top
     - 6,639
     - 26.9
     - 37.6
   * - flat timing
     - 1,684
     - 12.9
     - 38.8
   * - scan shift of the top
     - 1,348
     - 19.8
     - 37.6
   * - benches of release 1.2's faults at the top
     - 1,054
     - 1.3
     - 22.4
   * - idle power
     - 1,004
     - 4.6
     - 26.2
   * - queue-age bench, with its 16 mutants
     - 796
     - 0.4
     - 17.5
   * - throughput at depth 4
     - 757
     - 2.8
     - 18.7
   * - stray-credit bench
     - 719
     - 2.4
     - 24.2
   * - queue slot unit bench
     - 681
     - 0.5
     - 17.7
   * - survivors' tests
     - 604
     - 0.6
     - 17.6
   * - clock-gate unit bench
     - 282
     - 0.4
     - 17.5
   * - the other six checks
     - 263 in all
     - 6.0 at most
     -

The project checks, one after another, ended 16 minutes after the top's command. The
top-fault benches in this run are those of 9822362. The later benches that sweep eight
``pclk`` phases, accesses back to back and three link stalls a case (db1e882) ran on
their own with ``make top-faults`` and passed (*Design review*, F1 and F3). The commits
after 9822362 change no layout.

Release 1.3: --record runs on the ECO'd layouts of 79fed4a
-----------------------------------------------------------

``make signoff SIGNOFF_FLAGS=--record THREADS=8 SIGNOFF_TOP_JOBS=12`` ran in the working
tree at 79fed4a, on layouts rebuilt that day from an empty build folder (release 1.1's
matched ``eco/release-1.1.sha256`` and release 1.2's ``eco/release-1.2.sha256``). The
build step found every layout, synthesis and view up to date and took 7 s. The command
judged release 1.3's configurations, the tile (8 jobs) and then the top (12 jobs), with
the project checks beside them. A first start of the same command had refused the tile
(``another run is using`` its folder), since an earlier run of the tile alone was still
writing its report, and was stopped after six minutes.

Both levels ended ``SIGNOFF PASS``, the command wrote 90 and 91 figures to
``runs/signoff.csv``, and the whole command took 2 h 25 min and exited 0::

    PASS  frozen       7 of 7 items passed, 221 s
    PASS  equiv        5 of 5 items passed, 392 s
    PASS  slack        45 of 45 items passed, 530 s
    PASS  bench        15 of 15 items passed, 872 s
    PASS  mutants      2 of 2 items passed, 1547 s
    PASS  goals        7 of 7 items passed, 0 s
    N/A   record       90 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sgdma_tile_eco2: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record

    PASS  equiv        6 of 6 items passed, 52 s
    PASS  bench        17 of 17 items passed, 240 s
    PASS  frozen       7 of 7 items passed, 242 s
    PASS  crossings    14 of 14 items passed, 540 s
    PASS  mutants      2 of 2 items passed, 596 s
    PASS  slack        72 of 72 items passed, 3320 s
    PASS  clocks       44 of 44 items passed, 6979 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        8 of 8 items passed, 0 s
    N/A   record       91 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sgdma_top_eco2: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table:: Figures against release 1.2's ``--record`` run
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3 (``--record``)
   * - tile setup at SS, hold at FF
     - +11.9 ps, +11.1 ps
     - +13.3 ps (``scan_in[1]`` to ``pin_entry[227]``), +11.1 ps
   * - top setup at SS, hold at FF
     - +17.1 ps, +10.3 ps
     - +17.2 ps (``desc_data[250]`` to ``u_desc_link.input_data[250]``), +10.3 ps
   * - port skew, tile and top
     - 15.2 ps, 12.5 ps
     - 15.1 ps, 12.5 ps
   * - clock slew at TT, tile and top
     -
     - 34.8 ps (a new register's clock pin), 41.9 ps
   * - power on the workload at TT, tile and top with tiles
     - 10.6 mW, 136.0 mW
     - 10.6 mW, 136.3 mW
   * - static IR drop, tile and top
     - 0.35%, 1.25%
     - 0.35%, 1.25%
   * - frozen items, cells added, cells removed, moved or resized, nets rerouted
     - tile: 6 of 6, 118, 0, 305; top: 6 of 6, 6, 0, 16
     - tile: 7 of 7, 663, 0, 1,225; top: 7 of 7, 30, 0, 62
   * - synthesized cells, tile and top
     - 48,298, 16,259
     - 48,864, 16,076
   * - mutants, tile and top (all, control)
     - 93.3% / 95.0%, 90.0% / 70.0%
     - 93.3% / 90.0%, 90.0% / 70.0%
   * - crossings at the top
     -
     - 14 of 14, with ``test_mode``'s synchronizer as an entry of its own

The tile's ``frozen`` passed with the 81 new registers excepted from the clock tree item
(their clock pins join existing leaves), and the top's with the synchronizer's two. A run
of the tile alone, started before the exceptions were in its configuration, had failed
``clock_tree`` on exactly those 81 names. The tile's new control survivor 92 holds bit 0 of
bank 2's aged count at 0, and the top's new survivor 97 inverts bit 4 of bank 2's marked
count at a mark in one tile: the queue-age bench then tested bank 0 only, and the top's
bench never lets a word wait past the limit. The queue-age bench now covers every bank
and catches both edits (``make queue-age``), and the tile's sign-off ran again with it
(below). The other survivors are release 1.2's, renumbered.

Every project check passed (``build/checks/results``): flat timing (setup +16.0 ps at SS,
hold +11.0 ps at FF), the scan shift of both levels, the four-state reset check, the
netlist test (IDCODE 0x25D4A001 and the stuck bit of each SRAM flagged), the SLVT share
(tile 6.11%, top 9.54%), idle power (12.19% of full load at SS), clock skew (25.1 ps
within the tile, 53.3 ps across the levels), the tile's outline, the depth-4 throughput,
the unit benches, the survivors' tests, the stray-credit bench on release 1.3's RTL and
tile netlist, the queue-age bench (already the one that covers every bank, with its 16
mutants) and the three benches of release 1.2's faults at the top. The scan description
regenerated from the ECO netlists counts the registers that the ECO left off the chains.
``make check-handoff`` then read back release 1.3's hand-off views (``HANDOFF VIEWS
PASS``).

.. list-table:: Run time and peak memory of each part (``build/checks/results/resources.tsv``)
   :header-rows: 1

   * - part
     - seconds
     - peak of the part, GB
     - peak of the machine, GB
   * - command on the top
     - 7,113
     - 23.8
     - 36.4
   * - flat timing
     - 1,690
     - 12.8
     - 33.6
   * - command on the tile
     - 1,560
     - 26.5
     - 33.6
   * - scan shift of the top
     - 1,494
     - 20.8
     - 36.3
   * - idle power
     - 1,210
     - 4.6
     - 25.4
   * - benches of release 1.2's faults at the top
     - 1,040
     - 1.4
     - 23.2
   * - queue-age bench, with its 16 mutants
     - 882
     - 0.4
     - 21.1
   * - throughput at depth 4
     - 805
     - 2.9
     - 22.1
   * - stray-credit bench
     - 754
     - 2.5
     - 23.1
   * - queue slot unit bench
     - 699
     - 0.5
     - 16.2
   * - survivors' tests
     - 565
     - 0.6
     - 21.0
   * - clock-gate unit bench
     - 279
     - 0.4
     - 15.8
   * - netlist test
     - 129
     - 6.0
     - 24.2
   * - scan shift of the tile
     - 66
     - 1.5
     - 19.6
   * - clock skew
     - 64
     - 3.0
     - 21.6
   * - build (every layout, synthesis and view already built)
     - 7
     - 0.1
     - 1.9
   * - SLVT share
     - 4
     - 0.0
     - 20.7
   * - four-state reset check
     - 3
     - 0.0
     - 14.8
   * - tile's outline
     - 2
     - 0.0
     - 19.3

After the queue-age bench was extended to every bank (9a94610), ``signoff run
signoff/sgdma_tile_eco2.toml -j 8 --record`` ran once more on the same tile layout, in
26 minutes::

    PASS  bench        15 of 15 items passed, 591 s
    PASS  mutants      2 of 2 items passed, 1560 s
    PASS  goals        7 of 7 items passed, 0 s
    N/A   record       90 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sgdma_tile_eco2: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record

The tile's control mutants rose to 19 of 20 (95.0%): survivor 92 is caught. The figures
that it wrote to ``runs/signoff.csv`` are those of the run before, value for value. The
top's run, and its ``levels`` check, had read the tile's report of the run before, which
had also passed.

Release 1.3's release run from a clean clone of 9822362 is recorded above.

Release 1.2: --record runs on the ECO'd layouts of f4a04a3
-----------------------------------------------------------

``make signoff SIGNOFF_FLAGS=--record THREADS=8 SIGNOFF_TOP_JOBS=12`` ran once in the
working tree at f4a04a3. Release 1.1's layouts were already built there and matched
``eco/release-1.1.sha256``, so the build step (both ECO stages, the tile's views, the
synthesis of the patched RTL, the hand-off views and the scan description) took 45 s. The
command judged the ECO configurations, the tile (8 jobs) and then the top (12 jobs), with
the project checks beside them, and wrote 90 and 91 figures to ``runs/signoff.csv``. The
whole command took 2 h 53 min and exited 0::

    PASS  frozen       6 of 6 items passed, 240 s
    PASS  equiv        5 of 5 items passed, 341 s
    PASS  slack        45 of 45 items passed, 549 s
    PASS  bench        15 of 15 items passed, 1089 s
    PASS  rtl          6 of 6 items passed, 1368 s
    PASS  mutants      2 of 2 items passed, 1705 s
    PASS  goals        7 of 7 items passed, 0 s
    N/A   record       90 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sgdma_tile_eco: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record

    PASS  equiv        6 of 6 items passed, 71 s
    PASS  slack        72 of 72 items passed, 3626 s
    PASS  sdc          40 of 40 items passed, 8094 s
    PASS  routing      6 of 6 items passed, 8573 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        8 of 8 items passed, 0 s
    N/A   record       91 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sgdma_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table:: Figures against release 1.1's release run
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2 (``--record``)
   * - tile setup at SS, hold at FF
     - +12.6 ps, +11.1 ps
     - +11.9 ps (``scan_in[1]`` to ``pin_entry[227]``), +11.1 ps
   * - top setup at SS, hold at FF
     - +17.1 ps, +10.3 ps
     - +17.1 ps, +10.3 ps
   * - port skew, tile and top
     - 15.2 ps, 12.5 ps
     - 15.2 ps, 12.5 ps
   * - power on the workload at TT, tile and top with tiles
     - 10.6 mW, 136.0 mW
     - 10.6 mW, 136.0 mW
   * - static IR drop, tile and top
     - 0.35%, 1.25%
     - 0.35%, 1.25%
   * - frozen items, cells added, cells removed, moved or resized, nets rerouted
     -
     - tile: 6 of 6, 118, 0, 305; top: 6 of 6, 6, 0, 16
   * - synthesized cells, tile and top
     - 48,670, 16,272
     - 48,298, 16,259 (the patched RTL, synthesized for equivalence only)
   * - mutants, tile and top (all, control)
     - 93.3% / 95.0%, 90.0% / 75.0%
     - 93.3% / 95.0%, 90.0% / 70.0%

The synthesized counts are those of a new synthesis of the patched RTL, which the command
compares with the ECO netlists. The layouts hold release 1.1's netlists with the ECO's
cells added. The top's control mutants fell from 15 to 14 caught of 20, the bar, because
the draw now takes the filter's count term: survivor 99 holds ``credits[b] != '0`` at 0
in ``ring_empty``, which no top-level run can show, since the top's bench never sends a
stray credit. ``make stray-credit`` catches the same edit (``ring_empty`` stuck at 0) on
the tile. The other top survivors are release 1.1's, numbered 100, 103 and 108 in this
draw (99, 102 and 107 before), and ``make unit-survivors`` answers them as before. The
tile's draw put none of its 50 mutants in the filter; the stray-credit bench's seven
cover it.

Every project check passed (``build/checks/results``): flat timing (setup +15.9 ps at SS,
hold +11.0 ps at FF), the scan shift of both levels (16 and 24 chains), the four-state
reset check, the netlist test (IDCODE 0x25D4A001 on the ECO'd top, and the stuck bit of
each SRAM flagged), the SLVT share (tile 6.14%, top 9.53%), idle power (12.24% of full
load at SS), clock skew (25.1 ps within the tile, 53.3 ps across the levels), the tile's
outline (1.245:1, 62.0%), the depth-4 throughput (25.07 B/cycle), the unit benches, the
survivors' tests, and the stray-credit bench on the patched RTL and the ECO netlist. The
scan description regenerated from the ECO netlists is the same as release 1.1's.
``make check-handoff`` then read back release 1.2's hand-off views (``HANDOFF VIEWS
PASS``, 79 s).

.. list-table:: Run time and peak memory of each part (``build/checks/results/resources.tsv``)
   :header-rows: 1

   * - part
     - seconds
     - peak of the part, GB
     - peak of the machine, GB
   * - build (release 1.1's layouts already built), ECO, views, scan description
     - 45
     - 1.2
     - 1.9
   * - command on the tile
     - 1,717
     - 27.9
     - 40.6
   * - command on the top
     - 8,593
     - 23.6
     - 36.5
   * - flat timing
     - 1,999
     - 12.8
     - 40.3
   * - scan shift of the top
     - 1,863
     - 15.9
     - 36.3
   * - idle power
     - 1,350
     - 4.6
     - 25.1
   * - queue slot unit bench
     - 1,093
     - 0.5
     - 15.3
   * - stray-credit bench
     - 1,043
     - 2.4
     - 16.8
   * - throughput at depth 4
     - 876
     - 2.9
     - 17.2
   * - survivors' tests
     - 704
     - 0.6
     - 15.4
   * - clock-gate unit bench
     - 342
     - 0.4
     - 15.3
   * - the other six checks
     - 256 in all
     - 5.9 at most
     -

Release 1.2's release run, ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone,
has not been made yet.

After release 1.1: flat timing with the parasitics joined at the tile pins
--------------------------------------------------------------------------

``make flat-timing`` of 511c6d9 joins the top's and the tiles' parts of each of the 8,191
top nets that reach a tile pin (*Timing checks*). It ran on the layouts of release 1.1 in
22 minutes on 12 threads, and ``make check-skew`` after it::

    note: 8191 top nets that cross a tile pin are joined with the tile's nets of its 1046 ports in each tile
    FLAT TIMING PASS
    clk spread over all levels: 53.3, from u_log_sram.u_macro/clk (398.2) to u_tile4/scan_lockup_4_0/CLK (451.5)
    CLOCK SKEW PASS

The worst slacks are those of the release run (setup +17.9 ps at SS, hold +11.0 ps at FF,
in every mode but shift). Paths across the tile boundary moved by up to 57 ps. The table
gives the flat slack minus that of the top alone with the tile's view, over every port
bus of every tile in func mode.

.. list-table::
   :header-rows: 1

   * - paths, check and corner
     - release run, parts unjoined
     - joined
   * - tile to top, setup at SS
     - +8.3 to +57.4 ps
     - 0.0 to +0.5 ps
   * - tile to top, hold at FF
     - -27.5 to -5.7 ps
     - -0.1 to +0.3 ps
   * - top to tile, setup at SS
     - +1.0 to +20.8 ps
     - 0.0 to +8.5 ps
   * - top to tile, hold at FF
     - -4.1 to +8.6 ps
     - -0.2 to +7.3 ps

Unjoined, a tile output's driver saw only the tile's stub of its net, and the flat run
read those paths better in setup and worse in hold than the tile's view. Joined, flat and
view agree on them. On paths into a tile, flat timing still reads up to 8.5 ps more setup
slack and 13.9 ps more hold slack at SS than the view; that difference was not traced,
and the view is the more pessimistic of the two there. The skew across the levels went
from 48.5 to 53.3 ps, as each tile's own wire from its clock pin now counts (limit 120 ps).

Release 1.1: make signoff --release from a clean clone of e3f20c4
------------------------------------------------------------------

``make signoff SIGNOFF_FLAGS=--release THREADS=8 SIGNOFF_TOP_JOBS=12`` ran as one command
in a fresh clone of e3f20c4, from an empty ``build/``, with an empty environment apart
from the tools' paths, and its ``lock`` checks compared the locked limits and passed. It
built both levels to GDS with the hand-off views in 497 s. The GDS, DEF, netlist and SPEF
of both levels are the same bit for bit as those of the working build of 60c3907, on
which the ``--record`` runs below were made, and every figure equals that run's. The
command ran on the tile (8 jobs) and, straight after its PASS, on the top (12 jobs), with
the project checks beside the two. The whole command took 2 h 55 min.

::

    PASS  slack        45 of 45 items passed, 800 s
    PASS  drc          3 of 3 items passed, 1267 s
    PASS  ir           2 of 2 items passed, 1679 s
    PASS  mutants      2 of 2 items passed, 1744 s
    PASS  clocks       15 of 15 items passed, 1937 s
    PASS  record       92 of 92 items passed, 0 s
    SIGNOFF PASS sgdma_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

    PASS  drc          3 of 3 items passed, 2150 s
    PASS  slack        72 of 72 items passed, 2755 s
    PASS  ir           2 of 2 items passed, 5727 s
    PASS  clocks       44 of 44 items passed, 7931 s
    PASS  routing      6 of 6 items passed, 8055 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       93 of 93 items passed, 0 s
    SIGNOFF PASS sgdma_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

    make signoff exit 0

The figures are those of the table below: tile setup +12.6 ps and hold +11.1 ps, 10.6 mW,
48,670 cells; top setup +17.1 ps (``desc_data[250]``) and hold +10.3 ps
(``desc_data[49]``), 136.0 mW with the tiles. Every project check passed in this run,
each with exit 0 in ``build/checks/results``: flat timing, the scan shift of both levels,
the four-state reset check, the netlist test, the SLVT share, idle power, clock skew, the
tile's outline, the depth-4 throughput and the two unit benches of the tile's clock
gates. ``make check-handoff`` then read back the hand-off views of the same clone
(``HANDOFF VIEWS PASS``, 62 s; *Hand-off views read back*).

.. list-table:: Run time and peak memory of each part (``build/checks/results/resources.tsv``)
   :header-rows: 1

   * - part
     - seconds
     - peak of the part, GB
     - peak of the machine, GB
   * - build of both levels, views and scan description
     - 497
     - 2.7
     - 4.6
   * - command on the tile
     - 1,947
     - 27.5
     - 40.3
   * - command on the top
     - 8,069
     - 21.4
     - 32.6
   * - flat timing
     - 2,147
     - 12.7
     - 40.8
   * - scan shift of the top
     - 1,762
     - 18.0
     - 32.3
   * - idle power
     - 1,224
     - 4.6
     - 23.3
   * - queue slot unit bench
     - 1,007
     - 0.5
     - 20.1
   * - throughput at depth 4
     - 925
     - 2.9
     - 22.6
   * - clock-gate unit bench
     - 398
     - 0.4
     - 15.2
   * - the other six checks
     - 203 in all
     - 5.9 at most
     -

Two jobs ran beside it on the same machine: the hand-off read-back in the same clone after
the build, and from 2 h 25 min into the run a clean-clone CI rehearsal of 75aa03c, which
passed in 31 minutes. The top's ``clocks`` check takes most of the top's run: it times
four SS audits one after another. The later commits change no layout (*Area recovery of
the tile*, Release 1.1).

Release 1.1: --record runs on the layouts of 60c3907
----------------------------------------------------

Both levels were built from an empty build folder with ``THREADS=8`` (a CI rehearsal of
60c3907 at 4 threads gave the same DEF of both levels bit for bit), and the sign-off
command ran with ``--record`` on each: the tile's run (3 jobs, 87 minutes) first, and the
top's (11 jobs, 167 minutes) from 37 minutes into it. The top's ``power``
ran after the tile's run had passed, and counted each tile with the 10.6 mW of that run.
runs/signoff.csv holds the figures of both runs. The project checks ran one by one on the same build,
not as ``make project-checks``: flat timing (setup +17.9 ps at SS, hold +11.0 ps at FF),
the SLVT share (tile 6.11%, top 9.53%), clock skew (25.1 ps within the tile, 48.5 ps
across the levels at SS), the routed tile's outline (1.245:1, 62.0%), idle power (12.24%
of full load at SS), the tile's scan shift through its 16 chains and the depth-4
throughput (25.07 B/cycle) passed; the two unit benches passed in the CI rehearsal of
60c3907 (26 minutes). The scan shift through all 24 chains of the top, the four-state reset
check and the netlist test (BIST with a stuck bit in each SRAM, IDCODE; 4 runs) passed as
well, in 35 minutes together. Every project check therefore passed on these layouts, but
not as one ``make project-checks`` run.

::

    PASS  slack        45 of 45 items passed, 1713 s
    PASS  bench        15 of 15 items passed, 2539 s
    PASS  power        3 of 3 items passed, 3109 s
    PASS  ir           2 of 2 items passed, 3516 s
    PASS  drc          3 of 3 items passed, 3677 s
    PASS  mutants      2 of 2 items passed, 4414 s
    PASS  clocks       15 of 15 items passed, 5202 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS sgdma_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

    PASS  bench        17 of 17 items passed, 387 s
    PASS  mutants      2 of 2 items passed, 994 s
    PASS  drc          3 of 3 items passed, 2806 s
    PASS  power        5 of 5 items passed, 3746 s
    PASS  slack        72 of 72 items passed, 4083 s
    PASS  ir           2 of 2 items passed, 8812 s
    PASS  clocks       44 of 44 items passed, 10023 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS sgdma_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (ff43bd0)
     - release 1.1 layouts (60c3907)
     - limit
   * - tile setup / hold slack
     - +5.5 / +10.7 ps
     - +12.6 / +11.1 ps
     - 0 (aim 10 ps)
   * - top setup / hold slack
     - +24.5 / +7.7 ps
     - +17.1 / +10.3 ps
     - 0 (aim 10 ps)
   * - tile clock latency at SS, skew, port skew, clock slew at TT
     - 193 ps, 32.0 ps, 18.6 ps, 31.0 ps
     - 220 ps, 27.0 ps, 15.2 ps, 33.4 ps
     - -, 60 ps, 33.3 ps, 60 ps
   * - top port skew, clock slew at TT
     - 11.2 ps, 43.4 ps
     - 12.5 ps, 41.9 ps
     - 33.3 ps, 60 ps
   * - tile power on the workload, TT
     - 13.0 mW
     - 10.6 mW
     -
   * - top power on the workload, TT, with the tiles
     - 153.8 mW
     - 136.0 mW
     -
   * - tile static IR drop
     - 0.21% / 0.22% (VDD / VSS)
     - 0.35% (worst rail)
     - 0.5%
   * - top static IR drop
     - 1.13% / 1.05% (VDD / VSS)
     - 1.25% / 1.07% (VDD / VSS)
     - 1.9%
   * - tile synthesized cells, cell area, die
     - 69,574, 11,919 um2, 157.4 x 126.4 um
     - 48,670, 10,042 um2, 144.9 x 116.4 um
     - 76,000 cells, 20,200 um2
   * - top synthesized cells, cell area, die
     - 16,272, 4,237 um2, 647.1 x 360.7 um
     - 16,272, 4,437 um2, 597.0 x 340.7 um
     -

The tile's hold, at +11.1 ps, is a shift path from the read pipeline into a queue's write
data register; its setup, at +12.6 ps, a scan input and a dispatch input into the intake. The top's worst paths are
descriptor link inputs (setup +17.1 ps on ``desc_data[250]``, hold +10.3 ps on ``desc_data[49]``). The minimum period that the tile's timing view gives
its clk pin is 658.7 ps, 8.0 ps under the clock (``min_period`` at the top).


Release 1.0: make signoff --release from a clean clone of ff43bd0
-----------------------------------------------------------------

Two runs with ``--record`` came first, in the working build of 2806854, whose layouts are
the same as ff43bd0's bit for bit. The tile's whole run ended ``SIGNOFF PASS`` in 32
minutes on 8 cores. The top's bench, size, placement, routing, power and timing checks
then renewed its figures in 1 h 57 min on 4 cores. That run started while the tile's was
still going, and the top's ``power`` counts the tiles' power only once the tile's own run
has passed, so it read 50.0 mW. A second ``--only power`` run after the tile's PASS read
153.8 mW, and runs/signoff.csv took that figure (ff43bd0).

``make signoff SIGNOFF_FLAGS=--release`` then ran as one command in a fresh clone of
ff43bd0, from an empty ``build/``, with an empty environment apart from the tools' paths,
and its ``lock`` checks compared the locked limits and passed. It built both levels to GDS with the hand-off views in 368 s,
and the GDS, netlists and SPEF are the same bit for bit as the working build's. The
command then ran on the tile and, straight after its PASS, on the top, with the project
checks beside the two (2806854's order).

::

    PASS  slack        45 of 45 items passed, 2075 s
    PASS  drc          3 of 3 items passed, 2839 s
    PASS  ir           2 of 2 items passed, 2957 s
    PASS  clocks       15 of 15 items passed, 3580 s
    PASS  record       92 of 92 items passed, 0 s
    SIGNOFF PASS sgdma_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

    PASS  ir           2 of 2 items passed, 3251 s
    PASS  slack        72 of 72 items passed, 4005 s
    PASS  drc          3 of 3 items passed, 4102 s
    PASS  clocks       44 of 44 items passed, 8061 s
    PASS  routing      6 of 6 items passed, 8109 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       93 of 93 items passed, 0 s
    SIGNOFF PASS sgdma_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

    make signoff exit 0

.. list-table::
   :header-rows: 1

   * - figure
     - third sign-off (055ac6a)
     - release 1.0 (ff43bd0)
     - limit
   * - top setup slack, SS
     - +9.6 ps
     - +24.5 ps
     - 0
   * - top hold slack, FF
     - +9.8 ps
     - +7.7 ps
     - 0
   * - top port skew, SS
     - 10.6 ps
     - 11.2 ps
     - 33.3 ps
   * - top clock slew, TT
     - 33.7 ps
     - 43.4 ps
     - 60 ps
   * - top static IR drop, VDD / VSS
     - 1.11% / 0.99%
     - 1.13% / 1.05%
     - 1.9%
   * - top power on the workload, TT, with the tiles
     - 50.0 mW (tiles not counted)
     - 153.8 mW
     -
   * - tile setup / hold slack
     - +8.4 / +9.1 ps
     - +5.5 / +10.7 ps
     - 0
   * - tile port skew, clock slew at TT
     - 7.1 ps, 30.9 ps
     - 18.6 ps, 31.0 ps
     - 33.3 ps, 60 ps
   * - tile static IR drop, VDD / VSS
     - 0.29% / 0.27%
     - 0.21% / 0.22%
     - 0.5%
   * - tile power on the workload, TT
     - 12.9 mW
     - 13.0 mW
     -
   * - tile synthesized cells, die
     - 69,136, 157.0 x 126.1 um
     - 69,574, 157.4 x 126.4 um
     - 76,000 cells, 20,200 um2

The tile's port skew grew from 7.1 to 18.6 ps. The worst port register is now
``scan_lockup_0_2``, a lockup latch whose falling edge sign-off counts, 211 ps against a
mean of 193 ps.

Project checks and resources of this run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every project check passed. Flat timing: setup +8.8 ps at SS, hold +10.4 ps at FF. Skew
within the tile 32.0 ps (limit 60), across the levels 51.0 ps at SS (limit 120), up from
35.3 ps, because the tile's latest register is now a lockup latch whose falling edge
counts. SLVT share: tile 4.88%, top 9.63%. Idle power 9.55% of full load. Routed tile
62.2% at 1.246 to 1. Depth-4 throughput 25.07 B/cycle on the worst tile against 20. The
scan shift through all 24 chains, BIST with a stuck bit in each SRAM, IDCODE, the
four-state reset check and the clock-gate unit bench with its seven mutants pass.

.. list-table:: Run time and peak memory of each part (``build/checks/results/resources.tsv``)
   :header-rows: 1

   * - part
     - seconds
     - peak of the part, GB
     - peak of the machine, GB
   * - build of both levels, views and scan description
     - 368
     - 2.9
     - 11.3
   * - command on the tile
     - 3,595
     - 20.1
     - 34.8
   * - command on the top
     - 8,123
     - 30.3
     - 40.7
   * - scan shift of the top
     - 2,315
     - 15.9
     - 40.7
   * - flat timing
     - 1,976
     - 14.8
     - 34.8
   * - idle power
     - 1,498
     - 5.1
     - 26.9
   * - throughput at depth 4
     - 819
     - 2.6
     - 39.9
   * - clock-gate unit bench
     - 294
     - 0.4
     - 22.9
   * - the other five checks
     - 199 in all
     - 5.8 at most
     - 

Two other jobs ran beside it: the hand-off read-back (68 s, 2.2 GB) after the build, and
a clean-clone CI rehearsal of 918cd39 for 37 minutes during the top's run, which passed.
The machine's peaks of 39.9 and 40.7 GB fall in the rehearsal's time and in the tile's
run beside the top's scan shift.

Third sign-off: make signoff --release from a clean clone of 055ac6a
---------------------------------------------------------------------

``make signoff SIGNOFF_FLAGS=--release`` ran as one command in a fresh clone of 055ac6a,
from an empty ``build/``, with an empty environment apart from the tools' paths. It built
both levels to GDS with the hand-off views, ran the command on the top alone, then on the
tile beside the project checks. Every check of the layout passed at both levels. The runs
still end ``SIGNOFF FAIL`` on three faults of the project's own set-up, fixed since:

- The tile's ``sdc`` check held the new memory-port budgets (inputs -16 to 380 ps) to the
  old entry of the tile's configuration (0 to 400 ps). The configuration now carries the
  derived budgets (cdb3234).
- The top's ``levels`` check needs the tile's own run to have passed on the same GDS before
  the top's, and this order ran the top first. The top's ``power`` then counted no tile
  power (50.0 mW). The target now runs the tile first (a13d3c3).
- The top's ``record`` check found three figures moved from runs/signoff.csv (cell area,
  power and setup slack), which a run with ``--record`` renews. A release run compares
  with the record and cannot write it, so the record needs a run of its own on the
  release's layout before the release run.

::

    PASS  slack        72 of 72 items passed, 3868 s
    PASS  ir           2 of 2 items passed, 4132 s
            drop/VDD: 1.1114 % (at most 1.9), 7.78 mV at u_log_sram.u_macro (607.112, 180.144)
            drop/VSS: 0.99029 % (at most 1.9), 6.93 mV at clkbuf_leaf_29_clk_registers_root_out
    PASS  drc          3 of 3 items passed, 7099 s
    PASS  clocks       44 of 44 items passed, 8136 s
            port_skew/func/SS/clk: 0.010592 ns (at most 0.033333), 0 of 348 port registers over
            slew/func/TT: 33.673 ps (at most 60), 0 of 5380 pins over
    FAIL  levels       0 of 1 items passed
            fail sgdma_tile: no run of its own has judged this GDS
    FAIL  record       58 of 61 items passed
            fail cell_area_um2: 4197.2, recorded as 4645.5 (within 92.9)
            fail power_mw: 50.044, recorded as 154.45 (within 3.09)
            fail setup_slack_ns: 0.009596, recorded as -0.004934 (within 0.0133)
    SIGNOFF FAIL sgdma_top (not signed off): 27 passed; failed: levels, record

    FAIL  sdc          26 of 29 items passed, 3335 s
            fail input_delay/func: mem_rd_data[0] ... and 261 more: [-0.016, 0.38] ns against
                 the mean clock arrival at SS (min at most 0, max at least 0.4)
    SIGNOFF FAIL sgdma_tile (not signed off): 26 passed; failed: sdc

.. list-table::
   :header-rows: 1

   * - figure
     - second sign-off (d878037)
     - this run (055ac6a)
     - limit
   * - top setup slack, SS
     - -1.9 ps
     - +9.6 ps (descriptor link input)
     - 0
   * - top hold slack, FF
     - +6.7 ps
     - +9.8 ps
     - 0
   * - top port skew, SS
     - 47.3 ps
     - 10.6 ps
     - 33.3 ps
   * - top clock slew, TT
     - 74.7 ps
     - 33.7 ps
     - 60 ps
   * - top static IR drop, VDD / VSS
     - 1.17% / 1.07%
     - 1.11% / 0.99%
     - 1.9%
   * - tile setup / hold slack
     - +10.5 / +10.1 ps
     - +8.4 / +9.1 ps
     - 0
   * - tile port skew, clock slew at TT
     - 12.0 ps, 31.5 ps
     - 7.1 ps, 30.9 ps
     - 33.3 ps, 60 ps
   * - tile static IR drop, VDD / VSS
     - 0.27% / 0.21%
     - 0.29% / 0.27%
     - 0.5%
   * - tile power on the workload, TT
     - 12.7 mW
     - 12.9 mW
     -

Project checks and resources of this run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every project check passed but the depth-4 throughput of the frozen RTL (17.21 B/cycle,
then listed in signoff/pending). Flat timing: setup +12.3 ps at SS, hold +10.2 ps at FF.
Skew within the tile 31.9 ps (limit 60), across the levels 35.3 ps at SS (limit 120).
SLVT share: tile 4.28%, top 8.60%. Idle power 9.65% of full load. Routed tile 62.1%. The
scan shift through all 24 chains, BIST with a stuck bit in each SRAM, IDCODE and the
four-state reset check pass. The target ended with exit 2 on the tile's failed run.

.. list-table:: Run time and peak memory of each part (``build/checks/results/resources.tsv``)
   :header-rows: 1

   * - part
     - seconds
     - peak of the part, GB
     - peak of the machine, GB
   * - build of both levels, views and scan description
     - 515
     - 3.0
     - 4.0
   * - command on the top (alone but for simulations of other work)
     - 8,482
     - 23.2
     - 27.1
   * - command on the tile
     - 3,350
     - 24.5
     - 39.2
   * - scan shift of the top
     - 2,071
     - 13.1
     - 39.1
   * - flat timing
     - 2,033
     - 15.3
     - 38.8
   * - idle power
     - 1,746
     - 5.2
     - 34.5
   * - throughput at depth 4
     - 222
     - 2.0
     - 11.4
   * - the other seven checks
     - 227 in all
     - 3.7 at most
     -

The machine's peaks include the simulations of the small-queue work and, during the tile's
run and the checks, a CI rehearsal, which ran beside this run.

Second sign-off: make signoff from a clean clone of d878037
------------------------------------------------------------

``make signoff`` ran as one command in a fresh clone of d878037, from an empty ``build/``,
with an empty environment apart from the tools' paths. It rebuilt both levels to GDS, wrote
the hand-off views and started the two command runs and the project checks side by side.
The machine ran out of memory about five minutes into that phase (44 GB of 47 in use,
with a CI rehearsal running too), and the kernel killed the top's command run (exit 137)
and the top's scan simulation. The target ended with exit 2. Its other parts finished:

.. list-table::
   :header-rows: 1

   * - part
     - result in the one-command run
   * - layouts
     - both levels bit for bit the same DEF and netlist as the working build
   * - sign-off of ``sgdma_tile``
     - ``SIGNOFF PASS`` (26 passed; ``lock`` N/A outside the project's workspace), the same figures as below
   * - sign-off of ``sgdma_top``
     - killed by the kernel (out of memory), run again below
   * - scan_chains_tile, reset_xcheck, netlist_test, clock_skew, tile_outline
     - pass
   * - slvt_share
     - pass (tile 4.35%, top 7.61%)
   * - idle_power
     - pass (9.30%)
   * - scan_chains_top
     - killed (out of memory), run again below
   * - flat_timing
     - fail: -2.5 ps at SS, no pending row at that time (the row had been taken out on a
       forecast that the new layout would pass); the row is back
   * - throughput_depth4
     - miss, listed (17.2 B/cycle)

The two killed parts then ran alone in the same clone, on the same build:
``make signoff-command-top`` (2 h 20 min, with the scan simulation beside it) and
``make scan-sim-top`` (pass, 24 chains, 121,921 flops). The target now runs the top's
command beside the project checks and the tile's after them (d1bcbf5); that order has not
run as one command yet.

sgdma_top on the layout of d878037: SIGNOFF FAIL on setup and clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

::

    PASS  ir           2 of 2 items passed, 2717 s
            drop/VDD: 1.1676 % (at most 1.9), 8.17 mV at u_log_sram.u_macro (607.112, 180.144)
            drop/VSS: 1.0656 % (at most 1.9), 7.46 mV at clkbuf_leaf_21_clk_registers_root_out (40.284, 224.1)
    PASS  electrical   25 of 25 items passed, 3453 s
    FAIL  slack        69 of 72 items passed, 3454 s
            fail setup/func/SS: -0.001921 ns (at least 0), mem_rd_data[1473] to u_tile5/mem_rd_data[193];
                 40 of 14997 endpoints miss, by 0.02882 ns in all
    PASS  drc          3 of 3 items passed, 6092 s
    FAIL  clocks       37 of 44 items passed, 8358 s
            fail port_skew/func/SS/clk: 0.047332 ns (at most 0.033333), scan_lockup_2_0/CLK at 0.558,
                 mean 0.5106; 8 of 348 port registers over
            fail slew/func/TT: 74.663 ps (at most 60), u_desc_sram0.bist_wdata_q[110]$_DFF_P_/CLK;
                 41 of 5380 pins over
    SIGNOFF FAIL sgdma_top (not signed off): 27 passed; failed: slack, clocks; not applicable: lock,
                 frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - figure
     - first sign-off (f679570)
     - this run (d878037)
     - limit
   * - setup slack, SS
     - -4.9 ps, 81 link inputs
     - -1.9 ps, 40 memory read inputs into the tiles
     - 0
   * - hold slack, FF
     - met
     - +6.7 ps
     - 0
   * - static IR drop, VDD and VSS
     - 4.05%, 4.21%
     - 1.17%, 1.07%
     - 1.9%
   * - scan-enable slew, SS
     - 325.7 ps on 33 pins
     - met (``electrical`` passes)
     - 320 ps
   * - port skew, SS
     - 34.5 ps (lockup latches)
     - 47.3 ps (lockup latches)
     - 33.3 ps
   * - clock slew, TT
     - met
     - 74.7 ps on 41 pins
     - 60 ps
   * - router markers, DRC beyond the stock rules
     - 0, 0
     - 0, 0
     - 0

The grid and feed-point changes closed IR drop, and the repair with ``scan_en`` free closed
the slews. Two clock items got worse. The lockup latches were moved to the nearest
descriptor link leaf on a forecast from the flow's arrivals, but sign-off's mean of the
348 port registers (510.6 ps) lies below the link registers, which sit at the west end
with the latches, so the latches moved further from it. They need a leaf near the mean of
all port registers, which the flow should read from the same set. The clock slew at TT is
new in the rows over and beside the descriptor SRAMs; the leaves there took moved link
registers and lockup latches, and the new M5 and M6 straps lie under the clock wires. It
has not been traced. Setup now misses on the memory read feed-throughs, which the last
repair round (threshold swaps only) could not move.

Project checks on this layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Flat timing: setup -2.5 ps at SS in func, capture and bist (28 endpoints, -21.7 ps in all,
``u_tile1/u_back.u_readpipe.read_data[158]``), hold +7.4 ps at FF. Skew across the levels
57.6 ps at SS (limit 120), within the tile 31.9 ps (limit 60). SLVT share: tile 4.35%,
top 7.61%. Idle power 9.30% of full load. BIST, a stuck bit in each SRAM and IDCODE on
the full-chip netlist pass; the scan shift through all 24 chains passes.

A CI rehearsal of 08f0762 (``.ci/run`` in a fresh clone with an empty environment) passed
in 36 minutes, while this sign-off ran beside it.

First sign-off (layouts of f679570)
-----------------------------------

Whole runs of the sign-off command on the layouts built from commit f679570 (the flow of
both levels is unchanged from there to accedba), tile first, then top, each with
``--record`` so that runs/signoff.csv holds their figures. The project's own checks ran on
the same layouts (``make project-checks`` target by target).

sgdma_tile: SIGNOFF PASS
~~~~~~~~~~~~~~~~~~~~~~~~

::

    PASS  slack        45 of 45 items passed
    PASS  clocks       15 of 15 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 42 of the die's 208 windows; --seed draws others
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS sgdma_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - limit
   * - setup slack, worst mode, SS
     - +10.5 ps (``scan_in[2]`` to ``u_back.u_retire.done_info[6]``, func)
     - 0
   * - hold slack, worst mode, FF
     - +10.1 ps
     - 0
   * - clock skew, port registers against the mean
     - 12.0 ps
     - 33.3 ps (5%)
   * - clock slew at TT
     - 31.5 ps
     - 60 ps
   * - static IR drop (VDD, VSS)
     - 0.27%, 0.21%
     - 0.5%
   * - power on the workload, TT
     - 12.7 mW
     -
   * - DRC markers outside the stock rules
     - 0 (29,775 in ten stock rules)
     - 0
   * - router markers
     - 0
     - 0
   * - cells (synthesized, all)
     - 69,023
     - 76,000 x 1.5
   * - coverage, lines and branches
     - 100%, 100%
     - 90%
   * - mutants caught, all and control
     - 27 of 30, 18 of 20
     - 26, 14

sgdma_top: open
~~~~~~~~~~~~~~~

The run ended ``SIGNOFF FAIL`` on four checks, each now listed in signoff/pending, so a
run with this list reads open. Lines from its report::

    FAIL  electrical   21 of 25 items passed
            fail slew/func/SS: 33 pins over; worst u_completion.landing_info[38]$_DFF_P_/SE 0.3257 ns (at most 0.32)
    FAIL  slack        69 of 72 items passed
            fail setup/func/SS: -0.004934 ns (at least 0), desc_data[102] to u_desc_link.input_data[102]$_DFFE_PP_/D;
                 81 of 14997 endpoints miss, by 0.1351 ns in all
    FAIL  clocks       41 of 44 items passed
            fail port_skew/func/SS/clk: 0.034526 ns (at most 0.033333), scan_lockup_6_0/CLK at 0.548, mean 0.5135;
                 8 of 348 port registers over
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 4.0453 % (at most 1.9), 28.3 mV at u_log_sram.u_macro (607.112, 180.144)
            fail drop/VSS: 4.2094 % (at most 1.9), 29.5 mV at clkbuf_leaf_28_clk_registers_root_out (51.408, 225.72)
    PASS  levels       1 of 1 items passed
    PASS  goals        2 of 2 items passed
    SIGNOFF FAIL sgdma_top (not signed off): 25 passed; failed: ir, slack, clocks, electrical

The setup miss shows in func, capture and bist, the slew miss in every mode at SS, and
the port skew in the three at-speed modes at SS. Hold is met in every mode and corner.
DRC ran on 481 of the die's 2405 windows with the SRAMs as black boxes at their LEF pins.

.. list-table::
   :header-rows: 1

   * - miss
     - figure
     - cause and next step
   * - setup at SS, func, capture, bist
     - -4.9 ps, 81 descriptor and semaphore link inputs
     - The 5% derates on a 576 ps clock latency take about 55 ps from every port path, and
       hold squeezes the same paths from the other side. A shorter latency, or link input
       registers without a load-enable multiplexer.
   * - slew at SS
     - 33 scan-enable pins at 325.7 ps against 320 ps
     - The SDC holds scan_en at 0, so the flow's repair never saw the tree. Fixed in the
       flow at 09d425d (repair with scan_en free); not yet signed off.
   * - port skew at SS
     - 34.5 ps against 33.3 ps, 8 of 348 port registers
     - The scan lockup latches at the ends of the top's chains sit on late leaves. Move
       them to leaves near the mean, or time them against the mean of their own kind.
   * - IR drop, VDD and VSS
     - 4.05% and 4.21% against 1.9%
     - The spine's rails reach the grid only at M7 straps 10.8 um apart. M5 straps in the
       spine, as in the tile.


Project checks
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - key
     - check
     - result
   * - scan_chains_tile
     - ``make scan-sim-tile``, 16 chains on the tile's final netlist
     - pass (911 to 912 flops a chain, 33 s)
   * - scan_chains_top
     - ``make scan-sim-top``, 24 chains through the top and all eight tiles (121,921 flops)
     - pass (36 minutes)
   * - netlist_test
     - ``make netlist-test``, IDCODE, BIST pass and a stuck bit in each SRAM, full-chip netlist
     - pass (4 runs)
   * - reset_xcheck
     - ``make xcheck``, four-state start-up
     - pass (7 control outputs known after reset)
   * - slvt_share
     - ``make check-vt``
     - pass (tile 4.4%, top 9.7%, limit 25%)
   * - tile_outline
     - ``make check-outline``
     - pass (1.245 to 1, 62.0% routed)
   * - throughput_depth4
     - ``make throughput-depth4``
     - miss: 17.2 B/cycle against 20 (listed)
   * - flat_timing
     - ``make flat-timing``
     - open: setup -5.0 ps at SS in func, capture and bist (130 endpoints, TNS -356.5 ps), hold +2.6 ps at FF; the rows are listed
   * - clock_skew
     - ``make check-skew``
     - pass (within the tile 31.9 ps largest path skew at SS, limit 60; across the levels 48.0 ps spread over every register at SS, limit 120)
   * - idle_power
     - ``make check-power``
     - pass (9.3% for the top and eight tiles, 5.9% for a tile, at SS; limit 15%)

``make handoff`` ran on the same layouts and wrote, for each level, the GDS, the abstract
LEF, Liberty at SS, TT and FF (one session a corner), the netlist, the SPEF and the SDC of
each mode.

What was not run: ``make signoff`` as one command from a clean checkout. Its parts were
run one by one in the working checkout on the same layouts, and the CI target ran from a
clean clone of ae3ecca (34 minutes, passed).
