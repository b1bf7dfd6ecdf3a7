Interface of Issoudun-SGDMA
===========================

``sgdma_top`` takes copy descriptors from the command processor on a valid/ready link,
queues them, and hands them to eight copy tiles. Each tile owns one port of the cluster's
shared memory and reads and writes it directly. Completions come back from the tiles,
increment one of 64 semaphore counters, and leave as 64-bit records on a second valid/ready
link to the cluster sync unit. An APB4 port reads and writes the registers, and a TAP runs
the memory BIST and sets scan. This page gives what is seen at those ports, and the outcome
wherever two requests can meet. The testbench and the reference model are written from it.

Every ``clk`` signal is sampled on the rising edge. A valid/ready link moves one word in
each cycle in which both are high. A sender never withdraws valid or changes its data until
the word is taken. The block's own ``desc_ready`` and ``sem_valid`` come from flops.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - dir
     - clock
     - meaning
   * - ``clk``
     - 1
     - in
     -
     - main clock, 1.5 GHz, the shared memory's bank clock
   * - ``rst_n``
     - 1
     - in
     - async
     - main reset, active low, synchronized inside
   * - ``pclk``
     - 1
     - in
     -
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``presetn``
     - 1
     - in
     - async
     - APB reset, active low, synchronized inside
   * - ``tck``
     - 1
     - in
     -
     - TAP clock, 50 MHz at most, asynchronous to both
   * - ``tap_tms``, ``tap_tdi``, ``tap_tdo``, ``tap_tdo_en``
     - 1 each
     - in, in, out, out
     - ``tck``
     - TAP (*TAP instructions and registers*)
   * - ``desc_valid``, ``desc_ready``
     - 1 each
     - in, out
     - ``clk``
     - descriptor link handshake
   * - ``desc_data``
     - 256
     - in
     - ``clk``
     - descriptor
   * - ``sem_valid``, ``sem_ready``
     - 1 each
     - out, in
     - ``clk``
     - semaphore link handshake
   * - ``sem_data``
     - 64
     - out
     - ``clk``
     - completion record
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - 1 each
     - in
     - ``pclk``
     - APB4 request
   * - ``apb_paddr``
     - 12
     - in
     - ``pclk``
     - byte address (bits 1:0 are ignored)
   * - ``apb_pwdata``, ``apb_pstrb``, ``apb_pprot``
     - 32, 4, 3
     - in
     - ``pclk``
     - write data and byte strobes (``apb_pprot`` is ignored)
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - 32, 1, 1
     - out
     - ``pclk``
     - APB4 response
   * - ``mem_rd_valid``
     - 64
     - out
     - ``clk``
     - read request, one bit per bank, tile t bank b at bit 8t+b
   * - ``mem_rd_row``
     - 640
     - out
     - ``clk``
     - row of each bank's read, tile t bank b at bits 80t+10b+9:80t+10b
   * - ``mem_rd_data``
     - 2048
     - in
     - ``clk``
     - read data, tile t bank b at bits 256t+32b+31:256t+32b
   * - ``mem_wr_valid``
     - 64
     - out
     - ``clk``
     - write request per bank, numbered as ``mem_rd_valid``
   * - ``mem_wr_row``
     - 640
     - out
     - ``clk``
     - row of each bank's write, numbered as ``mem_rd_row``
   * - ``mem_wr_data``
     - 2048
     - out
     - ``clk``
     - write data, numbered as ``mem_rd_data``
   * - ``mem_wr_strb``
     - 256
     - out
     - ``clk``
     - byte enables, tile t bank b byte k at bit 32t+4b+k
   * - ``mem_wr_credit``
     - 64
     - in
     - ``clk``
     - one pulse returns one write credit of that bank, numbered as ``mem_rd_valid``
       (stray pulses under Shared-memory port)
   * - ``scan_en``
     - 1
     - in
     - ``clk``
     - scan shift enable, 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - 8 each
     - in, out
     - ``clk``
     - the top's own scan chains
   * - ``scan_tile_in``, ``scan_tile_out``
     - 16 each
     - in, out
     - ``clk``
     - the tile chains, through tiles 0, 1, 2, 3, 7, 6, 5, 4

The chains exist only in the netlists (*Scan chains*). In the RTL ``scan_out`` and
``scan_tile_out`` are tied low.

Tile ports
----------

