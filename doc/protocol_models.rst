Protocol models
===============

Two Murphi models check the rules that the tile's memory port and its write pipeline
depend on. ``model/murphi/memport.m`` holds the messages between one tile port and one
bank of the shared memory. ``model/murphi/pipeline.m`` follows the tile from the issue
of a burst to the retirement of its descriptor, cycle by cycle, with the ledger, the
reorder queues, the age limit and the completion FIFOs. Both are shrunk to the smallest
size at which requests still collide, and both are checked exhaustively with rumur.

``make model`` builds and runs them under ``build/model/murphi/``. It needs the Debian
package ``rumur`` (``apt-get install -y rumur``, version 2025.02.02 here) and gcc. The
generated checkers are compiled with ``gcc -O2 -mcx16`` and run with four threads. A run
fails when the checker reports an error, when it crashes, or when it takes more than five
minutes. Note that a checker whose start state breaks an invariant still exits with 0,
so the make rule also requires the line ``No error found`` in its log.

Every idle field is undefined (an empty pipeline stage, a free queue slot, an empty
register), so that states differing only in stale contents are counted once.

Memory-port model
-----------------

One tile port talks to one bank with two rows and one-bit data. The tile may send a read
and a write in every cycle, and writes only while it holds a credit. The bank takes a
write in the cycle after it is on the pins, returns a read three cycles after the
request, and returns each credit one to four cycles after the take, oldest write first,
with at most one pulse per cycle. The tile counts a pulse in the cycle after it arrives,
because the pulse is registered at the port.

.. list-table::
   :header-rows: 1

   * - item
     - design
     - model
   * - banks per port
     - 8
     - 1
   * - rows per bank
     - 1024
     - 2
   * - data
     - 32 bits
     - 1 bit
   * - ``WRITE_CREDITS``
     - 24
     - 2
   * - read latency
     - 3
     - 3
   * - credit delay after the take
     - 1 to 4
     - 1 to 4, chosen freely in every cycle

A reset episode lets each side enter reset on its own, in either order, and leave it
once both are in. The bank ignores every request while it is in reset and forgets the
credits it owes. The tile in reset drives nothing and ignores pulses and read data. One
episode is allowed on each path, so that a credit lost in a reset cannot be covered by
the next one.

The model checks the following. A message that the receiving state does not expect is
an error.

.. list-table::
   :header-rows: 1

   * - property
     - check
   * - ownership
     - The bank never takes a write while it already owes ``WRITE_CREDITS`` credits, and
       the tile's count never exceeds ``WRITE_CREDITS``. A pulse never arrives with no
       credit owed. Outside a reset, the tile's count, the registered pulse, the credits
       owed by the bank and the write on the pins add up to ``WRITE_CREDITS``.
   * - data
     - A read returns the value of the last write taken up to its own cycle. Read data
       arrives exactly three cycles after its request and never without one.
   * - order
     - Every pulse returns the oldest write's credit (checked with a tag that only the
       model carries), and no two credits ever fall due in one cycle.
   * - deadlock
     - From every state all credits can come back (a rumur liveness property).
   * - reset
     - A tile that has been through its reset never writes to a bank that is still in it.

Pipeline model
--------------

The pipeline model keeps every table that the tile's issue, queue and credit logic
owns, and nothing else: the burst in each stage from its issue cycle to write select,
each bank's reorder queue with its round-robin pointer and a wait counter per slot, the
write output register, the credit input register, the ledger (unreserved credits,
unreserved slots, ``bank_hold``), each bank's FIFO of descriptor IDs, the state and
outstanding-word count of each ID, and the completion register. The front is free to
open the next ID when ``id_busy`` allows it, to send any burst shape that the issue rule
allows, and to close the ID at any time from its last burst on. The top takes a
completion whenever it likes.

The latencies are cut where the structure allows it, as follows.

.. list-table::
   :header-rows: 1

   * - event, in cycles after the issue cycle
     - design
     - model
   * - read request on the pins
     - 1
     - 1
   * - read data at the port
     - 4
     - 2
   * - collided words written into the queue (end of cycle)
     - 7
     - 2
   * - write select (fixed path or one pop)
     - 8
     - 3
   * - write on the pins
     - 9
     - 4
   * - credit pulse at the port
     - 11 to 14
     - 6
   * - credit counted in the ledger
     - 12 to 15
     - 7

