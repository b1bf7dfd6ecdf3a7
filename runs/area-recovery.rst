Area recovery of the tile
=========================

Release 1.0 (ff43bd0) signs the tile off at 69,574 synthesized cells at ``QUEUE_DEPTH`` 16,
against the 38,000 of the plan, and the whole design at 8 x 69,574 + 16,272 = 572,864
cells against 325,000. This record counts where the tile's cells go, chooses the change
from those counts, and follows it to the layouts.

Where the cells go
------------------

The counts come from one synthesis of release 1.0's RTL with every module kept
(``make counts-tile``, netlist ``build/sgdma_tile/reports/counts/netlist.v``), split by
``scripts/area_kinds.py`` (``make area-kinds``). The script puts every cell of a unit in
one kind:

.. list-table::
   :header-rows: 1

   * - kind
     - cells
   * - storage
     - the queue slot registers (``entries``)
   * - hold
     - cells in a slot register's own input cone that read the register's output, the
       hold multiplexer of a register without an enable flop
   * - slot select
     - the rest of a slot register's own input cone, the per-slot choice between the
       first and the second word of a cycle
   * - word pick
     - shared logic ahead of the slots, which picks a bank's first and second collided
       word out of the eight lanes
   * - read select
     - logic after the slots up to the next register (head word, following stamp)
   * - control flops
     - every other register
   * - control hold
     - the hold multiplexer of another register
   * - control logic
     - the rest

A cell is in a register's own input cone when all of its loads are in that cone. The
hold multiplexer and the slot select of one bit are often one complex gate, which is
then counted as hold.

.. list-table:: Tile at release 1.0, cells by unit and kind (hierarchy kept, 63,876 cells)
   :header-rows: 1

   * - unit
     - storage
     - hold
     - slot select
     - word pick
     - read select
     - control flops
     - control hold
     - control logic
     - total
   * - intake
     -
     -
     -
     -
     -
     - 479
     - 481
     - 485
     - 1,445
   * - decode
     -
     -
     -
     -
     -
     - 303
     - 319
     - 1,998
     - 2,620
   * - address generator
     -
     -
     -
     -
     -
     - 977
     - 1,159
     - 2,781
     - 4,917
   * - burst former
     -
     -
     -
     -
     -
     -
     -
     - 2,251
     - 2,251
   * - issue
     -
     -
     -
     -
     -
     - 435
     - 829
     - 140
     - 1,404
   * - read pipeline
     -
     -
     -
     -
     -
     - 2,544
     -
     - 4,126
     - 6,670
   * - crossbar
     -
     -
     -
     -
     -
     - 768
     -
     - 5,332
     - 6,100
   * - reorder queues (8)
     - 7,168
     - 8,632
     - 6,237
     - 3,836
     - 4,374
     - 872
     - 147
     - 2,023
     - 33,289
   * - credits
     -
     -
     -
     -
     -
     - 113
     - 84
     - 1,182
     - 1,379
   * - retirement
     -
     -
     -
     -
     -
     - 718
     - 849
     - 1,627
     - 3,194
   * - lane register and glue
     -
     -
     -
     -
     -
     - 266
     - 5
     - 336
     - 607
   * - total
     - 7,168
     - 8,632
     - 6,237
     - 3,836
     - 4,374
     - 7,475
     - 3,873
     - 22,281
     - 63,876

The flat synthesis that sign-off counts (69,574 cells) maps the slots less tightly. The
same script on it, with the slot registers found by name, gives 7,168 storage, 10,670
hold, 10,606 slot select, 4,441 word pick and 4,161 read select cells, 37,046 in all, and
1,898 control hold cells.

A slot bit costs its flop, about 1.2 hold cells and 0.9 slot select cells with the
hierarchy kept, and 1.5 and 1.5 in the flat netlist. Hold and slot select together are
14,869 cells of the tile (21,276 flat), more than the 14,574 that the 55,000-cell goal
needs. The control hold outside the queues is 3,726 cells, of which the issue unit's
burst record, ``bank_used`` and ``bank_queued`` stay on their multiplexers (their enable
is the issue-cycle stall). Narrowing the age stamp from 8 to 7 bits would save 128 slot
bits with their read select, about 1% of the goal.

The change
----------

We remove both per-bit costs of a slot and nothing else:

* Fixed source per slot. A cycle writes at most two collided words into a bank's queue,
  at the fill pointer and the slot after it, so one lands in an even slot and the other
  in an odd one. The queue picks an even word and an odd word out of the eight lanes,
  with the pick vectors swapped when the fill pointer is odd, and every even slot takes
  the even word, every odd slot the odd word. The per-slot choice goes, and the pick
  costs what the first and second word's pick cost before.
