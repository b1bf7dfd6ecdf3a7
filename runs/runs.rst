Runs
====

One row for each run that decided something. Slacks are at the slow corner (setup) and
the fast corner (hold), in ps; placed figures use placement estimates and ideal clocks,
routed figures use extracted wires. Each record gives the detail.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - router DRC
     - area or utilization
     - record
   * - trial synthesis, depths 4, 8 and 16
     - tile, top
     - synthesis
     - -78 to -124 (estimate)
     -
     -
     -
     -
     - tile 9,614 um2 at depth 16
     - *Trial synthesis and the queue depth*
   * - first placement (9528c48)
     - tile
     - detailed placement
     - 0 (+23.4)
     - 0
     - -11.2 (ideal clocks)
     -
     -
     - 54.9%
     - *Trial synthesis and the queue depth*
   * - first placement (9528c48)
     - top
     - detailed placement
     - -133.3
     - -12,340.6
     - +6.4 (ideal clocks)
     -
     -
     - 72.4% with macros
     - *Top placement: setup at the slow corner*
   * - top RTL timing fixes (43e68e5)
     - top
     - detailed placement
     - 0 (+71.3)
     - 0
     - +6.0 (ideal clocks)
     -
     -
     - 72.7% with macros
     - *Top placement: setup at the slow corner*
   * - clock tree, SLVT buffers, port buffers
     - tile
     - clock tree
     - 0 (+11.8)
     - 0
     - +10.0
     -
     -
     - 56.2%
     - *Clock tree of sgdma_tile*
   * - routing and finish
     - tile
     - GDS and views
     - 0 (+11.4; sign-off partial +13.8)
     - 0
     - +10.9 (sign-off partial +10.2)
     - 0
     - 0
     - 56.7%
     - *Routing of sgdma_tile*, *Fill, GDS and views of sgdma_tile*
   * - top placed on the routed tile's views, scan false paths in at-speed modes
       (+4.5 on views of a tile routed with 8 threads; +75.1 in the clean CI build, 1b69485)
     - top
     - detailed placement
     - 0 (+75.1)
     - 0
     - +4.0 (ideal clocks)
     -
     -
     - 72.7% with macros
     - this table
   * - top clock tree, routing, repair on the routed database (482ace7)
     - top
     - GDS
     - -13.8
     -
     - +3.3
     - 0
     - 0
     - 72.7% with macros
     - *sgdma_top: clock tree, routing and repair on the routed database*
   * - top trees on M6 and M7 (8f568ab)
     - top
     - GDS
     - +0.9 (tile 164.5 x 132.0 um); -8.1 (tile 157.0 x 126.1 um)
     - -91.3
     - +8.6
     - 0
     - 0
     -
     - *sgdma_top: clock tree, routing and repair on the routed database*
   * - tile core for 62% (8f568ab)
     - tile
     - GDS and views
     - 0 (+12.4)
     - 0
     - +10.7
     - 0
     - 0
     - 62.2%
     - *sgdma_tile: outline for 62% and a denser M5 grid*
   * - tile M5 straps every 2.7 um (f679570)
     - tile
     - sign-off
     - 0 (+11.6; sign-off +10.5)
     - 0
     - +10.8 (sign-off +10.1)
     - 0
     - 0
     - 62.0%
     - *sgdma_tile: outline for 62% and a denser M5 grid*, *Sign-off of both levels*
   * - top on that tile (f679570)
     - top
     - sign-off
     - -3.4 (sign-off -4.9)
     - -144 (sign-off -135)
     - +2.4 (sign-off met)
     - 0
     - 0
     -
     - *sgdma_top: clock tree, routing and repair on the routed database*, *Sign-off of both levels*
   * - top, new grid and port-register clock steps (d878037)
     - top
     - sign-off
     - 0.0 (sign-off -1.9)
     - 0 (sign-off -28.8)
     - +7.4 (sign-off +6.7)
     - 0
     - 0
     -
     - *sgdma_top: clock tree, routing and repair on the routed database*, *Sign-off of both levels*
   * - throughput model, three attempts at depth 4 (559b2f2)
     - tile
     - model
     - slot at arrival 25.55 B/cycle, paired rows 30.72 (today 17.22)
     -
     -
     -
     -
     -
     - *Throughput at queue depth 4*
   * - top, clock pin in the channel, tile budgets derived (5a46ca3, e6dbcec)
     - top
     - GDS
     - +12.4
     - 0
     - +10.2
     - 4 tracks on 3 edges (global)
     - 0
     - 72.1% with macros
     - *sgdma_top: clock tree, routing and repair on the routed database*
   * - make signoff --release, clean clone of 055ac6a
     - tile, top
     - sign-off
     - tile +8.4, top +9.6 (sign-off)
     - 0
     - tile +9.1, top +9.8 (sign-off)
     -
     - 0
     - tile 19,800 um2, top 232,930 um2 die
     - *Sign-off of both levels*
   * - hand-off views read back (layout of d878037's flow, 09d425d repair)
     - tile, top
     - views
     -
     -
     -
     -
     -
     -
     - *Hand-off views read back*
   * - slot at arrival in the RTL (3d1226e), flow with 346b27f
     - tile, top
     - GDS
     - tile +3.8, top +26.8
     - 0
     - tile +11.3, top +10.4
     -
     - 0
     - tile 69,574 cells synthesized
     - *Throughput at queue depth 4*
   * - --record runs on the small-queue layouts (2806854), tile whole, top in part
     - tile, top
     - sign-off
     - tile +5.5, top +24.5 (sign-off)
     - 0
     - tile +10.7, top +7.7 (sign-off)
     -
     - 0
     - tile 19,890 um2, top 233,415 um2 die
     - *Sign-off of both levels*
   * - release 1.0: make signoff --release, clean clone of ff43bd0
     - tile, top
     - sign-off
     - tile +5.5, top +24.5 (sign-off)
     - 0
     - tile +10.7, top +7.7 (sign-off)
     -
     - 0
     - tile 19,890 um2, top 233,415 um2 die
     - *Sign-off of both levels*
   * - area recovery, layouts of 1185b2c, tile with every input at 15 ps of hold
     - tile, top
     - sign-off ``slack``
     - tile +11.1, top +10.3 (sign-off)
     - 0
     - tile +9.6, top +7.6 (sign-off)
     -
     - top 191 (flow's route)
     - tile 16,860 um2 die
     - *Area recovery of the tile*, Closing the margins
   * - tile repair of fe6fdf2, top without the port buffer mend
     - tile, top
     - sign-off ``slack``, ``electrical``
     - tile +12.6, top +8.9 (sign-off)
     - 0
     - tile +11.1, top +11.8 (sign-off)
     -
     - 0
     - top ``port_buffers`` failed
     - *Area recovery of the tile*, Closing the margins
   * - top of 9441d3b
     - top
     - sign-off ``slack``, ``electrical``
     - +9.1 (sign-off)
     - 0
     - +10.3 (sign-off)
     -
     - 0
     -
     - *Area recovery of the tile*, Closing the margins
   * - release 1.1 layouts: --record runs of 60c3907
     - tile, top
     - sign-off
     - tile +12.6, top +17.1 (sign-off)
     - 0
     - tile +11.1, top +10.3 (sign-off)
     -
     - 0
     - tile 16,860 um2, top 203,411 um2 die
     - *Sign-off of both levels*
   * - release 1.1: make signoff --release, clean clone of e3f20c4
     - tile, top
     - sign-off
     - tile +12.6, top +17.1 (sign-off)
     - 0
     - tile +11.1, top +10.3 (sign-off)
     -
     - 0
     - tile 16,860 um2, top 203,411 um2 die
     - *Sign-off of both levels*
   * - release 1.2 ECO of the tile (5818352)
     - tile
     - ECO on release 1.1's final database, routed and filled
     - +12.0 (ECO paths +37.3)
     - 0
     - +11.0 (ECO paths +63.2)
     -
     - 0
     - 62.0%, 118 cells added
     - *Functional ECO of release 1.2*
   * - release 1.2 ECO of the top (5818352)
     - top
     - ECO on release 1.1's final database, routed and filled
     - +20.4
     - 0
     - +9.2 (ECO paths +41.4)
     -
     - 0
     - 6 cells added
     - *Functional ECO of release 1.2*
   * - release 1.2 ``--record`` (f4a04a3)
     - tile, top
     - sign-off, SIGNOFF PASS at both levels
     - tile +11.9, top +17.1
     - 0
     - tile +11.1, top +10.3
     -
     - 0
     - tile 62.0%
     - *Sign-off of both levels*, release 1.2
   * - release 1.3 ECO of the tile (4f58ee9), nine runs
     - tile
     - ECO on release 1.2's final database, routed and filled
     - +12.0 (ECO paths +17.6); the first eight runs -217.9 to -3.1
     - 0
     - +11.0 (ECO paths +35.8)
     -
     - 0
     - 663 cells added, 81 of them registers
     - *Functional ECO of release 1.3*
   * - release 1.3 ECO of the top (4f58ee9), three runs
     - top
     - ECO on release 1.2's final database, routed and filled
     - +20.4 (ECO paths +103.7); -7.9 with the synchronizer at the east end
     - 0
     - +9.2 (ECO paths +14.7)
     -
     - 0
     - 30 cells added, 2 of them registers
     - *Functional ECO of release 1.3*
   * - release 1.3 ``--record`` (79fed4a)
     - tile, top
     - sign-off, SIGNOFF PASS at both levels
     - tile +13.3, top +17.2
     - 0
     - tile +11.1, top +10.3
     -
     - 0
     - tile 62.5%
     - *Sign-off of both levels*, release 1.3
   * - release 1.3 ``--release`` (clean clone of 9822362)
     - tile, top
     - sign-off, SIGNOFF PASS at both levels, layouts rebuilt bit for bit
     - tile +13.3, top +17.2
     - 0
     - tile +11.1, top +10.3
     -
     - 0
     - tile 62.5%
     - *Sign-off of both levels*, release 1.3
