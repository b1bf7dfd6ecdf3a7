Hand-off views read back
========================

We opened every view that ``make handoff`` left in ``build/handoff/`` once, the way the
chip integrator will, with ``make check-handoff``. Each level's abstract LEF was read in
the layout tool over the platform's technology and cell LEF. Each GDS was read with
KLayout's Python module. Each Liberty view went into the timing tool (the OpenSTA
commands of the layout tool) together with the level's final netlist, its SPEF and the
hand-off SDC of every mode, one session per corner. At the top, the netlist was linked
against the tile's hand-off Liberty of the same corner, as the integrator would do it. The
views were not rebuilt for this record.

The check runs eight sessions one after another, on 4 threads, and then reads the GDS
files. It took 50 s and peaked at 2.3 GB. The top's timing sessions take 2.2 GB each, and
reading the top's GDS takes 1.6 GB. Before it opens the real views, the check runs the
LEF session on a truncated tile abstract in ``tests/cases/handoff_truncated``, with the
tile's other views missing, and requires the verdict to fail there on the read error and
the missing GDS. It does, among 17 faults::

    FAULT sgdma_tile: missing view tests/cases/handoff_truncated/sgdma_tile/sgdma_tile.gds
    FAULT sgdma_tile: abstract: exit 1
    HANDOFF VIEWS FAIL: 17 faults

Which layout the views show
---------------------------

The tile's views come from the tile layout that the flow of f679570 builds. The tile's
flow did not change up to d878037, and the clean-clone sign-off of d878037 rebuilt the
same netlist and DEF bit for bit. Before the check ran, the hand-off GDS, netlist and SPEF
were byte for byte the same as ``build/sgdma_tile/final.*``. Work running alongside
rebuilt the tile from uncommitted changes during the check (17:02 to 17:05), so the
check's own comparison reports the tile as different.

The top's views are not d878037's layout. ``make handoff`` wrote them at 09:26, and its log
shows that it first re-ran the top's repair and finish, so the views show the layout that
the flow of 09d425d builds (slew repair with ``scan_en`` free). The grid, clock and repair
changes of 63fa871, e81a664 and eeb30b4 came after that. The present top build (12:41,
d878037) differs from the views in its GDS (328,639,212 bytes against 319,573,828), its
netlist and its SPEF. The sign-off record's note that ``make handoff`` ran on the signed
layouts therefore holds for the tile only.

Figures
-------

Every corner gives the same Liberty pins and netlist counts, so those rows are shown once.

.. list-table:: Physical views and netlists
   :header-rows: 1

   * - figure
     - sgdma_tile
     - sgdma_top
   * - LEF macro
     - BLOCK, 157.032 x 126.090 um, origin at 0, 0
     - BLOCK, 646.704 x 360.180 um, origin at 0, 0
   * - LEF pins
     - 1,048: 1,046 signal on M5, VDD and VSS on M6
     - 6,296: 5,824 on M5 and 470 on M4, VDD and VSS on M9
   * - LEF obstructions
     - M1 to M6 and the six threshold implant layers
     - M1 to M9 and the six threshold implant layers
   * - GDS top cell
     - ``sgdma_tile``, 233 cells
     - ``sgdma_top``, 454 cells, of which the two SRAM masters are empty
   * - GDS box
     - (0, 0) to (157.032, 126.090) um
     - (0, 0) to (646.704, 360.180) um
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
     - 342,397 instances, 78,539 timed, 263,858 fill and tap, none unresolved
     - 1,966,093 instances, 36,115 timed, 1,929,978 fill and tap, none unresolved
   * - tile instances
     -
     - 8 of 8 on the tile's Liberty of the same corner, 1,046 pins each
   * - pins of LEF, Liberty and netlist
     - the same names
     - the same names

Worst slack of the tile in ps, with the SDC of each mode and the SPEF. No endpoint is
unconstrained in any mode or corner.

.. list-table:: sgdma_tile
   :header-rows: 1

   * - corner
     - func setup
     - func hold
     - capture setup
     - capture hold
     - shift setup
     - shift hold
   * - SS
     - +11.55
     - +33.91
     - +11.55
     - +33.91
     - +4423.36
     - +33.91
   * - TT
     - +73.40
     - +19.42
     - +73.40
     - +19.42
     - +4467.64
     - +19.42
   * - FF
     - +104.39
     - +10.76
     - +104.39
     - +10.76
     - +4491.06
     - +10.76

Worst slack of the top in ps, with the tiles on their Liberty view. func, capture and bist
give the same figures. The SRAMs have typical timing only, so their paths are estimates at
SS and FF.

.. list-table:: sgdma_top
   :header-rows: 1

   * - corner
     - func, capture, bist setup
     - func, capture, bist hold
     - shift setup
     - shift hold
     - unconstrained endpoints, each mode
   * - SS
     - -0.13 (one endpoint, ``u_desc_link.input_data[242]``)
     - +34.59
     - +307.64
     - +34.59
     - 27
   * - TT
     - +83.75
     - +19.30
     - +425.30
     - +19.30
     - 27
   * - FF
     - +126.73
     - +0.95
     - +491.19
     - +0.95
     - 27

What failed
-----------

``make check-handoff`` fails on the present views, with 18 faults::

    FAULT sgdma_top: SS func: 27 unconstrained endpoints (27 listed), such as apb_paddr[0] apb_paddr[1] apb_pprot[0]
    FAULT sgdma_top: build/handoff/sgdma_top/sgdma_top.gds is not the present layout's build/sgdma_top/final.gds
    HANDOFF VIEWS FAIL: 18 faults

Twelve faults are the same 27 endpoints, in each mode at each corner. Of these, 23 are APB
inputs that no register reads (``apb_paddr[1:0]``, ``apb_pprot``, ``apb_pstrb[3:2]`` and
``apb_pwdata[31:16]``). Each has its input delay but drives nothing. The other four are the
D pins of the first stages of the reset synchronizers (``u_reset.u_rst_n_clk``,
``u_rst_n_pclk``, ``u_presetn_clk`` and ``u_presetn_pclk``). The ``set_max_delay`` from
``rst_n`` and ``presetn`` bounds their setup (471 ps of slack at SS), but nothing bounds
their hold, which the SDC cuts on purpose. Sign-off accepts both groups in its
unread-input and reset-crossing tables, but the integrator's own constraint check will
list all 27. Neither group can be constrained in a useful way, because the unread inputs
drive nothing and the first synchronizer stage samples an asynchronous reset by design,
so the integration notes should list them.

The other six faults are the comparison with the present layouts described above. Three
are for the top, whose views are stale. The other three are for the tile, whose build was
replaced during the check.

The top's hand-off views miss setup by 0.13 ps at SS on one descriptor link register,
and hold at FF is met by only 0.95 ps. The check reports these figures but does not fail on
them.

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

Views of the release run of 055ac6a
-----------------------------------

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
