Issoudun-SGDMA specification
============================

Issoudun-SGDMA is the tensor scatter-gather copy unit of the accelerator cluster. Eight
identical copy tiles move data inside the cluster's shared memory, and the top level
queues descriptors, dispatches them to the tiles, counts completions on semaphores and
holds the test logic. It is built in ASAP7 at 1.5 GHz with full production test. What
is seen at the pins and registers is in *Interface of Issoudun-SGDMA*;
this document is the plan behind it: structure, sizes, budgets, floorplan, clocking and
the figures they rest on.

Levels
------

There are two hardened levels. ``sgdma_tile`` is built once and placed eight times.
``sgdma_top`` holds the eight tiles, the three SRAMs and the top's own logic. Each has
its own sign-off configuration in ``signoff/``.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - clocks
     - ``clk`` 1.5 GHz (666.667 ps), ``pclk`` 100 MHz, ``tck`` 50 MHz, all asynchronous
   * - modes
     - ``func``, ``shift`` (clk at 100 MHz), ``capture`` (clk at 1.5 GHz), ``bist`` (top)
   * - resets
     - ``rst_n`` and ``presetn``; the TAP resets through TMS
   * - sizing parameter
     - ``QUEUE_DEPTH`` in ``sgdma_pkg``, 16, range 4 to 20
   * - write credits
     - ``WRITE_CREDITS`` = 24 per bank
   * - fixed write latency
     - ``WRITE_LATENCY`` (L) = 5 cycles
   * - queue age limit
     - ``QUEUE_AGE_LIMIT`` = 64 cycles

Tile
----

A tile takes descriptors from dispatch into a two-entry intake, so that the next
descriptor is decoded while the current one runs. Decode checks the descriptor, drops
the dimensions of count 1, merges neighbouring dimensions of the rest that are contiguous
on both sides (the next one joins dimension k when both of its strides equal ``count[k]``
times the inner stride), and builds two small tables for the burst former. The address
generator then walks the merged dimensions with adders only and forms one burst per
cycle.

Bursts
~~~~~~

A burst is a run of consecutive elements of one row of the innermost merged dimension.
Its length n is the largest for which all of the following hold:

* n is at most the number of elements left in the row, and at most 32/E for elements of
  E bytes;
* the distinct source words of its elements lie in distinct banks, so each source bank
  is read at one row;