.. list-table::
   :header-rows: 1

   * - size
     - design
     - model
   * - banks
     - 8
     - 2
   * - ``QUEUE_DEPTH``
     - 16
     - 2
   * - ``WRITE_CREDITS``
     - 24
     - 3
   * - descriptor IDs
     - 4
     - 2
   * - lanes per burst
     - 8, at most 3 per bank
     - 3
   * - ``WRITE_LATENCY`` (L)
     - 5
     - 2
   * - ``QUEUE_AGE_LIMIT``
     - 64
     - 2

A burst carries only its ID and its number of words in each bank (the first on the fixed
path, the rest queued), which gives nine shapes. The banks are declared as a scalarset,
so rumur folds the two mirror images of every state into one.

.. list-table::
   :header-rows: 1

   * - property
     - check
   * - queue
     - No word finds its queue full, and reserved slots never go below zero or above the
       depth.
   * - credits
     - Unreserved credits never go below zero or above ``WRITE_CREDITS``. An ID FIFO
       never overflows, and a pulse never finds it empty.
   * - written once
     - No ID has more words written than it issued.
   * - fixed latency
     - A word on the fixed path always gets its write slot, so it leaves exactly L cycles
       after its read data.
   * - completion
     - An ID completes only after every one of its words has been written and had its
       credit back, checked against the memory's own record of whose credit is in
       flight. IDs complete in the order they were opened, and each pulse retires the ID
       of the write it belongs to.
   * - drain
     - No bank holds a word that has reached the age limit for 20 cycles in a row,
       whatever the front sends.

With three credits the front cannot write a bank in every cycle, because a credit is
back in use only about nine cycles after its burst issued. The continuous collision-free
stream that the age limit is there for therefore needs a second configuration. In it the
model has 12 credits and a scripted front: one burst puts three words into one bank (one
on the fixed path, two queued in the same cycle), and from then on the front sends one
word to that bank in every cycle in which the issue rule lets it. ``make model`` builds
this configuration from the same file (``SCRIPTED`` and ``CREDITS`` are the only
changes) and checks the drain bound on it. Both queued words leave within 6 cycles of
reaching the age limit.

What the models leave out
-------------------------

The pipeline model returns every credit exactly one cycle after the take, which is the
fastest the memory may do. The spread of one to four cycles and the order of credits are
checked in the memory-port model only. The pipeline model also opens an ID only in the
cycle of its first burst or its close, where the interface allows it earlier. Both cuts
keep the run under five minutes.

A run with the memory free to return each credit one or two cycles after the take did
not finish in 15 minutes. An earlier form of the pipeline model, before the bank
symmetry and the cut on opening, ran once with a timer on the oldest closed ID as a
direct check that every descriptor completes within 40 cycles. It found no error in 56
million states and 641 seconds, and the timer is not part of ``make model``. Everything
between issue and retirement other than the queue has a fixed latency in the model, so
the drain bound covers the same ground as the timer. A rumur liveness property over the
whole pipeline state space did not finish. An exhaustive run with enough credits for a
continuous stream did not finish either (more than 10 million states in three minutes
with only single-bank bursts), so the stream is checked for the scripted front only.

Neither model holds data bytes, the crossbar, the burst former or the clock gate. The
pipeline model has one tile and no reset.

Results
-------

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time
     - memory
   * - memport
     - 90,940
     - 1,217,052
     - 9 s
     - small
   * - pipeline
     - 11,662,924
     - 44,956,576
     - 193 s
     - 0.9 GB
   * - pipeline, scripted stream
     - 21
     - 22
     - 0 s
     - small

All three pass. The times are from one ``make model`` on four threads of a shared
15-core machine.

Rules for the specification
---------------------------

Each rule below came out of a counterexample or a choice that the models forced. The
variant that shows the counterexample is named in brackets and listed in the next
section.

Memory port
~~~~~~~~~~~

#. A read in cycle t sees every write that was on the pins in cycle t-1 or earlier, and
   a read and a write of one word in the same cycle return the old data. The bank
   therefore takes a write before it samples the reads of the same cycle (m3).
