Protocol models
===============

Two Murphi models check the rules that the tile's memory port and its write pipeline
depend on. ``model/murphi/memport.m`` holds the messages between one tile port and one
bank of the shared memory. ``model/murphi/pipeline.m`` follows the tile from the issue
of a burst to the retirement of its descriptor, cycle by cycle, with the ledger and its
projected queue counts, the pop bits, the reorder queues, the age limit and the
completion FIFOs. Both are shrunk to the smallest size at which requests still collide,
and both are checked exhaustively with rumur.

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
owns, and nothing else: the burst and the pop bits in each stage from the issue cycle to
write select, each bank's reorder queue with the age of every word, the write output
register, the credit input register, the ledger (unreserved credits, the projected queue
count, and the gap counter behind ``bank_hold``), each bank's FIFO of descriptor IDs, the
state and outstanding-word count of each ID, and the completion register.

The model's front sets the front's outputs for the current cycle. In each cycle it may
open the next ID when ``id_busy`` allows it, issue any burst shape that passes the ledger
check of that cycle, and close the ID at any time from its last burst on. A cycle in
which the RTL keeps a burst waiting in its issue register is a cycle in which the
model's front issues nothing. The top takes a completion whenever it likes.

Issue decides every pop. A bank that the burst leaves free gets a pop bit when its
projected count is above zero and an unreserved credit is left, and the pop takes that
credit in the same cycle. The bit travels down the stages beside the burst, and the
queue pops when it reaches write select, with no check of its own. The collided words
of a burst are written into their queue in its write-select cycle, as in the
specification's pipeline table (the earlier form of the model put them there a cycle
sooner). The projected count of a bank is then the occupancy of its queue exactly
``SELECT`` cycles later, 3 in the model and 8 in the design. Each stage also carries the
counts projected in its issue cycle, for the checker only, and the model compares them
with the queues after write select. Those counts follow from the queues and the stages,
so they add no states.

A queue fills its slots in order and the round-robin pointer follows the same order, so
the arbiter always pops the oldest word. The model therefore keeps each queue as a FIFO
with the oldest word in front, which also counts states that differ only in slot
positions once.

The latencies are cut where the structure allows it, as follows.

.. list-table::
   :header-rows: 1

   * - event, in cycles after the issue cycle
     - design
     - model
   * - pop bit set and its credit reserved
     - 0
     - 0
   * - read request on the pins
     - 1
     - 1
   * - read data at the port
     - 4
     - 2
   * - write select (fixed path or pop bit), collided words into their queue
     - 8
     - 3
   * - write on the pins
     - 9
     - 4
   * - earliest write of a collided word
     - 10
     - 5
   * - credit pulse at the port
     - 11 to 14
     - 6
   * - credit in the input register
     - 12 to 15
     - 7
   * - credit in the ledger, usable by issue and by a pop bit
     - 13 to 16
     - 8

``make model`` checks two configurations built from the same file. A bank's projected
count, pop bits, credits, queue and hold depend on the other banks only through the
front, and the front may leave any cycle empty. A one-bank configuration with a free
front therefore sees every sequence that one bank of the design can see. It runs at the
small-queue depth of 4 and with 8 credits, which, like 24 at full size, is more than the
credit loop can hold (8 cycles in the model, 16 in the design). Any count from 8 up gives
the same states. The two-bank configuration adds what couples the banks: bursts that
write both, holds that stop such bursts, and descriptors that complete only when both
banks have their credits back. It has 2 credits, fewer than its loop, so credits run
short in most cycles and the shortage path is exercised throughout: pop bits withheld,
the count held up, and issue stalled on the slot check.

.. list-table::
   :header-rows: 1

   * - size
     - design
     - two banks
     - one bank
   * - banks
     - 8
     - 2
     - 1
   * - ``QUEUE_DEPTH``
     - 16 (4 to 20)
     - 2
     - 4
   * - ``WRITE_CREDITS``
     - 24
     - 2
     - 8
   * - descriptor IDs
     - 4
     - 2
     - 2
   * - lanes per burst
     - 8, at most 3 per bank
     - 3
     - 3
   * - ``WRITE_LATENCY`` (L)
     - 5
     - 2
     - 2
   * - ``QUEUE_AGE_LIMIT``
     - 64
     - 3
     - 3
   * - cycles without a hold between two holds of one bank
     - 9
     - 4
     - 4