* its distinct destination words number at most eight (the crossbar's eight output
  lanes), and at most three lie in any one bank (one for the fixed path and two for the
  bank's reorder queue, which has two write ports).

Whether a source or destination word conflicts depends only on the strides and on where
the burst starts. Decode therefore fills, for each descriptor, a table of burst lengths
for each side, and the burst former takes the minimum of the two entries, the row
remainder and 32/E. No pairwise compare of the burst's 32 addresses is made in one cycle.

The RTL makes the tables smaller with one simplification. For a stride of four bytes or
more either way, with bit 14 of the stride as its sign, every element is counted as a
word of its own, so that the conflicts depend only on the start offset within a word, and
each table has four entries. Bursts come out shorter than the exact rule only where a
multiple j times the stride (j up to 7) wraps the 32 KiB memory to within one word of the
start. Decode fills the eight entries in eight cycles, while the previous descriptor
runs. Merging compares strides modulo 32768, the size of the address space, and a merged
row is kept below 2^32 elements.

Bursts do not cross a row boundary of the innermost dimension. The throughput model
reports what crossing one boundary would gain on the mixed-stride workload (*Models and
workloads*), and that figure did not justify the wider burst former.

Lanes are the burst's distinct destination words in element order. The first lane of
each bank takes the fixed-latency path. The second and third go into that bank's reorder
queue.

Issue
~~~~~

Read data cannot be stalled, so issue reserves everything the burst needs before its
reads go out. A burst issues only if every destination bank it writes has an unreserved
write credit for its first word, room for its collided words in that bank's projected
queue count (see Reorder queues), and no age hold in that cycle.

In the same cycle issue decides the pops. Every bank that the burst does not write has a
free write slot nine cycles later, and issue gives it to that bank's queue when the
projected count says that a word will be waiting then and an unreserved credit is left.
It sets the bank's pop bit and reserves the pop's credit at once. Every write credit is
therefore reserved at issue, for a fixed-path word or for a pop, and a bank never needs
more than one in a cycle.

The burst record is registered, and its valid is gated by this check in the cycle it is
presented, against a ledger that counts every burst and pop up to the previous cycle. A
ledger one cycle old could not cover a registered valid decided a cycle earlier
(*Protocol models*, rule 1 of the tile pipeline).

Pipeline
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - cycle
     - event
   * - i
     - burst issues (credits, projected counts and pop bits)
   * - i+1
     - read requests on ``mem_rd_valid`` and ``mem_rd_row``
   * - i+4
     - read data on ``mem_rd_data``
   * - i+5
     - read data in the port register
   * - i+6
     - crossbar stage 1
   * - i+7
     - crossbar stage 2
   * - i+8
     - write select (fixed path, or a pop on the pop bit of cycle i), collided words
       written into their queues
   * - i+9
     - write on ``mem_wr_*`` from the output register

Read data at the tile port in cycle i+4 leaves as a write in cycle i+9, so L = 5, with
one spare stage allowed for timing (L may become 6, never more). L is fixed in the RTL
and never depends on load. At the top pins the latency is the same, because the top's
memory ports are buffered feed-throughs with no register. Registering them would give 8
cycles, over the limit of 7 (design review R2).

The pop bits of the eight banks travel down the read pipeline beside the burst, in every
cycle, whether a burst issued or not. A collided word is in its queue from cycle i+9 and
is written in cycle i+10 at the earliest.

Reorder queues
~~~~~~~~~~~~~~

Each bank has a queue of ``QUEUE_DEPTH`` slots with two write ports. The slots fill in
order and the round-robin pointer follows them, so the pick is always the oldest word.
A queue pops in exactly the cycles that its pop bit reaches write select, and in no
other, and a pop needs no credit check of its own there. The select, the pop and the
pointer update close in one cycle.

A slot holds 56 bits: the word, its strobes and row, the descriptor ID and the age
stamp. The two words that a cycle can write land at the fill pointer and the slot after
it, so one is in an even slot and the other in an odd one. The queue therefore picks an
even word and an odd word out of the eight lanes, the first collided word going to the
odd side when the fill pointer is odd, and each slot loads only from the word of its own
parity. At an odd depth the last slot and slot 0 are both even, so the last slot counts
as odd for the pick and chooses between the two words itself. Each slot loads on its own
gated clock (*Slot clock gates*), so a slot has no hold multiplexer and no choice of its
own. Slot contents are read only at the head pointer and inside the count, so they need
no reset.

Issue keeps a projected count for each bank: the number of words that the bank's queue
will hold once every burst issued so far has passed write select. Read latency and L are
fixed, so every write cycle of the bank up to then is already known at issue. In each
cycle, with c the burst's collided words in bank b (0 when nothing issues):

* the burst may issue only if the projected count plus c is at most ``QUEUE_DEPTH`` for
  every bank it writes;
* the pop bit of bank b is set when the projected count is above zero, the burst has no
  word in bank b, and bank b has an unreserved credit, which the pop then takes;
* the projected count becomes the count plus c, less one if the pop bit is set.

The projected count of a bank equals the occupancy of its queue exactly 8 cycles later,
both taken as registers. After reset both are zero and no burst or pop bit is in flight.
The invariant rests on three conditions:

#. One writer per write port per cycle. A bank's write register takes either its
   fixed-path word or a popped word. The pop bit is set only for a bank that the burst of
   the same cycle does not write, so a pop never meets a fixed-path word and the fixed
   path never waits.
#. Pops only on the pop bit. A queue pops when its pop bit arrives and never otherwise,
   and the bit is set only while the projected count is above zero, so it always finds a
   word. Because the pop's credit was reserved with the bit, no pop waits for a credit.
#. A fixed sibling for every collided word. The bank's first word of the same burst takes
   the fixed path, so a burst that queues a word in bank b never sets the pop bit of b.
   A word therefore never leaves its queue in the cycle it arrives.

The slot check counts the words that the queue holds before the pop of the arrival cycle,
so a write never lands in a full queue, even for one cycle.

When a bank has no credit left, its pop bit stays clear and the projected count does not
go down. The queue keeps its word a little longer and the slot check stalls issue once
the queue would fill. A credit that the memory returns late therefore slows the tile
down, but never overflows a queue or loses a word.

For example, an FP32 row at a pitch of 10 words puts one fixed and one collided word in
each of banks 0, 2, 4 and 6 with every burst, so the fixed path holds their write ports
in every cycle of the row. At depth 4 the first four bursts issue back to back and bring
the projected count to 4. The fifth cannot issue, and its empty cycle sets the pop bit of
all four banks. From then on the row issues one burst every two cycles. A row of 128
elements (16 bursts) takes 4 + 12 x 2 = 28 cycles, 18.3 B/cycle, and a row of 64 elements
4 + 4 x 2 = 12 cycles, 21.3 B/cycle. With slots freed one cycle after their pop, as
before, a slot came back only ten cycles after the issue that took it, and the same rows
ran at 11.9 and 15.1 B/cycle.

A long collision-free copy would leave no free cycle, so when a bank's oldest queued word
has waited ``QUEUE_AGE_LIMIT`` cycles, issue holds for one cycle any burst that writes
that bank. The held cycle leaves the bank's write port free nine cycles later, and issue
sets the bank's pop bit in it if a credit is left. The hold is asserted again after nine
cycles for as long as the oldest word is over the limit, since two collided words can
reach it together and one free slot pops only one of them.

The stamps cover ``QUEUE_AGE_LIMIT`` + 9 x (``QUEUE_DEPTH`` + 1) cycles, the longest wait
while a bank drains one word per hold, and at least four limits (8 bits at depths 4 to
20). A word can wait longer, since a credit may come back late, so the age of a word that
reaches the head is not taken from its stamp alone. A mark comes every
``QUEUE_AGE_LIMIT`` cycles, and each queue counts its words queued before the last mark
and those queued before the mark ahead of that one. A word of the second kind has waited
past the limit whatever its stamp reads, and sets the head age to its maximum when it
reaches the head. Every other word has waited less than two limits, which its stamp
covers. The counts take ten registers a bank.

Credits and completion
~~~~~~~~~~~~~~~~~~~~~~

Each bank starts with 24 credits after reset. The loop from a credit's reservation to
its reuse, with the memory returning every credit at its four-cycle maximum, is:

.. list-table::
   :header-rows: 1

   * - cycle
     - event
   * - 0
     - issue reserves the credit, for a fixed-path word or a pop
   * - 1
     - request register
   * - 4
     - read data at the port (three cycles of read latency)
   * - 9
     - write leaves the tile (L = 5)
   * - 10
     - the memory takes the write
   * - 14
     - credit pulse on ``mem_wr_credit`` (four cycles after the write is taken, at most)
   * - 15
     - credit in the input register, counted back into the ledger
   * - 16
     - first issue that can reserve it again

A pop's credit follows the same loop, because it is reserved in the cycle that decides
the write slot nine cycles ahead. A bank writes at most one word per cycle, so it holds
at most 16 credits in this loop (17 at L = 6). With 16 credits at L = 5 the fixed path
would exactly fill the loop, reaching 32 bytes per cycle with no slack, and at L = 6 it
would reach only 16/17 of the peak (30.17 bytes per cycle in the throughput model). With
24 credits a bank keeps the full rate at L = 6, and with credits returned up to 8 cycles
after the four-cycle window (7 at L = 6). This is design review R1. A credit later than
that stalls issue and postpones pops, as described under Reorder queues (design review
Q1).

Credit pulses carry no tag. Each bank keeps the descriptor ID of each write in the order
the writes left, in a ring of 24 entries, and retires one with each credit pulse that
the ledger keeps (see below), since the memory returns a bank's credits in order. A
descriptor completes once it has issued its last burst and every one of its writes has
had its credit back. Completions leave in dispatch order. Up to four descriptors can be
open in a tile: two in intake and two still draining.

Each ID counts its words issued and not yet retired. In one bank such a word either
holds a credit (24 at most), or is a collided word in its queue or in the read pipeline.
Those reach ``QUEUE_DEPTH`` + 5 (9 at depth 4 and 21 at depth 16): the projected count
is at most ``QUEUE_DEPTH``, and up to five of the words that it no longer counts can
still wait for pops already decided. The counter sees issues and retirements three
cycles after the ledger does, so the same bound holds for it. It therefore covers
8 x (24 + ``QUEUE_DEPTH`` + 5) words, 264 at depth 4 and 360 at depth 16, which both take
9 bits (depth 4 took 8 before). The bound counts a word with a decided pop twice, so it
is not tight.

The ledger and the write order of a bank are tied together by one invariant. We split a
bank's 24 credits into three groups: the credits in its count, the writes in its ring
(writes that have left the tile and whose credit has not come back), and the credits
reserved and not yet written (taken at issue or for a pop, with the write still in the
pipeline). With each group taken as registers, count + ring + reserved = 24 in every
cycle of the root-gated clock. After reset the count is 24 and the other two are 0, and every
event moves exactly two of them, at the clock edge that ends the cycle of the event:

.. list-table::
   :header-rows: 1

   * - event in cycle c
     - count
     - writes in the ring
     - reserved, not yet written
   * - a take, for a burst's first word in the bank or for a pop bit
     - -1
     -
     - +1
   * - the write of that credit on ``mem_wr_valid`` (c = i+9 for a take in cycle i)
     -
     - +1 (write pointer)
     - -1
   * - a kept credit pulse in the input register (on ``mem_wr_credit`` in cycle c-1)
     - +1
     - -1 (read pointer)
     -

The third group is bounded by the pipeline (Pipeline). A credit taken in cycle i leaves
the count at the end of cycle i. Its word reaches write select in cycle i+8, a fixed-path
word in the lane register and a pop as its bit in the queue's pop register. Either way
the write register drives ``mem_wr_valid`` in cycle i+9, and the write enters the ring at
the end of that cycle. The credit is therefore reserved and not yet written in cycles i+1
to i+9, which is nine cycles. A bank takes at most one credit a cycle, so at most nine of
its credits are reserved and not yet written at any time, namely those taken in the nine
cycles before. A unit-stride copy takes one credit per bank in every cycle and reaches
nine. The issue-to-write pipeline spans ten cycles (i to i+9), but the ledger sees a take
only from the next cycle, so the bound is nine and not ten.

Because the ring has 24 entries, equal read and write pointers mean either an empty ring
or a full one. With 24 writes in the ring, the invariant leaves 0 for the count and for
the reserved credits. With none in the ring, the count is 24 less at most nine reserved
credits, so it is at least 15. Equal pointers with a count of 0 therefore mean a full
ring, and equal pointers with any other count an empty one. The test holds for any bound
below 24, so a sixth stage of write latency (L = 6, bound ten) would not change it.

A registered pulse is kept only while its bank's ring is not empty. When the ring is
empty no write waits for the pulse, and it is dropped. *Interface of Issoudun-SGDMA*
(Shared-memory port) gives what this means at the pins, with the root gate open or
closed. The ledger and the retirement logic take the same kept pulse, so the count and
the read pointer always move in the same cycle and never disagree, and the invariant holds
whatever the memory returns. For example, after an issue to an idle bank in cycle i the
count is 23 and the ring is empty in cycles i+1 to i+9. A stray pulse in the input
register in those cycles is dropped, and the write is retired by its own credit, which
comes back after cycle i+9. Release 1.1 counted every pulse, so a stray one could take the
count to 25, keep the root gate open for good and move the read pointer past the write
pointer.

Root clock gate
~~~~~~~~~~~~~~~

Each tile gates its whole clock at its root with one integrated clock gate. It is
enabled while the tile's reset is asserted, while it holds a descriptor, has bursts in
flight or queued words, is owed credits, or has a completion not yet taken by the top.
The intake, the completion handshake and the gate's own enable logic run on the ungated
clock. The gate's test enable is ``scan_en``. Keeping the gate open in reset is what
lets the gated control state (write valids, credit counters, queue valid bits) see
clock edges during a synchronous reset (design review R8).

Slot clock gates
~~~~~~~~~~~~~~~~

Below the root gate, each queue slot has a clock gate of its own, 16 a bank and 128 a
tile, behind the same wrapper. A gate is enabled in the cycle that writes its slot, from
the registered collided count and the fill pointer, and its test enable is ``scan_en``,
so shift clocks every slot and capture loads a slot only as the function does. The
count, the pointers, the age register, the write register and every valid bit stay on
the root-gated clock. On release 1.0's routed tile the enable would reach a gate about
390 ps before it is needed at SS (*Area recovery of the tile*).

Top
---

Descriptor queue
~~~~~~~~~~~~~~~~

The descriptor link is registered at the port. The queue holds 256 entries in two
``fakeram_256x128`` macros addressed together. They are single-ported, so enqueue and
dequeue share one access per cycle. A staging register ahead of dispatch hides the read,
and dequeue wins whenever staging is empty. When the queue is empty a descriptor passes
from the link register straight to staging.

Dispatch therefore delivers at least half a descriptor per cycle under a full link. For
eight tiles at 28 bytes per cycle each, the tiles need 224 bytes per cycle, so
descriptors must average at least 224 / 0.5 = 448 bytes. The mixed-stride workload keeps
to that floor (design review R6).

Dispatch
~~~~~~~~

Dispatch sends descriptors in queue order, round robin, to any tile whose intake has
room. One 256-bit bus runs along the spine to all tiles, with a valid per tile. It is
registered at the source, again in each tile column (one register drives the tile above
and the tile below), and at each tile's input, because a single source register cannot
reach the far tiles within the 400 ps that the tile's budget leaves the top. Because the
bus is registered at both ends,
dispatch keeps a count of each tile's free intake slots, spends one per descriptor and
gets it back on a registered ``disp_credit`` pulse, so it never overruns the two-entry
intake (R7). Dispatch also counts each tile's descriptors whose completion the top has
not yet taken, and a completion counts as taken when the arbiter below takes it, not when
it lands. A descriptor with the fence bit waits at dispatch until every descriptor taken
before it has completed in that sense, and STATUS shows a tile busy while its count is not
0.

Completions, semaphores and log
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A round-robin arbiter takes one completion per cycle from the tiles' ``done_`` handshakes,
increments one of 64 16-bit semaphore counters, and sends the 64-bit record on the
semaphore link. The same record goes into the circular completion log in one
``fakeram_256x64``. An APB write to a semaphore in the cycle of its increment gives the
written value plus one.

APB, TAP and memory BIST
~~~~~~~~~~~~~~~~~~~~~~~~

The APB4 port runs on ``pclk``. A four-phase request and acknowledge handshake carries
each access into the ``clk`` domain, where the registers live. The TAP follows the
IEEE 1149.1 controller as *Boundary Scan Test Technology* describes it (section 2.2.1)
with a 4-bit instruction register, BYPASS, IDCODE and private MBIST and SCAN_CTRL
instructions (*TAP instructions and registers*). One March C- controller on ``clk`` runs all three SRAMs at
once through muxes in the SRAM wrappers. Each wrapper registers the BIST inputs beside
its SRAM and each SRAM's read data is compared in a registered stage of its own, since
the log SRAM lies about 600 um from the descriptor SRAMs. A run waits until the block is idle and holds
``desc_ready`` low from the request on, so no accepted descriptor is ever overwritten.

The kit's SRAM simulation models OR each write into the old word and read X while
disabled. The project's own models of both macros do a plain overwrite, hold their read
data, and can have a stuck bit seeded from the testbench. They are used in every RTL and
netlist run (R11).

Clocks, resets and test modes
-----------------------------

``clk`` is the shared memory's bank clock. ``pclk`` and ``tck`` are asynchronous to it.
The crossings are the APB handshake, the BIST request and status between ``tck`` and
``clk``, the test-mode bit and the two reset inputs, each through a ``sgdma_sync``
synchronizer or a path qualified by one. The BIST status crosses to ``tck`` bit by bit,
and is read whole only once busy reads 0, so done and the fault bits are final two ``clk``
cycles before busy falls.

Reset lengths
~~~~~~~~~~~~~

``rst_n`` is synchronized into ``clk`` (two stages) and into ``pclk`` (two stages). The
``clk`` reset is stretched for 16 cycles after the synchronized ``rst_n`` rises, then
reaches each tile through one register, where the tile registers it again and spreads it
within eight cycles. The ``pclk`` half of the APB bridge needs ``rst_n`` low across two
``pclk`` edges after the synchronizer's first capture, so three ``pclk`` periods (30 ns)
are enough and we require four (40 ns). On the ``clk`` side 2 + 1 + 1 + 8 = 12 cycles
would do. The minimum is therefore set at 64 ``clk`` cycles (42.7 ns), which also covers
the four ``pclk`` cycles, and the 16-cycle stretch keeps the ``clk`` half in reset until
the ``pclk`` half has been reset.

``presetn`` resets both halves of the bridge. It must be low for four ``pclk`` cycles,
which is 60 ``clk`` cycles and so well over the ``clk`` synchronizer's needs.

The TAP has no reset pin. Five ``tck`` cycles with ``tap_tms`` high reach
Test-Logic-Reset, which selects IDCODE and clears ``test_mode``. The chip must give them
before ``rst_n`` is released. A BIST run is requested by a pulse of three ``tck``
cycles, whose rising edge the ``clk`` domain detects against a reference register that
is loaded during reset, so a random power-up state of the TAP never starts a run, even
with ``tck`` parked.

Test modes
~~~~~~~~~~

``scan_en`` is a port. ``test_mode`` is set by the TAP's SCAN_CTRL instruction and held
through a test. It reaches ``clk`` through a ``sgdma_sync`` of its own, and that copy
forces the other ``clk`` synchronizers from ``pclk`` and ``tck`` to their idle values, so
capture does not depend on the other clocks. The test modes' constraints hold ``scan_en``
at the port, and ``test_mode`` at the output pins of the TAP's preserved flop and of the
synchronized copy, by case analysis. The functional mode leaves ``test_mode`` free, since
SCAN_CTRL can change it while the block runs. Each handshake stays consistent when it
changes. The APB bridge's ``clk`` half keeps its acknowledge while ``test_mode`` is 1, so
it drops it only once the request has really fallen, and the BIST request's edge detector
takes its reference as 1 while ``test_mode`` is 1, so a request still high when the
override lifts starts nothing.

Floorplan
---------

Tile
~~~~

The tile is a landscape rectangle, width to height 1.25 to 1, sized so that the routed
tile, with its taps, clock tree and repair buffers, sits at 62% utilization. The plan's
estimate of 7,600 um2 of cells after repair would have needed 7,600 / 0.62 = 12,260 um2
of core, about 124 um by 99 um. An outline of 119 by 95 um would have been full at 62%
before taps, tree and repair, and ended near 67% (R13).

The tile came out larger than that estimate (*Trial synthesis and the queue depth*). At
``QUEUE_DEPTH`` 16 it synthesizes to 63,622 cells and 9,614 um2, and with scan flops and
placement buffers it places 11,512 um2 of cells. Taps, the clock tree, and hold and repair
buffers add about 12%, which brings it to about 12,900 um2, and 12,900 / 0.62 = 20,800
um2. At 1.25 to 1 that is 161 um by 129 um. The first layout used 164.5 um by 132.0 um
and routed at only 56.7%, because the routed cells came to 11,887 um2, well under the
12,900 um2 assumed. The core is now sized so that the synthesized cells fill 57% of it,
which gave an outline of 157.0 um by 126.1 um (19,193 um2 of core, on the row and track
grids); placement reached 60% there and the routed tile 62.2%.

Release 1.1's queue change (Reorder queues, Slot clock gates) takes the tile to 48,670
synthesized cells and 10,042 um2 of routed cells. Its core is sized so that the
synthesized cells fill 55% of it, which gives an outline of 144.9 um by 116.4 um
(144.882 um by 116.37 um, 1.245 to 1, 16,300 um2 of core); the routed tile is at 61.9%
(62.0% by the outline check). The north edge keeps the memory port.

The shared-memory port fills the north edge, ordered by bank from west to east. The
south edge faces the spine and carries ``disp_``, ``done_``, scan, test and the clock pin
at its centre. Read-data and write registers lie in a band along the north edge under
their pins, the eight bank queues below them in bank order, the crossbar in the middle
band, and intake, address generator, issue, credits and the root clock gate along the
south edge. The tile routes on M1 to M6, with its power pins on M6.

Top
~~~

Tiles 0 to 3 form the north row, west to east, in orientation R0. Tiles 4 to 7 form the
south row, mirrored about the x axis so that their memory ports face south. The spine
between the rows holds the SRAMs and all top logic and is at least as tall as a
``fakeram_256x128`` (84 um). The descriptor SRAMs sit at the west end of the spine with
their pin edge facing the logic, dispatch and completion at its centre, and the log SRAM
and semaphores toward the east. Tile channels are at most 10 um. A strip of rows between
each tile row and the die edge holds the top's buffers on the memory ports, which run
straight north or south to top pins aligned with the tile pins. The descriptor link,
reset, TAP and scan pins are on the west edge, the semaphore link and APB on the east
edge. The clock pin is on the north edge, in the channel between tiles 1 and 2. The top
routes signals on M1 to M7 and uses M8 and M9 for power. Over the tiles it routes only on
M7, north to south, so all east-west top wiring stays in the spine.

With the tiles at 157.0 um by 126.1 um and channels of 5.3 um, the top's die was
646.7 um by 360.2 um. With release 1.1's tiles at 144.9 um by 116.4 um and channels of
5.0 um it is 597.0 um by 340.7 um, with pins on the same edges and layers.

Clock
~~~~~

Every port budget counts from the mean clock arrival at the registers, and the 5% derates
act on the whole latency, at setup and at hold alike. A path between a port and its
register therefore loses a tenth of the latency to its capture register. The first
layouts took the clock in on the west edge and ran a trunk of six repeaters 323 um along
the spine to its middle, which took 220 ps of a 566 ps mean latency at SS, so every port
path lost about 55 ps. The clock pin now sits on the north edge in the channel between
tiles 1 and 2, over the middle of the spine. A BUFx24 in the edge strip below the pin
drives 170 um of M7 down the channel, where there are no rows, to a second BUFx24 on the
spine's centre line. That wire is 0.16 um wide, the next width in the layer's table, with
a fifth of the default wire's resistance, because at the default width its far end would
see a slew near 75 ps. The second buffer feeds two roots at the midpoint of the eight tile
clock pins, one for the tree builder's tree to the tiles and one for the tree of the top's
own registers.

The top's tree reaches each tile's clock pin earlier than its own registers by about one
tile insertion delay, so that registers at both levels meet within 120 ps. A chain of
small delay buffers before the register root is grown one buffer at a time until the mean
arrival at the top's registers is within 8 ps of the mean arrival at the tile pins plus
the tile's insertion delay (read from the tile's slow timing view). The trees use only M6
and M7, which have about 40% less resistance than M4 and M5.

