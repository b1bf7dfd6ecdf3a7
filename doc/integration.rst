Integration notes
=================

``sgdma_top`` is a hard block of 597.0 um by 340.7 um. Eight copies of the hardened tile
``sgdma_tile`` stand in two rows of four around a spine that holds the three SRAMs and the
top's own logic. Tiles 0 to 3 form the north row, tiles 4 to 7 the south row, and each
tile's shared-memory port faces the nearer outer edge. Signals route on M2 to M7, and the
power grid takes M8 and M9, with the supply pins on M9. What is seen at the pins and in the
registers is specified in *Interface of Issoudun-SGDMA*, the TAP in *TAP instructions and
registers*, and the scan chains in *Scan chains*.

Release 1.3 is release 1.1's layouts with the functional ECOs of releases 1.2 and 1.3 at
both levels. Release 1.2 made the tile drop a write credit pulse that no write of its bank
waits for and set the TAP's IDCODE to 0x25D4A001 (0x15D4A001 in releases 1.0 and 1.1).
Release 1.3 takes ``test_mode`` into ``clk`` through a synchronizer of its own, sets the
BIST done bit two ``clk`` cycles before busy falls, counts a completion as taken when the
arbiter takes it, and keeps the queue age hold for words that wait past their stamps'
range. The pins, outlines, power grid, clock trees and scan chains are release 1.1's, so
every footprint, pin and supply figure below holds for all three. The registers that
release 1.3 adds, 81 in each tile and 2 at the top, are not on a scan chain.
Release 1.3 is commit 9822362. Its release run from a clean clone ended ``SIGNOFF PASS``
at both levels with every project check (*Sign-off of both levels*, release 1.3), and its
hand-off views from ``make handoff`` were read back in the same clone (``HANDOFF VIEWS
PASS``).

Every figure below names the run or file it comes from. They are those of release 1.1
(e3f20c4), whose release run from a clean clone ended ``SIGNOFF PASS`` at both levels
(*Sign-off of both levels*, release 1.1), unless a release 1.3 figure is given. Release
1.1's layouts are those of 60c3907 bit for bit, so figures taken from that commit's
``--record`` runs stand for it. What remains open is listed at the end. Release 1.0
(ff43bd0) keeps the notes of its own commit.

Footprint change from release 1.0
---------------------------------

The area recovery of the tile (*Area recovery of the tile*) shrinks both levels.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.0 (ff43bd0)
     - release 1.1 layouts (60c3907)
   * - ``sgdma_top`` die
     - 646.7 um by 360.2 um
     - 597.0 um by 340.7 um
   * - ``sgdma_tile`` die
     - 157.4 um by 126.4 um
     - 144.9 um by 116.4 um
   * - tile channels
     - 5.3 um
     - 5.0 um
   * - top ``clk`` pin, north edge, M5
     - x = 323.5 um
     - x = 298.7 um
   * - tile clock latency at SS, mean of its registers
     - 193 ps
     - 220 ps (the slot clock gates add a level)

Pins stay on the same edges and layers, in the same order.

Clocks
------

.. list-table::
   :header-rows: 1

   * - level
     - clock
     - item
     - value
     - source
   * - top
     - ``clk``
     - pin
     - north edge, M5, in the channel between tiles 1 and 2 (x = 298.7 um)
     - ``flow/sgdma_top/floorplan.tcl``
   * - top
     - ``clk``
     - insertion delay to the registers, mean, SS / TT / FF
     - 419.4 / 329.5 / 281.9 ps
     - sign-off ``clocks`` in the ``--record`` run of 60c3907 (*Sign-off of both levels*,
       release 1.1)
   * - top
     - ``clk``
     - insertion delay to the tile clock pins, earliest, SS / TT / FF
     - 188 / 151 / 131 ps
     - the repair stage's latency reports of the same build
   * - top
     - ``pclk``
     - pin, and insertion delay to its registers, range, SS / TT / FF
     - east edge, M4, 191 to 229 / 155 to 184 / 134 to 160 ps
     - ``flow/sgdma_top/floorplan.tcl`` and the same reports
   * - top
     - ``tck``
     - pin, and insertion delay to its registers, range, SS / TT / FF
     - west edge, M4, 123 to 146 / 96 to 115 / 82 to 98 ps
     - the same
   * - tile
     - ``clk``
     - pin
     - centre of the south edge, M5, moved to the nearest free track
     - *Clock tree of sgdma_tile*, Two fixes from later stages
   * - tile
     - ``clk``
     - insertion delay to its registers, mean, SS / TT / FF
     - 220.3 / 167.3 / 138.9 ps
     - sign-off ``clocks`` in the ``--record`` run of 60c3907 (*Sign-off of both levels*,
       release 1.1)
   * - tile
     - ``clk``
     - skew of its registers, and port skew, SS
     - 27.0 ps and 15.2 ps
     - the same

