Integration notes
=================

These notes are for the team that places ``sgdma_top`` in the cluster and in the chip.
Pins, formats and registers are in the interface specification (doc/interface.rst), the
TAP's instructions and registers in doc/tap.rst.

Start-up sequence
-----------------

1. Start ``clk``, ``pclk`` and ``tck``.
2. With ``rst_n`` and ``presetn`` low, give at least five rising edges of ``tck`` with
   ``tap_tms`` high. The TAP has no reset pin, and its flops have no reset, so this is
   the only way to clear ``test_mode`` and select IDCODE.
3. Hold ``rst_n`` low for at least 64 ``clk`` cycles and four ``pclk`` cycles, and
   ``presetn`` for at least four ``pclk`` cycles.
4. Release both resets. Reset the shared memory with ``rst_n``, so that both sides
   restart their write credits together.
5. ``desc_ready`` rises within about 20 ``clk`` cycles of ``rst_n`` rising.

Skipping step 2 leaves ``test_mode`` at its power-up value, and a 1 there holds the
synchronizers from ``pclk`` and ``tck`` at their idle values, so that APB accesses never
complete.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - pin side
     - notes
   * - ``clk``
     - 666.667 ps
     - west
     - shared memory's bank clock; also the scan clock (10 ns in shift)
   * - ``pclk``
     - 10 ns
     - east
     - asynchronous to ``clk``
   * - ``tck``
     - 20 ns
     - west
     - asynchronous to both; ``tap_tdo`` changes on its falling edge

Port budgets
------------

The budgets are external delays against the mean clock arrival at the block's port
registers, in every mode at 1.5 GHz.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input and output delay
   * - ``mem_*``
     - ``clk``
     - 300 ps
   * - ``desc_*``
     - ``clk``
     - 367 ps
   * - ``sem_*``
     - ``clk``
     - 333 ps
   * - ``apb_*``
     - ``pclk``
     - 4 ns
   * - ``tap_*``
     - ``tck``
     - 10 ns; ``tap_tdo`` counts from the falling edge of ``tck``

The top's memory ports are buffered feed-throughs to the tiles' port registers, so the
memory sees the tile's own latencies: read data three cycles after the request, and a
collision-free write five cycles after its read data.

Hand-off views
--------------

``make handoff`` builds, for each level, the GDS, the LEF abstract, Liberty at the slow,
typical and fast corners, the netlist, the SPEF and the SDC of each mode, under
``build/handoff/``.

The SRAM macros have only typical timing views in the kit, so every figure that
depends on their timing is an estimate.