* One clock gate per slot. Each slot's 56 bits load on a gated clock through the
  clock-gate wrapper, enabled when the slot is written in that cycle, and the hold
  multiplexers go. The gates take the tile's gated clock and have ``scan_en`` as their
  test enable, as the root gate does. The count, the head and fill pointers, the age
  register, the write register and the pipeline valid bits stay on the tile's gated clock
  without a second gate. A slot's contents are only read at the head pointer, inside the
  count, so a slot needs no reset and its gate's latch none either.

The 16 gates of a bank are 128 a tile. The age stamp stays at 8 bits, and the front's
constants and the intake stay as they are, since the counts do not need them. The
expected tile is about 69,574 - 21,276 + 128 + 100 = 48,500 cells flat, and 63,876 -
14,869 + 228 = 49,200 with the hierarchy kept, with the queues near 18,600 against the
plan's 19,000.

Enable timing on the release 1.0 database
-----------------------------------------

A slot's enable is ``(write_first and tail[k]) or (write_second and tail[k-1])``, where
``write_first`` and ``write_second`` decode the registered collided count of the bank
and ``tail`` is the fill pointer register, both on the gated clock. On the routed and
extracted release 1.0 tile at SS (``build/sgdma_tile/final.odb``, ``final.spef``) those
registers are clocked at 207 to 211 ps and their outputs settle at 295 ps. Today's select
logic spends two gates (about 130 ps) before it fans out to the 56 bits, so the enable
would reach a gate's input at about 430 ps. A slot gate placed by its slot as a leaf of
the gated tree is clocked at about 207 ps, like the slot registers today (206 to 216 ps),
so its enable is required by about 667 + 207 - 20 - 35 = 819 ps, and has about 390 ps in
hand.

The slots' own registers move about one gate delay (30 to 40 ps at SS) later than the
other leaves if the tree builder does not balance through the gates. Their worst paths
on release 1.0 are:

.. list-table::
   :header-rows: 1

   * - path at SS, release 1.0
     - slack
     - with the slots 40 ps later
   * - slot to write register (read select)
     - +205.9 ps
     - about +166 ps
   * - lane register to slot (through the per-slot select, which goes)
     - +40.0 ps
     - more, since the capture is later and the select goes
   * - hold, lane register to slot (FF)
     - +62.9 ps
     - about +23 ps
   * - hold, scan input of a slot
     - +36.4 ps
     - a lockup latch at each branch change

Scan and lockup latches
-----------------------

Today's stitching sorts each leg by the gated flag and then by position, and adds a
lockup latch at every change of clock net, 47 a tile. With 128 slot branches placed bit
by bit that would put a latch after almost every slot flop. The stitching will take each
slot's registers as one group: flops are sorted across the sweep with a group at its
mean position, so a group falls into one strip unless a strip boundary splits it, and
inside each leg the ungated flops come first, then the root-gated flops, then one group
after another, each in order along the leg. A tile should then have about 128 + 16 x 4
latches. The floorplan and scan check gets a ceiling on the latch count and reports the
spread of each slot group.

Review
------

The change was read against the specification, the requirements and the RTL by a
reviewer with no part in it before any RTL was written. The seven findings, B1 to B7 in
the design review, changed two things in it. At an odd depth the last slot and slot 0 are
both even, so the last slot counts as odd for the pick and chooses between the two words
itself (B1). The back leg of each chain takes the slot groups first, so that no chain ends
behind a slot gate, where its end latch would have come 54 ps from the port registers'
mean (B2). The others are covered by the unit bench, the floorplan check and the runs
below.

RTL and tests
-------------

The RTL synthesizes to 48,670 cells flat (sign-off ``size``), 30% under release 1.0's
69,574, and to 48,475 with every module kept, of which the queues take 18,200 (plan
19,000). Every kind that the table counts as hold or slot select is gone from the queues,
and the word pick went from 3,836 to 3,256 cells.

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - sign-off ``design`` and ``bench`` on the tile configuration
     - 14 and 15 items passed; mixed-stride worst tile 29.40 B/cycle, read to write 5 cycles
   * - ``make bench-depth DEPTH=5``
     - 15 runs passed, mixed-stride worst tile 25.85 B/cycle
   * - ``make throughput-depth4``
     - 25.07 B/cycle on the worst tile, as at release 1.0 (limit 20)
   * - ``make unit-queue``
     - 24 passed: 4 seeds at depth 16 and 2 at depth 5, 9 mutants caught, the bound
       checker on 4 seeds and 5 mutants
   * - ``make unit-gate``
     - 11 passed
   * - equivalence of the routed netlist with the RTL
     - proven

