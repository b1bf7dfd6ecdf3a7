Trial synthesis and the queue depth
===================================

The first synthesis of both levels ran at full size on commit 8055d77, at the slow corner
(SS 0.63 V 100 C) with LVT, RVT and SLVT cells, registers kept, and one run that keeps
every module for the counts below (``make counts-tile counts-top``).

Cells per unit
--------------

.. list-table::
   :header-rows: 1

   * - unit (sgdma_tile, QUEUE_DEPTH 16)
     - cells
     - area (um2)
     - plan (cells)
   * - intake
     - 1,517
     - 230
     - 5,000 with the address generator
   * - decode
     - 2,626
     - 329
     -
   * - address generator
     - 4,920
     - 669
     -
   * - burst former
     - 2,151
     - 246
     -
   * - issue
     - 1,401
     - 206
     -
   * - read pipeline and port registers
     - 6,535
     - 1,061
     - 3,500
   * - crossbar
     - 6,113
     - 903
     - 9,000
   * - reorder queues (8)
     - 33,149
     - 5,279
     - 19,000
   * - credits
     - 1,562
     - 171
     - 1,500 with retirement and control
   * - retirement
     - 3,030
     - 422
     -
   * - glue and clock gate
     - 618
     - 98
     -
   * - total
     - 63,622
     - 9,614
     - 38,000

The top's own logic came to 13,608 cells (5,383 um2 with the three SRAMs), of which the
semaphores take 4,475, the completion path 2,318 and the descriptor link 1,824, against
a plan of 20,000.

The tile is 67% over its estimate. Each queue slot holds 56 bits (data, strobes, row,
descriptor ID and age stamp), and ASAP7 has no flop with an enable, so every stored bit
costs a flop and a hold mux. The front carries its descriptor constants down a four-stage
pipeline and registers a 402-bit burst record.

Queue depth
-----------

.. list-table::
   :header-rows: 1

   * - QUEUE_DEPTH
     - tile cells
     - tile area (um2)
     - all cells (8 tiles and top)
     - predicted worst tile, mixed-stride (B/cycle)
   * - 4
     - 37,364
     - 5,487
     - 312,500
     - 17.2
   * - 8
     - 46,457
     - 6,800
     - 385,300
     -
   * - 16
     - 64,409
     - 9,199
     - 528,900
     - 29.8

Depth 4 comes nearest the estimate of 38,000 cells per tile and 325,000 in all, but the
throughput model predicts 17.2 B/cycle on the worst tile there, under both the 28 B/cycle
goal of the specification and the 20 B/cycle that the requirements accept at four
entries. Depth 16 meets the goal in the model and stays inside the specification's
planned size of 76,000 cells per tile. We keep ``QUEUE_DEPTH`` at 16 and state the size
as it is: 64,409 cells per tile and about 529,000 in all, against the estimate of 325,000.
Nothing was padded or removed to move these figures.