``sgdma_tile`` has the ``mem_`` ports of one tile, numbered as tile 0 of the top, and the
following.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - dir
     - meaning
   * - ``clk``
     - 1
     - in
     - main clock, ungated (the tile gates it at its root)
   * - ``rst_n``
     - 1
     - in
     - synchronous reset from the top's register for this tile, active low
   * - ``disp_valid``
     - 1
     - in
     - a descriptor for this tile is on ``disp_data``
   * - ``disp_data``
     - 256
     - in
     - descriptor, shared with the tile on the other side of the spine
   * - ``disp_credit``
     - 1
     - out
     - one pulse for each intake slot that frees
   * - ``done_valid``, ``done_ready``
     - 1 each
     - out, in
     - completion handshake
   * - ``done_info``
     - 23
     - out
     - completion: tag in bits 15:0, semaphore in 21:16, error in 22
   * - ``scan_en``
     - 1
     - in
     - scan shift enable, also the root clock gate's test enable
   * - ``scan_in``, ``scan_out``
     - 16 each
     - in, out
     - the tile's scan chains

A tile's intake holds two descriptors. The top keeps a count of each tile's free intake
slots, which starts at 2 after ``rst_n``, sends a descriptor only while the count is above
0, and gets one slot back with each ``disp_credit`` pulse. ``done_valid`` and
``done_ready`` form a valid/ready link with ``done_info`` as its word. The tile registers
``rst_n`` once, and its root clock gate stays open while that register holds the reset.
A descriptor offered while that register holds the reset, which includes the cycle in
which ``rst_n`` rises, is dropped and earns no credit; one offered in the next cycle is
taken.

Descriptor format
-----------------

A descriptor is 256 bits. Dimension 0 is the innermost.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 15:0
     - tag
     - returned in the completion record
   * - 21:16
     - sem
     - semaphore counter that the completion increments
   * - 22
     - fence
     - dispatch waits until every earlier descriptor has completed
   * - 25:24
     - type
     - 0 FP8 (1 byte), 1 BF16 (2 bytes), 2 FP32 (4 bytes), 3 illegal
   * - 46:32
     - src_base
     - source byte address
   * - 62:48
     - dst_base
     - destination byte address
   * - 16k+79:16k+64
     - count[k]
     - element count of dimension k (k = 0 to 3), unsigned
   * - 16k+143:16k+128
     - src_stride[k]
     - source stride of dimension k in bytes
   * - 16k+207:16k+192
     - dst_stride[k]
     - destination stride of dimension k in bytes

Bits 23, 31:26, 47 and 63 are reserved and ignored.

A descriptor copies ``count[0] * count[1] * count[2] * count[3]`` elements. The element with
indices (i0, i1, i2, i3) is read from ``src_base + sum(ik * src_stride[k])`` and written to
``dst_base + sum(ik * dst_stride[k])``, and an element of E bytes occupies E consecutive
bytes from that address. Addresses are taken modulo 32768, so a copy wraps around the
memory, and a stride may be read as signed or unsigned alike (bit 15 of a stride adds a
multiple of 32768 and is ignored).

A descriptor is illegal when its type is 3, when a count is 0, or when a base or any of the
eight strides is not a multiple of the element size. An illegal descriptor moves no data
and completes with the error flag set. It still increments its semaphore.

Descriptor and semaphore links
------------------------------

The block holds up to 257 descriptors that it has taken and not yet dispatched, counting
those in the link registers, in the queue SRAMs (256 at most) and in the staging register,
and keeps ``desc_ready`` low while it holds that many. Descriptors are dispatched in link
order.

Each completion gives one record on ``sem_data``, in the order of the records' sequence
numbers, and the same record is written to the completion log.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 15:0
     - tag
     - the descriptor's tag
   * - 21:16
     - sem
     - the semaphore incremented
   * - 22
     - error
     - the descriptor was illegal
   * - 26:24
     - tile
     - the tile that ran it
   * - 47:32
     - count
     - value of the semaphore counter after this increment
   * - 63:48
     - sequence
     - records produced before this one since ``rst_n``, modulo 65536

Bits 23 and 31:27 are 0. A record is written to log entry LOG_COUNT modulo 256, so until
the first BIST run after ``rst_n`` the low 8 bits of its sequence number are its log index.

A tile completes a descriptor once the credits of all of its writes have come back, and
reports its completions in the order in which its descriptors were dispatched to it.
Completions of different tiles are taken round robin, one per cycle.

Shared-memory port
------------------

A byte address has 15 bits: bits 1:0 select the byte within a bank word, bits 4:2 the bank
and bits 14:5 the row. Each tile has its own port, and in each cycle it may issue one read
and one write to each of its eight banks, each at its own row.

Reads. When ``mem_rd_valid`` of a bank is high in cycle t, the memory returns the word at
the row on ``mem_rd_row`` on ``mem_rd_data`` in cycle t+3. Reads have no back-pressure.