Floorplan and scan
------------------

On the first placement of the new netlist the placer spread each slot's bits over the
whole width of the tile (136 um of width plus height at the median), following the eight
lanes that feed every bank. Stitched as groups, those slots took 199 mm of scan wire with
197 lockup latches. Each slot's registers and gate now sit in a strip across their bank's
stretch of the north edge, a bank's 16 strips stacked below the port band, one strip
height apart. On that placement a slot spans 17.2 um, the chains hold 206 lockup latches
(47 at release 1.0) and 34.7 mm of scan wire (32.3 mm), and the chains are 915 to 916
flops long.

Clock tree
----------

The tree builder hangs each slot gate on a leaf of the root-gated tree, puts a root and
four leaves below it, and balances every other register to those deeper branches. The
latency at SS went from 207 ps to about 240 ps (slot registers 249 ps, the rest 239 ps),
and the derates take a tenth of it from every port path. Three ways to keep the rest near
207 ps were tried on the placed tile and dropped:

#. Each gate sized to ICGx8DC to drive its 57 clock pins alone, the tree built without
   them, and each gate hung on the tree net whose arrival plus the gate's delay came
   nearest the mean. Within 30 um of the queues only late nets had room, and the slot
   registers came at 159 to 332 ps (283 ps mean), 214 ps short of setup.
#. A branch for each bank from the earliest tree net within 80 um, with a BUFx24 by the
   bank's gates and delay buffers ahead of it. From a level-2 net at 88 ps the branch alone
   took about 150 ps (80 um of wire, 16 gates over 60 um, and 60 to 70 ps in the gate with
   57 loads), so the slot registers came at 236 to 282 ps against 198 ps for the rest.
#. The gates named leaf gates of the tree builder, with ICGx2, ICGx4, ICGx5 and ICGx8DC:
   latency 235 to 295 ps, and up to 335 ps of slew at lockup latches far from their gate.

The builder's own tree is kept. On the routed tile sign-off gives 25.3 ps of skew and
13.7 ps of port skew. The latency's extra 33 ps costs each port path about 3 ps against
release 1.0.

Repair on the routed tile
-------------------------

The first routed tile signed off at +5.1 ps of setup and +7.7 ps of hold (sign-off
``slack``, all modes), both on memory read inputs, and 30 scan-enable pins were 2% over
the flops' 320 ps slew limit. Per bit, the memory read inputs had setup plus 2.5 times
the hold at FF near 80 ps, but hold buffers were spread unevenly: bit 148 met hold by
30 ps and setup by 4.5 ps, bit 4 hold by 11 ps and setup by 51 ps. The routing stage pads
hold on global routes, which read these short wires slower than extraction does. The new
stage on the routed database takes off the slowest hold buffer that a bit can spare while
it meets hold by a margin, repairs the scan-enable slews, pads hold and routes again.

.. list-table:: Sign-off of the routed tile (``slack``, ``electrical``), worst of all modes
   :header-rows: 1

   * - repair on the routed tile
     - setup (ps)
     - hold (ps)
     - electrical
   * - none
     - +5.1
     - +7.7
     - 30 scan-enable pins over
   * - nearest hold buffer only, margin 13 ps everywhere
     - +9.8
     - +10.4
     - pass
   * - slowest buffer that the bit can spare, 13 ps on the memory inputs, 10 ps elsewhere
     - +14.4
     - +9.4
     - pass
   * - the same at 14 and 10 ps
     - +14.2
     - +9.7
     - pass
   * - the same at 15 and 11 ps (kept)
     - +14.9
     - +10.6
     - pass

Sign-off reads the memory inputs' hold up to 3.5 ps worse than the flow's extraction,
hence the 15 ps margin there.

Closing the margins
-------------------

The layouts of 1185b2c signed off with ``--record`` at the tile (``SIGNOFF PASS``, 27
passed) with setup +12.7 ps and hold +7.6 ps, a scan input into the intake. The runs
below took both levels to 10 ps or more; each row is a sign-off run of the named checks on
the layouts of the commit given, rebuilt from an empty build folder on the same machine.

