Hand-off views read back
========================

We opened every view that ``make handoff`` left in ``build/handoff/`` once, the way the
chip integrator will, with ``make check-handoff``. Each level's abstract LEF was read in
the layout tool over the platform's technology and cell LEF. Each GDS was read with
KLayout's Python module. Each Liberty view went into the timing tool (the OpenSTA
commands of the layout tool) together with the level's final netlist, its SPEF and the
hand-off SDC of every mode, one session per corner. At the top, the netlist was linked
against the tile's hand-off Liberty of the same corner, as the integrator would do it.

Release 1.3 (9822362): ``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of
9822362 built the views, and ``make check-handoff`` ran in the same clone after the
sign-off command had ended (*Sign-off of both levels*, release 1.3). It ended ``HANDOFF
VIEWS PASS`` with no fault in 50 s, with the figures below to the hundredth of a ps, and
each view is the same bit for bit as that of the working build of 79fed4a.

Release 1.3 (working build of 79fed4a, the layouts of its ``--record`` run): ``make
signoff`` built the views from the layouts of release 1.3's ECO (``flow/eco_handoff.tcl``
with ``build/eco2`` and the top's constraints of release 1.3), and ``make check-handoff``
then ended ``HANDOFF VIEWS PASS`` with no fault, each view equal to the level's
``build/eco2/*/final.*``. The top's SDC of each mode is release 1.3's, which leaves
``test_mode`` free in the functional mode. Its figures, worst of the modes at each
corner::

    sgdma_tile  netlist FF: 282657 instances, 61236 timed, 221421 fill and taps, 0 unresolved, 1046 ports
    sgdma_tile  SS: setup +9.81 ps, hold +28.67 ps; TT: +72.21 / +18.64 ps; FF: +101.12 / +11.00 ps
    sgdma_top   tile instances: 8 of 8 resolve to sgdma_tile_<corner> with every pin connected
    sgdma_top   SS: setup +17.27 ps, hold +35.39 ps; TT: +93.76 / +21.29 ps; FF: +128.82 / +10.03 ps
    sgdma_top   27 unconstrained endpoints in every mode, as unconstrained.txt lists
    HANDOFF VIEWS PASS: 0 faults

The figures are release 1.2's within 0.05 ps. The tile's setup at SS reads +9.8 ps here,
in the flow's extraction with the hand-off SDC, against +13.3 ps at sign-off.

Release 1.2 (working build of f4a04a3, the layouts of its ``--record`` run): ``make
signoff`` built the views from the ECO'd layouts (``flow/eco_handoff.tcl``), and ``make
check-handoff`` then ended ``HANDOFF VIEWS PASS`` with no fault in 79 s, each view equal
to the level's ``build/eco/*/final.*``. The tile's LEF abstract is release 1.1's bit for
bit. Its figures, worst of the modes at each corner::

    sgdma_tile  netlist FF: 284495 instances, 60573 timed, 223922 fill and taps, 0 unresolved, 1046 ports
    sgdma_tile  SS: setup +9.86 ps, hold +28.67 ps; TT: +72.25 / +18.64 ps; FF: +101.15 / +11.00 ps
    sgdma_top   tile instances: 8 of 8 resolve to sgdma_tile_<corner> with every pin connected
    sgdma_top   SS: setup +17.28 ps, hold +35.39 ps; TT: +93.75 / +21.28 ps; FF: +128.82 / +10.03 ps
    sgdma_top   27 unconstrained endpoints in every mode, as unconstrained.txt lists
    HANDOFF VIEWS PASS: 0 faults

The tile's setup at SS reads +9.9 ps here, in the flow's extraction with the hand-off SDC,
against +11.9 ps at sign-off. Release 1.2 had no release run.

Release 1.1 (e3f20c4): ``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of
e3f20c4 built the views, and ``make check-handoff`` ran in the same clone while the
sign-off command ran (*Sign-off of both levels*, release 1.1). It ended ``HANDOFF VIEWS
PASS`` with no fault in 62 s, and each view equals the level's ``build/*/final.*``. The
views, and the Liberty of each level at each corner, are the same bit for bit as those
of the working build of 60c3907, where the check had given the same figures in 87 s.
Its figures, worst of the modes at each corner::

    sgdma_tile  Liberty 1 cell, 1048 pins; SS, TT and FF timed with the final netlist, SPEF and each mode's SDC
    sgdma_tile  FF: setup +101.24 ps, hold +11.00 ps (capture, func); shift hold +11.00 ps; 0 unconstrained
    sgdma_top   LEF BLOCK 596.970 x 340.740 um, 6296 pins (M4 469, M5 5825, M9 2)
    sgdma_top   tile instances: 8 of 8 resolve to sgdma_tile_<corner> with every pin connected
    sgdma_top   SS: setup +17.28 ps, hold +35.39 ps; TT: +93.75 / +21.28 ps; FF: +128.82 / +10.03 ps
    sgdma_top   27 unconstrained endpoints in every mode, as unconstrained.txt lists
    HANDOFF VIEWS PASS: 0 faults