#. A bank can always return credits in write order, one pulse per cycle, within one to
   four cycles of the take. At one write per cycle two credits never fall due together,
   so the two rules of the interface never conflict (m2 shows what goes wrong when the
   order is not kept).
#. While the shared memory is in reset it ignores every request and forgets the credits
   it owes. Writes on the pins when it enters reset are lost, and reads in flight return
   unknown data. After the reset, a word whose write was in flight holds its old or its
   new value.
#. The tile must leave reset no earlier than the shared memory, otherwise its first
   write can reach a bank still in reset and its credit is never returned (m5). The
   tile's reset follows ``rst_n`` through the top's synchronizer, the 16-cycle stretch
   and two registers, so the shared memory must leave reset within that time of
   ``rst_n`` rising.
#. Because of the same path, a tile keeps running for a few cycles after ``rst_n``
   falls while the memory may already be in reset. The model allows either side to enter
   reset first, and nothing is lost beyond rule 3.

Tile pipeline
~~~~~~~~~~~~~

#. The issue rule reads a ledger that counts reservations up to the previous cycle. If
   ``burst_valid`` is a plain register, the front decides a burst one cycle before its
   issue cycle, while the burst now on ``burst_valid`` is not yet counted. The model
   takes this reading, so ``credit_avail[b]`` means at least two unreserved credits
   (p4), and the front needs ``slot_avail[b]`` to cover the queued lanes of bank b in
   both the new burst and the burst now on ``burst_valid`` (p5). With ``slot_avail``
   saturated at 3, two bursts in a row with two queued lanes in one bank then go out a
   cycle apart, which the depth-2 model cannot show.
#. The other way out is to qualify ``burst_valid`` with the ledger check in the issue
   cycle itself, so that the ledger is exact, ``credit_avail[b]`` means at least one,
   and a pop needs one credit left after that cycle's issue. A copy of the model with
   this timing passed with 11,079,266 states (434 s on two threads), and so did one with
   only two credits (1,286,094 states). The price is a path from the ledger registers
   through the issue check into ``burst_valid`` and on into the ledger's next state, all
   in one cycle. The specification must name one of the two.
#. With the registered timing, the arbiter of bank b pops only while at least three
   credits are unreserved: one for the burst in its issue cycle, one for the burst the
   front is deciding and one for the pop. This needs no path from ``burst_valid`` into
   the one-cycle pop loop. Leaving one credit after this cycle's issue is not enough
   (p6). ``WRITE_CREDITS`` must then be at least 3, or no word is ever popped (p1). At
   full size a bank has at most 17 credits in use (the 16 of the specification's credit
   loop at L = 5, plus the burst being decided), or 18 at L = 6, so with 24 neither
   threshold ever binds and issue never stalls on credits.
#. ``bank_hold[b]`` must be asserted in every cycle in which bank b holds a word that has
   waited ``QUEUE_AGE_LIMIT`` cycles or more, and not only in the cycle in which it
   reaches the limit. The two collided words of one burst reach the limit together, and
   the single write slot that one hold frees pops only one of them. The round-robin
   arbiter may also spend it on a younger word. Under a continuous stream the other old
   word then waits forever (p3).
#. At full size a held bank gets its first free write slot 9 cycles after the hold, and
   from then on one pop per cycle, so an old word leaves within 16 pops. A queued word
   is therefore written at most about ``QUEUE_AGE_LIMIT`` + 1 + 9 + 16 = 90 cycles
   after it entered the queue.
#. Each bank pushes an ID into its FIFO when a write leaves the tile, not when it is
   issued, and a descriptor counts a word as done only on its credit (p9, p12). IDs
   complete strictly in the order they were opened, even when a later ID, for example
   an illegal descriptor with no burst, is ready first (p10).

Broken variants
---------------

Every property was seen to fail on a deliberately broken copy of its model. The copies
are made by a scratch script under ``build/model/murphi/`` and are not kept. The memory
port copies and p1 ran on to ten errors, and the other pipeline copies stopped at the
first. Without the scripted front, p2 ran for 24 minutes and about 60 million states
without an error, because three credits leave free write slots (see the stream
configuration above).
``make model`` itself was seen to fail on m5, on m1 (whose checker exits with 0) and on
a time limit of two seconds.