A burst carries only its ID and its number of words in each bank (the first on the fixed
path, the rest queued), which gives nine shapes in two banks and four in one. The banks
are declared as a scalarset, so rumur folds the two mirror images of every state into
one.

.. list-table::
   :header-rows: 1

   * - property
     - check
   * - queue
     - No collided word is written into a full queue, counting the words that the queue
       holds before the pop of its cycle. No pop bit reaches an empty queue, and no pop
       meets a fixed-path word, so a fixed-path word always gets its write slot and
       leaves exactly L cycles after its read data.
   * - projection
     - After each write select the queue holds exactly the count that issue projected
       ``SELECT`` cycles earlier. The projected count never goes below zero or above
       the depth.
   * - credits
     - Unreserved credits never go below zero or above ``WRITE_CREDITS``. An ID FIFO
       never overflows, and a pulse never finds it empty.
   * - written once
     - No ID has more words written than it issued.
   * - completion
     - An ID completes only after every one of its words has been written and had its
       credit back, checked against the memory's own record of whose credit is in
       flight. IDs complete in the order they were opened, and each pulse retires the ID
       of the write it belongs to.
   * - drain (one bank)
     - While the oldest word of a bank is over the age limit, the bank pops a word within
       ``SELECT`` + 1 cycles (9 at full size), whatever the front sends.

The drain check is not the one of the earlier form, which required the oldest word to be
over the limit for fewer than 20 cycles in a row. A free front can keep queueing words,
so the oldest word may stay over the limit for as long as it likes while words still
leave in order. The check therefore counts the cycles without a pop. Because a queue is a
FIFO, that bounds the wait of every word, as rule 5 below states. The one-bank
configuration reaches 4 cycles, which is ``SELECT`` + 1: a hold decided in cycle d is
high in d+1, its pop bit is set in that cycle, and the pop happens at write select in
d+4. The stream configuration of the earlier form, a front that wrote one bank in every
cycle it could, is dropped, since the one-bank front covers it.

The two-bank configuration does not check the drain. With credits below the loop, a front
that spends every returning credit just before each hold leaves the hold no credit for
its pop. In one bank at depth 4 with 3 credits this kept a bank for up to 29 cycles
without a pop, against 4 with 8 credits. At full size it needs credits returned later
than the interface's window (rule 4).

What the models leave out
-------------------------

The pipeline model returns every credit exactly one cycle after the take, which is the
fastest the memory may do. The spread of one to four cycles and the order of credits are
checked in the memory-port model only. This cut keeps the run under five minutes. In the
earlier form, a run in which the memory could return each credit one or two cycles after
the take, chosen for each bank in every cycle, had explored 6 million states without an
error when we stopped it after ten minutes.

The two-bank configuration has 2 credits. With 3, as in the earlier form, it had
explored 62 million states without an error after 20 minutes, using 5.1 GB, and we
stopped it (67 million states in 20 minutes with the drain counter). The projection
makes a bank hold its pop credits from issue on, so a queued word stays longer, and one
bank at depth 2 with 3 credits grew from 10,102 states to 47,642. With 3 credits and L
cut to 1 (write select at issue + 2), the two-bank run finished without an error in
16,793,350 states and 371 s, over the five minutes, so it is not part of ``make model``.

Two banks with enough credits for a stream (9 in the earlier form) were not run, because
that did not finish in ten minutes before the projection was added. The drain is checked
in one bank only, and a rumur liveness property over the whole pipeline state space was
not run. An earlier form of the model, with the registered issue timing described below,
ran once with a timer on the oldest closed ID as a direct check that every descriptor
completes within 40 cycles, and found no error in 56 million states. The timer is not
part of ``make model`` and was not run with the present timing. Everything between issue
and retirement other than the queue has a fixed latency in the model, so the drain bound
covers the same ground.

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
     - 7 s
     - small
   * - pipeline, two banks
     - 6,993,294
     - 29,787,980
     - 131 s
     - 0.56 GB
   * - pipeline, one bank
     - 145,130
     - 1,043,190
     - 2 s
     - small

