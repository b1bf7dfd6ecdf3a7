Throughput at queue depth 4
===========================

At ``QUEUE_DEPTH`` 4 the worst tile of the mixed-stride workload reaches 17.2 B/cycle, in
the testbench and in the throughput model alike, against the 20 that the requirements ask
for. At depth 16 the model gives 29.80 and the testbench 29.5, against 28. This record
follows three attempts to close the gap, all in the throughput model only. The RTL, the
testbench, the reference model and the workload are unchanged. The model's defaults are
unchanged too, and the attempts are options of it (Models and workloads, section Options
for small queues).

Cause
-----

The model at a5aa98b (``python3 model/throughput.py workload mixed_stride``) loses the
cycles in the 2 mod 4 classes only:

.. code-block:: text

                                           bytes  share  depth 4     16     20  crossing  lost at 16
   2 mod 4 pitch, rows of 32               20480   9.8%    19.79  32.00  32.00     32.00      0        0.0%
   2 mod 4 pitch, rows of 64               20480   9.8%    15.06  32.00  32.00     32.00      0        0.0%
   2 mod 4 pitch, rows of 128              20480   9.8%    11.91  32.00  32.00     32.00      0        0.0%

   case                               depth  cycles  B/cycle/tile  steady  worst tile  slot stalls  holds  queue peak
   credits at the four-cycle maximum      4    1637         15.95   23.81       17.22         2185    109           4
   credits at the four-cycle maximum     16     987         26.46   31.11       29.80            5    216          16

A 2 mod 4 pitch puts the eight words of a burst in four banks, two in each. One word of
each bank takes the fixed path and the other is queued, and every burst of the row uses
the same four banks. The fixed path then holds those banks' write ports in every cycle,
so nothing is popped until the row ends or issue stalls, and the row's 4, 8 or 16 queued
words per bank must wait in the queue. At depth 4 each further burst waits for a slot,
and a slot comes back ten cycles after the issue that reserved it.

Attempts
--------

**Interleaved rows** (``--interleave-rows``). The next row of these tiles writes the
other four banks, so the tile can issue the bursts of two rows alternately. Each bank
then gets one fixed and one queued word every two cycles, and its queue drains while the
other row writes. Decode would set a bit per descriptor when the bank set of a burst and
the same set rotated by the outer destination stride are disjoint, alongside the tables
it already builds. The address generator would issue each burst twice, the second time
moved by the outer strides, and step its first outer dimension two rows at a time. That
takes a toggle, two 15-bit adders and about 50 flops, by our estimate a few hundred
cells. At depth 4 a slot is now held ten cycles, because a queued word waits one cycle
while its own burst's fixed word has the port, and four slots carry 0.4 of the 0.5 words
per cycle needed. The 2 mod 4 classes reach 25.66 B/cycle and the worst tile 28.23.

**Shorter slot loop** (``--slot-release``). With ``pop`` the slot counts as free in the
cycle of its pop. The queue already decides each pop a cycle ahead (``pop_next``), so the
slot ledger would take that signal instead of ``pop``, with no new state. It gains little
(19.77), because a long row leaves no free write cycle in which to pop, so the queue's
size limits it and not the loop. With ``arrival`` the ledger counts, for each bank, the
occupancy that the queue will have when the burst's collided words arrive. The read
latency and L are fixed, so at issue every write-port cycle up to that arrival is known.
The slot counter would hold that count. It adds the burst's collided words and takes one
off when the count is not zero and the burst leaves the bank's write port free nine
cycles later. It uses the same counters, and a stall at issue frees a slot for the next
cycle. It gives 25.55. The count is right only if every queued word is popped in the
first free port cycle, which needs a pop never to wait for a credit. With at most 17
credits out per bank (the loop at L = 6) against 24 this holds, and the model checks the
count against the queues in every cycle. A credit returned later than the interface
allows would then overflow a queue and lose a word instead of stalling issue, so the RTL
would need an assertion there. The pipeline protocol model would have to be changed and
rerun. It runs with three credits, fewer than its own credit loop, so the bound that the
count rests on would have to be added to it.