Writes. When ``mem_wr_valid`` of a bank is high in cycle t, the memory takes the write,
under ``mem_wr_strb``, into the bank in cycle t+1 and returns one pulse on that bank's
``mem_wr_credit`` in one of cycles t+2 to t+5. A bank returns its credits in the order of
its writes. A tile has 24 credits per bank after ``rst_n``, spends one on each write and
never writes to a bank without one. A credit returned later than cycle t+5 only slows the
tile down. It still never writes without a credit, and every word is written exactly once.

A read in cycle t sees every write whose request was on the pins in cycle t-1 or earlier,
and none from cycle t.

Fixed write latency. A word that does not collide leaves the tile on ``mem_wr_valid``
exactly 5 cycles after its read data was on ``mem_rd_data`` (``WRITE_LATENCY``). The top
adds no register on these ports, so the same holds at the top's pins. A word that shares
its destination bank with an earlier word of the same burst leaves later, from that bank's
reorder queue.

Stray credits. A write waits for its credit from its cycle on ``mem_wr_valid`` until a
pulse is taken for it, and a pulse in cycle t is matched against the writes of its bank
up to and including cycle t. A pulse that no write waits for is outside the rules above,
and a tile handles it as follows.

.. list-table::
   :header-rows: 1

   * - pulse on a bank's ``mem_wr_credit``
     - outcome
   * - no write of the bank waits, and the tile's root gate is open (for example while
       other banks are busy, or after a burst has issued and before its first write to
       this bank leaves)
     - dropped. The tile's credits, its write order and its descriptors are unchanged.
   * - the tile's root gate is closed
     - never sampled, so dropped
   * - in the last cycle before the root gate closes
     - held in the tile's input register and dropped in the first cycle after the gate
       reopens, because no write waits then
   * - writes of the bank wait
     - cannot be told from a real credit, and is taken for the oldest waiting write. That
       write retires early, so its descriptor can complete before the write is
       acknowledged. The real credit that follows is taken for the next write, and so on,
       so the bank can have 25 writes without a credit back (one more for each further
       such pulse). This ends with the first pulse that arrives while no write of the
       bank waits, which is dropped.

Registers
---------

The registers are 32 bits wide and live on ``clk``. The APB bridge carries each access
across and back, so ``apb_pready`` follows some five ``pclk`` cycles after the setup phase
(75 ``clk`` cycles on the testbench), and the block serves one access at a time. An
unmapped address completes with ``apb_pslverr`` high, and a read of it returns 0. A write
to a read-only register is ignored and completes without error. Every writable field lies
in bits 15:0, so ``apb_pstrb`` bits 1:0 select the bytes written, and the upper half of
``apb_pwdata`` is ignored. Bits that the table does not name read 0, and writes to them
are ignored (for example bits 31:16 of SEM[n], bits 15:9 and 31:25 of STATUS, and a write
of LOG_INDEX or CTRL with only ``apb_pstrb`` bit 1 set).

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - meaning
   * - 0x000
     - VERSION
     - RO
     - 0x00010000
     - block version 1.0
   * - 0x004
     - CTRL
     - RW
     - 0x1
     - bit 0 DISPATCH_EN. At 0, descriptors are still taken and queued, but none is
       dispatched.
   * - 0x008
     - STATUS
     - RO
     -
     - bits 8:0 descriptors taken and not yet dispatched, bits 23:16 tile t busy
       (dispatched descriptors whose completion the top has not taken), bit 24 memory
       BIST pending or running
   * - 0x00C
     - ERR_COUNT
     - RW
     - 0
     - bits 15:0 completions with the error flag, modulo 65536 (a write sets it)
   * - 0x010
     - LOG_COUNT
     - RO
     - 0
     - bits 15:0 records produced since ``rst_n`` or since the last BIST run, modulo 65536
   * - 0x014
     - LOG_INDEX
     - RW
     - 0
     - bits 7:0 log entry that LOG_LO and LOG_HI read
   * - 0x018
     - LOG_LO
     - RO
     -
     - bits 31:0 of log entry LOG_INDEX
   * - 0x01C
     - LOG_HI
     - RO
     -
     - bits 63:32 of log entry LOG_INDEX
   * - 0x100 + 4n
     - SEM[n]
     - RW
     - 0
     - bits 15:0 semaphore counter n, n = 0 to 63, modulo 65536 (a write sets it)

Offsets 0x020 to 0x0FC and 0x200 to 0xFFC are unmapped. STATUS reads its sources through
registers, so it lags the block by one or two ``clk`` cycles. The log keeps the last 256 records.
It is not cleared by ``rst_n``, so an entry not written since then returns whatever the
SRAM holds. A BIST run overwrites it.

Test access
-----------

The TAP's instructions and registers, and the memory BIST that it runs, are given in *TAP
instructions and registers*. The TAP is independent of ``rst_n`` and ``presetn``.

Resets
------

