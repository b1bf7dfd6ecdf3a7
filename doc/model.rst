Models and workloads
====================

Two Python models stand beside the RTL. The reference model (``model/sgdma_model.py``)
says what a list of descriptors must do to the shared memory and what the top must
report, exactly as the interface specification states it. The throughput model
(``model/throughput.py``) follows the tile's pipeline cycle by cycle and predicts bytes
per cycle. Three descriptor lists come from ``model/workloads.py``. The mixed-stride
workload is the one that the testbench's throughput runs use. The strided-mix and
tensor-mix workloads are earlier compositions of it, kept to characterize the queues
and the burst rule, and are not targets. The models need only Python 3.11, and the
workload generator also needs NumPy, with which it places the tensor-mix workload's
destinations.

Reference model
---------------

A descriptor is decoded from its 256 bits as the interface specification lays them out,
and encoded back the same way. It is illegal when its type is 3, a count is 0, or a base
or stride is not a multiple of the element size. An illegal descriptor moves nothing and
completes with the error flag. A legal one is walked with dimension 0 fastest, each
element being read from ``src_base + sum(ik * src_stride[k])`` and written to the
matching destination, both modulo 32768. Merging of dimensions is left out here, because
it never changes which bytes move.

Running the descriptors one after another in queue order, each element read and then
written, gives one allowed final memory, which we call the in-order result. Where the
interface leaves the order free, the model also gives the set of values that each byte
may end with. Two descriptors are unordered unless a fence lies between them, and so are
all the reads and writes inside one descriptor. A read of a byte that an unordered write
also writes may return the old value or any value that write can carry. A byte written
by unordered writes may end as any of their values, but never as the old value. The sets
are kept as 256-bit masks and grown to a fixed point from the initial memory, so a value
enters a set only through some chain of copies from the initial memory. A set may still
hold a value that no single order of the accesses gives, which makes the check lenient
there, never strict. A small example is an FP8 copy of 4 bytes from address 0 to
address 1 over bytes 10, 11, 12, 13, 14. The in-order result is 10, 10, 10, 10, and
byte 4 may end as 10, 11, 12 or 13.

By the interface's rule alone, two descriptors without a fence between them are always
unordered, however far apart they are in the queue. A testbench that knows more can say
so. With a window of N, descriptors at least N apart in queue order are taken as
ordered. With a schedule from a run, giving each descriptor's start and completion
cycle, a descriptor is ordered after every one that completed before it started.
``Outcome.check`` compares a memory image with the allowed sets and lists every byte
outside them.

``TopState`` holds the 64 semaphore counters, ERR_COUNT, the 256-entry log, LOG_COUNT,
the sequence number and the registers that do not depend on timing. Each call to
``complete`` gives the 64-bit record of one completion taken by the top. An APB write
to SEM[n] or ERR_COUNT is applied before a completion of the same cycle, so the counter
ends at the written value plus 1. STATUS depends on timing and is not modelled.
``check_records`` takes the records of a run in the order they left on ``sem_data`` and
checks that every descriptor completed once, that each tile reported in queue order, and
that counts and sequence numbers follow.

The interface says both that the sequence number counts records since ``rst_n`` with its
low 8 bits as the log index, and that a memory BIST run restarts LOG_COUNT, whose low 8
bits give the next log index. Both cannot hold after a BIST run. The model keeps the
sequence number counting from ``rst_n`` and writes the log at LOG_COUNT, so the low bits
of the sequence number give the log index only until the first BIST run.

The command line runs a descriptor file against a random memory (or a memory image of
8192 lines of one 32-bit word each) and prints the bytes moved, the number of order-free
bytes, ERR_COUNT, the semaphore totals and a digest of the in-order result::

   python3 model/sgdma_model.py tests/cases/mixed_stride.hex --seed 1
   python3 model/sgdma_model.py tests/cases/mixed_stride.hex --schedule SCHEDULE

A schedule file (SCHEDULE above) has one line per descriptor with its queue index, start
cycle and completion cycle. ``--write-initial`` and ``--write-final`` write the initial
memory and the in-order result as images.

Throughput model
----------------

The throughput model runs the descriptor queue, dispatch and eight tiles cycle by cycle.
Bursts are formed by the front's rule. Dimensions are merged at decode (strides
compared modulo 32768, where addresses wrap), the tables
``n_src`` and ``n_dst`` are built from the innermost strides, and a burst takes the
minimum of its two table entries, the row remainder and 32/E. A self check compares this
with a direct compare of all the burst's addresses on random descriptors. Each burst
issues only when every bank that it writes has a credit, enough slots and no age hold,
seen through a ledger that counts everything up to the previous cycle. The model's
timing is listed below. The cycles marked as assumed are not fixed by the tile contract,
and the RTL may differ by a cycle or two there.