On the routed top (5a46ca3) the trunk and roots take 68 ps at SS, and the mean latency
at the top's registers is 391 ps (was 566 ps), with the tile pins at 205 ps. The port
registers' mean is 397 ps at SS, 309 ps at TT and 262 ps at FF.

Four steps keep the sinks inside the limits:

- The SRAM clock pins are taken off the net while the trees are built, since the tree
  builder would put them on the tiles' tree. Each then gets a BUFx12f of its own on the
  input of the register-tree leaf nearest it, so that it is clocked with those registers.
  An SRAM clock pin loads 25 fF, and hung straight on a BUFx4f leaf with 19 flops it gave
  them 75 ps of slew at TT against the 60 ps limit.
- The scan lockup latches at the west edge open on the falling edge, which comes through
  the tree about 40 ps after the rising edge that the tree builder balances, and port skew
  counts that edge against the mean of the port registers' active edges. Each latch takes
  the clock from the tree net within 100 um whose falling edge arrives nearest that mean,
  which is one level above the leaves.
- Every clock buffer whose sinks see more than 50 ps at SS after these moves takes the
  next larger size.
- On the routed database, a descriptor link register whose clock arrives more than 6 ps
  from the port registers' mean moves to a nearby link leaf within 4 ps of it (at most 8
  a leaf).