Each reset must be held for its minimum length with every clock running.

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - minimum length
   * - ``rst_n``
     - every ``clk`` register with a reset (link, queue, dispatch, tiles, completions,
       semaphores, ERR_COUNT, LOG_COUNT, registers, memory BIST) and both halves of the
       APB bridge
     - 64 ``clk`` cycles and 4 ``pclk`` cycles
   * - ``presetn``
     - both halves of the APB bridge, and no register
     - 4 ``pclk`` cycles and 16 ``clk`` cycles
   * - TMS
     - the TAP, which selects IDCODE and clears ``test_mode``
     - 5 ``tck`` cycles with ``tap_tms`` high

The TAP must be reset through TMS while ``rst_n`` is low (*TAP instructions and
registers*, Test-Logic-Reset). The shared memory is reset with ``rst_n``, so that both
sides restart their credits together. It may leave reset up to 20 ``clk`` cycles after
``rst_n`` rises.

.. list-table::
   :header-rows: 1

   * - port
     - during and after ``rst_n``
   * - ``desc_ready``, ``sem_valid``
     - low from at most 4 ``clk`` cycles after ``rst_n`` falls until up to 20 cycles
       after it rises
   * - ``mem_rd_valid``, ``mem_wr_valid``
     - low from at most 8 ``clk`` cycles after ``rst_n`` falls, and for at least 20 cycles
       after it rises
   * - ``apb_pready``
     - low while ``rst_n`` or ``presetn`` is low (the pins gate it directly)

A descriptor offered in the first cycle in which ``desc_ready`` is high again is taken.
An APB access that is in progress when either reset is asserted is held, and completes
after both resets have ended. The ``clk`` side may already have served it before the
reset, and then serves it again, so a write of SEM[n] can also show in a record sent
before the reset (for ``presetn`` see Where requests meet). An access started after the
resets completes normally once the bridge has left reset. ``rst_n`` in mid-traffic loses
every descriptor and completion inside the block, and the records of completions not yet
sent.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two writes of one tile to one byte, within one descriptor or from two descriptors
       not ordered by a fence
     - order is free, and the final byte is one of the values written
   * - writes of two tiles to one byte
     - order is free, and the final byte is one of the values written
   * - a read of a byte that the same descriptor, or another descriptor not ordered by a
       fence, also writes (a copy whose source and destination overlap)
     - each byte read returns its old value or one of the values written
   * - a descriptor with the fence bit
     - it is dispatched once every descriptor taken before it has completed, that is,
       its completion has been taken by the top (its record may still wait on the
       semaphore link). Its reads see every write of those descriptors, and the
       descriptors behind it wait with it.
   * - two or more tiles with a free intake slot
     - dispatch picks them round robin, starting after the tile it last chose, and at
       tile 0 after ``rst_n``
   * - enqueue and dequeue on the descriptor SRAMs in one cycle
     - dequeue goes first when staging is empty, and descriptors keep link order
   * - two tiles completing in one cycle
     - taken round robin, and the sequence numbers give the order
   * - APB write of SEM[n] in the cycle in which a completion increments SEM[n]
     - the counter becomes the written value plus 1 (bytes not strobed keep their value
       before the increment), and the record carries that value
   * - APB write of SEM[n] against an increment of another counter
     - the write waits one cycle, and both take effect
   * - APB read of SEM[n] against completions
     - completions are held while the read is served, and it returns the counter after
       every completion taken before that
   * - APB write of ERR_COUNT in the cycle of an error completion
     - the counter becomes the written value plus 1
   * - LOG_LO or LOG_HI read against a log write
     - the write goes first, and completions are held until the read is served. The read
       returns the entry after every record written before it.
   * - LOG_LO or LOG_HI read while memory BIST is pending or running
     - completes with ``apb_pslverr`` high and reads 0. A read that ``clk`` had already
       taken when the request arrived completes with its data, and the run waits for it.
   * - other APB accesses during memory BIST
     - served normally, and STATUS bit 24 reads 1. A pending run does not start while an
       access is being served on ``clk``.
   * - descriptors against a BIST request
     - ``desc_ready`` falls within a few cycles of the request. Every descriptor taken
       before it completes before the run starts, and none is lost.
   * - an APB access while ``test_mode`` is 1
     - it waits, with ``apb_pready`` low, until ``test_mode`` is 0
   * - an APB write interrupted by ``presetn`` after the ``clk`` side has served it
     - it is served again after the reset, so the second write decides the value. An
       increment merged into the first write of SEM[n] is then lost.
   * - CTRL.DISPATCH_EN cleared while descriptors are queued
     - at most one more descriptor is dispatched, those in the tiles complete, and the
       link keeps taking descriptors until 257 are held
