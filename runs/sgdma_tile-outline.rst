sgdma_tile: outline for 62% and a denser M5 grid
================================================

The first routed tile (164.5 x 132.0 um) sat at 56.7% utilization against the 62%
target, and the first IR analysis of it by sign-off read 0.55% on VDD and 0.60% on VSS
against the tile's 0.5% share.

Outline
-------

The plan had assumed that scan, placement and repair would add about 12% to the
synthesized area. They added less: the routed cells came to 11,887 um2. We now size the
core so that the synthesized cells fill 57% of it, with a placement density of 0.66.
The floorplan check's window for the placed tile moved from 52-58% to 57-63%.

IR drop
-------

The drop sat along whole rows near the south edge (the row at y = 2.97 um dropped 2.4 to
3.8 mV over its full width) and along the north edge, where the port buffers, the intake
registers and the root of the clock tree draw the most current. Elsewhere it stayed
under 1 mV. The rails ran 5.4 um between M5 straps. The straps now stand every 2.7 um,
which halves both the rail length and the current through each via stack.

.. list-table::
   :header-rows: 1

   * - run
     - outline (um)
     - routed utilization
     - setup (SS)
     - hold (FF)
     - router markers
     - IR drop (VDD, VSS)
   * - first layout (448a814)
     - 164.5 x 132.0
     - 56.7%
     - +11.4
     - +10.9
     - 0
     - not run
   * - core for 57% (8f568ab)
     - 157.0 x 126.1
     - 62.2%
     - +12.4
     - +10.7
     - 0
     - 0.55%, 0.60%
   * - M5 straps every 2.7 um (f679570)
     - 157.0 x 126.1
     - 62.0%
     - +11.6
     - +10.8
     - 0
     - see *Sign-off of both levels*

Slacks are the flow's, on extracted wires. The IR figures are sign-off's, from a run of
its layout, logic and timing checks on the second layout (its drc ran on 42 of 208
windows and passed).