The clock and repair stages report port skew against the same set of port registers as
sign-off counts, and the clock slews at all three corners. On the routed top they read
6.4 ps of port skew (limit 33.3 ps) and 41 ps of clock slew at TT (limit 60 ps). The
repairs on the routed database keep 20 ps of setup in hand, because they see the wires of
the global route, and a last round on the extracted wires only swaps cells to faster
flavours of the same footprint.

Power
-----

VDD and VSS bumps share one 50 um array over the whole die and alternate in a
checkerboard, so each rail's nearest bumps are 50 x sqrt(2) = 71 um apart. We take this
strict reading of the requirement. The top's grid is a mesh on M8 and M9 above an M7
layer that lands on the tiles' M6 pins. The mesh straps are 2 um wide, the widest that
the rules allow, and come in VDD and VSS pairs every 10.8 um, so every 16 um square holds
a whole strap of each rail. In the spine, M5 straps every 2.7 um and M6 straps every
5.4 um take the rails up to M7, as in the tile, and each SRAM's M4 pins reach M7 through
M5 and M6 straps over it.

We take each bump pad to be 16 um across, landing on the M9 straps of its own rail that
lie wholly under it. Sign-off feeds each rail at points one strap width apart along those
straps, under every pad (``scripts/bump_sources.py`` writes them from the final DEF). The
integrator's bump pads must be at least that size and must land on those straps. The
first layout had 1.6 um straps every 21.6 um and one feed point at each bump, and dropped
4.05% of VDD against the top's 1.9%.

