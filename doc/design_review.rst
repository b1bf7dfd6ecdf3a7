Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and worked
from the requirements and the plan alone. They worked concrete cases through it and
reported the faults they could show. A second reading of the plan added cases S1 to S4.
Each row gives the failing case, its severity, the fix now in the plan, and the test or
run that covers it. "Open" in the last column means that the covering test or run has
not yet passed.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With 16 credits per bank, an aligned FP32 unit-stride copy spends a credit per
       bank per cycle while a credit takes about 16 cycles to come back, so the peak falls
       to 30 B/cycle or below, and credits held by queued words leave deep queues unusable.
     - high
     - 24 credits per bank. Issue reserves a credit only for each bank's first word, and a
       collided word takes its credit when popped. L never exceeds 6. The loop is derived in
       the specification.
     - Bench runs ``+test=workload`` (31.80 B/cycle per tile in the release run of ff43bd0) and ``+test=mixed_stride`` with every credit at the four-cycle maximum; the model's credit-loop figures (*Models and workloads*); the Murphi pipeline model.
   * - R2
     - Registering the top's memory ports makes the collision-free latency 8 cycles at the
       top pins, over the limit of 7, and adds 5,824 flops.
     - medium
     - The top's memory ports are buffered feed-throughs. The tile's memory-port budgets
       are derived from the top's 300 ps.
     - Bench ``+test=workload``: ``read_to_write_cycles`` 5 at the top pins. The tile's memory-port budgets are now derived from the top's with its feed-through, derates and clock offset (specification, Timing budgets). Sign-off ``slack`` on the top in the release run of ff43bd0: every path met, worst +24.5 ps at SS and hold +7.7 ps at FF (*Sign-off of both levels*, release 1.0).
   * - R3
     - Bursts that end at each innermost row run a contiguous 2-D FP32 copy with an inner
       count of 3 at 12 B/cycle (FP8 at 3 B/cycle).
     - high
     - Contiguous dimensions are merged at decode. Crossing a row boundary is decided
       from the model's figures.
     - Bench ``+test=directed``: 32.0 B/cycle.
   * - R4
     - An FP8 or BF16 unit-stride copy whose source and destination differ within a word
       reaches about 30 B/cycle, not 32.
     - medium
     - No datapath change, since the crossbar is 32 by 32 and an unaligned 32-byte window
       needs two rows of one bank. The specification defines a conflict-free copy and the
       model derives the rate.
     - Bench ``+test=directed``: 29.9 B/cycle, against 30 derived in the model.
   * - R5
     - Words left in a queue by a colliding descriptor never drain while a long
       collision-free copy fills every write slot, and a count in issue order could report
       a descriptor complete early.
     - medium
     - The queue age limit forces a free write slot. Each bank retires its writes'
       descriptors in write order with its credit pulses.
     - Bench ``+test=directed``: the colliding descriptor completes in 236 cycles against a bound of 300, and the memory model fails any completion before its last credit; the tile-back unit bench.
   * - R6
     - Single-ported descriptor SRAMs give dispatch half a descriptor per cycle at most, and
       none while the link streams if enqueue has priority.
     - medium
     - Dequeue wins when staging is empty, an empty queue passes a descriptor straight to
       staging, and the 448-byte floor is derived and respected by the workload.
     - Bench ``+test=queue``: 0.434 short descriptors per cycle under a streaming link; the model's dispatch-floor figures.
   * - R7
     - With valid and ready registered at both ends, round robin could send three more
       descriptors to a tile whose two-entry intake had just filled.
     - medium
     - Dispatch counts each tile's free intake slots, returned by ``disp_credit``.
     - Bench ``+test=queue``: all tiles busy with short descriptors and a bound on open descriptors; the top-datapath unit bench.
   * - R8
     - A synchronous reset behind a closed root clock gate leaves gated control state
       unknown, or a write valid stuck at 1.
     - high
     - The gate is enabled while the tile's reset is asserted, and the minimum reset
       length covers every stage.
     - Bench ``+test=random_start`` and ``+test=reset`` from random and all-ones start states; the four-state reset check (``make xcheck``); ``make unit-gate``, which requires the tile's root clock gate open in every cycle of a reset and is seen to fail when the gate drops ``reset_q``.
   * - R9
     - With the completion handshake behind the root gate, the gate could close with
       ``done_valid`` high, and the top would count one completion many times or never.
     - medium
     - A pending completion keeps the gate open, and the handshake runs on the ungated
       clock.
     - Bench ``+test=queue``: ``sem_ready`` held low while all eight tiles finish, each completion counted once; ``make unit-gate``, which holds completions back up to 80 cycles and requires the gate open until each is taken, and is seen to fail when the gate drops the retire unit's busy term.
   * - R10
     - TDO launches on the falling edge of TCK, so a 10 ns output delay against the next
       rising edge leaves no time, and the APB and TAP budgets had been put against
       ``clk``.
     - high
     - APB budgets are against ``pclk`` and TAP budgets against ``tck``. TDO's 10 ns counts
       from the falling edge that launches it.
     - Sign-off's ``sdc`` and ``slack`` checks on the routed top in the release run of ff43bd0: the TAP and APB ports meet their budgets in every mode and corner (*Sign-off of both levels*, release 1.0).
   * - R11
     - The kit's SRAM models OR each write into the old word, so March C- fails on a
       fault-free netlist and the descriptor ring corrupts when it wraps.
     - high
     - The project's own models of both macros, with a plain overwrite and a stuck-bit
       seed, in every RTL and netlist run.
     - Bench ``+test=bist`` (pass, and stuck bits flagged in each SRAM) and ``+test=queue`` (over 256 descriptors and log records); ``make netlist-test`` on the final netlists of both levels: IDCODE, a passing BIST, and a stuck bit in each SRAM flagged.
   * - R12
     - At 2 to 3 W/mm2, with each rail's bumps 71 um apart, the top's drop could reach 3.5 to
       5% against a 1.6% share, while the tile's share went mostly unused.
     - medium
     - Shares of 0.5% for the tile and 1.9% for the top at workload power. The M8 and M9
       mesh is sized from an early top IR run fed at the bumps.
     - Sign-off ``ir`` in the release run of ff43bd0: the tile drops 0.21% of VDD and 0.22% of VSS against its 0.5% share, the top 1.13% of VDD and 1.05% of VSS against its 1.9% share, fed under 16 um pads of the bump array, after the mesh was widened and the spine given M5 and M6 straps (*Sign-off of both levels*, release 1.0). The first layout had dropped 4.05%.
   * - R13
     - 119 by 95 um is 7,000 um2 at 62% before taps, tree and repair, which bring the tile
       to about 67%.
     - medium
     - The outline is sized so that the routed tile sits at 62%.
     - The floorplan check (``make check-tile``) on the placed tile, and ``make check-outline`` on the routed tile: 62.2% at 1.246 to 1 in the release run of ff43bd0 (*sgdma_tile: outline for 62% and a denser M5 grid*; *Sign-off of both levels*, release 1.0).
   * - S1
     - The TAP flops have no reset and ``rst_n`` does not reach them. With ``tck`` parked,
       ``test_mode`` can power up at 1 and block every APB access, or the BIST start can
       power up set and overwrite the descriptor queue.
     - high
     - Test-Logic-Reset clears ``test_mode``. The BIST request is a pulse whose ``clk``
       side reference is loaded in reset, so no power-up state starts a run. Five TCK
       cycles with TMS high are required before ``rst_n`` is released.
     - The TAP unit bench (random power-up state, five TMS-high cycles) and bench ``+test=random_start``.
   * - S2
     - A minimum ``rst_n`` pulse of a few ``clk`` cycles can fall between two ``pclk``
       edges, so the ``pclk`` half of the APB bridge is never reset and the halves
       disagree.
     - medium
     - The minimum length is derived from ``pclk`` as well (64 ``clk`` and four ``pclk``
       cycles), ``rst_n`` is synchronized into ``pclk``, and the ``clk`` half's reset is
       stretched until the ``pclk`` half has been reset.
     - The APB bridge unit bench (resets at 219 points of an access) and bench ``+test=reset`` and ``+test=reset_sweep``.
   * - S3
     - A BIST run started under live traffic makes queue control read March data as
       descriptors, and descriptors accepted meanwhile are lost.
     - high
     - A BIST request holds ``desc_ready`` low, and the run starts only once the queue and
       staging are empty and every tile has completed. Log contents are lost and the
       specification says so.
     - Bench ``+test=bist``: BIST requested under live traffic, no descriptor lost and no test pattern dispatched; the BIST unit bench.
   * - S4
     - The result of a copy whose source and destination overlap depends on stalls, and
       the specification did not say what a read of a byte being written returns.
     - medium
     - The interface specification states that each such byte reads its old or its new
       value. The reference model and the testbench accept both.
     - Bench ``+test=directed``: an overlapping copy checked against old or new values per byte; the reference model's order-free bytes.