All three pass. One ``make model`` took 150 s on four threads of a shared 15-core
machine, compilation included.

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

#. Issue timing. The front registers the burst record, and ``burst_valid`` is that
   register's valid gated by the ledger check of the same cycle (credits, projected
   counts and holds of every bank the burst writes). The ledger of a cycle counts every
   burst and every pop bit up to the previous cycle, so the check sees exactly what is
   left. ``credit_avail[b]`` means at least one unreserved credit, and the projected
   count of bank b plus the queued lanes of bank b in the new burst must not exceed
   ``QUEUE_DEPTH`` (p1, p4). A burst that fails the check stays in the register, and the
   stages before it stall.

   The other timing, a plain registered ``burst_valid``, decides a burst one cycle
   before its issue cycle, against a ledger that does not yet count the burst now on
   ``burst_valid``. An earlier form of the model took that reading. It needed two
   credits for issue, three for a pop and a slot check over both bursts, and with one
   credit for issue the credits went below zero. We chose the gated timing, which the
   RTL has. Its cost is a path from the ledger registers through the check into
   ``burst_valid`` and on into the ledger's next state, all in one cycle.
#. Pops. Issue sets the pop bit of a bank that its burst leaves free when the projected
   count is above zero and an unreserved credit is left, takes that credit at once, and
   counts the pop off the projected count. A bank therefore spends at most one credit in
   a cycle, on its first word or on a pop, and the two never compete. The queue pops on
   the bit alone, when it reaches write select, and every pop has its credit (p10). The
   count must go down only for a set pop bit: a decrement in a cycle that writes the bank
   leaves a word that no pop bit will ever take, and one without the count-not-zero guard
   sets the count below zero in the first idle cycle (p13, p14). The bit must reach write
   select in exactly the stage of its own cycle's burst, since one stage early or late it
   meets the fixed-path word of the burst before or after (p15, p15b). A credit pulse in
   the input register reaches the ledger a cycle later and is used by issue and pop bits
   alike.
#. Age hold. The age of a queued word is 1 in its first cycle in the queue. The back
   decides a hold in a cycle in which the oldest word of bank b has age
   ``QUEUE_AGE_LIMIT`` - 1 or more and is not popped, so ``bank_hold[b]`` is high for one
   cycle once that word has waited ``QUEUE_AGE_LIMIT`` cycles. In the held cycle no burst
   writes bank b, so issue sets its pop bit there if the count is above zero and a credit
   is left, and the pop frees the write slot 9 cycles later. After a hold,
   ``bank_hold[b]`` stays low for at least 9 cycles. In the ninth the back decides
   again, and if the oldest word, which may be another word by then, is still over the
   limit and is not popped, ``bank_hold[b]`` is asserted in the next cycle. The new
   decision is thus made just after the word that used the freed slot has left the
   queue. A hold that is not asserted again is a fault. The two collided words of one
   burst reach the limit together, one free slot pops only one of them, and under a
   stream the other waits as long as the stream lasts (p3b). Without the hold, the first
   one waits as well (p2). The hold is decided from the queue as it stands, so it can
   fall on a word whose pop bit is already on its way. Such a hold costs one cycle of
   issue to that bank and nothing else.
#. In the held cycle no burst takes the bank's credit, so the pop gets any credit that
   is left. With fewer credits than the loop holds, a front that spends every returning
   credit just before each hold leaves the hold with none, and its pop bit is not set. In
   one bank at depth 4 with 3 credits this kept a bank over the limit for up to 29 cycles
   without a pop. At full size the credit loop keeps at most 16 credits of a bank in use
   (17 at L = 6), so with 24 a hold always finds one. Only credits returned later than
   the interface's window can take that away, and then the bound of rule 5 no longer
   holds, although every word is still written.