**Paired rows** (``--pair-rows``). Each burst takes four elements of one row at element k
and four of the next row at element k + 4, wrapping at the row end. The eight source
words fall in eight banks, because the rows start a multiple of eight words apart and the
second half is four elements ahead. The destination words fall in the four even and the
four odd banks, so no word is queued at all. The address generator would add a row offset
to the lane offsets of lanes 4 to 7 (eight 15-bit adders and a mux, with the wrap offset
as a second constant) and count rows in pairs. Decode would qualify a descriptor from the
stride residues. For these rows the crossbar's byte selects follow the same pattern as
for a one-row burst, so the read pipeline and crossbar stay as they are. We estimate
about 100 flops and 1,000 to 1,500 cells against the 4,920 cells of the address generator
at trial synthesis. Every depth then gives 30.72.

Interleaved rows and the arrival count together give 30.74 at both depths, with at most
one word in any queue.

None of the attempts touches the fixed write latency, the fence or the completion order.
A descriptor's bursts still issue between its open and its close, and each bank still
retires its credits in write order. Interleaved and paired rows change the order of the
reads and writes within a descriptor. The interface leaves that order free, both for two
writes of one byte and for a read of a byte that the same descriptor writes, and the
reference model already allows any such order. Paired rows change the definition of a
burst in the specification (a run of consecutive elements of one row), and interleaved
rows change the order of the walk, so both would need the design review that an
architecture change gets.

Results
-------

Whole workload on eight tiles, credits at the four-cycle maximum, in B/cycle. The bars
are at least 20 on the worst tile at depth 4, at least 28 at depth 16, and no class
slower than today.

.. list-table::
   :header-rows: 1

   * - option
     - run, depth 4
     - steady, depth 4
     - worst tile, depth 4
     - worst tile, depth 16
     - worst tile, depth 4, L = 6
     - bars
   * - none (today)
     - 15.95
     - 23.81
     - 17.22
     - 29.80
     - 18.24
     - missed
   * - interleaved rows
     - 25.60
     - 29.38
     - 28.23
     - 30.74
     - 26.26
     - met
   * - slot in the pop cycle
     - 20.43
     - 24.53
     - 19.77
     - 29.84
     - 17.20
     - missed
   * - slot at arrival
     - 23.91
     - 27.92
     - 25.55
     - 29.68
     - 24.29
     - met
   * - paired rows
     - 26.40
     - 31.50
     - 30.72
     - 30.72
     - 30.68
     - met
   * - interleaved rows, slot in the pop cycle
     - 24.94
     - 30.41
     - 29.18
     - 30.74
     - 28.20
     - met
   * - interleaved rows, slot at arrival
     - 26.78
     - 31.46
     - 30.74
     - 30.74
     - 30.71
     - met

Each class run alone on one tile, B/cycle while issuing, at depth 4 and depth 16.

.. list-table::
   :header-rows: 1

   * - class
     - today
     - interleaved
     - slot in pop cycle
     - slot at arrival
     - paired
     - interleaved, arrival
   * - aligned copy
     - 32.00, 32.00
     - 32.00, 32.00
     - 32.00, 32.00
     - 32.00, 32.00
     - 32.00, 32.00
     - 32.00, 32.00
   * - misaligned copy
     - 29.43, 29.43
     - 29.43, 29.43
     - 29.43, 29.43
     - 29.43, 29.43
     - 29.43, 29.43
     - 29.43, 29.43
   * - odd pitch, rows of 32, 64 and 128
     - 32.00, 32.00
     - 32.00, 32.00
     - 32.00, 32.00
     - 32.00, 32.00
     - 32.00, 32.00
     - 32.00, 32.00
   * - 2 mod 4, rows of 32
     - 19.79, 32.00
     - 25.66, 32.00
     - 21.42, 32.00
     - 32.00, 32.00
     - 32.00, 32.00
     - 32.00, 32.00
   * - 2 mod 4, rows of 64
     - 15.06, 32.00
     - 25.66, 32.00
     - 16.00, 32.00
     - 21.33, 32.00
     - 32.00, 32.00
     - 32.00, 32.00
   * - 2 mod 4, rows of 128
     - 11.91, 32.00
     - 25.66, 32.00
     - 12.80, 32.00
     - 18.29, 32.00
     - 32.00, 32.00
     - 32.00, 32.00
   * - whole workload
     - 23.68, 31.53
     - 29.42, 31.53
     - 24.46, 31.53
     - 28.13, 31.53
     - 31.53, 31.53
     - 31.53, 31.53

