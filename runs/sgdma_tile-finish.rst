Fill, GDS and views of sgdma_tile
=================================

``make finish-tile`` fills the rows of the routed tile, writes the final database, DEF,
netlist and SPEF, and streams the GDS with KLayout. ``make abstract-tile`` then writes the
abstract LEF and one Liberty view per corner from that database, each corner in a session
of its own.

Fill
----

The first run stopped at the fill::

   [ERROR DPL-0050] No fillers found for SLVTN.

A gap takes the threshold flavour of the cells beside it, and only the LVT fillers had
been offered. The stage now offers the plain fillers of all three flavours and placed
325,910 of them. The decap cells are left out, because they carry M1 shapes of their own
and go in after the router's patches.

GDS
---

The GDS is streamed from the final DEF with the platform's KLayout layer map, and every
cell is taken from the three cell libraries' GDS files, not drawn from its LEF. The
technology file names its LEFs relative to the DEF's folder, so the script gives them in
full, or the vias would be lost with only a warning. The 1,190 pin shapes are copied from
the pin datatype (251) onto the drawn metal of their layer, so that a top-level wire that
ends on a pin meets metal. The first stream also carried the placement regions of the
port bands on layer 31, which the technology file draws, and those are left out now. The
script stops if a cell has no layout or no pin shape came through.

Views
-----

The views are written from the routed database and its extracted SPEF, with the clock
propagated and the port budgets counted from the mean arrival. The SDC is read without
its driving cells, since the model would count them into every arc. The clock tree path
from the ``clk`` pin to the registers is given in each view, and its values at the
sharpest input edge are these.

.. list-table::
   :header-rows: 1

   * - corner
     - shortest clock path (ps)
     - longest clock path (ps)
   * - SS
     - 172.3
     - 201.6
   * - TT
     - 133.9
     - 154.2
   * - FF
     - 111.4
     - 129.2

The finish stage takes 13 to 19 s and the three view sessions 13 to 20 s together, on 8
threads. A partial sign-off run passed DRC on 48 of the GDS's 238 windows and the metal
trace that stands in for LVS on ASAP7. The views were read by no top-level run here.