#. At full size, under a stream that leaves no other free write slot in a bank, holds
   come every 10 cycles, and each one lets the oldest word be written 9 cycles later. A
   word with k older words in its queue is therefore written at most
   ``QUEUE_AGE_LIMIT`` + 9 + 10k cycles after it entered the queue. That is 83 cycles
   for the second of two collided words, and 223 cycles for the newest word of a full
   queue at depth 16. The one-bank configuration checks the model's counterpart, a pop
   within ``SELECT`` + 1 cycles while the oldest word is over the limit.
#. Each bank pushes an ID into its FIFO when a write leaves the tile, not when it is
   issued, and a descriptor counts a word as done only on its credit (p8, p11). IDs
   complete strictly in the order they were opened, even when a later ID, for example
   an illegal descriptor with no burst, is ready first (p9).

Broken variants
---------------

Every property was seen to fail on a deliberately broken copy of its model. The memory
port copies, and the pipeline copies of the earlier form, were made by a scratch script
and are not kept. The memory port copies ran on to ten errors, and the pipeline copies
stopped at the first. State counts of runs on several threads vary from run to run.
``make model`` itself was seen to fail on m5, on m1 (whose checker exits with 0), on p3
of the earlier form and on a time limit of two seconds.

With the projection, p1, p2, p3b, p4, p7, p7b and p10 were run again on the present
model, p2 and p3b on the one-bank configuration and the rest on the two-bank one, with
two threads. p8, p9 and p11 break the completion logic, which did not change, and their
figures are from the earlier form. p3, p5, p6 and p12 belong to the earlier pops, decided
at write select, and were not run again. p15 takes their place for the fixed path.

The variants behind the projection, p13 to p15c, are kept: ``make model-broken`` builds
them from the one-bank configuration and requires each to stop on its own error. They run
on one thread, so the trace is the shortest and the count does not vary. p13b and p15c
drop the projection check, to show what the queue and the write slot see. Each of them
also fails on the two-bank configuration.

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
     - issue ignores ``credit_avail``
     - credits below zero
     - 118
   * - p2
     - no age hold
     - drain
     - 76,418
   * - p3
     - hold only in the cycle in which the oldest word reaches the limit (earlier form,
       stream)
     - a queued word drains within 20 cycles
     - 448
   * - p3b
     - the gap after a hold never runs out, so no hold is asserted again
     - drain
     - 216,642
   * - p4
     - issue ignores the projected count
     - projected count above the depth
     - 240
   * - p5
     - a pop ignores the credit that the issue of its cycle takes (earlier form)
     - credits below zero
     - 92,094
   * - p6
     - a pop may take the write slot of a fixed-path word (earlier form)
     - fixed-path word missed its write slot
     - 15,668
   * - p7
     - a pop leaves its word in the queue
     - queue count differs from its projection
     - 5,378
   * - p7b
     - the write register repeats its last write
     - word written twice or never issued
     - 2,724
   * - p8
     - IDs pushed into the FIFO at issue (earlier form)
     - credit retired the wrong descriptor
     - 1,433,712
   * - p9
     - any finished ID may complete (earlier form)
     - completion out of order
     - 79
   * - p10
     - a pop bit takes no credit
     - retire FIFO overflow (more writes out than credits)
     - 29,714
   * - p11
     - a word counts as done when written (earlier form)
     - completion before the last credit
     - 6,513
   * - p12
     - ``WRITE_CREDITS`` = 2 (earlier form, stream)
     - a queued word drains within 20 cycles
     - 97
   * - p13
     - the projected count goes down whenever it is above zero and a credit is left,
       also when the burst writes the bank
     - queue count differs from its projection
     - 5,898
   * - p13b
     - as p13, without the projection check
     - collided word written into a full queue
     - 29,064
   * - p14
     - the projected count goes down without the count-not-zero guard
     - projected count below zero
     - 1
   * - p15
     - the queue pops on the pop bit one stage before write select
     - pop and fixed-path word in one write slot
     - 1,162
   * - p15b
     - the queue pops on the pop bit one stage after write select
     - queue count differs from its projection
     - 5,026
   * - p15c
     - as p15b, without the projection check
     - pop and fixed-path word in one write slot
     - 20,760