No class is slower with any option. Credits returned at the minimum or at random (seed 2)
leave every worst-tile figure at depth 4 as it is. With the slot at arrival the worst
tile at depth 16 is 0.12 below today, because dispatch hands descriptors 61 to 63 to
other tiles and tile 7 ends three cycles later. On the strided-mix and tensor-mix
workloads no class or group is slower with any single option either, but the worst tile
moves with dispatch, for example from 11.24 to 7.74 on the strided-mix workload at depth
16 with interleaved rows.

The figures come from the model at 559b2f2 with::

   python3 model/throughput.py workload mixed_stride [OPTION]
   python3 model/throughput.py run tests/cases/mixed_stride.hex --depth 4 [OPTION] --write-latency 6
   python3 model/throughput.py run tests/cases/mixed_stride.hex --depth 4 [OPTION] --credit-delay min
   python3 model/throughput.py workload strided_mix [OPTION]
   python3 model/throughput.py workload tensor_mix [OPTION]

where OPTION is ``--interleave-rows``, ``--slot-release pop``, ``--slot-release
arrival``, ``--pair-rows``, or one of the row options with one of the slot releases.
``python3 tests/model/test_model.py`` passes, 17 of 17, with a check for each option.

Outcome
-------

Interleaved rows, the slot at arrival and paired rows each meet the three bars in the
model, and the slot in the pop cycle misses by 0.23. Paired rows are the best attempt,
with 30.72 on the worst tile at both depths, 30.68 at L = 6 and the same with credits at
the minimum or at random, because no word of the workload is queued at all. What still
limits that figure is outside the queues. The worst tile (tile 1) carries 8 KiB of
misaligned copies, which move 30 bytes a burst at any depth, and its figure counts the
nine cycles from its last issue to its last write. The slot at arrival is the cheapest
attempt that meets the bars, as it adds no state, and it helps collisions of every pitch
and type, not only rows that pair. It gains on every depth-dependent class of the
strided-mix workload, whose whole issue rate at depth 4 rises from 7.96 to 12.65.

Nothing here was checked outside the model. No RTL was written, the testbench did not run
any option, and the cell counts are estimates, not synthesis. The model qualifies
descriptors for the row options by comparing every burst's addresses, not by the residue
tables that decode would use. The protocol models were not changed or run. Both the
pipeline protocol model and the throughput model put the earliest write of a collided
word at issue + 10, as the RTL does. The throughput model matched the testbench at depth 4 (17.2), but
interleaved rows, whose pops fall in alternate cycles, would move most if the RTL differs
there. With paired rows, or interleaved rows with the slot at arrival, the mixed-stride
workload no longer depends on the depth (0% drop from 16 to 4, against the roughly 35%
that the requirements describe), so it would no longer show what the queues cost.

Review and what follows
-----------------------

A reviewer with no part in the attempts read them against the specification and the tile
RTL (design review, Small-queue options). The model's one-cycle details agree with the
RTL, and a long 2 mod 4 row at depth 4 settles to one burst every two cycles, which gives
exactly the model's 18.29 and 21.33 B/cycle for rows of 128 and 64. The review
recommends the slot at arrival, with each projected pop's credit reserved at issue as
well, because as modelled a credit more than 8 cycles late would let a collided word
overwrite a full queue without a stall. With that change the reviewer's model variant
keeps the figures above and slows down instead of failing on late credits. Paired rows
are not pursued now. From depth 16 to depth 4 the slot at arrival drops the worst tile
by 14% and the run by 10%, and on the strided-mix workload, which is no target, it moves
the worst tile at depth 16 from 11.24 to 8.63 B/cycle because descriptors land on other
tiles.