The top's views read with the tile's views give setup +17.3 ps and hold +10.0 ps, against
sign-off's +17.1 and +10.3 ps on the same layouts. The rest of this record is that of
release 1.0.

The views below are those of release 1.0: ``make signoff SIGNOFF_FLAGS=--release`` in a
clean clone of ff43bd0 built them, and ``make check-handoff`` ran in the same clone right
after the build (*Sign-off of both levels*, release 1.0). It ended ``HANDOFF VIEWS PASS``
with no fault in 68 s, and each view equals the level's ``build/*/final.*``. The
working build of ff43bd0 gave the same GDS, netlist and SPEF bit for bit.

The check runs eight sessions one after another, on 4 threads, and then reads the GDS
files. The top's timing sessions peak at 2.2 GB each. Before it opens the real views, the
check runs the LEF session on a truncated tile abstract in ``tests/cases/handoff_truncated``,
with the tile's other views missing, and requires the verdict to fail there on the read
error and the missing GDS. It also reads the top's sessions once against the list in
``tests/cases/handoff_short_list``, which drops one reset synchronizer and adds
``apb_pwdata[15]``, and requires a fault for each::

    FAULT sgdma_top: SS func: 1 unconstrained endpoints that unconstrained.txt does not list, such as u_reset.u_rst_n_pclk.stage1_q$_DFF_P_/D
    FAULT sgdma_top: SS func: 1 endpoints in unconstrained.txt are constrained, such as apb_pwdata[15]

Figures
-------

Every corner gives the same Liberty pins and netlist counts, so those rows are shown once.

.. list-table:: Physical views and netlists of release 1.0
   :header-rows: 1

   * - figure
     - sgdma_tile
     - sgdma_top
   * - LEF macro
     - BLOCK, 157.410 x 126.360 um, origin at 0, 0
     - BLOCK, 647.082 x 360.720 um, origin at 0, 0
   * - LEF pins
     - 1,048: 1,046 signal on M5, VDD and VSS on M6
     - 6,296: 5,825 on M5 and 469 on M4, VDD and VSS on M9
   * - LEF obstructions
     - M1 to M6 and the six threshold implant layers
     - M1 to M9 and the six threshold implant layers
   * - GDS top cell
     - ``sgdma_tile``, 238 cells
     - ``sgdma_top``, 467 cells, of which the two SRAM masters are empty
   * - GDS layers
     - 34, metal M1 to M6
     - 44, metal M1 to M9
   * - LEF and GDS
     - same size, every LEF pin has a GDS label
     - same size, every LEF pin has a GDS label
   * - Liberty (each corner)
     - one cell, 541 inputs, 505 outputs, VDD, VSS
     - one cell, 2,456 inputs, 3,838 outputs, VDD, VSS
   * - netlist
     - 344,443 instances, 79,942 timed, 264,501 fill and tap, none unresolved
     - 1,977,812 instances, 32,099 timed, 1,945,713 fill and tap, none unresolved
   * - tile instances
     -
     - 8 of 8 on the tile's Liberty of the same corner, every pin connected

Worst slack in ps with the SDC of each mode and the SPEF. func and capture give the same
figures, and at the top bist does too. Shift setup is far larger at both levels, since
shift runs at 100 MHz. The top's figures take the tiles from their Liberty views, and the
SRAMs have typical timing only, so their paths are estimates at SS and FF.

.. list-table:: Worst slack of the views, release 1.0
   :header-rows: 1

   * - corner
     - tile setup
     - tile hold
     - top setup
     - top hold
     - unconstrained endpoints, each mode
   * - SS
     - +4.56
     - +34.56
     - +26.34
     - +35.03
     - tile 0, top 27 (all listed)
   * - TT
     - +69.15
     - +19.98
     - +92.58
     - +20.34
     - tile 0, top 27 (all listed)
   * - FF
     - +97.98
     - +11.31
     - +125.18
     - +8.43
     - tile 0, top 27 (all listed)