``clk`` runs at 1.5 GHz (666.667 ps) in functional operation, memory BIST and at-speed
capture, and at 100 MHz in scan shift. ``pclk`` runs at 100 MHz and ``tck`` at 50 MHz at
most. Both are asynchronous to ``clk`` and to each other.

Every port budget counts from the mean clock arrival at the block's own registers of that
clock. The chip's clock tree must therefore deliver ``clk`` to the block's pin early by the
block's insertion delay, as seen from the shared memory and the other ends of the links.
The top's tree reaches each tile's clock pin earlier than its own registers by about one
tile insertion delay, so the registers of both levels see the clock together. The top's
insertion delays come from the repair stage's latency reports on the flow's extraction
of the routed top, and the means from sign-off, midway between the early and late
arrivals. The slot registers of the tile sit behind a second clock gate, about 10 ps later
than its other registers at SS.

Start-up and resets
-------------------

1. Start ``clk``, ``pclk`` and ``tck``.
2. With ``rst_n`` and ``presetn`` low, give at least five rising edges of ``tck`` with
   ``tap_tms`` high. This is the only way to clear ``test_mode`` and select IDCODE, since
   the TAP has no reset pin.
3. Hold ``rst_n`` low for at least 64 ``clk`` cycles and 4 ``pclk`` cycles, and ``presetn``
   for at least 4 ``pclk`` cycles and 16 ``clk`` cycles.
4. Release both resets. Reset the shared memory with ``rst_n``, so that both sides restart
   their write credits together. The memory may leave reset up to 20 ``clk`` cycles after
   ``rst_n`` rises.
5. ``desc_ready`` rises within 20 ``clk`` cycles of ``rst_n`` rising (19 on the
   testbench).

If step 2 is left out, ``test_mode`` keeps its power-up value, and a 1 there holds every
APB access. The same order applies after a scan test, with ``test_mode`` cleared through
the TAP before ``rst_n`` is released. ``test_mode`` reaches ``clk`` two or three ``clk``
cycles after the TAP's Update-DR, and the functional mode's SDC leaves it free, since the
TAP may set or clear it while the block runs; the test modes' SDC hold it.

Pins and budgets
----------------

The budgets are the same in every functional mode at 1.5 GHz. Each input and output has
its maximum outside delay below and a minimum of 0. They assume a BUFx4 driving every input
and 4 fF on every output (``constraints/sgdma_top/boundary.tcl``).

.. list-table::
   :header-rows: 1

   * - interface
     - pins
     - side
     - clock
     - input and output delay
   * - shared memory
     - ``mem_*``
     - north edge for tiles 0 to 3, south edge for tiles 4 to 7, each pin over its tile's
       pin, M5
     - ``clk``
     - 300 ps
   * - descriptor link
     - ``desc_*``
     - west edge, upper half of the spine
     - ``clk``
     - 367 ps
   * - semaphore link
     - ``sem_*``
     - east edge
     - ``clk``
     - 333 ps
   * - APB4
     - ``pclk``, ``presetn``, ``apb_*``
     - east edge
     - ``pclk``
     - 4 ns
   * - TAP
     - ``tck``, ``tap_*``
     - west edge, lower half of the spine
     - ``tck``
     - 10 ns, counted for ``tap_tdo`` and ``tap_tdo_en`` from the falling edge that launches
       them
   * - scan
     - ``scan_en``, ``scan_in``, ``scan_out``, ``scan_tile_in``, ``scan_tile_out``
     - west edge, lower half of the spine
     - ``clk``
     - 3 ns in shift, and 100 ps in and 50 ps out in the at-speed modes
   * - main reset
     - ``rst_n``
     - west edge, lower half of the spine
     - none
     - reaches its synchronizers within 666.7 ps

A constraint check of the top's views lists 27 unconstrained endpoints in every mode. They
are 23 APB input bits that no register reads (``apb_paddr[1:0]``, ``apb_pprot``,
``apb_pstrb[3:2]`` and ``apb_pwdata[31:16]``) and the
first stages of the four reset synchronizers, whose setup is bounded from ``rst_n`` and
``presetn`` and whose hold is cut on purpose (*Hand-off views read back*). They are listed
in ``constraints/sgdma_top/unconstrained.txt``, and ``make check-handoff`` fails on any
other unconstrained endpoint.

These are the figures of ``constraints/sgdma_top/ports.tcl`` and ``clocks.tcl``. The
shared-memory ports pass through buffers in the strips along the north and south edges to
the tiles' port registers, with no register at the top, so the memory sees the tile's own
latencies.

