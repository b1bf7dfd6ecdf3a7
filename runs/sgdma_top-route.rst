sgdma_top: clock tree, routing and repair on the routed database
================================================================

The top went from placement to GDS for the first time in these runs. Slacks are in ps,
setup at SS and hold at FF, from the flow's own reports (``build/sgdma_top/reports``).
Sign-off's own figures are in ``sign-off.rst``.

First tree
----------

The tree builder alone, with every clock sink on one net, put the tiles and the SRAMs on
one macro tree and the registers on another. The top's registers saw the clock between
255 and 640 ps (mean 602 ps), the tile pins between 314 and 444 ps. The SRAMs were
clocked with the tiles, and the pclk and tck registers 300 ps after their pins, which
the APB and TAP budgets then took as hold time (-301 ps on ``u_apb_bridge.hold_wdata_q``).

We replaced it with a structure of our own (``flow/sgdma_top/clock.tcl``): a trunk of
repeaters from the west edge to the midpoint of the tile pins, a tree to the tile pins and
one to the registers from there, a chain of delay buffers ahead of the register tree that
brings the registers to the tiles' registers, and the SRAM clock pins on the nearest
register leaves. The APB and TAP budgets now count from the mean clock arrival of their
own clocks, as the main clock's do.

Routing
-------

With the tree on M4 to M6, global routes left -23 ps after repair, then -49 ps once the
clock pin moved onto an M4 track (the first route had one router marker there, on an
off-track pin). The failing paths all ran between a port and its register: the
semaphore ready input to ``u_completion.sem_data`` and ``fifo_read``, and the descriptor
link inputs to ``u_desc_link.input_data``::

    clock network delay (propagated)   567.0   (launch: the mean arrival, late)
    input external delay               367.0
    ...
    clock network delay (propagated)   496.3   (capture: the same register tree, early)
    slack (VIOLATED)                   -13.8

The budgets count from the mean clock arrival, and the 5% derates take 5% of the launch
latency and 5% of the capture latency, about 60 ps at a 600 ps latency. Hold pulls the
other way on the same paths, so repair can only move a path within a window that the
derates narrow from both sides. The cure is a shorter latency. The trees now route on M6
and M7, which have about 40% less resistance than M4 and M5, and the mean latency came
down from 605 ps to between 566 and 576 ps, depending on the layout.

.. list-table::
   :header-rows: 1

   * - run
     - tile
     - global routes, repaired
     - routed
     - after repair on the routed database
     - hold
     - router markers
   * - tree on M4 to M6, first clock pin
     - 164.5 x 132.0 um
     - -22.9
     - -18.3
     - (not yet a stage)
     - +1.0
     - 1
   * - tree on M4 to M6, pin on track
     - 164.5 x 132.0 um
     - -49.3
     - -48.3
     - -13.8
     - +3.3
     - 0
   * - tree on M6 and M7
     - 164.5 x 132.0 um
     - 0.0
     - -4.0
     - +0.9
     - +2.6
     - 0
   * - tree on M6 and M7
     - 157.0 x 126.1 um
     - -15.1
     - -8.0
     - -8.1
     - +8.6
     - 0
   * - tree on M6 and M7 (f679570)
     - 157.0 x 126.1 um, M5 straps every 2.7 um
     - -6.1
     - -4.8
     - -3.4
     - +2.4
     - 0

The last row is the layout that sign-off judged. Its worst path is still a descriptor
input (``u_desc_link.input_data[242]``), and the miss is listed in ``signoff/pending``.
Repair on the routed database found ten such endpoints and could not move them without
breaking hold. The same inputs swing by about 10 ps from one layout to the next, so
closing them needs margin rather than another run. Two ways are open: a shorter clock
latency (fewer levels between the trunk and the registers, or the trunk on M7 for its
whole length), or an input register without a load enable, which would take the enable
multiplexer (about 60 ps at SS) off these paths.

What was not checked here: the flow's reports time the top with the tile's timing views,
so paths inside the tiles are not in these figures.