.. list-table::
   :header-rows: 1

   * - variant
     - change
     - failed check
     - states
   * - m1
     - tile starts with one credit too many
     - credits never exceed ``WRITE_CREDITS`` (start state)
     - 0
   * - m1b
     - as m1, with the two credit invariants removed
     - write taken without a credit
     - 2,693
   * - m2
     - bank returns the newest due credit first
     - credit returned out of write order
     - 10,711
   * - m3
     - bank samples reads before taking the write
     - read returned a stale or wrong value
     - 15,406
   * - m4
     - read data after two cycles
     - read data that no request asked for
     - 112
   * - m5
     - tile may leave reset before the bank
     - write sent to a bank still in reset
     - 315
   * - m6
     - tile loses a pulse that comes with a write
     - credits are conserved outside a reset
     - 2,607
   * - m6b
     - as m6, without the conservation invariant
     - liveness: every credit can come back
     - 111,916
   * - p1
     - ``WRITE_CREDITS`` = 2
     - a queued word drains within 20 cycles
     - 34,101
   * - p2
     - no age limit, scripted stream
     - a queued word drains within 20 cycles
     - 25
   * - p3
     - hold only in the cycle the limit is reached, scripted stream
     - a queued word drains within 20 cycles
     - 25
   * - p4
     - ``credit_avail`` means at least one credit
     - credits below zero
     - 5,740
   * - p5
     - front ignores the queued lanes of the burst on ``burst_valid``
     - queue slots reserved beyond the depth
     - 1,855
   * - p6
     - pop needs one credit left after this cycle's issue
     - credits below zero
     - 512,627
   * - p7
     - a pop may take the write slot of a fixed-path word
     - fixed-path word missed its write slot
     - 60,481
   * - p8
     - a pop leaves its slot busy
     - queue slots freed twice
     - 1,807,749
   * - p8b
     - the write register repeats its last write
     - word written twice or never issued
     - 27,901
   * - p9
     - IDs pushed into the FIFO at issue
     - credit retired the wrong descriptor
     - 1,117,018
   * - p10
     - any finished ID may complete
     - completion out of order
     - 662
   * - p11
     - a pop takes no credit
     - credits above ``WRITE_CREDITS``
     - 2,743,997
   * - p12
     - a word counts as done when written
     - completion before the last credit
     - 30,085

Bench cases
-----------

Each counterexample becomes a testbench case. The first column is the name to use.

.. list-table::
   :header-rows: 1

   * - case
     - stimulus
     - expected
   * - ``reset_memory_last``
     - reset in mid-traffic with credits owed, with the memory model leaving reset as
       late as the integration allows
     - no memory request before the memory model has left reset; after it, each tile
       has 24 credits per bank and no stale pulse arrives (m5, m6)
   * - ``read_after_write_word``
     - a descriptor with a fence reading words that the previous descriptor wrote in the
       last cycles before it completed
     - the reads return the new data (m3)
   * - ``credit_order_bunched``
     - memory model holding the first credit of a run of writes to one bank at four
       cycles and returning the following ones as early as the order allows
     - completions and throughput are unchanged, and the memory model's own order check
       passes (m2)
   * - ``age_hold_round_robin``
     - one burst that writes three words to one bank, then a unit-stride collision-free
       copy that writes that bank in every cycle
     - both collided words are written within 90 cycles of entering the queue, and the
       first descriptor completes (p2, p3)
   * - ``issue_last_credits``
     - with ``WRITE_CREDITS`` set to 3 in the package, back-to-back single-bank bursts
       while credits return at the four-cycle maximum
     - an assertion that the ledger never goes below zero holds (p4, p6)
   * - ``issue_back_to_back_collided``
     - at ``QUEUE_DEPTH`` = 4, two bursts in a row that each put two collided words into
       one bank with two slots free
     - the second burst waits, and no queue overflows (p5)
   * - ``pop_against_fixed_path``
     - a queue with words waiting while fixed-path words of the same bank arrive every
       cycle
     - ``read_to_write_cycles`` stays at 5 for every fixed-path word (p7)
   * - ``colliding_then_illegal``
     - a descriptor with collisions followed by an illegal descriptor
     - the illegal descriptor completes second, and the first completes only after the
       credit of its last write (p9, p10, p12)