Inside the block the tile is a partition with budgets of its own, derived from the top's
(``constraints/sgdma_tile/ports.tcl``, ``signoff/sgdma_tile.toml``).

.. list-table::
   :header-rows: 1

   * - tile pins
     - side
     - input delay
     - output delay
   * - ``mem_*``
     - north edge, in bank order from west to east
     - 380 ps, and -16 ps at hold
     - 400 ps
   * - ``disp_*``, ``done_*``, ``rst_n``
     - south edge, facing the spine
     - 400 ps
     - 400 ps
   * - ``scan_in``, ``scan_en``, ``scan_out``
     - south edge
     - 450 ps
     - 150 ps

Power and bumps
---------------

VDD and VSS bumps alternate in a checkerboard on one 50 um array over the whole die, so
each rail's nearest bumps are 71 um apart. Sign-off takes the array from the die's lower
left corner, with the first bump at (25 um, 25 um) and VDD wherever the sum of row and
column index is even. Each pad must be at least 16 um across and land on the M9 straps of
its own rail that lie wholly under it.

.. list-table::
   :header-rows: 1

   * - item
     - value
     - source
   * - bumps
     - 12 by 7, 42 VDD and 42 VSS
     - ``signoff/sgdma_top.bumps.toml``
   * - feed points under the pads
     - 448 on VDD and 448 on VSS
     - the same, written from the final DEF by ``scripts/bump_sources.py``
   * - power of one tile on the unit-stride workload, TT
     - 10.6 mW
     - *Sign-off of both levels*, release 1.1 (``--record`` runs of 60c3907)
   * - power of the whole block on that workload, TT, each tile at 10.6 mW and each SRAM
       at 2.5 mW
     - 136.0 mW
     - the same, figures recorded by the top's run
   * - current per rail at the 0.7 V of the IR analysis
     - about 194 mA into VDD and out of VSS, 243 mA at 1.25 times that power
     - from the line above

The three SRAMs count as 2.5 mW each, as the requirements fix, because the kit's models
have no power. Power and IR drop are estimates for that reason.

The static IR limit is 3% at 1.25 times the workload's power. Static drop scales with
current, and the drops of the two levels add, so the limits are set at the workload's own
power and shared between the levels. The top gets the larger share because its current
crosses up to 71 um of M9 and M8 to reach a bump.

.. list-table::
   :header-rows: 1

   * - level
     - limit at workload power
     - at 1.25 times
     - measured, VDD
     - measured, VSS
     - source
   * - tile
     - 0.5%
     - 0.625%
     - 0.35%
     - 0.30%
     - *Sign-off of both levels*, release 1.1 (``--record`` runs of 60c3907)
   * - top
     - 1.9%
     - 2.375%
     - 1.25%
     - 1.07%
     - the same

At 1.25 times the power the two levels together drop 2.0% (VDD) on the worse rail, against 3%. Sign-off
feeds each rail from ideal supplies at the feed points, so the drop in the bumps, the
package and the chip's grid above them is not in these figures.

What the chip supplies
----------------------

* ``clk`` at 1.5 GHz from the shared memory's bank clock, balanced as described under
  Clocks, ``pclk`` at 100 MHz and ``tck`` at up to 50 MHz.
* The start-up order above, including the TMS reset and the shared memory's reset with
  ``rst_n``.
* ``scan_en`` held at 0 outside scan tests, and tester access to the scan pins.
* Bump pads of at least 16 um on the array above, on both rails.
* SAMPLE/PRELOAD, EXTEST and the boundary-scan register, which this block does not have,
  and the manufacturer field of the IDCODE, which is 0 until the chip assigns one in the
  RTL package. The IDCODE's version field is 0x2 in releases 1.2 and 1.3 and 0x1 before
  (*TAP instructions and registers*).

Hand-off views
--------------

``make handoff`` writes, for each level, the GDS, the LEF abstract, Liberty at SS, TT and
FF, the netlist, the SPEF and the SDC of each mode under ``build/handoff/``. ``make
scan-doc`` writes the scan order of each level beside them. The clock-to-TDO time is the
falling-edge arc from ``tck`` to ``tap_tdo`` in the top's Liberty views. The kit's SRAM
macros have only typical timing views, so every figure that rests on their timing is an
estimate.

Open items
----------

Release 1.1 (e3f20c4) is signed off at both levels: ``make signoff
SIGNOFF_FLAGS=--release`` from a clean clone gave ``SIGNOFF PASS`` on the tile and the top
and passed every project check (*Sign-off of both levels*, release 1.1), as release 1.0
(ff43bd0) did, and so is release 1.3 (9822362); release 1.2 had no release run. The SRAM
timing and power rest on the kit's typical-only views and a fixed 2.5 mW, so every figure
that depends on them is an estimate.