.. list-table::
   :header-rows: 1

   * - step
     - cycle or rule
   * - read request on the pins
     - issue + 1
   * - read data at the port
     - issue + 4
   * - queued word in its queue, first cycle it can be selected
     - issue + 3 + L
   * - fixed-path write on the pins
     - issue + 4 + L, with L = 5
   * - pop
     - selected in cycle c, on the pins in c + 1, when no fixed-path write is due in c + 1
       and a credit is left after this cycle's issue
   * - credit pulse
     - 1 to 4 cycles after the memory takes the write, in order per bank
   * - credit and slot back in the ledger
     - pulse + 2, pop + 1
   * - age hold
     - when a bank's oldest queued word has waited 64 cycles, again after 10 cycles if it
       still waits (assumed)
   * - queue memory
     - one access per cycle, dequeue first while staging is empty, so at most one
       dispatch every two cycles
   * - dispatch to the descriptor in intake
     - 3 cycles
   * - decode
     - 8 cycles on the oldest intake entry, overlapping the running descriptor (assumed)
   * - intake slot frees
     - when decode hands the descriptor to the address generator and opens its ID,
       counted again by dispatch 3 cycles later (assumed)
   * - first burst
     - in the handoff cycle, right after the previous descriptor's last burst (assumed)
   * - completion
     - output register one cycle after the last credit is retired, taken by the top's
       round robin, ID free the next cycle

``python3 model/throughput.py figures`` prints the worked figures below, and
``python3 model/throughput.py workload mixed_stride`` (or ``strided_mix`` or
``tensor_mix``) the tables of a workload. A workload report first checks that the
committed descriptor file matches its generator and stops if it does not. ``run FILE``
runs any descriptor file, prints its run, steady and worst-tile figures, and can write
the schedule that the reference model reads.

Besides bytes per cycle over the whole run and in steady state, the model gives each
tile's figure the way the testbench measures it: the tile's bytes divided by the cycles
from its first read request on the pins to its last write on the pins. The lowest of
the eight is the worst-tile figure.

Mixed-stride workload
---------------------

The requirements tie the throughput at 16 and 4 queue entries to collisions, whose cost
the reorder-queue depth sets. The mixed-stride workload is therefore built from
unit-stride copies of every type, aligned and misaligned within a word, and FP32 strided
copies whose destination words collide within a burst and balance across bursts. Traffic
whose rate is set by bank bandwidth or by the burst rule alone is left out, because no
queue depth changes it.

This is the third composition of the workload. It was revised twice before any
measurement on RTL, because the first (now the tensor-mix workload) mostly measured the
burst rule and the second (now the strided-mix workload) included patterns whose rate no
queue depth changes. Both are kept as characterization workloads, and the model's
figures for all three stay in this document.

Composition
~~~~~~~~~~~

Every descriptor moves a tile of 1024 elements, 4 KiB in FP32, 2 KiB in BF16 and 1 KiB
in FP8. 1024 elements is the common 32 x 32 tile, and the same count gives the 16 x 64
and 8 x 128 tiles, whose rows have the other two lengths, 64 and 128 elements.

We fixed the shares before the throughput model was run on the workload, at about 40% of
the bytes in unit-stride copies and 60% in FP32 strided copies. The unit-stride copies
stand for the moves between packed buffers around the strided work, and they run at 32
or about 30 B/cycle at any depth. The strided copies carry the larger share, so that
the depth shows in the total.
The unit-stride part has seven patterns (aligned FP32, BF16 and FP8, BF16 shifted by half
a word, and FP8 shifted by 1, 2 and 3 bytes), each taken seven times, so the bytes of
each follow from its element size. The strided part has six classes, an odd and a 2 mod 4
pitch at each of the three row lengths, each taken five times (20 KiB). That gives 41.2%
and 58.8% of the bytes.

.. list-table::
   :header-rows: 1

   * - group
     - patterns
     - descriptors
     - bytes
     - share
   * - aligned copy
     - unit-stride copies in FP32, BF16 and FP8, source and destination on 32-byte
       boundaries
     - 3 x 7
     - 50,176
     - 24.0%
   * - misaligned copy
     - unit-stride copies with the destination 2 bytes (BF16) or 1, 2 or 3 bytes (FP8)
       further into its word than the source
     - 4 x 7
     - 35,840
     - 17.2%
   * - transpose
     - the FP32 32 x 32 tile at an odd and a 2 mod 4 pitch
     - 2 x 5
     - 40,960
     - 19.6%
   * - column scatter
     - the FP32 16 x 64 and 8 x 128 tiles at an odd and a 2 mod 4 pitch
     - 4 x 5
     - 81,920
     - 39.2%

