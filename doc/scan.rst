Scan chains
===========

Every ``clk`` flop of ``sgdma_tile`` and of ``sgdma_top``'s own logic, except the first
stages of five synchronizers, is a mux-scan flop (``SDFHx1`` to ``SDFHx3``), shifted on
``clk`` while ``scan_en`` is high. Each tile has 16
chains. At the top they are joined through the eight tiles into 16 long tile chains, and
the top's own logic has 8 chains of its own. The scan flops are swapped in after the
floorplan and stitched by location after the first global placement, so the chains
follow the placement and not the RTL hierarchy.

The figures on this page come from the chain files that placement writes for each level,
and were printed by ``python3 scripts/scan_sim.py tables`` on the placed levels.

Ports
-----

.. list-table::
   :header-rows: 1

   * - level
     - port
     - width
     - dir
     - meaning
   * - both
     - ``scan_en``
     - 1
     - in
     - selects the scan input of every scan flop, and opens each tile's root clock gate
       through its test enable
   * - ``sgdma_top``
     - ``scan_in``, ``scan_out``
     - 8
     - in, out
     - the top's own chains
   * - ``sgdma_top``
     - ``scan_tile_in``, ``scan_tile_out``
     - 16
     - in, out
     - the tile chains, through tiles 0, 1, 2, 3, 7, 6, 5, 4
   * - ``sgdma_tile``
     - ``scan_in``, ``scan_out``
     - 16
     - in, out
     - the tile's chains

Chain ``c`` of the top's tile chains enters tile 0 at its ``scan_in[c]``, leaves it at
``scan_out[c]``, and so on through tiles 1, 2, 3, 7, 6, 5 and 4, whose ``scan_out[c]``
drives ``scan_tile_out[c]``. The order runs along the north row from west to east and back
along the south row, so that only the link from tile 3 to tile 7 crosses the spine.

Shifting
--------

Before a test, load SCAN_CTRL with 1 through the TAP (doc/tap.rst), so that
``test_mode`` holds the synchronizers from ``pclk`` and ``tck`` at their idle values.
Then raise ``scan_en`` and run ``clk`` at up to 100 MHz. The scan ports have 3 ns of
outside delay on each side in the shift constraints.

The scan flops have only an inverted output (QN), and each drives the next flop's scan
input, so every flop inverts the bit that passes through it. A chain of odd length
delivers the inverse of what was shifted in, and a chain of even length delivers it
unchanged. Every tile chain at the top has an even length, as the table below shows.

Each chain ends in a lockup latch that is open while ``clk`` is low. ``scan_out`` and
``scan_tile_out`` therefore change half a cycle after the rising edge, and are sampled by
the tester at the end of the cycle. A full load of the top takes as many shift cycles as
its longest chain, a tile chain of 7,296 flops, which is 73 us at 100 MHz. The shorter
chains are padded by the tester.

Chains
------

The flops of each level are cut into strips across the block, one strip for each chain,
with equal flop counts. A chain runs out along the first half of its strip and back along the
second, so it starts and ends at the edge that carries the scan pins. Inside each half the
flops of one clock net come together, so that few lockup latches are needed.

.. list-table::
   :header-rows: 1

   * - level
     - chains
     - scan flops
     - length
     - mean
     - largest deviation
   * - ``sgdma_tile``
     - 16
     - 14,586
     - 911 to 912
     - 911.6
     - 0.07%
   * - ``sgdma_top``, tile chains
     - 16
     - 116,688
     - 7,288 to 7,296
     - 7,293.0
     - 0.07%
   * - ``sgdma_top``, own logic
     - 8
     - 5,233
     - 654 to 655
     - 654.1
     - 0.13%

Every chain of a level must lie within 1% of that level's mean length.

.. list-table::
   :header-rows: 1

   * - tile chain
     - flops in one tile
     - lockup latches in one tile
     - flops through eight tiles
   * - 0, 2, 5, 8, 10, 13
     - 911
     - 3
     - 7,288
   * - 1, 3, 4, 6, 7, 9, 11, 12, 14, 15
     - 912
     - 3
     - 7,296

.. list-table::
   :header-rows: 1

   * - top chain
     - flops
     - lockup latches
   * - 0 to 6
     - 654
     - 1
   * - 7
     - 655
     - 1

Lockup latches
--------------

A lockup latch (``DLLx1``, open while its clock is low) is clocked by the flop before it
and holds that flop's bit for half a cycle. One is placed wherever a chain moves from one
clock net to another, and one before every chain output, since the chain leaves the
partition there. In a tile, the root clock gate gives most flops a gated clock, while the
intake, the completion handshake and the gate's enable logic stay on the free ``clk``.
Every tile chain passes from the free clock into the gated branch and back once.

