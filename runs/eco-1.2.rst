Functional ECO of release 1.2
=============================

Release 1.2 is release 1.1's routed tile and top with two changes added by ECO: the
tile drops a write credit pulse that no write of its bank waits for, and the top's IDCODE
reads version 2. The RTL and test changes are the patches in ``eco/``, which
``make eco-src`` applies to a copy of the sources in ``build/eco/src``. Each level's
ECO is a stage of its own on release 1.1's final database (``make eco-tile``,
``make eco-top``), and the tile's new views and GDS go into the top's.

The start
---------

Both stages first check that the start databases are release 1.1's: ``make eco-start``
compares the SHA-256 of each level's final DEF and GDS with ``eco/release-1.1.sha256``.
The sums were taken from the working build of release 1.1, and a clean clone of 7b852d5
rebuilt with ``make finish-tile finish-top`` gave the same four files bit for bit. The
working build, rebuilt twice more at 8 threads while the make rules were changed, matched
them each time.

The tile's filter
-----------------

For each bank the stage finds the credit input register, the five bits of the write-order
read and write pointers and the five bits of the credit count by their RTL names. It reads
each register's output pin and its function in the cell library. All 80 registers give
their value inverted at QN, so the pointers are compared by XOR gates on QN (an XNOR
would be chosen where the two polarities differed) and the count's zero is an AND of the
QN outputs.

The registered pulse reaches the ledger and the retirement logic through a tree of
buffers and inverters, up to 210 um long from the memory port's band on the north edge.
The stage walks that tree and gates each branch that feeds logic next to that logic,
after the long wire, so that the comparison runs beside the pulse and not after it. A
branch that carries the pulse itself gets an OA21 gate (pulse and, unequal or count 0),
and a branch that carries it inverted gets a NOR2 and an OR2. The scan input that the
register feeds stays on the register's own output. There are 17 branches, 14 of them
inverted.

.. list-table::
   :header-rows: 1

   * - cells added
     - count
   * - pointer comparators (XOR2, sized to x2 by the repair)
     - 40
   * - reducing gates (OR5 and AND5)
     - 16
   * - branch gates (3 OA21, 14 NOR2, 14 OR2)
     - 31
   * - repeaters from the repair of the new nets
     - 31
   * - total
     - 118

The first placement of the new cells, with release 1.1's cells locked and placement
estimates, read -45.3 ps at SS on bank 4's ledger (``credits[23]``). That path now carries
the pointers' comparison over 140 um from the retirement logic to the ledger, through a
BUFx3 that the slew repair had added, and a NOR2 driven by a 116 ps slew took 72 ps. A
setup repair of the new cells alone, with every start cell and every untouched start net
set ``dont_touch``, sized and buffered them to +22.6 ps on the same estimates. That
repair is part of the stage.

.. figure:: sgdma_tile-eco.png

   The tile after the ECO, with each of the 87 gates of the filter marked in red (``make
   eco-picture``, ``scripts/eco_picture.py``). The group on the left is the credit ledger
   and the retirement logic of banks 0 to 3, the one on the right the retirement logic of
   banks 4 to 7. The repeaters are not marked.

The new cells took the sites of 509 filler cells. Those that no new cell covers went back
with their names and places, and 78 new fillers close the gaps beside the new cells. No
start cell was moved, resized or removed: the stage compares every start cell's cell,
place and orientation at the end and stops otherwise. The wires of the 255 touched nets
were removed and routed again incrementally, with no violation after four passes of the
detailed router. The stage takes 43 s on 8 threads.

The top's IDCODE
----------------

Capture-DR (state 0x6) with IDCODE selected (instruction 0x1) now clears bit 28 of the
shift register and sets bit 29, and every other state keeps release 1.1's next-state
logic. The stage decodes the eight state and instruction registers, again from their
output pins' functions: the five registers whose QN reads 1 on a match meet in an AND5,
the three whose QN reads 0 in a NOR3, and an AND2 joins them. Bit 28's data input then
takes an AND2 with the inverse of that term, and bit 29's an OR2 with it: 6 cells, 21
fillers removed and 2 added, 16 nets rerouted, 49 s.

Timing
------

The figures below come from sessions of their own that read each level's final database
and SPEF, at SS and FF, with the flow's extraction (``flow/eco_timing.tcl``, which ``make
eco`` runs on the start and on the result, reports in ``build/eco/LEVEL/reports``). The
first version of the stages timed the result in the ECO session itself, which still held
the repair's placement estimates beside the new SPEF, and read the tile's setup at +15.5
ps; those figures were not used. With that report moved out of the stages, both ECOs gave
the same DEF, GDS, SPEF, netlist and tile views bit for bit as before.

.. list-table::
   :header-rows: 1

   * - level
     - setup at SS, release 1.1
     - setup at SS, after the ECO
     - hold at FF, release 1.1
     - hold at FF, after the ECO
     - new paths
   * - tile
     - +12.1
     - +12.0
     - +11.0
     - +11.0
     - setup +37.3 or more, hold +63.2 or more
   * - top
     - +20.4
     - +20.4
     - +9.2
     - +9.2
     - hold +41.4 or more (``tck``)

The top's hold of +9.2 ps at ``u_desc_link.input_data[52]`` is release 1.1's, in the
flow's extraction; sign-off read +10.3 ps there for release 1.1.

Equivalence
-----------

``make eco-synth`` synthesizes the patched copy of the RTL for equivalence only. Each ECO
netlist is equivalent to it (``make eco-equiv-tile``, ``make eco-equiv-top``, exit 0).
Release 1.1's tile netlist against the same patched RTL is not equivalent (exit 1, first
difference at ``done_info[0]``), which shows that the check sees the change.

Runs that failed
----------------

* The first sign-off run of the tile's ``frozen`` check stopped in its netlist reader,
  which refuses a cell and a net of one name (``eco_stray_b0_differ0``). Every new cell
  is now named after its output net with ``_gate`` added.
* The next run listed the 509 removed fillers under ``[frozen] except`` and failed its
  ``listed`` item: the command does not count filler cells, so no name matched a change.
  The list was taken out, and goals hold removed, moved and resized cells to none. The
  same run then passed ``frozen`` with no placement change, 118 cells added and 305 nets
  rerouted (the router moved 50 nets aside beside the 255 that the stage touched); the top
  passed with 6 cells and 16 nets.

Sign-off
--------

Both ECO configurations passed their ``--record`` run on these layouts (*Sign-off of
both levels*, release 1.2): ``frozen`` 6 of 6 at each level with no placement change,
``goals`` with 118 and 6 cells added (ceilings 120 and 6), none removed, moved or resized,
and 305 and 16 nets rerouted (ceilings 384 and 24), and ``equiv`` and ``rtl`` against the
patched RTL. The tile's setup at SS reads +11.9 ps there (+12.6 ps in release 1.1) on a
scan input path that the ECO did not touch, and its hold +11.1 ps; the top's figures are
release 1.1's.
