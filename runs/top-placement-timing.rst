Top placement: setup at the slow corner
=======================================

The first placement of ``sgdma_top`` (commit 9528c48, ``make place-top``, SS 0.63 V
100 C, scan flops in, 5% OCV, 20 ps setup uncertainty, ideal clocks) missed 1.5 GHz by
133 ps on 223 endpoints. Every failing path was in the top's RTL, and most of them
crossed the spine.

.. code-block:: text

   clk  -133.3  24  u_mbist.expect_q        u_mbist.fail_q
   clk  -132.0  19  u_mbist.active_q        u_log_sram wd_in
   clk   -94.0  15  u_completion.buffer_valid  u_completion.increment_group
   clk   -93.5  16  u_dispatch.free_slots   u_desc_sram0 we_in
   clk   -67.9  10  u_dispatch.disp_data    u_tile3 disp_data

The BIST controller compared 128-bit read data of all three SRAMs in one cone and drove
all three from one set of flops, although the log SRAM sits about 600 um east of the
descriptor SRAMs. Dispatch decided from counters rather than flags, and one source
register drove the 256-bit bus to all eight tiles, which takes about 560 ps against the
400 ps that the tile's input budget leaves the top.

We registered the BIST inputs inside each SRAM wrapper and compared each SRAM's read data
in a registered stage of its own, with the fail flag a cycle after the fault flags (the
drain grew from five to eight cycles). Dispatch now decides from registered slot flags, the
bus is registered again in each tile column, and each tile's completion lands in a
register of its own before the arbiter and the fence counters. The descriptor queue keeps
registered room flags, and STATUS reads registered sources.

.. list-table::
   :header-rows: 1

   * - figure
     - before (9528c48)
     - after (43e68e5)
   * - WNS (ps)
     - -133.3
     - 0.0 (worst +71.3)
   * - TNS (ps)
     - -12,340.6
     - 0
   * - failing endpoints
     - 223
     - 0
   * - hold, ideal clocks (ps)
     - +6.4
     - +6.0
   * - top cells (own logic)
     - 13,250
     - 16,239
   * - placed cell area (um2)
     - 3,129
     - 3,817

The worst path after the change is a tile-to-tile scan feed-through (+71.3 ps); the worst
in the top's own logic is +74.9 ps. The testbench's eleven runs still pass; short
descriptors back to back now dispatch at 0.434 per cycle instead of 0.451, from the added
register stage. The shift, capture and BIST modes were not timed here.