The counterexamples of p13 to p15c are short. In model cycles, with write select three
cycles after issue:

* p13: a burst with one fixed and one queued word in the bank, then a burst with one
  word in it. The second burst takes the count from 1 to 0, and at its write select the
  queue holds 1. In p13b, bursts with 1, 2 and 2 queued words leave the count at 3 where
  the queue will hold 5, and the third burst's two words reach a queue of 3 at depth 4.
* p14: the first cycle after reset, with no burst, takes the count below zero.
* p15, p15b and p15c: a burst with one fixed and one queued word, then a cycle that
  leaves the bank free and sets its pop bit. One stage early the pop meets the first
  burst's fixed word, while the queued word is still arriving. One stage late the queue
  still holds the word when the projection says it is gone, and a burst with one word
  in the bank in the third cycle has its fixed word meet the pop.

Bench cases
-----------

Each counterexample is a case in one of the testbench's runs. The bench drives the design
at full size through its ports, so a case puts the design into the situation of the
counterexample and checks what the ports show. The notes below the table say where a
case differs from the model's stimulus.

.. list-table::
   :header-rows: 1

   * - case
     - run
     - stimulus
     - expected
   * - ``reset_memory_last``
     - ``+test=reset``
     - ``rst_n`` while eight 16 KiB copies write with credits owed, with the memory model
       leaving reset 20 cycles after ``rst_n`` rises and eight more copies waiting on the
       link
     - no memory request before the memory model has left reset, and the later copies run
       at 31 bytes per cycle or more with every credit at the four-cycle maximum (m5, m6)
   * - ``read_after_write_word``
     - ``+test=directed``
     - a fenced copy whose first read is the word that the copy ahead of it wrote last,
       taken 0 to 6 cycles after that copy
     - the fenced copy reads only after the last credit of the earlier copy is back, and
       its destination holds the new data (m3)
   * - ``credit_order_bunched``
     - ``+test=directed``
     - the memory model returns the first credit after a pause in a bank's writes at four
       cycles and the following ones as early as write order allows, under in-place copies
       and then two-bank and one-bank scatters
     - copies run at 31 bytes per cycle or more, as they do with every credit at the
       maximum, and every completion comes after the credits of its writes (m2)
   * - ``age_hold_round_robin``
     - ``+test=directed`` (R5) and ``+test=collisions +seed=3``
     - descriptors whose every burst writes two or three words to one bank, followed by
       in-place copies that write that bank in every cycle
     - each queued word is written at most ``QUEUE_AGE_LIMIT`` + 9 cycles after it entered
       its queue, or 10 cycles after the word ahead of it, whichever is later, and every
       colliding descriptor completes (p2, p3, p3b, p12)
   * - ``issue_last_credits``
     - ``+test=collisions +seed=3``
     - with every credit at the four-cycle maximum, one-bank scatters, then on each tile a
       burst with two collided words in one bank followed by single-word bursts to that
       bank, one a cycle
     - no write leaves without a credit, and the memory image and the completions are
       right (p1, p5)
   * - ``issue_back_to_back_collided``
     - ``+test=collisions +seed=3``
     - queue-filling scatters, in which every burst puts two collided words on one or two
       banks while each bank drains one word a cycle
     - no word is lost or overwritten in a full queue, which the memory image and the
       completions would show (p4)
   * - ``pop_against_fixed_path``
     - ``+test=directed`` (R5)
     - queued words waiting in a bank while fixed-path words of that bank arrive in every
       cycle
     - every word except the queued ones leaves exactly ``WRITE_LATENCY`` cycles after its
       read data (p6)
   * - ``colliding_then_illegal``
     - ``+test=directed``
     - on each tile a colliding descriptor, then an illegal one, then an in-place copy that
       keeps the colliding bank busy
     - the illegal descriptor completes second, and the colliding one only after the
       credit of its last write (p8, p9, p11)
   * - ``projection_written_bank``
     - ``+test=directed`` at depths 4, 16 and 20
     - a column scatter of 64 FP32 elements into bank 0, then an FP32 row at a pitch of
       10 words
     - every element written once, no word into a full queue, both descriptors complete
       (p13, p13b)
   * - ``projection_empty_count``
     - ``+test=directed`` at depths 4, 16 and 20
     - 100 idle cycles after ``rst_n``, an aligned copy, the column scatter, and 100 idle
       cycles
     - no write while idle, only the descriptors' own words written, both complete
       (p14)
   * - ``pop_bit_stage``
     - ``+test=directed`` at depths 4, 16 and 20
     - rows of two FP32 elements that alternate between banks 0 and 4, each with one
       fixed and one queued word
     - each fixed-path word leaves ``WRITE_LATENCY`` cycles after its read data, and banks
       0 and 4 write in every cycle of their eight (p15, p15b, p15c)