The strided tiles are read row by row from a packed source, and each source row is
written down one column of the destination. The innermost dimension therefore has a
source stride of 4 bytes and the pitch as its destination stride, and the outer
dimension moves one element along the destination row. We call the square tile a
transpose and the two narrow tiles column scatters, because their rows land as a few long
columns, as when a block of tokens is written into a transposed layout. The pitch is the
destination row (32, 16 or 8 words) padded by one or two words to the next odd or
2 mod 4 value.

.. list-table:: Destination pitches in words
   :header-rows: 1

   * - source tile
     - row length
     - odd
     - 2 mod 4
   * - 32 x 32
     - 32
     - 33
     - 34
   * - 16 x 64
     - 64
     - 17
     - 18
   * - 8 x 128
     - 128
     - 9
     - 10

For example, in the 8 x 128 tile at a pitch of 10 words, the eight elements of a burst go
to words 10 apart, in banks 0, 2, 4, 6, 0, 2, 4, 6. Four lanes take the fixed path and
four are queued. Every burst of the row writes the same four banks, so each of them
queues 16 words over the row. The next row starts one word further on, in banks 1, 3, 5
and 7, and the queued words of the first row drain while it writes. At an odd pitch the
eight words fall in eight banks and nothing is queued.

The 79 descriptors, each pattern's together in the order of the tables, are shuffled by
Python's ``random.Random(3)``, and the same generator then draws each source base in
queue order. They move 208,896 bytes, 26,112 per tile, 2,644 on average and at least
1,024 each, well above the dispatch floor of 448 bytes. Tags are the queue index, and
each group counts on its own semaphore, 0 to 3 in the order of the table.

Memory use and checking
~~~~~~~~~~~~~~~~~~~~~~~

Sources are read from 0x0000 to 0x0FFF, and no descriptor of the workload writes a byte
that any descriptor of it reads. The value that a descriptor writes to a destination
byte is therefore fixed by that descriptor alone, whatever the timing. Destinations are
laid out in queue order from 0x1000 upwards on 32-byte boundaries, and start again at
0x1000 when the next one does not fit below 0x8000. Two writers of one byte are thus
about as far apart in the queue as the 28 KiB allows, which is at least 6 descriptors and
9 at the median. That is fewer than the descriptors in flight (the model at depth 16 has
up to 36 between the newest one opened and the oldest one not yet complete), so two
writers of one byte can be active at the same time. The strided-mix workload follows
the same rules.

The testbench checks the workload in two ways. Every write on the memory pins must carry,
in each byte whose strobe is set, the value that one of the descriptors writing that
byte would write there. The final image must hold, in each byte, the value of its last
writer in queue order, or the value of any writer whose lifetime overlapped that of the
last writer. A lifetime runs from the cycle in which the tile opens the descriptor
(``desc_open_valid`` inside the tile) to the cycle in which its record leaves on
``sem_data``. The dispatch cycle can stand in for the open, since it is earlier, but it
makes the check looser.

In the model's run at depth 16 the reference model finds 15,044 of the 28,097 bytes
written order-free in this sense, and 27,813 if lifetimes start at dispatch, so the
check of every write carries most of the weight. The figure comes from::

   python3 model/throughput.py run tests/cases/mixed_stride.hex --schedule SCHEDULE
   python3 model/sgdma_model.py tests/cases/mixed_stride.hex --schedule SCHEDULE

Descriptor files
~~~~~~~~~~~~~~~~

``python3 model/workloads.py`` writes ``mixed_stride.hex``, ``strided_mix.hex`` and
``tensor_mix.hex`` in ``tests/cases/`` (``python3 model/workloads.py mixed_stride``
writes one). The first two take about a second each, and the tensor-mix file about 10
seconds, because its placement runs the throughput model. Before writing, the generator
checks that no byte read is also written. A file holds a comment line naming the
generator, the count N as 64 hex digits, and N descriptors of 64 hex digits, most
significant digit first. ``$readmemh`` takes ``//`` comments, and Verilator 5.046,
Icarus Verilog 13 and the simulator were seen to read all three files with their comment
line, giving N = 79, 106 and 280 at index 0. The files are generated and committed with
their generator. The compositions and seeds are fixed, and a file must not be edited to
meet a figure.

Predicted throughput
~~~~~~~~~~~~~~~~~~~~

The tables come from ``python3 model/throughput.py workload mixed_stride``, with the
whole workload queued as fast as the link takes it. The run figure divides the bytes by
eight and by the cycles from the first descriptor on the link to the last record taken
by the top. The steady figure counts only the cycles in which all eight tiles have work.
The last figure divides the bytes by the cycles that each pattern needs from its first
burst to its last when its descriptors run alone on one tile, so it leaves out the ramp
and the tail of the whole run but keeps the pattern's own stalls.