The static IR limit is 3% at 1.25 times the tiles' power on unit-stride copies of random
data, with each SRAM counted as 2.5 mW. Static drop scales with current and the drops of
the two levels add, so we set the limits at the workload's own power: 0.5% for the tile
and 1.9% for the top. At 1.25 times that power they become 0.625% and 2.375%, or 3.0% in
total. The top gets the larger share because its current crosses 71 um of M9 and M8 to
reach a bump (R12).

Test
----

Each tile has 16 scan chains and the top's own ``clk`` logic has 8. Chains are ordered
by placement and balanced to within 1% of their mean length. A lockup latch follows
wherever a chain leaves a gated clock branch or a tile. A queue slot's registers are
stitched as one group, so a chain enters and leaves each slot once, and every chain ends
on the ungated or the root-gated clock. A tile has about 200 lockup latches, at most 240. The tile chains run through the
eight tiles in the order 0, 1, 2, 3, 7, 6, 5, 4, from ``scan_tile_in`` to
``scan_tile_out``. The few flops on ``pclk`` and ``tck`` are not scanned. Scan flops are
swapped in after the floorplan and stitched after the first global placement. The scan
ports are declared in the RTL with their outputs tied low until then.

Timing budgets
--------------

At SS 0.63 V 100 C a cycle of 666.7 ps keeps about 520 ps for logic and wire after 20 ps
of uncertainty, the flop's clock-to-output and setup, and 5% OCV. The port budgets are
the requirements' figures in every mode at 1.5 GHz: shared memory 300 ps, descriptor link
367 ps and semaphore link 333 ps against ``clk``, APB 4 ns against ``pclk``, and TAP 10 ns
against ``tck``. TDO launches on the falling edge of ``tck``, and its 10 ns is counted
against that edge (R10).

