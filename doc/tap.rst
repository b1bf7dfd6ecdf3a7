TAP instructions and registers
==============================

The test access port of ``sgdma_top`` follows the IEEE 1149.1 controller, instruction
register and data registers as *Boundary Scan Test Technology* describes them (sections
2.2.1 to 2.2.3, and section 9.2.3 on the design of the controller). It has a 4-bit
instruction register, the BYPASS and IDCODE registers, and two private registers, one
that starts and reads the memory BIST and one that sets ``test_mode`` for scan. There is
no boundary-scan register at this level, so SAMPLE/PRELOAD and EXTEST belong to the chip.
There is no TRST pin either, and the TAP's flops have no reset.

Pins
----

.. list-table::
   :header-rows: 1

   * - pin
     - dir
     - timing
   * - ``tck``
     - in
     - 50 MHz at most, asynchronous to ``clk`` and ``pclk``
   * - ``tap_tms``, ``tap_tdi``
     - in
     - sampled on the rising edge of ``tck``
   * - ``tap_tdo``
     - out
     - launched by a flop on the falling edge of ``tck``; the tester samples it on the
       next rising edge
   * - ``tap_tdo_en``
     - out
     - launched on the falling edge; high from the falling edge in Shift-IR or Shift-DR
       to the falling edge after the controller leaves it

The 10 ns output budget of ``tap_tdo`` and ``tap_tdo_en`` counts from the falling edge
that launches them, and the inputs have 10 ns against the rising edge.

Instructions
------------

Registers shift least significant bit first. Every code that the table does not list
selects BYPASS.

.. list-table::
   :header-rows: 1

   * - instruction
     - code
     - register
     - length
     - Capture-DR loads
     - Update-DR does
   * - IDCODE
     - 0001
     - identification
     - 32
     - 0x15D4A001
     - nothing
   * - MBIST
     - 1000
     - memory BIST
     - 8
     - the BIST status below
     - bit 0 set requests one run
   * - SCAN_CTRL
     - 1001
     - scan control
     - 1
     - ``test_mode``
     - ``test_mode`` takes bit 0
   * - BYPASS
     - 1111
     - bypass
     - 1
     - 0
     - nothing

The instruction register captures 0101 in Capture-IR. The new instruction takes effect
on the rising edge that leaves Update-IR, and ``test_mode`` and a BIST request on the
rising edge that leaves Update-DR.

The IDCODE value holds version 1 in bits 31:28, part number 0x5D4A in bits 27:12, a
manufacturer field of 0 in bits 11:1 until the chip assigns one, and 1 in bit 0.

Memory BIST register
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bit
     - captured value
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

Bits 2 to 5 are cleared when a run starts and hold the result until the next run. The
status crosses from ``clk`` into ``tck`` through a synchronizer, so busy also reads 1
during the three ``tck`` cycles after a request, until the block's own status has come
back. The result bits are final at least two ``clk`` cycles before busy falls, so a
capture that reads busy 0 reads the result of that run.

A request while busy reads 1 is ignored. A request made while ``rst_n`` is low, or while
``test_mode`` is 1, never reaches ``clk`` and starts nothing. Busy then reads 1 for the
three cycles only.

Test-Logic-Reset
----------------

Five rising edges of ``tck`` with ``tap_tms`` high reach Test-Logic-Reset from any state.
The instruction becomes IDCODE and ``test_mode`` is cleared on the edge that enters it,
so the fifth edge leaves both in their reset values. The chip must give these five cycles
while ``rst_n`` is still low, for two reasons. At power-up ``test_mode`` can be 1, which
holds the synchronizers from ``pclk`` and ``tck`` into ``clk`` at their idle values, so
no APB access completes and no BIST request arrives. The controller can also power up
in Update-DR with MBIST selected and bit 0 set, and its first ``tck`` edge would then
request a run; while ``rst_n`` is low the memory BIST discards every request. For the
same reason ``test_mode`` must be 0 again before ``rst_n`` is released after a scan test.

With ``tck`` parked, no power-up state of the TAP starts a run after ``rst_n``. The
``clk`` side starts a run only on a rising edge of the request, and it compares against a
copy of the request that it takes in every cycle, reset included.

Running the memory BIST
-----------------------

A run takes the following steps, from Run-Test/Idle:

1. Shift 1000 into the instruction register.
2. Shift 0x01 into the MBIST register. Bit 0 requests the run in Update-DR.
3. Shift the MBIST register again, with 0x00, until bit 0 reads 0.
4. Read the result from bits 1 to 5.

From the request on, the block holds ``desc_ready`` low. The run starts once the block
has been idle for four ``clk`` cycles in a row (descriptor queue and staging empty, every
tile done with all it was sent, no completion waiting). March C- then makes 2,560
accesses to all three SRAMs at once, one per ``clk`` cycle, with all-zero and all-one
words: w0 up, r0 w1 up, r1 w0 up, r0 w1 down, r1 w0 down, r0 up. In an idle block the
run ends 2,573 ``clk`` cycles after the request has reached ``clk`` (about 1.7 us at
1.5 GHz), so at 50 MHz a poll some 90 ``tck`` cycles after step 2 finds it done. The log's contents are lost and LOG_COUNT restarts at 0
when the run ends.

.. list-table::
   :header-rows: 1

   * - status after the run
     - meaning
   * - 0x02
     - passed
   * - 0x0E
     - fault in descriptor SRAM 0
   * - 0x16
     - fault in descriptor SRAM 1
   * - 0x26
     - fault in the log SRAM

Faults in more than one SRAM set more than one of bits 3 to 5.

Scan control
------------

SCAN_CTRL sets ``test_mode`` for scan shift and capture. It captures the present value,
so a read-modify-write is one scan of one bit. ``test_mode`` leaves the TAP from one flop
(``u_tap`` ``test_mode_q``), whose output the constraints of the scan modes hold at 1 by
case analysis. It stays set until SCAN_CTRL writes 0 or the controller passes through
Test-Logic-Reset.