.. list-table::
   :header-rows: 1

   * - QUEUE_DEPTH
     - run, credits at the four-cycle maximum
     - run, credits at random
     - steady
     - worst tile
     - issuing only
     - requirement
   * - 4
     - 15.95
     - 15.95
     - 23.81
     - 17.22
     - 23.68
     - at least 20
   * - 16
     - 26.46
     - 26.46
     - 31.11
     - 29.80
     - 31.53
     - at least 28
   * - 20
     - 26.46
     - 26.46
     - 31.12
     - 29.68
     - 31.53
     -

At depth 16 the model predicts 29.8 B/cycle on the slowest tile, which is the figure the
testbench reports, against at least 28. The run figure of 26.5 is lower because the
descriptors are large (up to 4 KiB), so the tiles' last writes fall between cycle 779
and cycle 979 of a run of 987 cycles. At depth 4 the slowest tile gets 17.2 B/cycle,
which misses the required 20 by 2.8, while the steady state gives 23.8. From depth 16 to
depth 4 the slowest tile drops by 42%, the run by 40% and the steady state by 23%, against
the roughly 35% that the requirements expect. Depth 20 gains nothing over 16, and credits
returned at random give the same cycles as credits at the maximum.

.. list-table:: Bytes per cycle of each tile, as the testbench measures them
   :header-rows: 1

   * - QUEUE_DEPTH
     - tile 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - 4
     - 25.51
     - 24.85
     - 22.11
     - 28.72
     - 22.82
     - 17.22
     - 28.74
     - 20.53
   * - 16
     - 31.03
     - 31.00
     - 30.87
     - 30.04
     - 30.67
     - 30.48
     - 31.24
     - 29.80
   * - 20
     - 31.03
     - 31.00
     - 30.87
     - 30.04
     - 30.78
     - 30.48
     - 31.24
     - 29.68

A tile's figure depends on which descriptors dispatch gives it, and dispatch sends each
one to whichever tile has room. At depth 4 tile 5 gets two of the five 8 x 128 tiles and
two of the five 16 x 64 tiles at a 2 mod 4 pitch, 59% of its bytes, and it is the
slowest. A run whose timing differs by a few cycles can hand them to other tiles, so
the worst-tile figure at depth 4 moves with the RTL's exact timing more than the others.

The table below splits the bytes by destination pitch and row length, each class run
alone on one tile. The last column is each class's part of the 2,293 issue cycles that
the workload needs at depth 4 beyond its bytes over 32.

.. list-table::
   :header-rows: 1

   * - class
     - bytes
     - depth 4
     - 16
     - 20
     - share of cycles lost at 4
   * - aligned copy
     - 50,176
     - 32.00
     - 32.00
     - 32.00
     - 0.0%
   * - misaligned copy
     - 35,840
     - 29.43
     - 29.43
     - 29.43
     - 4.3%
   * - odd pitch, rows of 32
     - 20,480
     - 32.00
     - 32.00
     - 32.00
     - 0.0%
   * - 2 mod 4, rows of 32
     - 20,480
     - 19.79
     - 32.00
     - 32.00
     - 17.2%
   * - odd pitch, rows of 64
     - 20,480
     - 32.00
     - 32.00
     - 32.00
     - 0.0%
   * - 2 mod 4, rows of 64
     - 20,480
     - 15.06
     - 32.00
     - 32.00
     - 31.4%
   * - odd pitch, rows of 128
     - 20,480
     - 32.00
     - 32.00
     - 32.00
     - 0.0%
   * - 2 mod 4, rows of 128
     - 20,480
     - 11.91
     - 32.00
     - 32.00
     - 47.1%
   * - whole workload
     - 208,896
     - 23.68
     - 31.53
     - 31.53
     - 100%

Only the 2 mod 4 classes depend on the depth, and they run at 32 B/cycle at depths 16
and 20. A queue slot is reserved at issue and is back in the ledger one cycle after its
word is popped, so it can be reserved again ten cycles after issue at the earliest.
While a row keeps its four banks busy, four slots therefore carry at most 0.4 queued
words per bank and cycle, against one word per bank in every burst. A row of 32 elements
queues four words in each of its banks and loses about 2.5 cycles waiting for slots.
Rows of 64 and 128 elements queue 8 and 16 words per bank and lose 9 and 27 cycles, so
these classes fall to 15.1 and 11.9 B/cycle. At depth 16 the 16 words of the longest row
just fit, which is why depth 20 gains nothing. The misaligned copies run at 29.4 B/cycle
at every depth (see Misaligned unit-stride copies).

Crossing one row boundary
~~~~~~~~~~~~~~~~~~~~~~~~~

In the variant, a burst that reaches the end of a row may go on into the next row once,
under the same bank rules, checked by comparing addresses. On the mixed-stride workload
it changes no cycle at any depth, because every strided row is a whole number of
8-element bursts and the unit-stride copies are single runs. Bursts stay within one row.

