TAP instructions and registers
==============================

``sgdma_top`` has an IEEE 1149.1 test access port on ``tck``, with the 16-state controller,
a 4-bit instruction register, the BYPASS and IDCODE registers, and two private registers.
One starts and reads the memory BIST, the other sets ``test_mode`` for scan. The controller
and registers follow *Boundary Scan Test Technology*, sections 2.2.1 to 2.2.3. There is no
boundary-scan register at this level, so SAMPLE/PRELOAD and EXTEST belong to the chip.
There is no TRST pin, and no flop of the TAP has a reset, so the TAP is reset through TMS
alone (see Test-Logic-Reset below).

Pins
----

.. list-table::
   :header-rows: 1

   * - pin
     - dir
     - timing
   * - ``tck``
     - in
     - 50 MHz at most, asynchronous to ``clk`` and ``pclk``, and may stop at 0 or at 1 in
       any controller state
   * - ``tap_tms``, ``tap_tdi``
     - in
     - sampled on the rising edge of ``tck``, with 10 ns of outside delay
   * - ``tap_tdo``
     - out
     - launched by a flop on the falling edge of ``tck`` and sampled by the tester on the
       next rising edge
   * - ``tap_tdo_en``
     - out
     - launched on the falling edge, high from the falling edge in Shift-IR or Shift-DR to
       the falling edge after the controller has left that state

The 10 ns output budget of ``tap_tdo`` and ``tap_tdo_en`` counts from the falling edge that
launches them.

Instructions
------------

Every register shifts least significant bit first, from ``tap_tdi`` towards ``tap_tdo``.
The instruction register captures 0101 in Capture-IR. A new instruction takes effect on
the rising edge that leaves Update-IR. Every code that the table does not list selects
BYPASS.

.. list-table::
   :header-rows: 1

   * - instruction
     - code
     - data register
     - length
     - Capture-DR loads
     - Update-DR does
   * - IDCODE
     - 0001
     - identification
     - 32
     - 0x25D4A001
     - nothing
   * - MBIST
     - 1000
     - memory BIST
     - 8
     - the BIST status
     - requests one run if bit 0 is 1
   * - SCAN_CTRL
     - 1001
     - scan control
     - 1
     - ``test_mode``
     - sets ``test_mode`` to bit 0
   * - BYPASS
     - 1111
     - bypass
     - 1
     - 0
     - nothing

Test-Logic-Reset selects IDCODE, so an IDCODE read needs no instruction scan after the
reset.

Identification register
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - value
   * - 31:28
     - version
     - 0x2
   * - 27:12
     - part number
     - 0x5D4A
   * - 11:1
     - manufacturer
     - 0x000, until the chip assigns one
   * - 0
     - fixed
     - 1

The version field tells the block's revisions apart for the test integrator.

.. list-table::
   :header-rows: 1

   * - release
     - version
     - IDCODE
   * - 1.0 and 1.1
     - 0x1
     - 0x15D4A001
   * - 1.2 and 1.3
     - 0x2
     - 0x25D4A001

Memory BIST register
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bit
     - captured value
   * - 0
     - busy: a run has been requested and has not yet ended
   * - 1
     - done: a run has ended since the last ``rst_n``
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

``rst_n`` clears bits 1 to 5. Bits 2 to 5 are also cleared when a run starts, and then hold
the result until the next run. Only bit 0 of what is shifted in is used.

Scan control register
~~~~~~~~~~~~~~~~~~~~~

The one bit is ``test_mode``. It captures the present value, so a read-modify-write is one
scan of one bit. ``test_mode`` leaves the TAP from one preserved flop (``u_tap``
``test_mode_q``), which the constraints of the scan modes hold at 1 by case analysis. It
stays set until SCAN_CTRL writes 0 or the controller enters Test-Logic-Reset. Setting it
holds the synchronizers from ``pclk`` and ``tck`` into ``clk`` at their idle values, so no
APB access and no BIST request reaches ``clk`` while it is 1. *Scan chains* gives its use
in shift and capture.

Running the memory BIST
-----------------------

A run is made from Run-Test/Idle in four steps:

1. Shift 1000 into the instruction register.
2. Shift 0x01 into the MBIST register. Bit 0 requests the run in Update-DR.
3. Shift the MBIST register again, with 0x00, until bit 0 reads 0.
4. Read the result from bits 1 to 5.

From the request on, the block holds ``desc_ready`` low. The run starts once the block has
been idle for four ``clk`` cycles in a row, which means that the descriptor link, queue and
staging register are empty, every tile has completed all that it was sent, no completion
is on its way to the semaphore link and no APB access is being served on ``clk``.
Descriptors taken before the request therefore all complete first. March C- then makes
2,560 accesses to all three SRAMs at once, one per ``clk`` cycle, with all-zero and all-one
words: w0 up, r0 w1 up, r1 w0 up, r0 w1 down, r1 w0 down, r0 up.

In an idle block busy is high on ``clk`` for 2,575 cycles (1.72 us), counted from the
cycle after the request has passed its synchronizer. The request itself takes two or three
``clk`` cycles to cross, and busy takes two ``tck`` cycles to come back, so at 50 MHz the
first poll that can read 0 comes about 90 ``tck`` cycles after step 2. The result bits are
final at least two ``clk`` cycles before busy falls, so a capture that reads busy 0 reads
the result of that run.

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

Faults in more than one SRAM set more than one of bits 3 to 5 (0x1E for both descriptor
SRAMs). A run overwrites the completion log, and LOG_COUNT restarts at 0 when it ends. The
semaphore counters keep their values, and ``desc_ready`` rises again a few cycles after the
run. The log cannot be read over APB while a run is pending or running (*Interface of
Issoudun-SGDMA*, Where requests meet).

Busy reads 1 for the three ``tck`` cycles after every request, until the status from
``clk`` has come back. A request starts nothing in three cases:

* a run is already pending or running,
* the ``clk`` domain is in reset (``rst_n`` low),
* ``test_mode`` is 1.

In the last two cases busy reads 1 for those three cycles only. A request in the first
20 ``clk`` cycles after ``rst_n`` rises may start a run or nothing.

Test-Logic-Reset
----------------

Five rising edges of ``tck`` with ``tap_tms`` high reach Test-Logic-Reset from any state.
The instruction becomes IDCODE and ``test_mode`` is cleared on the edge that enters it, so
after the fifth edge both hold their reset values.

The chip must give these five cycles while ``rst_n`` is still low, for two reasons. At
power-up ``test_mode`` can be 1, which would hold off every APB access and BIST request, and
for the same reason it must be 0 again before ``rst_n`` is released after a scan test. The
controller can also power up in Update-DR with MBIST selected and bit 0 set, so that its
first ``tck`` edge requests a run, and the memory BIST discards requests only while ``clk``
is in reset.

With ``tck`` parked, no power-up state of the TAP starts a run after ``rst_n``. The ``clk``
side starts a run only on a rising edge of the synchronized request, and compares it with a
copy that it takes in every cycle, reset included.
