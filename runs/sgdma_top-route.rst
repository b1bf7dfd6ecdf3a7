sgdma_top: clock tree, routing and repair on the routed database
================================================================

The top went from placement to GDS for the first time in these runs. Slacks are in ps,
setup at SS and hold at FF, from the flow's own reports (``build/sgdma_top/reports``).
Sign-off's own figures are in *Sign-off of both levels*.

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

Closure of the first sign-off's misses (commits 63fa871 to eeb30b4)
-------------------------------------------------------------------

The first sign-off of the top failed on IR drop, port skew, the scan-enable slews and
setup at the descriptor link inputs. Each was traced to its cause before the flow was
changed.

IR drop. Sign-off fed each rail at one point for each bump, on 1.6 um M9 straps every
21.6 um, and read 4.05% (VDD) and 4.21% (VSS) against 1.9%. The drop had two parts: the
spreading of each bump's current through a thin M8 and M9 mesh (8 to 10 mV everywhere in
the spine), and local drops of up to 10 mV at clock buffers, port buffers and SRAMs,
whose rails reached M7 only through single cuts every 10.8 um. The mesh now takes 2 um
straps (the deck's widest) in pairs every 10.8 um, the spine gets M5 and M6 straps as in
the tile, each SRAM gets M5 and M6 straps over its M4 pins, and each bump feeds its rail
under a 16 um pad (specification, Power). We estimated the drop with the grid analysis of
the layout tool, the instance powers of the first sign-off run and the same feed points.
That estimate read 3.75% and 3.35% on the signed layout, and 0.96% and 0.86% on the new
one. It is not the sign-off figure, which comes from the run in *Sign-off of both levels*.

Port skew. The eight lockup latches at the scan outputs had a leaf of their own at the
west edge, 34.5 ps after the mean of the port registers. They now hang on the nearest
descriptor link leaf.

Scan-enable slew. The repair on the routed database frees ``scan_en`` for its slew repair
(09d425d). A slack and electrical run of sign-off on the new layout passed ``electrical``
(25 of 26 items, the last being the stale pending row).

Descriptor link inputs. On the routed database the repair saw the wires of the global
route and found no setup miss, and hold buffers then took the link inputs to -3.5 ps.
The repairs now keep 20 ps of setup in hand, link registers more than 6 ps from their
mean clock arrival move to a link leaf near it (27 registers), and a last round on the
extracted wires swaps cells to faster flavours of the same footprint. A sign-off slack
run of the layout before that last round read -5.7 ps on five link inputs (52 endpoints
in all, -61.9 ps), where the flow's extraction read about -8 ps, so the last round aims
at 12 ps.

An attempt that failed: delay buffers ahead of every link leaf that arrived early,
counted from the latest leaf. One leaf 30 ps late made every other leaf take two or three
buffers, and hold at FF fell to -15.8 ps. It was replaced by the moves above.

.. list-table:: Top after the repair on the routed database (flow's extraction, func)
   :header-rows: 1

   * - layout
     - setup SS (ps)
     - hold FF (ps)
     - router markers
     - drop estimate VDD / VSS
   * - signed layout (f679570 flow, 09d425d repair)
     - -2.9
     - +2.3
     - 0
     - 3.75% / 3.35%
   * - new grid without spine straps, setup margin 20
     - +0.1
     - -0.1
     - 0
     - 1.69% / 1.73%
   * - spine straps, setup margin 20
     - -9.7
     - +8.3
     - 0
     - 0.96% / 0.85%
   * - spine straps, link registers moved, swaps at 5 ps
     - 0.0
     - +7.4
     - 0
     - 0.96% / 0.86%
   * - the same, swaps at 12 ps (eeb30b4)
     - 0.0 (memory read inputs into u_tile5), link inputs +6.6
     - +7.4
     - 0
     - not run; sign-off 1.17% / 1.07%

The 0.0 ps at SS is a memory read input through the top's buffers to a tile pin, timed
with the tile's view. Sign-off read that path at -1.9 ps, found the link inputs met, and
failed port skew (47.3 ps) and clock slew at TT (74.7 ps), the first of them made worse by
the lockup latches' move (*Sign-off of both levels*).

Clock pin in the channel (commits 5a46ca3 and e6dbcec)
------------------------------------------------------

The second sign-off left three misses, and each was traced before the flow changed.

Memory read inputs, -1.9 ps. On the worst path (``mem_rd_data[1473]`` into tile 5) the
top's feed-through carried its input buffer and three hold buffers, 143 ps at SS, while
hold at FF had 27 ps to spare. The tile's own budget had a hold minimum of 0 ps, so the
hold delay that the top's long latency calls for fell to the top, after the setup budget
had been spent. Every port path also paid the derates on a 566 ps latency, 220 ps of it in
the trunk from the west edge. The clock pin now stands on the north edge in the channel
between tiles 1 and 2, with one buffer in the edge strip, a 0.16 um M7 wire down the
channel and one buffer on the spine's centre line. The tile's memory inputs get 380 ps
and a hold minimum of -16 ps, derived in the specification (Timing budgets), so the tile
carries that hold delay itself.

Port skew, 47.3 ps. The lockup latches open on the falling edge, which comes through the
tree about 40 ps after the rising edge, and sign-off counts that edge. On the nearest link
leaf they were 44 ps from the port registers' mean in the flow's new report, which counts
the same 350 registers and edges as sign-off's 348 to within the two reset synchronizers.
They now take the tree net within 100 um whose falling edge meets that mean, one level
above the leaves.

Clock slew at TT, 74.7 ps. The 41 pins were the 19 flops of one BUFx4f leaf at the west
end and the flops of the leaf by the log SRAM. Each leaf also drove an SRAM clock pin of
25 fF, which the flow had hung on the nearest leaf after the tree was built. The M5 and
M6 straps under the clock wires added nothing measurable (3.5 fF of wire on that net).
Each SRAM now gets a BUFx12f of its own beside that leaf, and any clock buffer whose sinks
see more than 50 ps at SS after the moves takes the next size.

.. list-table:: Top after the repair on the routed database (flow's extraction, func)
   :header-rows: 1

   * - figure
     - d878037
     - this layout (5a46ca3, e6dbcec)
   * - mean clock latency at the top's registers, SS
     - 566 ps
     - 391 ps
   * - setup, worst path, SS
     - 0.0 ps (memory read input)
     - +12.4 ps
   * - setup, memory read inputs, SS
     - 0.0 ps
     - +30.3 ps
   * - hold, worst path, FF
     - +7.4 ps
     - +10.2 ps
   * - port paths, worst setup / hold
     - 0.0 ps / not read
     - +13.7 / +12.3 ps (descriptor link inputs)
   * - port skew, flow's report
     - 44.1 ps (sign-off 47.3)
     - 6.4 ps
   * - clock slew at TT, worst pin
     - 75.5 ps (sign-off 74.7)
     - 41.1 ps
   * - router markers, global-route overflow
     - 0, 0
     - 0, 4 tracks on 3 edges

These are the flow's figures. The sign-off of this layout is in *Sign-off of both
levels*.