The specification, the retirement counter's width and the bench at depths 4, 16 and 20
were to follow the review before the RTL, and did (below).

RTL
---

The slot at arrival went into the tile with each projected pop's credit reserved at issue,
as the review asked (specification, sections Issue, Reorder queues and Credits and
completion). The credits unit keeps a projected count per bank in place of the slot
counter and decides a pop bit for every bank that the issuing burst leaves free. The pop
bits run down the read pipeline in 56 flops, and the queues pop on them alone. The
retirement counter is sized for ``QUEUE_DEPTH`` + 5 unpopped words per bank and stays at
9 bits at depth 16. Assertions in the queue check that the projected count equals the
queue's count 8 cycles later, that no collided word is written into a full queue, and
that a pop never finds its queue empty or meets a fixed-path word. The retirement unit
checks its counter's range.

The testbench ran from a clean export of the branch with the new RTL. All twelve runs
pass at ``QUEUE_DEPTH`` 16, and also at 4 and 20. The figures are the mixed-stride run's,
with every credit at the four-cycle maximum.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
     - model, after
     - bar
   * - worst tile, depth 4 (``scripts/throughput_depth4.py``)
     - 17.22
     - 25.07
     - 25.55
     - 20
   * - worst tile, depth 16
     - 29.49
     - 29.40
     - 29.68
     - 28
   * - worst tile, depth 20
     -
     - 29.40
     - 29.68
     -
   * - run cycles, depth 4
     - 1,611
     - 1,065
     - 1,092
     -
   * - run cycles, depth 16
     - 929
     - 929
     - 987
     -

.. code-block:: text

   tile 0: 29.16 bytes per cycle
   tile 1: 28.41 bytes per cycle
   tile 2: 26.89 bytes per cycle
   tile 3: 25.07 bytes per cycle
   tile 4: 25.41 bytes per cycle
   tile 5: 28.20 bytes per cycle
   tile 6: 31.18 bytes per cycle
   tile 7: 28.14 bytes per cycle
   PASS: worst tile 25.07 bytes per cycle at QUEUE_DEPTH 4, against 20

At depth 16 only tiles 4 and 7 move by more than 0.01, by +0.12 and -0.08 B/cycle. The
bench is 0.5 below the model at depth 4, with tile 3 the slowest where the model has
tile 1, because dispatch hands the descriptors to the tiles in a different order.

Trial synthesis of the tile at depth 16 (``make synth-tile``, same settings before and
after):

.. list-table::
   :header-rows: 1

   * - netlist
     - cells
     - registers
     - area (um2)
     - estimated setup margin (ps)
   * - before (055ac6a)
     - 69,136
     - 14,586
     - 9,894.9
     - 0
   * - after
     - 69,574
     - 14,642
     - 9,931.9
     - 4

That is 438 cells (0.6%) and 56 registers more. The run that keeps every module puts the
credits unit at 1,379 cells against 1,582 and the read pipeline at 6,670 against 6,526.
Modules whose logic did not change move by up to 7% (the burst former, +155 cells),
which is the spread of timing-driven mapping. Each module with assertions keeps a flag that opens them after the
first reset, because a random start state breaks them before the reset has acted.
Synthesis warns that this flag has a start value and then drops it with the assertions.
The four-state reset check (``make xcheck``) passes, and ``signoff run --only design,bench``
passes on the tile.

The pipeline protocol model has since taken the projected count and the pop bit and
passes its checks (*Protocol models*), and the depth-4 row left signoff/pending. The bench
has since taken runs with queue-filling scatters, credits up to 20 cycles late, resets under
full queues and the protocol model's three cases, each checked cycle by cycle against the
projected count (design review Q5); the mixed-stride worst tile stays at 25.07 and 29.40
B/cycle at depths 4 and 16. The assertions cover the
projection inside the RTL runs only. The layouts of the new RTL went through the flow
with positive slack at both levels (tile +3.8 ps, top +26.8 ps at SS). The release run of
ff43bd0 then took them through sign-off, and its ``make throughput-depth4`` gave the same
25.07 B/cycle on the worst tile (tile 3) against 20 (*Sign-off of both levels*, release
1.0).