The tile's memory-port budgets are derived from the top's, so that the top's feed-through
and its longer clock latency come out of a budget. For an input, a path from the top's pin
to a tile register pays the top's 300 ps, the feed-through buffer and wire (42 ps at SS),
the derates on the top's part of the latency up to the tile pin (a tenth of 205 ps, 20 ps)
and the offset between the top's mean arrival and the tiles' registers (at most 8 ps). In
the tile's own timing the same path pays only the tile's input delay and the derates on
its own latency. The tile's input delay is therefore 300 + 42 + 20 + 8 = 370 ps, and we
give it 380 ps so that the top keeps 10 ps in hand.

Hold is derived the same way at FF. At the top the feed-through adds at least 14 ps, and
the derates on the top's part of the latency (a tenth of 144 ps) and the offset take 22 ps
back, so the tile must meet hold with its inputs arriving 8 ps before its clock edge, and
we set its minimum input delay to -16 ps with 8 ps in hand. The tile then carries the hold
delay that the top's latency calls for, and the feed-throughs need no hold buffers. The
first layouts gave the tile a minimum of 0 ps, and the top added up to three hold buffers
(100 ps at SS) to each read-data input, which cost it 2 ps of setup at sign-off.

Outputs keep 400 ps, which covers the 300 ps, the top's buffer and wire out (64 ps on the
placed top), the 20 ps of derates and 8 ps of offset, with 8 ps in hand, and a minimum of
0 ps. On the routed top (5a46ca3) the memory read inputs have +30.3 ps of setup at SS and
+24.3 ps of hold at FF with the tile's timing views, and every port path has at least
12 ps either way.