.. list-table::
   :header-rows: 1

   * - layouts
     - level and checks
     - setup (ps)
     - hold (ps)
     - what else failed, and the cause
   * - every tile input at the 15 ps hold margin (working tree before 043600d)
     - tile, ``slack``
     - +11.1
     - +9.6
     - Shift mode at FF read two scan inputs under 10 ps: the next hold buffer costs
       these paths 29 ps of setup at SS, more than they have, so the repair stopped short.
   * - the same
     - top, ``slack``
     - +10.3
     - +7.6
     - ``min_period`` failed at every tile's clk pin, 670.4 ps against 666.7 ps (below).
       Hold: a shift path between two descriptor link registers that the repair had put
       on clock leaves 43 ps apart. The top's route had also left 191 router markers
       (below).
   * - fe6fdf2 without the port buffer mend
     - tile, ``slack``, ``electrical``
     - +12.6
     - +11.1
     - none
   * - the same
     - top, ``slack``, ``electrical``
     - +8.9
     - +11.8
     - ``port_buffers``: ``desc_data[209]`` met an AO32 gate directly (below). Setup: the
       memory feed-throughs into ``u_tile2`` and the link inputs, with the last
       threshold swaps aiming at 12 ps.
   * - 9441d3b
     - top, ``slack``, ``electrical``
     - +9.1
     - +10.3
     - Setup: a descriptor link input with +30.2 ps of hold at sign-off, which the flow
       read 10.8 ps better in setup and 4.6 ps worse in hold (below).
   * - 60c3907 (``--record``)
     - tile and top, every check
     - tile +12.6, top +17.1
     - tile +11.1, top +10.3
     - none: ``SIGNOFF PASS`` at both levels

The causes, and what changed:

* **Hold at the tile's inputs.** Every input takes the 15 ps hold margin in a repair pass
  that sets the register-to-register hold checks aside. The exception now ends with that
  pass, so the stage's own final reports count register-to-register hold again (+11.0 ps
  at FF, against sign-off's +11.1 ps). That change came after the release run; the stage
  rerun with it gave the same database, DEF, SPEF and GDS bit for bit.
* **Scan inputs of the tile.** Each reaches its chain's first flop through an input
  buffer and two or three hold buffers, with the 450 ps scan budget against it at speed.
  The repair on the routed tile now tries each buffer on such a path in the other sizes
  and threshold flavours of its kind, keeps the change that gains most hold while setup
  stays at 12.5 ps, and stops at 15.5 ps of hold at FF; once before routing, and once on
  the extracted wires over the flavours of each cell's own size.
* **The tile view's minimum period.** The view writer gives the tile's clk pin a minimum
  period, and sign-off of the top holds it against the clock. With the enable check of
  the root clock gate left out of the view session the period was 658.0 ps, and with it
  670.4 ps, although that check has 45.5 ps of slack at SS in the timer. Two ideas were
  tried and dropped first: a setup repair with clock reconvergence pessimism removal off
  (the timer's own period without the removal went from 672.0 to 660.1 ps, the view's
  stayed at 671.3 ps), and a larger uncertainty on the gate's clock pin (it tightened
  the 862 registers behind the gate as well, worst -33 ps). The repair now runs with a
  delay limit on the enable alone that takes 45 ps from its required time; the enable
  gains 24 ps and the view's period is 658.7 ps.
* **Router markers at the top.** The smaller tile moved its pins against the spine's
  power straps. M5 straps ending 0.15 um below a tile pin in their column sent the router
  through the tile's blockage from M6 (14 shorts and 40 spacing faults at the north
  tiles' pin edge), and at the log SRAM's east edge the spine's M6-M7 cuts stood beside
  the SRAM grid's own (64 cut-spacing faults). The spine's M5 and M6 straps now stop a
  macro halo short of each tile and SRAM; both routes end with no marker.
* **Shift paths at the top.** A second repair round after routing pads hold into scan
  input pins alone on the extracted wires, with every other hold check set aside: 309
  hold buffers at a 12 ps margin (2,218 at 15 ps, and a round on the global routes
  before it put 2,241 on and still left 8.3 ps).
* **A port buffer folded into logic.** The setup repair at placement may rebuild a cone
  of logic, and took ``desc_data[209]``'s port buffer into one. An input that was
  buffered before that repair and no longer meets a single buffer gets one back.