Small-queue options
-------------------

Three changes for the throughput at ``QUEUE_DEPTH`` 4 were modelled first
(*Throughput at queue depth 4*) and then read against the specification and the
tile RTL by a reviewer who had no part in them, before any RTL was written. The review
recommends the slot reserved at arrival (2b) with one change, and not the paired rows (3)
for now. The RTL took it with that change in 3d1226e (*Throughput at queue depth 4*, RTL).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - finding
     - severity
     - action
     - covered by
   * - Q1
     - With the slot reserved at arrival, a pop that waits for a credit leaves the
       projected count one word low, and the next collided word overwrites a full queue
       without a stall or an error. The model holds only while every credit comes back
       at most 8 cycles late (7 at L = 6).
     - must fix before RTL
     - Reserve each projected pop's credit at issue too, with a pop bit per bank carried
       down the read pipeline (about 56 flops). A credit shortage then stalls issue as
       today (24.6 B/cycle with credits 9 cycles late, 16.8 with 20).
     - The RTL decides each pop at issue with its credit (3d1226e), with assertions that
       no collided word enters a full queue and no pop finds its queue empty. The
       throughput model with credits 9, 12 and 20 cycles late slows to 24.6, 21.8 and
       16.8 B/cycle, and bench ``+test=late_credit`` keeps data correct with credits up to
       20 cycles late.
   * - Q2
     - The Issue and Reorder queues sections, and protocol rules 2 and 4, describe slots
       reserved at issue and freed on pop.
     - must fix before RTL
     - State the projected count, its invariant (the count equals the queue 8 cycles
       later) and its three conditions in the specification.
     - Specification, Issue and Reorder queues (e3ebb99), and an RTL assertion of the
       invariant (3d1226e).
   * - Q3
     - The pipeline protocol model runs with 3 credits, fewer than its loop, so the
       projection as modelled fails there at once.
     - must fix before RTL
     - Add the projection and the pop bit to the protocol model and rerun its queue,
       ledger and drain properties, with three broken variants whose counterexamples
       become bench cases.
     - ``make model``: the projection, queue, ledger and completion checks pass on two
       banks with 2 credits, and with the drain check on one bank at depth 4
       (*Protocol models*, Results). ``make model-broken``: a decrement in a written
       bank, one without the zero guard, and the pop bit a stage early or late each fail.
       Their three cases run in bench ``+test=directed``.
   * - Q4
     - The retirement counter is sized for ``QUEUE_DEPTH`` unpopped words per bank, and
       queued plus in-flight words reach 9 at depth 4 and 21 at depth 16.
     - should
     - Re-derive its width (at most one more bit).
     - The specification's bound of 8 x (24 + ``QUEUE_DEPTH`` + 5) words, 9 bits at depths
       4 to 20, and an RTL assertion of it (3d1226e). The protocol model finds the bound
       loose by ``QUEUE_DEPTH`` + 5 words.
   * - Q5
     - Only the mixed-stride run uses depth 4.
     - should
     - Run the whole bench at depths 4, 16 and 20, with credits at the maximum, random and
       bunched, a reset under full queues, a check of the projection against the queues
       and mutants on the new terms.
     - Bench ``+test=queue_fill`` (FP32, BF16 and FP8 rows at 2 mod 4 pitches, credits at
       the maximum, random and bunched), ``+test=late_credit`` (credits 8 to 20 cycles
       late: data correct, copies at 31.0 to 23.3 B/cycle), ``+test=reset_full`` and the
       three protocol-model cases in ``+test=directed``, each checking every read and write
       cycle against the projected count; all pass at depths 4, 16 and 20, and each failed
       on a broken copy of the RTL (seven variants). ``make bench-depth DEPTH=N`` runs the
       bench at any depth.
   * - Q6
     - Paired rows make the mixed-stride figure independent of queue depth, help only
       FP32 tiles with a packed source at a 2 mod 4 pitch, and need a decode qualifier
       that is not defined.
     - should
     - Not pursued now.
     - Model figures in the run record.
   * - Q7
     - The run record and the throughput model's description placed a collided word's first write and a slot's
       reuse a cycle early against the RTL (both are at issue + 10).
     - note
     - Corrected in the text.
     - Reading of the RTL against the model.