The dispatch, completion and reset ports are registered at both ends, and the top keeps
400 ps of the cycle for its bus along the spine, so the tile also gets 400 ps there (R2).

Verification
------------

The reference model (Python) and the throughput model are described in *Models and
workloads*, the protocol models in *Protocol models*. The self-checking testbench drives the
top against a shared-memory model with a fixed three-cycle read latency and credit
returns that are randomized in most runs and held at the four-cycle maximum in the
throughput runs.

RTL freeze
----------

The RTL is frozen at commit 448a814. The first full pass of both levels to GDS and
sign-off (*Sign-off of both levels*) called for no RTL change, and coverage stands at 99.9% of
lines and 99.8% of branches at the top and 100% of both in the tile. From here on an RTL
change needs a reason from a report, a review finding or a failing test, given in its
commit message and in its run record.

One RTL change has come after the freeze. The tile's queue slots are counted at arrival,
with each pop decided at issue with its credit (3d1226e), because the depth-4 throughput
missed the requirements' 20 B/cycle (17.2) and the design review's small-queue findings
asked for this form of the change. It raises the worst tile at depth 4 to 25.07 B/cycle.

A second change has come after the freeze, for size. Release 1.0 signed the tile off at
69,574 cells against the plan's 38,000, and half of them were queue slots, each bit with
a hold multiplexer and a choice between the cycle's two words. Each slot now loads the
word of its own parity on a gated clock of its own (*Reorder queues*, *Slot clock gates*),
which brings the tile to 48,670 cells (*Area recovery of the tile*). The design review's
rows A1 to A5 and B1 to B7 cover it.
