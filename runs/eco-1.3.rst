Functional ECO of release 1.3
=============================

Release 1.3 is release 1.2's routed tile and top with four faults mended by ECO. The RTL
and test changes are the patches in ``eco/``, which ``make eco2-src`` applies after
release 1.2's to a copy of the sources in ``build/eco2/src``. Each level's ECO is a stage
of its own on release 1.2's final database (``make eco2-tile``, ``make eco2-top``), and
the tile's new views and GDS go into the top's.

The start
---------

``make eco2-start`` compares the SHA-256 of each level's final DEF and GDS of release 1.2
with ``eco/release-1.2.sha256``. The sums were taken from a build of c6fadd7 on an empty
build folder at 8 threads, which also matched ``eco/release-1.1.sha256`` for release 1.1
and gave release 1.2's timing as its records give it (tile setup +12.0 ps and hold
+11.0 ps, top +20.4 ps and +9.2 ps, in fresh sessions with the flow's extraction).

New registers from the patched RTL's synthesis
----------------------------------------------

Release 1.2's changes were gates only. Release 1.3 adds registers: the mark and two word
counts in each queue of the tile, and ``test_mode``'s synchronizer at the top. The stage
synthesizes the patched RTL (``make eco2-synth``), reads the logic cones of the new
registers out of that netlist (``flow/lib/eco_cones.py``) and builds them in the routed
database (``flow/lib/eco_cones.tcl``). Register names are the RTL's, so each register
that a cone reads is found in the database by name, with its output's polarity from the
cell library. The cones are built once for each module (each bank's queue), even where
synthesis shares a gate between modules. Each module reads an existing register through a
buffer or inverter of its own, fed from the nearest leaf of that register's repeater tree.
A new register goes to the centre of the registers of its module that its logic reads, and
takes its clock from the leaf of the nearest of them, so that it is clocked with the
registers that launch its paths. Each gate goes to the centre of the new registers it
feeds. Changed registers that already exist get an OR term on their D pin, built by hand
as in release 1.2: the head age of each queue, and at the top the acknowledge, the BIST
request's reference and the done bit.

The tile
--------

.. list-table::
   :header-rows: 1

   * - cells added
     - count
   * - the mark register and ten word-count registers in each bank
     - 81
   * - their logic, from the patched RTL's synthesis, built once a bank
     - 454
   * - buffers and inverters through which it reads existing registers
     - 71
   * - head-age gates (per bank an AND4, a NOR2 and eight OR2)
     - 80
   * - before repair
     - 686
   * - after repair of the new nets (sizing, buffers in, buffers out)
     - 663

2,691 filler cells came off and 190 new ones fill the gaps; 840 nets were touched, and no
start cell moved, was resized or was removed. Routing was clean after one round.

The stage took nine runs. Each failed run's paths gave the next change:

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - run
     - result, in a fresh session with the flow's extraction
     - cause and change
   * - 1
     - setup -217.9 ps, ``aged_count[2]`` of bank 2, seven gates driving 16 to 33 fF
     - Each gate went to the centre of every pin on its nets, and the mark was decoded from
       ``now`` once for all banks, so cones spread across the tile. The registers now go by
       their bank's registers and the gates by the registers they feed.
   * - 2
     - the extraction refused the layout (RCX-0577): the router left one short on M5
       between two repair nets
     - Routing now runs again for the nets of a violation, then for every net within 3 um
       of it, up to three rounds.
   * - 3
     - setup -5.5 ps, ``pop`` of bank 1 to ``aged_count[3]``; the capture clock 19 ps
       earlier than the launch
     - The new registers took the nearest leaf of any register of the bank. They now
       take the leaf of a register that their logic reads.
   * - 4
     - setup -31.7 ps, ``now[5]`` to ``marked_count[2]`` of bank 4 through the shared mark
       decode, 80 loads, the capture clock 37 ps earlier
     - The mark became a register of the back end in the patch, one cycle ahead, with a
       full cycle for its wire to the queues.
   * - 5
     - setup -3.1 ps on a start path, ``pop`` of bank 3 to ``following_stamp[5]``
     - The new logic loaded ``pop``'s output directly. It now reads every register through
       a repeater of its own.
   * - 6
     - setup -11.6 ps, ``reset_q`` to ``marked_count[4]`` of bank 6 through a gate shared
       by all banks, the capture clock 44 ps earlier
     - Cones are now built once for each bank.
   * - 7
     - one M5 short left after three rounds, on a new net of bank 1
     - The second and third rounds now take the wires of every net within 3 um of a
       violation.
   * - 8
     - setup -38.6 ps, ``pop`` of bank 4 to ``aged_count[2]``, the capture clock 36 ps
       earlier
     - Some registers' lists of the registers they read were empty, so they fell back to
       the nearest leaf; the walk that makes the lists was corrected.
   * - 9
     - setup +12.0 ps and hold +11.0 ps, as at the start; the new paths +17.6 ps and
       +35.8 ps
     -

The setup repair of the new nets keeps 40 ps in hand, since in the first runs the routed
new nets read up to 30 ps slower than the placement estimates.

The top
-------

The stage finds the pins that read the TAP's ``test_mode`` flop through its repeater tree
and follows each to the registers it reaches: six lead to ``clk`` registers of the APB
bridge, the memory BIST and the reset block, and move to the synchronized copy; two lead
to the TAP's own registers and stay. The acknowledge, the BIST request's reference and the
done bit get OR terms on their D pins. Each tile's ``completed`` register in dispatch takes
the D net of the arbiter's ``place_freed`` register of that tile, whose function is the
same (the grant out of reset); the old D net keeps other loads, so no gate went. 18 cells
were built and the repair added 12 buffers on the synchronized copy's nets, 30 in all, on
the sites of 108 filler cells; 62 nets were touched.

The synchronizer's users lie 450 um apart, the BIST at the west end and the bridge and the
reset block at the east end. Placed by the east group, the path from the synchronizer to
the BIST's ``hold_q`` missed by 7.9 ps after routing, with the synchronizer's clock 54 ps
later than the BIST's, while the bridge's paths kept 120 ps. Halfway between the two
groups the new paths keep 103.7 ps of setup and 14.7 ps of hold, and the level's slack is
release 1.2's: setup +20.4 ps and hold +9.2 ps at SS and FF.

Under release 1.3's constraints, which leave ``test_mode`` free in the functional mode,
release 1.2's top misses setup by 166.8 ps on ``u_apb_bridge.reg_addr_q[11]``: the path
from the TAP's flop in ``tck`` into the bridge's ``clk`` registers, with no synchronizer.

Equivalence
-----------

``make eco2-equiv-tile`` and ``make eco2-equiv-top`` prove each ECO netlist equivalent to
the patched RTL (both exit 0, ``EQUIVALENT``), and the sign-off command's ``equiv`` check
of the tile passed 5 of 5 items against the patched RTL's synthesis.

Picture
-------

``make eco2-picture`` marks the tile's new gates on its GDS (``runs/sgdma_tile-eco2.png``,
568 gates marked, the registers left out), in clusters by the banks' queues.

.. image:: sgdma_tile-eco2.png

Reproduction
------------

A CI rehearsal of 79fed4a in a clean clone with an empty environment, at 4 threads, gave
both levels' final DEF and GDS of release 1.3 the same bit for bit as the working build's
at 8 threads, and passed in 36 minutes beside a sign-off run.