.. list-table::
   :header-rows: 1

   * - level
     - from ``clk`` into the gated branch
     - out of the gated branch
     - before the chain output
     - total
   * - ``sgdma_tile``
     - 16
     - 16
     - 16
     - 48
   * - ``sgdma_top``, tile chains through eight tiles
     - 128
     - 128
     - 128
     - 384
   * - ``sgdma_top``, own logic
     - 0
     - 0
     - 8
     - 8

The top's own logic has no clock gate, so its chains need a latch only at their end. A tile
chain at the top leaves each tile through the latch before that tile's ``scan_out``, so
the link between two tiles starts half a cycle late, which covers the clock skew between
the tiles.

What is not scanned
-------------------

The chains shift on ``clk`` alone, so the flops on ``pclk`` and ``tck``, which are
asynchronous to it, are not scanned. Nor are the first stages of the synchronizers into
``clk``. A chain through one of them would give that stage a second reader, and the
crossing check would then no longer see a synchronizer. Every ``clk`` flop of a tile is
scanned.

.. list-table::
   :header-rows: 1

   * - flops of ``sgdma_top``
     - count
   * - on ``pclk`` (the APB bridge's ``pclk`` half and the ``pclk`` side of the reset logic)
     - 72
   * - on the rising edge of ``tck`` (the TAP)
     - 60
   * - on the falling edge of ``tck`` (``tap_tdo`` and ``tap_tdo_en``)
     - 2
   * - first stages of ``clk`` synchronizers
     - 5
   * - total
     - 139

The five first stages are ``u_reset.u_rst_n_clk.stage1_q``, ``u_reset.u_presetn_clk.stage1_q``,
``u_reset.u_pclk_half_reset_clk.stage1_q``, ``u_apb_bridge.u_request_clk.stage1_q`` and
``u_mbist.u_request_clk.stage1_q``. The 139 flops are 2.6% of the top's own 5,372 flops and
0.11% of the 122,060 flops of the whole block. Scan patterns neither load nor observe
them, so faults in logic that reaches only these flops are not covered by scan. The TAP
and the APB path are exercised through their own pins.

Checking the chains
-------------------

``make scan-sim-tile`` and ``make scan-sim-top`` shift a pattern through every chain of a
level's netlist and compare it with the chain files. The netlists and chain files are the
placed ones unless ``SCAN_TILE_NETLIST``, ``SCAN_TOP_NETLIST``, ``SCAN_TILE_CHAINS``,
``SCAN_TOP_CHAINS`` or ``SCAN_TOP_ORDER`` name others. The top's run uses eight
copies of the tile's netlist, so the tile chains are checked end to end through all eight
tiles. Cells are modelled from the kit's Liberty, with the clock gates written from their
state table, and the simulation runs in four states from an unknown start. It holds
``scan_en`` high and every other input low.

Every chain gets its own pseudo-random stream. Once the longest chain is full, every scan
flop is read and compared with the bit that its position in the chain file predicts,
which checks the order. Shifting then goes on for the longest chain's length, but for
no more than 1,024 cycles, and every output bit is compared with the input stream delayed
by the chain's length and inverted once a flop, which checks the length and the path to
the output pin. An unknown value anywhere counts as wrong.

.. list-table::
   :header-rows: 1

   * - run
     - chains
     - flops read
     - shift cycles
     - wall time
     - result
   * - ``make scan-sim-tile``, placed tile
     - 16
     - 14,586
     - 1,832
     - 6 s
     - pass
   * - ``make scan-sim-tile``, routed tile (``SCAN_TILE_NETLIST=build/sgdma_tile/final.v``)
     - 16
     - 14,586
     - 1,832
     - 21 s
     - pass
   * - ``make scan-sim-top``, placed top with eight placed tiles
     - 24
     - 121,921
     - 8,328
     - 29 min
     - pass
   * - ``make scan-sim-tile`` on a copy of the placed tile in which flop 400 of chain 5 takes
       its scan input from the net before flop 399
     - 16
     - 14,586
     - 1,832
     - 10 s
     - fail, as it must: chain 5 has 466 of 922 output bits and 252 of 911 flops wrong,
       the first at position 400

The broken copy was made by ``python3 scripts/scan_sim.py break build/sgdma_tile/placed.v
build/checks/broken/sgdma_tile_placed.v --chains build/sgdma_tile/scan/chains.txt --chain 5
--position 400`` and checked with ``SCAN_TILE_NETLIST`` set to it. The top's run takes
about 8 GB. No run of the top has been made on a broken copy, and none on a routed top,
which does not exist yet.