Options for small queues
~~~~~~~~~~~~~~~~~~~~~~~~

Three options of the model try to bring the 2 mod 4 classes to full rate at depth 4.
They are off by default, and every figure above is taken without them. The ``workload``
and ``run`` commands take them, and they can be combined, except the two row options
with each other.

.. list-table::
   :header-rows: 1

   * - option
     - what the tile would do
   * - ``--interleave-rows``
     - issue the bursts of two neighbouring rows alternately, when the bursts of the same
       index in the two rows write disjoint sets of banks
   * - ``--pair-rows``
     - form each burst from half a burst of one row at element k and half a burst of the
       next row at element k + 4 (in FP32), wrapping at the row end, when every such burst
       meets the burst rule with no collided word
   * - ``--slot-release pop``
     - count a queue slot as free for issue in the cycle of its pop, not the cycle after
   * - ``--slot-release arrival``
     - count for each bank the occupancy that its queue will have when the burst's
       collided words arrive, eight cycles after issue
   * - ``--pop-credit-at-issue``
     - with ``--slot-release arrival``, decide each projected pop at issue, reserve its
       credit there, and pop the queue on that decision only

The two row options pair rows along the second merged dimension, leave the last row of an
odd run alone, and consider only descriptors whose own bursts queue words. The decision
is taken once per descriptor, as decode would take it. In the model it rests on a direct
compare of every burst's addresses, not on the residue tables that the hardware would
need.

The arrival count is exact only if every queued word is popped in the first cycle that
leaves its bank's write port free. That holds while a pop never waits for a credit, which
24 credits against a credit loop of at most 17 cycles ensure. The model compares the
count with the queues in every cycle and stops if they differ.

The specification takes the arrival count with ``--pop-credit-at-issue`` (Reorder
queues). In each cycle, every bank that the burst does not write gets a pop nine cycles
later if its count is above zero and it has a credit, which the pop takes at once. The
count goes down only for such a pop. A pop therefore never waits, the count stays exact
at any credit delay, and a credit shortage stalls issue through the slot check instead.
``--credit-late N`` (``run`` only) adds N cycles to every credit's delay, beyond the
interface's window. With credits inside the window, the option gives the same cycles as
the plain arrival count, per class as well, at every depth. From 9 cycles late on, the
plain arrival count stops on a count that no longer matches the queues (8 cycles late is
the last that holds at L = 5, 7 at L = 6).

.. list-table:: Mixed-stride workload, worst tile in B/cycle, with credits late
   :header-rows: 1

   * - credits late by
     - none, depth 4
     - none, depth 16
     - arrival, depth 4
     - arrival and pop credit, depth 4
     - arrival and pop credit, depth 16
   * - 0
     - 17.22
     - 29.80
     - 25.55
     - 25.55
     - 29.68
   * - 9
     - 17.99
     - 28.17
     - stops
     - 24.63
     - 27.98
   * - 12
     - 17.78
     - 25.91
     - stops
     - 21.81
     - 25.60
   * - 20
     - 17.11
     - 20.61
     - stops
     - 16.76
     - 20.00

With late credits the pop credit costs up to 0.6 B/cycle at depth 16 against the model
without options, because a pop now holds its credit from issue, eight cycles longer than
when it took it in the cycle before its write. At L = 6 and depth 4 the option gives
24.29 on the worst tile, and with credits at the minimum 25.55, as the plain arrival
count does.
The figures come from::

   python3 model/throughput.py workload mixed_stride --slot-release arrival --pop-credit-at-issue
   python3 model/throughput.py run tests/cases/mixed_stride.hex --depth 4 \
       --slot-release arrival --pop-credit-at-issue --credit-late 9

.. list-table:: Mixed-stride workload, worst tile in B/cycle
   :header-rows: 1

   * - option
     - depth 4
     - depth 16
   * - none
     - 17.22
     - 29.80
   * - ``--interleave-rows``
     - 28.23
     - 30.74
   * - ``--slot-release pop``
     - 19.77
     - 29.84
   * - ``--slot-release arrival``
     - 25.55
     - 29.68
   * - ``--pair-rows``
     - 30.72
     - 30.72
   * - ``--interleave-rows --slot-release arrival``
     - 30.74
     - 30.74
   * - ``--slot-release arrival --pop-credit-at-issue``
     - 25.55
     - 29.68

The run record *Throughput at queue depth 4* gives the figures per class, the hardware
that each option stands for and what it would change in the ordering rules.

Strided-mix workload
--------------------

The strided-mix workload (``tests/cases/strided_mix.hex``) was the second composition of
the mixed-stride workload. It is kept to characterize strided copies that the burst rule
limits, and it is not a throughput target. It uses the same 1024-element tiles, regions
and destination ring as the mixed-stride workload, with the seed 1, and adds strided
BF16 and FP8 tiles and pitches of 4 mod 8 words.