In ``reset_memory_last`` the memory model leaves reset in the cycle in which the tiles
can first leave theirs, which is as late as rule 4 allows. The credits that a tile holds
can only be seen at the ports through its rate. The memory model never owes a bank more
than five credits, so a tile that counted more than 24 would not show, but one that
kept fewer than 16 after the reset would copy below 31 bytes per cycle, because the
credit loop holds 16.

``read_after_write_word`` cannot bring a read within one cycle of the write it depends
on, as m3 does, because a fenced descriptor waits for the credits of the descriptor ahead
of it and then passes through dispatch. The closest read comes 34 cycles after the write
(``fenced_read_after_write_cycles``).

``age_hold_round_robin`` uses the R5 descriptors, which have eight bursts of three words
in a row, so that words are still queued when the in-place copy starts, and the rows of
two words in one bank that ``+test=collisions`` places between in-place copies. The two
queued words of one R5 burst enter their queue together, as in p3 and p3b. ``bank_hold`` is not
at the ports, so the bench checks the write cycles that the holds lead to.

In ``colliding_then_illegal`` the order of completions and their place after the writes
are checked, but p11 cannot be seen at the ports. A tile that counted a word as done when
it left would put the completion on ``sem_valid`` ten cycles after that write, while the
memory returns the credit within five. A copy of the RTL with that change passed the
bench, so p11 rests on the pipeline model alone.

``issue_last_credits`` and ``issue_back_to_back_collided`` run at the package's
``WRITE_CREDITS`` of 24 and ``QUEUE_DEPTH`` of 16, since the bench does not change
package constants. At 24 credits a bank's ledger cannot run out, because the credit loop
keeps at most 16 of them in use (17 at L = 6), so ``issue_last_credits`` checks the rule
that p1 and p5 break, no write without a credit, at the highest credit pressure that the
ports allow. A copy of the RTL whose issue ignores ``credit_avail`` passed
``+test=directed`` and ``+test=collisions``. ``issue_back_to_back_collided`` needs no case
of its own: the queue-filling scatters that ``+test=collisions`` already had fill every
queue to its depth with two collided words per burst, so a burst that issued without slots
would lose or overwrite a queued word.

We also ran ``+test=collisions`` once on a copy of the sources with ``WRITE_CREDITS`` set
to 3 in the RTL package and in the testbench's package, and once with ``QUEUE_DEPTH`` set
to 4. Both passed. With issue ignoring ``credit_avail`` at 3 credits the run failed on a
write without a credit, and with issue ignoring ``slot_avail`` at depth 4 it failed on a
completion that came before its descriptor's writes. These runs are not part of the bench.

The last three cases come from the projected count, and the bench's ``+test=directed`` run
replays them with credits at the maximum and at random. Each is
described in a file of its own under ``tests/cases/`` with the model's trace, the
descriptors, the credit setting and the cycles, counted from the issue of the first
burst, at which the correct design and the broken one differ. Credits at the four-cycle
maximum or at random in the window are enough, because 24 credits never run short in
them.