Area recovery
-------------

The plan to recover the tile's area at ``QUEUE_DEPTH`` 16 (*Area recovery of the tile*)
was read by a reviewer with no part in it, against the requirements, the plan and release
1.0's records, and A1 to A5 came from that reading. The proposed change itself (slot clock
gates and a fixed even or odd source for each slot) was then read the same way before any
RTL was written, against the specification, the requirements and the RTL, which gave B1
to B7.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - A1
     - Clock-gated slots, narrower fields and a gated front together remove at most about
       9,400 of the 14,574 cells that a 55,000-cell tile needs, because each slot still
       picks the first or the second word of a cycle (7,168 choices a tile).
     - high
     - The two words of a cycle land in one even and one odd slot, so an even and an odd
       word per bank feed the slots with no per-slot choice. The cells of a stored bit
       were counted by kind first.
     - The area record's table by unit and kind (``make area-kinds``): the queues went
       from 33,289 to 18,200 cells. Sign-off ``size`` gives 48,670 synthesized cells in the
       ``--record`` run of 60c3907, against the tile's goal of at most 55,000.
   * - A2
     - Scan legs sorted by the gated flag and then by position interleave the 128 slot
       branches and put a lockup latch after almost every slot flop.
     - high
     - Each slot's registers are stitched as one group, and the floorplan and scan check
       bounds the latch count.
     - The floorplan and scan check (``lockup_count``, ``slot_spread``, ``scan_wire``):
       207 latches, 17.4 um, 35.5 mm on the layouts of 60c3907; the scan shift simulation
       of the tile passed on 1185b2c, whose tile has the same placement and chains; port
       skew 15.2 ps in the ``--record`` run of 60c3907 and skew 25.1 ps within the tile
       in ``make check-skew`` (*Area recovery of the tile*).
   * - A3
     - A gate ahead of the burst record, ``bank_used`` and ``bank_queued`` takes about 80 ps
       from the issue-cycle stall, which shares the +5.5 ps credit-ledger path.
     - medium
     - Those registers keep their hold multiplexers. Only the slot enables are gated,
       timed against the gate's clock arrival on the release 1.0 database first.
     - The enable study in the area record; sign-off ``slack`` of the tile in the
       ``--record`` run of 60c3907, where no slot gate's enable is among the worst paths (the
       flow's timer gives the slot gates' enable checks 67.9 ps of slack or more at SS there).
   * - A4
     - The release bars allow nothing open, so a cell goal still pending after three
       attempts would leave no release run.
     - medium
     - The release then comes from a plain ``make signoff`` ending SIGNOFF OPEN at the
       tile, and the README names the open goal.
     - Not needed: the tile met the goal (48,670 cells), and release 1.1 came from
       ``make signoff SIGNOFF_FLAGS=--release``, ``SIGNOFF PASS`` at both levels
       (*Sign-off of both levels*, release 1.1).
   * - A5
     - The whole design was stated as about 529,000 cells, the trial synthesis's figure.
       Release 1.0's own figures give 8 x 69,574 + 16,272 = 572,864. The 10 ps margin aim
       also misses the top's hold of +7.7 ps.
     - low
     - The README states 572,864 for release 1.0. The top's hold joins the margin work.
     - README table (572,864 for release 1.0, 405,632 for 1.1); sign-off ``slack`` of the
       release run of 1.1: top hold +10.3 ps, tile setup +12.6 ps.
   * - B1
     - At an odd depth (5 to 19) the last slot and slot 0 are both even, so two words
       written from the last slot both take the even word and the second is lost.
     - medium
     - At an odd depth the last slot counts as odd for the pick and chooses between the
       two words itself (one 2:1 choice on one slot).
     - ``make bench-depth DEPTH=5``: 15 runs pass, 25.85 B/cycle on the worst tile;
       ``make unit-queue`` at depth 5, and its mutant without the last slot's choice is
       caught.
   * - B2
     - A chain whose back leg ends in a slot group ends on that slot's gated clock, and its
       end latch, a port register, would come about 54 ps from the port registers' mean
       against the 33.3 ps limit.
     - high
     - The back leg takes the slot groups first and the ungated flops last, so every chain
       ends on the ungated or the root-gated clock. The floorplan and scan check fails on
       an end latch behind a slot gate.
     - The floorplan and scan check (``lockups_*``) passes on every chain; sign-off port
       skew of the tile, 15.2 ps, in the ``--record`` run of 60c3907.
   * - B3
     - On release 1.0's placement one slot's 56 flops span a median of 29 by 41 um, so
       stitching them as groups would take the scan wire from 31 mm to about 99 mm.
     - medium
     - Each slot now has a clock net of its own, which placement sees. The check reports
       each group's spread and the scan wire, each with a ceiling.
     - The floorplan and scan check (``slot_spread``, ``scan_wire``). With each slot in a
       strip of its own, a slot spans 17.4 um and the chains 35.5 mm (32.3 mm at release
       1.0); without the strips the new netlist spread a slot over 136 um.
   * - B4
     - The floorplan check's ``root_gate`` passes only with exactly one clock gate.
     - low
     - The root gate is the one on the ``clk`` port's net, as the floorplan finds it. A
       new check counts the slot gates and finds each inside its registers' box.
     - The floorplan and scan check (``root_gate``, ``slot_gates``); it fails on release
       1.0's placement (no slot gates).
   * - B5
     - A slot enable that also loads slots outside the count (an empty queue, or the slot
       after the fill pointer on a single write) passes every test, since such slots are
       rewritten before they are read, yet it restores the slot clock power. A slot gate's
       test enable tied low shows only in the scan shift simulation.
     - medium
     - A bound check in the bench compares every slot gate's enable with its write decode
       and allows at most two adjacent slots a cycle. A queue unit bench counts slot clock
       edges against words written, with slot-gate mutants.
     - ``make unit-queue``: 24 pass, nine mutants caught, among them the enable held open
       when the queue is empty or for free slots and the test enable tied low. The bound
       checker runs in that script only, since the sign-off bench refuses a bind into the
       design; mutants on the slot enables therefore still survive the sign-off
       ``mutants`` check whenever it draws them.
   * - B6
     - Without the per-slot multiplexer, ``now`` (1,024 stamp pins a tile) and the lane ID
       (256 pins) reach the slots through fanout buffers alone, captured behind the slot
       gate, so their hold at FF needs a look.
     - low
     - Time them at FF on the placed and routed tile, and count any hold buffers.
     - Sign-off ``slack`` of the routed tile at FF in the ``--record`` run of release 1.1's
       layouts (mission mode): all 7,168 slot register data pins meet hold by 48.7 ps or
       more, the worst from the stamp register ``now[4]``; the tile's worst hold path is
       elsewhere at +11.1 ps. The hold buffers on the stamp and ID nets were not counted.
   * - B7
     - On the power workload the slots see no collided words, so their gates stay shut and
       full-load power falls, which raises the idle share from 9.3% to an estimated 12 to
       14% against the 15% limit.
     - low
     - No design change. The figure is stated and the idle power check is rerun.
     - ``make check-power`` on the layouts of 60c3907: idle at 12.24% of full load at SS,
       the corner that it judges (9.55% at release 1.0), and 9.08% at TT; sign-off
       ``power`` 10.6 mW a tile on its workload in the ``--record`` run (13.0 mW before).

