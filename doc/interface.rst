Interface of Issoudun-SGDMA
===========================

This page gives everything that is seen at the ports of ``sgdma_top`` and of its
partition ``sgdma_tile``: the pins, the descriptor and record formats, the register
map, the TAP, the resets, and the outcome wherever two requests can meet on one
address or resource. The testbench and the reference model are written from it.

All ``clk`` signals are sampled on the rising edge. A valid/ready link transfers a word
in every cycle in which both are high. A sender never withdraws valid or changes its
data until the word is taken.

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
     - main reset, low active, synchronized inside
   * - ``pclk``
     - 1
     - in
     -
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``presetn``
     - 1
     - in
     - async
     - APB reset, low active, synchronized inside
   * - ``tck``
     - 1
     - in
     -
     - TAP clock, 50 MHz, asynchronous to both
   * - ``tap_tms``, ``tap_tdi``
     - 1
     - in
     - ``tck``
     - TAP mode select and data in, sampled on the rising edge of ``tck``
   * - ``tap_tdo``, ``tap_tdo_en``
     - 1
     - out
     - ``tck``
     - TAP data out and its output enable, both changing on the falling edge of ``tck``
   * - ``desc_valid``, ``desc_ready``
     - 1
     - in, out
     - ``clk``
     - descriptor link handshake
   * - ``desc_data``
     - 256
     - in
     - ``clk``
     - descriptor
   * - ``sem_valid``, ``sem_ready``
     - 1
     - out, in
     - ``clk``
     - semaphore link handshake
   * - ``sem_data``
     - 64
     - out
     - ``clk``
     - completion record
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - 1
     - in
     - ``pclk``
     - APB4 request
   * - ``apb_paddr``
     - 12
     - in
     - ``pclk``
     - byte address; bits 1:0 are ignored
   * - ``apb_pwdata``, ``apb_pstrb``, ``apb_pprot``
     - 32, 4, 3
     - in
     - ``pclk``
     - write data and byte strobes; ``apb_pprot`` is ignored
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - 32, 1, 1
     - out
     - ``pclk``
     - APB4 response
   * - ``mem_rd_valid``
     - 64
     - out
     - ``clk``
     - read request, one bit per bank, tile t at bits 8t+7:8t
   * - ``mem_rd_row``
     - 640
     - out
     - ``clk``
     - row of each bank's read, tile t bank b at bits 80t+10b+9:80t+10b
   * - ``mem_rd_data``
     - 2048
     - in
     - ``clk``
     - read data, three cycles after the request, tile t at bits 256t+255:256t
   * - ``mem_wr_valid``
     - 64
     - out
     - ``clk``
     - write request per bank
   * - ``mem_wr_row``
     - 640
     - out
     - ``clk``
     - row of each bank's write
   * - ``mem_wr_data``
     - 2048
     - out
     - ``clk``
     - write data
   * - ``mem_wr_strb``
     - 256
     - out
     - ``clk``
     - byte enables, tile t bank b byte k at bit 32t+4b+k
   * - ``mem_wr_credit``
     - 64
     - in
     - ``clk``
     - one pulse returns one write credit of that bank
   * - ``scan_en``
     - 1
     - in
     - ``clk``
     - scan shift enable; 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - 8
     - in, out
     - ``clk``
     - the top's own scan chains
   * - ``scan_tile_in``, ``scan_tile_out``
     - 16
     - in, out
     - ``clk``
     - the tile chains, through tiles 0, 1, 2, 3, 7, 6, 5, 4

Until scan is stitched, ``scan_out`` and ``scan_tile_out`` are driven low.

Tile ports
----------

``sgdma_tile`` has the same ``mem_`` ports at one eighth of the width, and the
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
     - main clock, ungated; the tile gates it at its root
   * - ``rst_n``
     - 1
     - in
     - synchronous reset from the top's reset register, low active
   * - ``disp_valid``
     - 1
     - in
     - a descriptor for this tile is on ``disp_data``
   * - ``disp_data``
     - 256
     - in
     - descriptor bus, shared by all tiles
   * - ``disp_credit``
     - 1
     - out
     - one pulse for each intake slot that frees
   * - ``done_valid``, ``done_ready``
     - 1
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
     - 16
     - in, out
     - the tile's scan chains

Dispatch keeps a count of each tile's free intake slots, which starts at 2 after reset.
It sends a descriptor only to a tile with a free slot, and a ``disp_credit`` pulse gives
one slot back.

