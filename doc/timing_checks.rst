Flat timing and clock skew
==========================

Sign-off times each level alone. The tile is timed from its own layout, and the top is
timed with every tile replaced by the tile's Liberty view. Two scripts of ours cover
what that leaves out: the timing of the top and its eight tiles as one flat design, and
the clock skew targets of the requirements, 60 ps within a tile and 120 ps across the
hierarchy. ``make flat-timing`` runs the first and ``make check-skew`` the second. Both
write their reports to ``build/checks/flat/report.txt`` and
``build/checks/skew/report.txt``.

Flat timing
-----------

``scripts/flat_timing.py`` links the top's last netlist with the routed tile's netlist
under all eight instances. It reads the top's SPEF, and then the tile's SPEF once for each
instance, under that instance's path (``read_spef -path u_tile3``). Fill and tap cells have
no pins in use, so they are left out of both netlists first. Every mode (``func``,
``shift``, ``capture`` and ``bist``) is timed at the slow (SS) and fast (FF) corners, in
one OpenSTA session for each mode and corner, with the clocks propagated through the
trees of both levels. Two sessions run side by side with four threads each, and a session
starts only while the machine has the memory free for it. On the routed top a flat session
took 7 to 9 minutes and up to 8 GB, and the whole run about 40 minutes when two sessions
fit in memory side by side.

Each session reads the top's constraints of its mode as they are. The tile's constraints
add nothing once it is flat, because its clock, uncertainty and derates are the top's,
and its port budgets turn into real paths through the top. The OCV derates are therefore
the ones that the constraints set, which is also how sign-off applies them: 5% early and
late on cells and nets, and 10% on the SRAMs, which have a typical view only. Two details
change because the tile is a netlist here and not a macro.

- The port budgets count from the mean clock arrival at the top's own registers, as in
  the top's own timing. The tiles' registers and the SRAMs are left out of that mean
  while the constraints are read.
- The constraints cut the paths into the tiles' scan inputs with ``set_false_path -to``
  on the tile pins. Flat, those pins are not endpoints, so the same cut is made with
  ``-through``.

For every endpoint, the worst path that crosses a tile pin is kept along with the pin it
crosses. The report gives the worst slack of each port bus of each tile, in each
direction, next to the same figure from a second session that times the top alone with
the tile's Liberty view at the same corner. For example, ``done_info`` of ``u_tile5`` is
timed flat from the tile's completion register to the top's landing register, and alone
from the tile view's clock-to-output arc. A large change between the two points at a tile
view that no longer matches the tile.

A net that crosses a tile pin has its top part in the top's SPEF and its tile part in
the tile's. OpenSTA does not join the two parts, so the check joins them first
(``scripts/spef_join.py``). Each top net that reaches a tile pin becomes one network
under the top's net name, with the tile's port net hung from the pin's node, its
internal nodes renamed into the top net and its instance pins given the tile's path. The
tiles' SPEF is then read without its port nets, and the joined networks after the top's
SPEF. Coupling caps of a joined net go to ground on its own node, as the reduced read
takes them anyway. The join fails when a tile pin has no net in the tile's SPEF, when a
tile's port net has more than one port, or when the tiles cross different pins, since
one copy of the tile's SPEF serves all eight. Every driver must then have all of its
parasitics. Before the join, a tile output's driver saw only the tile's stub of the net,
and the flat run read such paths up to 57 ps better in setup than the top alone with the
tile's view; joined, the two agree within 0.5 ps on those paths.

The run fails on any of the following.

.. list-table::
   :header-rows: 1

   * - fault
     - example
   * - negative setup or hold slack in some mode and corner, without a pending row
     - ``flat_setup_func_SS`` or ``flat_hold_shift_FF`` in ``signoff/pending``
   * - a pending row whose figure is met
     - the row must then be removed
   * - a missing input or mode
     - no ``bist.sdc``, or no tile SPEF
   * - an instance that links to no cell
     - a cell that the libraries lack
   * - a driver without parasitics, or with part of its net unread
     - a SPEF node that names no pin
   * - an error, crash or time-out of a session, or a figure missing from its output
     - a session killed after ``--timeout`` seconds

A run with no fault ends in ``FLAT TIMING PASS``. Where only misses with a pending row
remain, it ends in ``FLAT TIMING OPEN``, which also exits 0. After a change of
``signoff/pending``, ``make flat-timing FLAT_ARGS=--judge-only`` judges
the figures of the last run again without timing, as long as its inputs are unchanged.

Before the top is routed, ``make flat-timing FLAT_STAGE=placed`` times the placed top.
Its clocks are ideal up to each tile's clock pin, and each tile's own tree is timed from
there with a slew of 20 ps. The top's parasitics are estimated by openroad from the placed
DEF, without the clock nets, which have no tree yet, and the top's inputs have no driving
cell, since the clock ports would drive every clock pin of the top through it. Figures of
such a run are estimates, and the verdict line says so. Without the top's tree, every
register of the top is clocked at 0 ps and every tile register a whole tile insertion
delay later, so paths across a tile pin show about 190 ps of skew that the routed top
will not have. The tile's Liberty view is of
no use with ideal clocks in OpenSTA, which then takes several hundred picoseconds of
macro clock tree delay from the tile pins, so the comparison with the top alone means
something only on the routed top.

Clock skew
----------

We use three measures, in both checks.

- A register's clock arrival is the latency of its active edge from the clock port. That
  is the rising edge for the flops and the falling edge for the lockup latches, which open
  on it. We take the arrival midway between its early and late value, because the 5%
  derates part those by about a tenth of the latency, which is not skew.
- The spread of a set of registers is the latest arrival minus the earliest.
- The skew of a timing path is the arrival at its launching register minus the arrival at
  its capturing register. Positive skew takes time from setup and negative skew from
  hold. A path launched at 200 ps and captured at 185 ps has a skew of 15 ps.

.. list-table::
   :header-rows: 1

   * - check
     - registers
     - corners
     - limit
   * - spread within the tile
     - every flop and lockup latch of the routed tile
     - SS, TT, FF
     - 60 ps
   * - largest path skew within the tile, in either direction
     - launch and capture registers of every timing path in ``func``
     - SS, TT, FF
     - 60 ps
   * - spread across the hierarchy
     - every ``clk`` register of the top and of the eight tiles, and the three SRAM
       clock pins
     - SS, FF
     - 120 ps
   * - largest path skew across the hierarchy, in either direction
     - register paths that cross a tile pin in ``func``
     - SS, FF
     - 120 ps

Within the tile, ``scripts/clock_skew.py`` times the tile alone from its routed netlist,
its SPEF and its functional constraints, without the derates, which the slack checks
already carry. The path skew is OpenSTA's ``report_clock_skew`` without the clock
uncertainty that the report adds. The root clock gate's enable check would count the
whole tree below the gate as skew (about 210 ps), so in the session's copy of the netlist
the gate's enable comes from a port of its own, which no register drives.

Across the hierarchy, the arrivals and the crossing paths come from the flat run in
``func`` mode, where the derates are those of sign-off. The path skew is taken over the
worst path of each endpoint that crosses a tile pin and is launched and captured by
registers. ``make check-skew`` fails when that run is missing, was made from other
netlists than those now in ``build/``, had a fault in one of its ``func`` sessions, or was
made on the placed top, which has no tree.

A figure over its limit fails the check unless ``signoff/pending`` has its row,
``tile_skew_SS`` or ``hierarchy_skew_FF`` for example.