.. list-table::
   :header-rows: 1

   * - group
     - patterns
     - descriptors
     - bytes
     - share
   * - aligned copy
     - unit-stride copies in FP32, BF16 and FP8, source and destination on 32-byte
       boundaries
     - 3 x 8
     - 57,344
     - 25.8%
   * - misaligned copy
     - the four misaligned unit-stride copies of the mixed-stride workload
     - 4 x 7
     - 35,840
     - 16.1%
   * - transpose
     - the 32 x 32 tile in each type, at three pitches
     - 9 x 2
     - 43,008
     - 19.4%
   * - column scatter
     - the 16 x 64 and 8 x 128 tiles in each type, at three pitches
     - 18 x 2
     - 86,016
     - 38.7%

A destination row of R elements holds R x E bytes, and its pitch is the smallest number
of words at or above that which is odd, 2 mod 4 or 4 mod 8. The 106 descriptors move
222,208 bytes, 27,776 per tile and 2,096 on average.

.. list-table:: Destination pitches in words (odd, 2 mod 4, 4 mod 8)
   :header-rows: 1

   * - type
     - 32 x 32
     - 16 x 64
     - 8 x 128
   * - FP32
     - 33, 34, 36
     - 17, 18, 20
     - 9, 10, 12
   * - BF16
     - 17, 18, 20
     - 9, 10, 12
     - 5, 6, 4
   * - FP8
     - 9, 10, 12
     - 5, 6, 4
     - 3, 2, 4

The figures come from ``python3 model/throughput.py workload strided_mix``.

.. list-table::
   :header-rows: 1

   * - QUEUE_DEPTH
     - run
     - steady
     - worst tile
     - issuing only
   * - 4
     - 6.36
     - 8.08
     - 3.54
     - 7.96
   * - 16
     - 12.66
     - 14.50
     - 11.24
     - 14.45
   * - 20
     - 13.81
     - 14.95
     - 8.42
     - 15.17

The table below splits the bytes by type and destination pitch, each class run alone on
one tile. The last column is each class's part of the 8,430 issue cycles that the
workload needs at depth 16 beyond its bytes over 32.

.. list-table::
   :header-rows: 1

   * - class
     - bytes
     - depth 4
     - 16
     - 20
     - share of cycles lost at 16
   * - aligned copy
     - 57,344
     - 32.00
     - 32.00
     - 32.00
     - 0.0%
   * - misaligned copy
     - 35,840
     - 29.43
     - 29.43
     - 29.43
     - 1.2%
   * - FP32, odd pitch
     - 24,576
     - 32.00
     - 32.00
     - 32.00
     - 0.0%
   * - FP32, 2 mod 4
     - 24,576
     - 14.96
     - 32.00
     - 32.00
     - 0.0%
   * - FP32, 4 mod 8
     - 24,576
     - 4.47
     - 12.59
     - 13.59
     - 14.0%
   * - BF16, odd pitch
     - 12,288
     - 16.00
     - 16.00
     - 16.00
     - 4.6%
   * - BF16, 2 mod 4
     - 12,288
     - 6.17
     - 13.47
     - 13.47
     - 6.3%
   * - BF16, 4 mod 8
     - 12,288
     - 2.23
     - 4.88
     - 5.91
     - 25.3%
   * - FP8, odd pitch
     - 6,144
     - 8.00
     - 8.00
     - 8.00
     - 6.8%
   * - FP8, 2 mod 4
     - 6,144
     - 2.74
     - 5.45
     - 5.63
     - 11.1%
   * - FP8, 4 mod 8
     - 6,144
     - 1.08
     - 2.21
     - 2.30
     - 30.7%
   * - whole workload
     - 222,208
     - 7.96
     - 14.45
     - 15.17
     - 100%

Unit-stride copies and FP32 tiles at odd pitches run at full rate at every depth, and
FP32 tiles at 2 mod 4 pitches behave as in the mixed-stride workload. The other strided
classes are held back by two effects of the burst rule, and the depth changes them
little.

Pitches of 4 mod 8 words put the eight words of a window on two banks, four in each.
The burst rule cuts such a burst to six elements, three per bank, and the same two banks
take a whole row (two rows in BF16, four in FP8). Each bank writes one word per cycle,
so once their queues are full the tile issues one burst every three cycles (8 B/cycle in
FP32, 2 in FP8). These classes have 19.4% of the bytes and take 70% of the cycles lost
at depth 16.

BF16 and FP8 tiles write each element to a word of its own, so a burst moves at most
eight elements, 16 or 8 bytes, even at an odd pitch. At 2 mod 4 their four banks stay
the same for two or four rows, which in the longer rows is more than a 16-slot queue
holds. These classes take another 29% of the lost cycles.

