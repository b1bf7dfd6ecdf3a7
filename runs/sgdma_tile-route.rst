Routing of sgdma_tile
=====================

The tile routes signals on M2 to M6 and keeps M6 for its supply pins (``make
route-tile``). The stage routes globally, repairs setup and hold at SS and FF on the
global routes, routes in detail and times the result on wires extracted with the
platform's rules. Each idea below was judged at global route first, and the detailed
route, which takes 12 to 21 s here, only confirmed it.

Layer adjustments
-----------------

The platform takes a quarter off the capacity of every layer. Without that cut the global
route of the tile uses 17 to 31% of each layer and overflows nowhere, and its tightest
spot is a cluster of read-pipeline pins near (92, 90) um, at 113% of what the detailed
router can fill. We tried the platform's cut and cuts that spare M2, the layer where the
detailed router meets the pins. Every cut left edges over their cut capacity and none
moved the router's first-pass markers, 80% of which are M2 spacing at the pins.

.. list-table::
   :header-rows: 1

   * - capacity cut
     - global usage
     - edges over cut capacity
     - tightest spot
     - first-pass markers
     - detailed route
   * - none
     - 24.1%
     - 0
     - 113%
     - 8,206
     - 12.3 s
   * - M2 0.3
     - 25.7%
     - 0
     - 113%
     - 8,275
     - 17.9 s
   * - M2 0.5, M3 0.3
     - 29.6%
     - 1
     - 107%
     - 8,134
     - 14.0 s
   * - M2 0.4, M3 0.2, M4 to M6 0.1
     - 31.4%
     - 4
     - 107%
     - 8,048
     - 15.4 s
   * - 0.25 on all (platform)
     - 33.2%
     - 11
     - 105%
     - 8,073
     - 19.7 s

Every layer keeps its full capacity. All five routes ended with one marker, on the clock
pin, which lay off the M5 grid (see the clock tree's record). The clock stage now moves it
onto a track.

The stage refuses a detailed route when, after the repair on global routes, setup misses
by more than 20 ps or hold by more than 5 ps at either corner. Fed the placed database
without a clock tree, it stopped there as it should::

   Error: route.tcl, 76 SS misses setup by 38546.8125 ps or hold by 42276.027343 ps on global routes: no detailed route

Hold after extraction
---------------------

The first complete route met hold by 10 ps on global routes and by only 0.3 ps at FF
once extracted::

   u_front.u_intake.pin_entry[187]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  150.8  151.1    0.3 (MET)

On such a spine input (``disp_data[40]`` through its port buffer and an AO32 into the
intake) the global-route estimate gives 53 ps of delay and extraction 40 ps. A flat margin
of 20 ps on global routes took 9,801 hold buffers, mostly on scan paths that already held
10 to 20 ps, and a margin of 15 ps took 1,986 and still ended at 2.0 ps. Aiming only the
ends that miss 10 ps at 20 ps gave 7.9 ps, but after the port buffers went in the same
setting ended at 3.7 ps, and a timing-only sign-off run of that layout read 0.5 ps::

   Startpoint: disp_data[53] (input port clocked by clk)
   Endpoint: u_front.u_intake.pin_entry[189]$_DFFE_PP_

So the stage now extracts the first detailed route, repairs hold there to 10 ps, and
routes the changed nets again, which takes 2 s of detailed routing. The repair also pads
ends that already hold, and took 977 buffers for 18 failing ends. Padding the failing ends
alone took 31 buffers, but only with an option that OpenROAD's repair command lacks, and
the flow keeps to OpenROAD's commands.

.. list-table::
   :header-rows: 1

   * - hold repair
     - hold buffers in the stage
     - setup at SS (ps)
     - hold at FF (ps)
     - utilization
   * - 10 ps on global routes
     - 622
     - +9.0
     - +0.3
     - 56.0%
   * - 20 ps on global routes
     - 9,801
     - +7.6
     - +5.5
     - 59.2%
   * - 10 ps, misses aimed at 20 ps
     - 392
     - +10.5
     - +7.9
     - 56.2%
   * - the same, after the port buffers
     - 395
     - +9.8
     - +3.7
     - 56.3%
   * - 15 ps, misses aimed at 20 ps
     - 2,002
     - +9.3
     - +2.0
     - 56.9%
   * - 10 ps on global routes, then 10 ps on extracted wires (final)
     - 1,427
     - +11.4
     - +10.9
     - 56.7%

Slacks in the table are from the flow's own extraction.

Final route
-----------

::

   slack on global routes after repair (setup, hold in ps): SS {8.146057 30.160385} FF {102.202087 10.017623}
   Total          3666863        919406           25.07%             0 /  0 /  0
   Total wire length = 535748 um.

.. list-table::
   :header-rows: 1

   * - figure
     - flow
     - sign-off, partial run
   * - global route overflow
     - 0
     -
   * - router markers
     - 0 after the route and on a fresh check
     - 0
   * - antenna violations
     - 0 (the platform's LEF has no antenna rules)
     - not run
   * - wire length
     - 535,748 um, 868,290 vias
     - 535,748 um
   * - setup at SS, extracted
     - +11.4 ps
     - +13.8 ps
   * - hold at FF, extracted
     - +10.9 ps
     - +10.2 ps
   * - clock skew at SS
     - 14.1 ps in the tree builder, before routing
     - 19.5 ps
   * - port registers off the mean clock arrival
     -
     - 13.3 ps, against 33 ps
   * - clock slew at the typical corner
     - 38.8 ps at a leaf buffer input
     - 31.0 ps at the register clock pins
   * - utilization
     - 56.7%
     - 56.7%
   * - stage time, 8 threads
     - 43 to 78 s while other jobs run
     -

The sign-off run covered timing in all three modes at SS, TT and FF, placement, the grid,
routing, DRC (48 of 238 windows, with the 22,528 markers of rules that stock blocks also
break left out) and LVS by metal trace, on this layout. It did not run power, IR drop,
antennas, the bench, equivalence or the other logic checks.