* **Top port paths.** The last threshold swaps at the top now aim at 15 ps, and after them
  each cell on a port's worst path takes the threshold flavour of its own footprint that
  most raises the lesser of its excess over 22 ps of setup at SS and 12 ps of hold at FF
  (382 swaps on 386 ports). The targets are this flow's extraction's: sign-off read the
  link inputs' setup up to 10.8 ps worse and their hold up to 4.6 ps better. Both take
  their reference register from the same SDC, and sign-off extracts the layout itself.
  ``make port-readings`` later timed the layouts of 60c3907 under both extractions, one
  corner a session (the sign-off extraction of the top's ``--record`` run). Sign-off read
  setup at SS 8.0 ps worse to 6.4 ps better, hold at FF 5.1 ps worse to 0.9 ps better.
  One cause is the clock channel from the clock pin, 0.16 um wide on M7: sign-off's
  extraction rules hold one width a layer and give it 2,088 ohm against the flow's 371,
  which makes its wire delay 21 ps against 10 ps. On ``desc_data[250]`` that puts the
  reference register 14.7 ps later and the capturing register 10.2 ps later, and about
  2 ps of the 5.3 ps setup difference comes from the channel, through the derates and
  the trunk buffer's slew. The rest comes from the branches below the root and was
  traced on that one path only.

Release 1.1
-----------

Both levels of the final layouts (60c3907) signed off with ``--record``: ``SIGNOFF PASS``
at the tile (27 passed) and at the top (29 passed), recorded in runs/signoff.csv. The
release run, ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone of e3f20c4,
then built the same layouts bit for bit and ended ``SIGNOFF PASS`` at the tile (28
passed) and at the top (30 passed), with every project check passed, in 2 h 55 min
(*Sign-off of both levels*, release 1.1). Release 1.1 is e3f20c4. The commits after it
add the port readings, the unit tests of the mutant survivors and the end of the tile's
input hold exception, and change no layout: the tile's repair stage, rerun with that
last change, gave the same database, DEF, SPEF and GDS bit for bit.

.. list-table:: Before and after: release 1.0 (ff43bd0) against release 1.1 (e3f20c4)
   :header-rows: 1

   * - item
     - release 1.0
     - release 1.1
     - source
   * - tile cells with every module kept: storage, hold, slot select, word pick, read
       select
     - 7,168, 8,632, 6,237, 3,836, 4,374
     - 7,168, 0, 0, 3,256, 4,373
     - ``make area-kinds``
   * - the same: control flops, control hold, control logic, total
     - 7,475, 3,873, 22,281, 63,876
     - 7,603, 4,018, 22,057, 48,475
     - the same
   * - tile cells by unit: reorder queues (8), rest of the tile
     - 33,289, 30,587
     - 18,200, 30,275
     - the same
   * - tile synthesized cells (flat), whole design
     - 69,574, 572,864
     - 48,670, 405,632 (8 x 48,670 + 16,272)
     - sign-off ``size``
   * - tile cell area, top cell area
     - 11,919 um2, 4,237 um2
     - 10,042 um2, 4,437 um2
     - sign-off ``size`` figures
   * - tile die, top die
     - 157.4 x 126.4 um (19,890 um2), 647.1 x 360.7 um (233,415 um2)
     - 144.9 x 116.4 um (16,860 um2), 597.0 x 340.7 um (203,411 um2)
     - the same
   * - full-load power on the workload, TT: tile, top with its tiles
     - 13.0 mW, 153.8 mW
     - 10.6 mW, 136.0 mW
     - sign-off ``power``
   * - idle power, share of full load
     - 9.55%
     - 12.24% at SS (9.08% at TT)
     - ``make check-power``
   * - setup / hold slack, tile
     - +5.5 / +10.7 ps
     - +12.6 / +11.1 ps
     - sign-off ``slack``
   * - setup / hold slack, top
     - +24.5 / +7.7 ps
     - +17.1 / +10.3 ps
     - the same
   * - lockup latches, tile and top
     - 47 and 8
     - 207 and 8
     - ``make check-tile``, ``make check-top``
   * - sign-off run time, release run
     - 201 min in all: tile 60 min, then top 135 min
     - 175 min in all: tile 32 min on 8 jobs, then top 134 min on 12 jobs
     - *Sign-off of both levels*
   * - layout of both levels from an empty build folder
     - 368 s
     - 497 s on 8 threads
     - the release runs

The floorplan and scan check now holds each level's die to the outline that the
specification gives it, within 0.5 um (``outline``): it passes on both levels of 60c3907
and fails on a copy of the tile's placed DEF with release 1.0's die of 157.41 by 126.36 um.

The queues went from 33,289 to 18,200 cells (plan 19,000) and the tile from 69,574 to
48,670 synthesized cells, under the 55,000 of the goal. The whole design stays above the
325,000 of the requirements' plan (405,632 (8 x 48,670 + 16,272)): the rest of the tile is as large as at
release 1.0, and no further change was made to it in this release.