The descriptor link takes up to 257 descriptors that are not yet dispatched (256 in the
queue SRAMs and one in staging), and holds ``desc_ready`` low while that many are waiting.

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
     - hold at dispatch until every earlier descriptor has completed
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
     - element count of dimension k, k = 0 to 3, unsigned
   * - 16k+143:16k+128
     - src_stride[k]
     - source stride of dimension k in bytes, signed
   * - 16k+207:16k+192
     - dst_stride[k]
     - destination stride of dimension k in bytes, signed

Bits 23, 31:26, 47 and 63 are reserved and ignored.

The descriptor copies ``count[0] * count[1] * count[2] * count[3]`` elements. The
element with indices (i0, i1, i2, i3) is read from ``src_base + sum(ik * src_stride[k])``
and written to ``dst_base + sum(ik * dst_stride[k])``. Addresses are taken modulo
32768, so a copy wraps around the memory. An element of E bytes occupies E consecutive
bytes from its address.

A descriptor is illegal when its type is 3, when a count is 0, or when a base or a
stride is not a multiple of the element size. An illegal descriptor moves no data and
completes with the error flag set. It still increments its semaphore.

Shared-memory protocol
----------------------

A byte address has 15 bits: bits 1:0 pick the byte within a bank word, bits 4:2 the
bank and bits 14:5 the row. Bank b of a tile's port carries bits 32b+31:32b of
``mem_rd_data`` and ``mem_wr_data``, and byte k of that word is enabled by bit 4b+k of
``mem_wr_strb``.

Reads. When ``mem_rd_valid[b]`` is high in cycle t, the memory returns the word at row
``mem_rd_row[10b+9:10b]`` of bank b on ``mem_rd_data`` in cycle t+3. There is no
back-pressure on reads.

Writes. When ``mem_wr_valid[b]`` is high in cycle t, the memory takes the write into
the bank in cycle t+1 and returns one pulse on ``mem_wr_credit[b]`` in one of cycles
t+2 to t+5. A bank returns its credits in the order of its writes. A tile starts with
24 credits per bank after ``rst_n`` and spends one on each write. It never writes to a
bank without a credit.

A read in cycle t of a word written in cycle t-1 or earlier returns the new data. A
read and a write of one word in the same cycle return the old data.

Fixed write latency. A word that does not collide leaves the tile on
``mem_wr_valid`` exactly 5 cycles after its read data was on ``mem_rd_data``. This is
``WRITE_LATENCY`` in the RTL package. A collided word leaves later, from its bank's
reorder queue.

Completion record
-----------------

Each completion gives one 64-bit record on ``sem_data``, and the same record is written
to the completion log.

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

Bits 23 and 31:27 are 0. A record goes to log index LOG_COUNT bits 7:0, so until the
first BIST run the sequence number's low 8 bits are its log index.

A tile reports its completions in the order in which its descriptors were dispatched
to it, once the credits of all of a descriptor's writes have come back. Completions of
different tiles are taken round robin, one per cycle.

Registers
---------

The registers are 32 bits wide, on the APB port. Each access is carried into the
``clk`` domain, so an access takes several ``pclk`` cycles. An unmapped address
completes with ``apb_pslverr`` high, and a read then returns 0. A write to a read-only
register is ignored and completes without error. ``apb_pstrb`` selects the bytes
written.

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
     - bit 0 DISPATCH_EN. When 0, descriptors are still taken and queued but none is
       dispatched.
   * - 0x008
     - STATUS
     - RO
     -
     - bits 8:0 descriptors taken from the link and not yet dispatched (link registers,
       queue and staging), bits 23:16 tile t busy
       (dispatched descriptors not yet completed), bit 24 memory BIST pending or
       running
   * - 0x00C
     - ERR_COUNT
     - RW
     - 0
     - bits 15:0 completions with the error flag, modulo 65536; a write sets it
   * - 0x010
     - LOG_COUNT
     - RO
     - 0
     - bits 15:0 records produced since reset or since the last BIST run; the next
       record goes to log index bits 7:0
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
     - bits 15:0 semaphore counter n, n = 0 to 63; a write sets it

Semaphore counters wrap modulo 65536. The log keeps the last 256 records. An entry that
has not been written since reset reads as an unknown value. While memory BIST is
pending or running, a LOG_LO or LOG_HI read completes with ``apb_pslverr`` high. A log read
that the ``clk`` side had already taken when the request arrived completes with its data.

TAP
---

