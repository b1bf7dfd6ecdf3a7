Clock tree of sgdma_tile
========================

The tile's clock enters at the middle of the south edge and splits there. A short ungated
net feeds the root clock gate and the intake, completion and gate-enable registers, and
the gate's output feeds the other 14,096 registers. The tree is built below both in one
run of the tree builder (``make clock-tile``), from the placed database with 14,634 clock
sinks, and is then repaired at SS and FF together.

First tree and its buffers
--------------------------

With no cell list, the tree builder chose RVT buffers (444 of 514 were BUFx10) and came
to 288 to 307 ps of insertion delay at SS. The budgets of the tile's ports count from the
mean clock arrival, so the depth of the tree costs nothing at the ports by itself, but the
5% derates act on all of it. A read-data register next to its pin then missed hold by
69.5 ps at SS before repair::

   u_back.u_readpipe.read_data[102]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  334.46  264.93  -69.54 (VIOLATED)

That input's delay counts from a register near the mean at its early (0.95) latency, while
the read-data register, one of the last reached, is taken at its late (1.05) latency.
Every register along the north edge is in this position, so the gap grows with the
insertion delay. We gave the tree builder the SLVT buffers only, which took the insertion
to about 210 ps and the worst hold miss before repair to 56 ps. The remaining misses are
the 264 memory-port inputs with a minimum delay of zero, which hold repair pads.

Slew and skew
-------------

A first version bounded the slew at the register pins and the skew with options of the
tree command that OpenROAD does not have. The flow keeps to OpenROAD's commands, so the
clock stage now sets a slew limit of 50 ps on the clock path at SS before the tree is
built, and the tree builder takes it as its aim. It built the register pins for 38.5 ps
at SS, and the worst pin of the tree came to 38.8 ps at the typical corner on the routed
tile, against the limit of 60 ps there. A limit of 40 ps gave the same timing with 648
buffers in place of 353. The skew is left to the tree builder, which gives 14.1 ps for
the tree itself and 51.5 ps with the early and late derates on the two ends.

Hold is repaired to 10 ps, which leaves room for the few picoseconds that flat timing of
the top reads worse. The short port inputs still end under that once extracted, and the
route stage pads them there (see the routing record).

Two fixes from later stages
---------------------------

The floorplan puts ``clk`` at the exact centre of the south edge, which is between two
M5 tracks. The first detailed route ended with one marker on the pin itself::

   violation type: RightWayOnGridOnly
     srcs: net:clk
     bbox = (82.2300, 0.0000) - (82.2540, 0.1920) on Layer M5

The clock stage now moves the pin to the nearest free M5 track, 6 nm away, before the tree
is built. Placing the pin on a track in the floorplan would make this step unnecessary.

A timing-only sign-off run of the first routed tile failed its electrical check, because
82 spine inputs drove the intake's logic directly. The clock stage now starts with
``buffer_ports``, which added 521 input and 505 output buffers (BUFx3, SLVT), and lost
nothing at the placed timing.

Results
-------

.. list-table::
   :header-rows: 1

   * - tree
     - buffers
     - insertion at SS (ps)
     - tree skew (ps)
     - setup before repair, SS (ps)
     - hold before repair, SS (ps)
   * - builder's choice (RVT)
     - 514
     - 288 to 307
     - 18.4
     - -15.5
     - -69.5
   * - SLVT buffers
     - 683
     - 210 to 219
     - 9.3
     - -8.8
     - -56.3
   * - SLVT, with the slew and skew bounds of the first version
     - 335
     - 207 to 220
     - 13.0
     - -6.0
     - -59.0
   * - SLVT, port buffers, 50 ps slew limit on the clock path (final)
     - 353
     - 203 to 217
     - 14.1
     - -12.1 (``done_info[2]``)
     - -39.5

After repair and detailed placement the final clock stage ends at +11.8 ps setup at SS
and +10.0 ps hold at FF on placement estimates, with 1,577 hold buffers and 56.2%
utilization. The timer's clock latency spans 176.7 to 228.1 ps at SS and 115.0 to
146.7 ps at FF, derates included. The stage takes 40 to 60 s on 8 threads while other
jobs run.