Functional ECO of release 1.2
-----------------------------

The plan of the functional ECO on release 1.1 (the stray-credit filter and IDCODE version
2) was read by a reviewer with no part in it, against the requirements, the plan and
release 1.1's RTL, scripts and records, which gave E1 to E4.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The gates were first given as a NAND2 of count bits 4 and 3 and an AND2 on the
       pulse. Every tile flop is a scan flop with only QN, so built as written a bank at
       24 credits still counts a stray pulse, and a bank at 7 credits sees a pulse in
       every cycle and writes without credits.
     - high
     - The change is specified as a function. The ECO stage reads each register's output
       pin and its function in the cell library (``IQN`` for every register here) and
       picks each gate for that polarity.
     - The equivalence of the ECO netlist with the patched RTL (``make eco-equiv-tile``,
       exit 0; release 1.1's netlist against the same RTL is not equivalent). The
       stray-credit bench passes on the ECO netlist (``make stray-credit``, 2 seeds).
   * - E2
     - A count of 24 does not mean that no write waits for a credit. After an issue to an
       idle bank the count is 23 for about nine cycles before the write leaves; a stray
       pulse then is kept, the read pointer passes the write pointer, the write's real
       credit is later dropped, and its descriptor never completes.
     - high
     - A pulse is dropped when the bank's write-order ring is empty: read and write
       pointers equal and the count not 0. The specification derives that at most nine
       credits are reserved and not yet written, so equal pointers with a count of 0 can
       only mean a full ring.
     - The stray-credit bench, with a pulse 0 to 9 cycles after an issue to an idle bank
       and 1 to 9 cycles after the last credit before the gate closes, on every bank,
       besides the windows at rest and across a closed gate (168 cases a seed). It fails
       on release 1.1's RTL, passes on the patched RTL and release 1.3's tile netlist,
       and catches seven mutants of the filter.
   * - E3
     - Decoding bits 4 and 3 of the count differs from an RTL compare with 24 on
       unreachable counts (25 to 31), and equivalence compares register by register from
       matching start states, so ``equiv`` and ``rtl`` fail at the tile.
     - high
     - The RTL states the function that the gates implement on every state: pointers
       compared bit for bit and the count compared with 0.
     - Sign-off ``equiv`` (5 of 5) and ``rtl`` (6 of 6) of the tile's ECO configuration
       in the ``--record`` run of f4a04a3's layouts.
   * - E4
     - Every free site holds a filler cell, so new cells displace fillers, and the
       ``[frozen]`` placement item fails on the removed start cells.
     - medium
     - Goals hold removed, resized and moved cells to none. The command does not count
       filler cells as cells: with the 509 removed fillers listed under ``except``, its
       ``listed`` item failed because no name matched a change, so the list is left out.
       The ECO stage lists the fillers that it removed and stops if any other start cell
       is gone, resized or moved.
     - Sign-off ``frozen`` and ``goals`` of both ECO configurations in the ``--record``
       run of f4a04a3's layouts: no placement change, 0 cells removed, moved or resized,
       118 and 6 cells added, 305 and 16 nets rerouted.

Functional ECO of release 1.3
-----------------------------

Release 1.2 showed four faults at its pins, each in a case that the interface, the TAP
document or the specification gives an outcome for. They gave F1 to F4, and release 1.3
mends each at its cause as an ECO of release 1.2's layouts.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - ``test_mode`` from ``tck`` overrode the ``clk`` synchronizers of the APB request,
       the BIST request, ``presetn`` and the ``pclk`` half's reset report without a
       synchronizer of its own. When SCAN_CTRL set it in the last ``pclk`` cycle of an
       APB write, the ``clk`` half dropped its acknowledge, the ``pclk`` half started the
       same write again, and the next access completed with the stale response. A BIST
       request under ``test_mode`` followed by Test-Logic-Reset after none or one
       Run-Test/Idle cycle started a run.
     - high
     - ``test_mode`` enters ``clk`` through one ``sgdma_sync``, whose copy is the
       override. The bridge's ``clk`` half keeps acknowledge while that copy is 1, and
       the BIST request's reference reads 1 while it is 1. The test modes hold the TAP's
       flop and the copy by case analysis, the functional mode leaves them free, and the
       crossing has its own entry in the top's sign-off configuration.
     - ``make top-faults``: the ``test_mode`` bench sweeps the Update-DR in 1 ns steps
       across the second of two APB writes and across five accesses back to back, then
       clears ``test_mode`` and reads and writes, and requests BIST under ``test_mode``
       before Test-Logic-Reset after 0, 1 and 2 Run-Test/Idle cycles. It runs at depths
       16 and 4 and at eight ``pclk`` phases across one ``clk`` period. It fails on
       release 1.2's RTL at every phase (20 of 142 trials of the write pair, 40 of 251
       back to back, and a run after 0 and 1 cycles) and passes on release 1.3's.
   * - F2
     - The BIST done bit rose on the ``clk`` edge on which busy fell, and the six status
       bits cross to ``tck`` one by one. With the done bit's path 150 ps longer than
       busy's, a poll read busy 0 with done 0 (0x00 for a pass).
     - medium
     - done is set two ``clk`` cycles before busy falls, with the fault bits, and the
       status crossing's reason in the top's sign-off configuration says why the bits
       can be read together.
     - ``make top-faults``: the ``bist_done`` bench delays the done bit by 150 ps against
       busy and puts a capture at 100 phases across the fall of busy at 12 poll
       alignments. It fails on release 1.2's RTL (11 of 1,200 trials read 0x00) and
       passes on release 1.3's, and passes on both with the delay at 0.
   * - F3
     - Dispatch counted a completion as taken when it landed at the top, before the
       round-robin arbiter took it. With the semaphore link stalled and the arbiter at
       its limit of records in flight, a fence was dispatched and its record was sent
       ahead of three earlier ones, and STATUS showed tiles idle whose completions were
       still waiting.
     - high
     - Dispatch counts a completion when the arbiter takes it. In the ECO each tile's
       ``completed`` register loads what the arbiter's ``place_freed`` register of that
       tile loads.
     - ``make top-faults``: the ``completion_taken`` bench, on the ports only, runs the
       fence case with link stalls of 130, 500 and 1,500 cycles and the STATUS case with
       1,200, 4,000 and 8,000. It fails on release 1.2's RTL (the fence's record at
       sequence 5 at 500 and 1,500, STATUS 0x00000000 at every stall) and passes on
       release 1.3's at every stall (sequence 8, STATUS 0x00e00000). At 130 the link
       opens before the fence completes, so release 1.2 passes that stall too.
   * - F4
     - A word that waited longer than the queue stamps cover (256 cycles at depth 16, 128
       at depth 4) read young once it reached the head, and the age hold stopped for
       about 62 cycles.
     - medium
     - Each queue counts the words queued before the last two marks, one every
       ``QUEUE_AGE_LIMIT`` cycles, and a word queued before the earlier one sets the head
       age to its maximum. The stamps are at least 8 bits at every depth.
     - ``make queue-age``: the bench holds a bank's credits for 8 to 4,110 cycles after
       two, three or four words are queued, in every bank, sweeps the pops through all 64
       phases of the mark, and checks that a hold comes within nine cycles of the limit
       and that no hold comes for words under it. It fails on release 1.2's RTL at depths
       16 and 4, passes on release 1.3's at depths 16, 4 and 20, and fails on each of 16
       edits of the word counts. The sign-off command runs it on the tile's netlists as an
       extra bench (``--record`` run of 79fed4a and the tile's run after it).