The TAP follows the IEEE 1149.1 controller state machine on ``tck``, with a 4-bit
instruction register. There is no TRST pin: five rising edges of ``tck`` with
``tap_tms`` high reach Test-Logic-Reset from any state. ``tap_tdo`` and ``tap_tdo_en``
change on the falling edge of ``tck``. ``tap_tdo_en`` is high only in Shift-IR and
Shift-DR. Registers shift least significant bit first.

.. list-table::
   :header-rows: 1

   * - instruction
     - code
     - data register
     - length
     - meaning
   * - IDCODE
     - 0001
     - identification
     - 32
     - captures 0x15D4A001 (version 1, part 0x5D4A, bit 0 set); selected in
       Test-Logic-Reset
   * - MBIST
     - 1000
     - memory BIST
     - 8
     - see below
   * - SCAN_CTRL
     - 1001
     - scan control
     - 1
     - bit 0 ``test_mode``; captures the current value, sets it in Update-DR
   * - BYPASS
     - 1111
     - bypass
     - 1
     - captures 0; every other code also selects it

The instruction register captures 0101. Test-Logic-Reset selects IDCODE and clears
``test_mode``. The manufacturer field of the IDCODE is 0 until the chip assigns one.

The MBIST register captures the status below. In Update-DR, bit 0 set to 1 requests one
run. Other bits written are ignored.

.. list-table::
   :header-rows: 1

   * - bit
     - meaning
   * - 0
     - busy: a run is requested or running
   * - 1
     - done: a run has ended since ``rst_n``
   * - 2
     - fail: the last run found a fault
   * - 3
     - the last run found a fault in descriptor SRAM 0 (descriptor bits 127:0)
   * - 4
     - the last run found a fault in descriptor SRAM 1 (descriptor bits 255:128)
   * - 5
     - the last run found a fault in the log SRAM
   * - 7:6
     - 0

A requested run waits until the block is idle. From the request on, ``desc_ready`` is
held low. The run starts once the descriptor queue and staging are empty and every
tile has completed all that was dispatched to it, and the completion output is empty.
It then runs March C- over all three SRAMs, 256 words each, at ``clk``. The log's
contents are lost and LOG_COUNT restarts at 0 when the run ends. Descriptors already
accepted are never lost or replaced, and the semaphore counters keep their values.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - minimum length
   * - ``rst_n``
     - every ``clk`` register with a reset (queue, dispatch, tiles, semaphores, log
       count, registers, BIST), and both halves of the APB bridge
     - 64 ``clk`` cycles and 4 ``pclk`` cycles, with both clocks running
   * - ``presetn``
     - both halves of the APB bridge; no register value
     - 4 ``pclk`` cycles and 16 ``clk`` cycles, with both clocks running
   * - TMS
     - the TAP: instruction register, ``test_mode``
     - five ``tck`` cycles with ``tap_tms`` high

From at most four ``clk`` cycles after ``rst_n`` falls until up to 20 ``clk`` cycles
after it rises, ``desc_ready`` and ``sem_valid`` are low. The tiles drive no memory
request from at most eight ``clk`` cycles after ``rst_n`` falls, since the reset reaches
them through the synchronizer and two registers. The tiles take no descriptor while ``desc_ready`` is low after a reset, and
``apb_pready`` stays low for any access while either reset is being applied. While ``presetn`` is low ``apb_pready`` is
low. An APB access that is in progress when either reset is asserted completes after
both have ended. The TAP must be reset through TMS before ``rst_n`` is released.

The shared memory is reset with ``rst_n``, so both sides restart their credits
together.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two writes of one tile to the same byte (within one descriptor, or from two
       descriptors not ordered by a fence)
     - order is free; the final byte is one of the values written
   * - a read of a byte that a write of the same descriptor, or of another descriptor
       not ordered by a fence, also writes
     - the read returns the old or the new value of each byte
   * - writes of two tiles to one byte
     - order is free; the final byte is one of the values written
   * - a descriptor with the fence bit
     - it is dispatched only after every descriptor taken before it has completed; its
       reads see every write of those descriptors
   * - descriptor enqueue against dequeue on the descriptor SRAMs
     - dequeue first when staging is empty; descriptors keep link order
   * - APB write of SEM[n] in the cycle in which a completion increments SEM[n]
     - the counter becomes the written value plus 1, and the record carries that
       value
   * - APB write of ERR_COUNT against an error completion
     - the counter becomes the written value plus 1
   * - LOG_LO or LOG_HI read against a log write
     - the write goes first; the read returns the entry as it stands after all writes
       before it
   * - two tiles completing in one cycle
     - taken round robin; the records' sequence numbers give the order