The slowest tile is lower at depth 20 than at 16 because dispatch hands the slow
descriptors to different tiles. Crossing one row boundary gains 1.0% in steady state at
depth 16 and loses 3.3% over the run, and only the 4 mod 8 classes gain when run alone.

Tensor-mix workload
-------------------

The tensor-mix workload (``tests/cases/tensor_mix.hex``) was the first composition of
the mixed-stride workload. It is kept as a characterization of the burst rule and is not
a throughput target. Its 280 descriptors move 195,968 bytes (700 on average, at least
480) in seven groups: contiguous copies (34%, some misaligned and some 2-D copies that
merge), sub-blocks with different source and destination pitches (25%), short rows that
do not merge (8%), FP32 and BF16 transposes (12.5%), padded gathers and scatters
(10.5%), negative strides (6%) and element-strided gathers (4%). Its sources are read
from 0x0000 to 0x0BFF, which it never writes, and its destinations are placed with the
model's timing in ten cases (depths 4, 16 and 20, credits at the fastest, slowest and
random return, and L = 6), so that in the model no byte is written by two descriptors
that are active together.

The figures come from ``python3 model/throughput.py workload tensor_mix``.

.. list-table::
   :header-rows: 1

   * - QUEUE_DEPTH
     - run
     - steady
     - worst tile
     - issuing only
   * - 4
     - 22.27
     - 23.93
     - 22.37
     - 24.05
   * - 16
     - 22.72
     - 24.44
     - 22.82
     - 24.63
   * - 20
     - 22.72
     - 24.44
     - 22.82
     - 24.63

The workload stays near 24.5 B/cycle while issuing at any depth, because all of
its 1,833 issue cycles lost at depth 16 come from the burst rule, none from the queues.
Rows that cannot merge end a burst at every row end, so rows of 3 FP32 elements and of
12 FP8 elements run at 12 B/cycle, rows of 5 BF16 elements at 10 and rows of 4 FP32
elements at 16 (43% of the loss). An element-strided gather reads one source word per
element, so one FP8 byte in four runs at 8 B/cycle and one BF16 element in two at 16
(17.5%). Sub-block rows that are not a multiple of 32 bytes end in a short burst, so
40-byte rows run at 20 B/cycle and 80-byte rows at 26.7 (16%). BF16 transposes and
column gathers write or read one word per element, so a burst moves at most eight
elements, 16 B/cycle (19%). Misaligned copies run at about 29.5 (4%).

Only the FP32 transposes and scatters at pitches of 72, 88 and 136 bytes (2 mod 4 words)
depend on the depth. They run at 32 B/cycle at depth 16 and fall to between 23.5 and
25.9 at depth 4, but they carry 11.5% of the bytes, so the whole workload drops by 2.0%
from depth 16 to depth 4. No queue ever held more than two words, and depth 20 gains
nothing over 16. Crossing one row boundary gains 5.9% in steady state at depth 16,
all of it on the short rows.

Worked figures
--------------

``python3 model/throughput.py figures`` runs one tile with credits returned at the
four-cycle maximum.

.. list-table::
   :header-rows: 1

   * - case
     - bursts
     - B/cycle while issuing
   * - FP32 unit-stride copy, aligned, 16 KiB
     - 512
     - 32.00
   * - FP8 copy from byte 0 to byte 1, 16,000 bytes
     - 534
     - 29.96
   * - FP32 2-D copy with inner count 3, contiguous, 15,600 bytes
     - 488
     - 31.97
   * - the same without merging
     - 1,300
     - 12.00

The 2-D copy merges into one run of 3,900 elements, and only its last burst is short.

Credit loop
~~~~~~~~~~~

A credit is followed from its reservation, with the memory returning it at the latest
cycle that the interface allows.

.. list-table::
   :header-rows: 1

   * - cycle
     - event
   * - 0
     - issue reserves the credit
   * - 1
     - request register, read on the pins
   * - 2, 3
     - read latency
   * - 4
     - read data at the port
   * - 5 to 9
     - L = 5: port register, crossbar stage 1, crossbar stage 2, write select, output
       register, so the write is on the pins in cycle 9
   * - 10
     - the memory takes the write
   * - 11 to 14
     - return, the pulse comes in cycle 14 at the latest
   * - 15
     - the credit's input register, counted back into the ledger
   * - 16
     - the credit can be reserved again

A credit is therefore out for 16 cycles at L = 5 and 17 at L = 6. A bank writes at most
one word per cycle, fixed or popped. A word popped in cycle c takes its credit then and
has it back in cycle c + 8. It fills a write slot that the fixed path left free, for
which a fixed word would have held a credit from c - 8 to c + 8, so a bank never holds
more credits than the loop is long.