The top's 27 unconstrained endpoints are in every mode at every corner. 23 are APB inputs
that no register reads (``apb_paddr[1:0]``, ``apb_pprot``, ``apb_pstrb[3:2]`` and
``apb_pwdata[31:16]``). Each has its input delay but drives nothing. The other four are the
D pins of the first stages of the reset synchronizers (``u_reset.u_rst_n_clk``,
``u_rst_n_pclk``, ``u_presetn_clk`` and ``u_presetn_pclk``). The ``set_max_delay`` from
``rst_n`` and ``presetn`` bounds their setup, but nothing bounds their hold, which the SDC
cuts on purpose. Neither group can be constrained in a useful way, so
``constraints/sgdma_top/unconstrained.txt`` lists them with these reasons, the
integration notes name them, and the check fails on any other.

The views' slacks are the timing tool's with the hand-off SDC and one SPEF per level, not
sign-off's. The tile's +4.6 ps at SS sits on the same side as sign-off's +5.5 ps.

Earlier read-back
-----------------

The first read-back, on the tile of f679570 and a top built by the flow of 09d425d, ended
``HANDOFF VIEWS FAIL`` with 18 faults: the 27 endpoints above in each mode and corner, then
unlisted, and six comparisons with layouts that had moved on since the views were written.
Its top views missed setup by 0.13 ps at SS on one descriptor link register and met hold at
FF by 0.95 ps.

Parasitics
----------

The kit has a single extraction rule file (``rcx_patterns.rules``), and the flow extracts
with it wherever it calls ``extract_parasitics``: in the route and finish stages of both
levels and in the top's repair on the routed database. So each level has one SPEF, and the
Liberty views of all three corners and the timing above combine corner cells with nominal
wires. The integrator has no RC corner to add.

Other weaknesses of the views
-----------------------------

* ``flow/handoff.tcl`` reads the SDC of every mode into one session and writes each mode's
  SDC after reading all the modes before it (shift, func, capture and bist at the top), so
  a mode's written file keeps whatever an earlier mode set and this one does not. Every
  mode sets the same commands today, and the written files differ only where the sources
  do. The top's func and bist files are identical, and its capture file differs from func
  only in the test-mode case.
* The Liberty views are written from the functional SDC alone. The model writer leaves out
  exceptions given with ``-through`` or ``-to``, as its log says. At the top that takes in
  the bounds between the three clocks, the false paths to the tiles' ``scan_in`` pins and
  the 5 ns bound from the resets to ``apb_pready``.
* The written SDC files hold no ``set_units``. Their times are in ps and their loads in fF,
  as in the ASAP7 Liberty, so an integrator on libraries in ns must scale them.
* The abstracts give every clock pin (``clk`` of the tile, ``clk``, ``pclk`` and ``tck`` of
  the top) as a signal pin, not a clock pin.
* The netlists hold every fill and tap instance, with empty port lists. A timing tool that
  reads them without the cells' LEF warns for each kind and links them as empty boxes, so
  the timing sessions read the platform's cell LEF first.
* The top's GDS holds the two SRAM masters as empty cells, because the platform has no
  SRAM layout. The integrator must merge the memories' own GDS.

What was not checked
--------------------

The Liberty views were not timed against their own netlists, so we did not compare arc by
arc whether a model's delays match the netlist's. The GDS was compared with the LEF only
by size and pin labels, not shape by shape, and no DRC or LVS ran on it. The tile cell
inside the top's GDS was not compared with the tile's own GDS.

Earlier read-back of the release run of 055ac6a
-----------------------------------------------

``make check-handoff`` ran again in the clean clone of 055ac6a, on the views that its
``make signoff`` wrote. Every view of both levels is the same, byte for byte, as that
build's final GDS, netlist and SPEF. Both LEFs and GDS files agree in size (tile 157.032 by
126.090 um, top 646.704 by 360.180 um), every Liberty reads with 1,048 and 6,296 pins,
and all eight tile instances resolve at each corner. The check still ends
``HANDOFF VIEWS FAIL: 12 faults``, which are the same 27 unconstrained endpoints of the
top in each mode at each corner (23 unread APB input bits and the first stages of the
four reset synchronizers). The integration notes list them.

::

    sgdma_top.gds against build/sgdma_top/final.gds    same
    tile instances FF                                  8 of 8 resolve to sgdma_tile_FF with every pin connected
    FAULT sgdma_top: SS func: 27 unconstrained endpoints (27 listed), such as apb_paddr[0] apb_paddr[1] apb_pprot[0]
    HANDOFF VIEWS FAIL: 12 faults