With 16 credits at L = 5 the fixed path exactly fills the loop. The aligned copy still
runs at 32.00 B/cycle, but all 16 credits are in use and there is no slack, so a credit
that came back any later than the table shows would stall issue. At L = 6, which the
plan allows as a spare stage, 16 credits give 16/17 of the peak, and the model gives
30.17 B/cycle on the 16 KiB copy. On the mixed-stride workload at depth 16 and L = 6,
16 credits give 29.25 B/cycle in steady state against 31.21 with 24. With 24 credits a
loop of up to 24 cycles runs at the full rate, so there is margin for L = 6 with every
credit returned late in the four-cycle window, and seven cycles to spare beyond that.
The model shows 17 credits in use at L = 6 and no credit stall.

.. list-table:: Aligned FP32 copy of 16 KiB on one tile, credits at the four-cycle maximum
   :header-rows: 1

   * - credits
     - L
     - B/cycle
     - credit stalls
     - most credits in use
   * - 16
     - 5
     - 32.00
     - 0
     - 16
   * - 16
     - 6
     - 30.17
     - 31
     - 16
   * - 24
     - 5
     - 32.00
     - 0
     - 16
   * - 24
     - 6
     - 32.00
     - 0
     - 17

Misaligned unit-stride copies
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A 32-byte window that starts inside a word covers nine words, and the ninth is in the
same bank as the first, so a unit-stride burst ends where either side would need a ninth
word. Let the destination lie d bytes after the source within a word, with d = 1, 2
or 3. A burst whose source starts on a word boundary takes 32 - d bytes, since the
destination starts d bytes into its first word. The next burst then starts with the
destination on a word boundary and the source 4 - d bytes into a word, so it takes
28 + d bytes, after which the source is on a word boundary again. Two bursts move
60 bytes, so every such copy runs at exactly 30 B/cycle. The FP8 copy from byte 0 to
byte 1 alternates bursts of 31 and 29 bytes, and a BF16 copy shifted by half a word
moves 30 bytes in every burst. The model gives 29.96 B/cycle over 16,000 bytes, the
difference being the first and last bursts.

Dispatch floor
~~~~~~~~~~~~~~

Eight tiles at 28 B/cycle need 224 bytes per cycle from dispatch. While the link streams,
staging is refilled only by a dequeue from the single-ported queue memory, which can
start only once staging has emptied, so dispatch sends at most one descriptor every two
cycles. Descriptors must therefore average at least 2 x 224 = 448 bytes. The model
agrees, on aligned FP32 copies over the whole run.

.. list-table::
   :header-rows: 1

   * - bytes per descriptor
     - descriptors
     - B/cycle per tile
   * - 256
     - 768
     - 15.64
   * - 448
     - 438
     - 26.75
   * - 1,024
     - 192
     - 30.30

At 448 bytes dispatch delivers exactly 28 B/cycle per tile, and the ramp and the tail
take the rest. The mixed-stride workload averages 2,644 bytes, the strided-mix workload
2,096 and the tensor-mix workload 700, so dispatch is not what limits any of them.

Self checks
-----------

``python3 tests/model/test_model.py`` runs plain asserts on hand-worked cases: the bit
positions of the descriptor, legality and the illegal descriptor's record, the element
walk with its wrap at 32768, a reversed BF16 copy, the allowed values of an overlapping
copy and of fenced and unfenced writers, records, counters, the log and the APB rule for
a write in the cycle of an increment, the per-tile order check, merging, the FP8
burst lengths of 31 and 29 bytes, the bank pairs of a transpose, and the table rule
against a direct compare of addresses on 300 random descriptors. On the 8 x 128 FP32 tile
at a pitch of 10 words it checks the options for small queues: interleaved rows keep the
same bursts and alternate their banks, paired rows queue nothing and run at 32 B/cycle,
interleaving leaves a pitch of 9 words alone and pairing a pitch of 12, the three slot
releases rank in order, and the arrival count catches a pop held up by too few credits.
With the pop credit reserved at issue it checks the same rate as the arrival count, and
a slower row, with the count still exact, at 8 credits or with credits 20 cycles late.

For each of the three workloads it checks that the committed file is what the
generator writes, that no byte read by any of its descriptors is written by any of them,
that no descriptor writes a byte twice, that every descriptor is legal and moves at
least 448 bytes, and that the total is 20 to 30 KiB per tile. The tensor-mix generator
takes most of the script's 12 seconds. The read-only check runs once more on a copy of
the mixed-stride workload whose destinations start at 0x0C00, inside the source region,
and must find the overlap there. The workload checks were seen to fail on each committed
file with the tag of one descriptor changed, and on generators whose destination regions
were moved to start at 0x0F00 (0x0B00 for the tensor-mix workload), with the files
written by those generators. The script exits with 1 when a check fails.
