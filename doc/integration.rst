Integration notes
=================

Baraboo-SIC is delivered as a hard block for chip integration. ``make handoff`` builds its views from the
signed-off databases into ``build/handoff/``, reads each one back, times the block's Liberty against flat timing,
and writes a manifest. This page says what the views are, what you must provide around the block, and how to start
it.

Views
-----

.. list-table::
   :header-rows: 1

   * - view
     - files
     - how to read it
   * - layout
     - ``baraboo.gds`` (top cell ``baraboo``, lanes merged), ``lane.gds``
     - Stream in as it is. The outline starts at the origin and equals the LEF's ``SIZE``.
   * - abstract
     - ``baraboo.lef``, ``lane.lef``
     - Read after the kit's technology and cell LEFs. Every layer that the block uses is blocked over the die.
       The supplies are ``VDD`` and ``VSS`` on TopMetal2 (TopMetal1 for the lane).
   * - timing, functional mode
     - ``baraboo_{slow,typ,fast}.lib``, ``lane_{slow,typ,fast}.lib``
     - Read one corner a session. The checks carry the block's 5% derates, so derate the delay arcs at chip level
       and not the checks. Give the clock ports a real driver.
   * - netlists
     - ``baraboo.v``, ``baraboo_pg.v`` with supply pins, ``lane.v``, ``lane_pg.v``
     - Link the top with the kit's cells, ``lane.lef`` and ``lane_CORNER.lib``, or with ``lane.v`` for flat timing.
   * - parasitics
     - ``baraboo_CORNER.spef``, ``lane_CORNER.spef``
     - Read on the matching netlist, one file a lane instance (``read_spef -path``) for flat timing. They are the
       sign-off extraction, with capacitance scaled by 1.12, 1.0 and 0.88.
   * - constraints
     - ``baraboo_{func,shift}.sdc``, ``lane_{func,shift}.sdc``
     - Read on the routed netlist, then propagate the clocks. The reference pins of the port budgets are resolved.
   * - sky130 reference
     - ``baraboo_sky130.v`` with its SDC and synthesis timing and area reports
     - Synthesis only, with ideal clocks and no layout.
   * - manifest
     - ``MANIFEST.csv``
     - Gives each file's level, kind, corner, mode, size and SHA-256, and the commit that built it.

The Liberty view of the top was compared with flat timing of both netlists on the sign-off parasitics, arc by arc
at each port. On the release layouts all 3,414 arcs at the three corners agreed within 5% or 10 ps (``make
handoff``), the largest difference being 25 ps (0.4%) on the slow clock-to-output arc of ``scan_out[8]``, a path
from a lane register, whose view comes from the lane's own extraction. The lane's
views are modelled in the functional mode only, so timing in the shift mode through a lane's view is approximate.

Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins
   * - south, from the west corner
     - Metal4
     - ``clk`` at 9.36 um from the corner, ``pclk``, ``rst_n``, ``presetn``, the APB pins, ``irq``, ``test_mode``,
       ``scan_en``, ``scan_in[19:0]`` and ``scan_out[19:0]``
   * - west
     - Metal3
     - ``sample_*`` and ``residual_*`` (68 pins)
   * - north, west end
     - Metal4
     - ``dec_sym_*`` and ``dec_est_*`` (99 pins)
   * - over the die
     - TopMetal2
     - ``VDD`` and ``VSS``, horizontal straps across the whole width

Signal pins are 0.2 um wide on a 0.96 um pitch. Keep a channel of at least 20 um free of other blocks along the
west, south and north edges, where the pins are, and bring the chip's wires to them on their own layer or above.
The block routes on Metal1 to TopMetal1 everywhere inside its outline, so nothing of the chip may cross it below
TopMetal2.

Clocks and timing
-----------------

You provide ``clk`` at 8.5 ns and ``pclk`` at 25 ns, with no fixed phase between them. In scan shift both run at
40 ns. The port budgets (Baraboo-SIC interface, Port timing) count from an external register whose clock latency
equals the mean latency of the block's port registers, so chip-level timing must use propagated clocks and the
block's timing views, which carry that latency. A register that drives an input of the block can change from 0 ns
after its edge, and the block holds it for its own hold check.

The clock latency from each clock pin to the block's registers on the final layout is given below, by corner, as
flat timing of the final netlists with the sign-off extraction reads it (functional mode, on the
hand-off SPEF). Skew across both levels is 0.550 ns by the clock report, and the worst clock-path slew 0.256 ns.

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk``, top registers: mean (range)
     - ``clk``, lane registers (range)
     - ``pclk``: mean (range)
   * - slow, 1.08 V, 125 C
     - 3.423 ns (2.917 to 3.561)
     - 2.859 to 3.410 ns
     - 0.944 ns (0.841 to 0.957)
   * - fast, 1.32 V, -40 C
     - 1.507 ns (1.274 to 1.625)
     - 1.284 to 1.555 ns
     - 0.406 ns (0.359 to 0.420)

Both clocks carry a clock-path transition limit in the SDC of every mode, 0.30 ns on ``clk`` and 0.20 ns on
``pclk``. The block meets it on every pin of both trees at every corner, so the chip only has to deliver an edge
within it at the clock pins.

Resets and start-up
-------------------

Both resets are active low and can be asserted asynchronously. Hold each low for at least 100 ns with both clocks
running. After a core reset the block is disabled: write the decoder's current sample count to ``HEAD``, then set
``CTRL.ENABLE`` in a second write. Only then does ``sample_ready`` rise. Send a burst on ``dec_sym`` only after all
its samples have been sent on ``sample`` and 24 more cycles have passed, since a burst whose samples are not yet in
the window is rejected.

Power
-----

The block is fed on its TopMetal2 straps, which run across the whole die: connect the chip's grid to every strap.
The static IR drop limit of 3% a rail is shared out as 1.5% in the lanes and 1.5% at the top. The block's own drop
is taken with every TopMetal2 strap as an ideal source, so the chip's grid must keep its own drop to the straps
within what is left of the chip's budget. The drop of the chip's grid, and any drop from bumps or pads, is not in
the block's figures.

Test
----

``test_mode`` high bypasses both reset synchronizers, and ``scan_en`` high shifts all 20 chains of the top: chain 0
holds the 86 ``pclk`` registers and chains 1 to 19 the ``clk`` registers of the top, and 16 of them run through
the four lanes' four chains each. Hold both low in functional use. Shift at 40 ns on both clocks. Capture is not
simulated and no test patterns are delivered.

Revision 1.1
------------

Revision 1.1 adds the ``STALLED`` interrupt (``IRQ_STATUS`` and ``IRQ_ENABLE`` bit 3) and reads 0xBA5C0101 from
``ID``, as the interface's Registers by revision gives. Nothing else that you see at the pins or in the registers
changes: ports, pin places, outline, supplies, clocks, port budgets and resets are those of revision 1.0, and the
lanes are the same partitions.

The change was made on revision 1.0's routed top by a change order, not by a new layout, so every cell and wire
of revision 1.0 keeps its place except around the 82 added and 17 removed cells in the register file and the
path from the sample port. ``make handoff`` builds revision 1.1's top views from that database (the lane's views
are unchanged); ``make handoff HANDOFF_RELEASE=1.0`` still gives revision 1.0's. Port timing moved by no more than
the views' rounding: the top's Liberty again agrees with flat timing within 5% or 10 ps on all 3,414 port arcs,
largest +0.025 ns at slow on ``scan_out[7]``.

The scan chains keep their ports and count. Chain 17 holds three more flops (1,066), so a shift through the top
takes 1,322 cycles of ``clk``.

Software that reads ``ID`` can tell the revisions apart. On revision 1.0, bit 3 of ``IRQ_STATUS`` and
``IRQ_ENABLE`` reads as 0 and ignores writes, so a driver that sets ``IRQ_ENABLE`` bit 3 works on both.

The 125 MHz grade
-----------------

Release 1.2 is revision 1.1 at 8.0 ns, laid out anew. You provide ``clk`` at 8.0 ns; ``pclk``, the shift clocks,
the port budgets in nanoseconds, the resets, the pins and their places, the outline and the supplies are those of
revision 1.1, so the block takes the same place in the chip floorplan. Build its views with ``make handoff
HANDOFF_RELEASE=1.2``; they carry the same names as revision 1.1's. The lane inside is one row taller than in
revision 1.1, which only its own views show.

The clock latency on the final layout of the grade, as flat timing of the final netlists with the sign-off extraction reads it (functional mode):

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk``, top registers: mean (range)
     - ``clk``, lane registers (range)
     - ``pclk``: mean (range)
   * - slow, 1.08 V, 125 C
     - 3.263 ns (2.770 to 3.415)
     - 2.821 to 3.291 ns
     - 1.051 ns (0.913 to 1.081)
   * - fast, 1.32 V, -40 C
     - 1.446 ns (1.225 to 1.538)
     - 1.241 to 1.479 ns
     - 0.438 ns (0.369 to 0.466)

Skew across both levels is 0.494 ns by the clock report, and the worst clock-path slew 0.229 ns. The scan chains
keep their ports and count; a shift through the top takes 1,321 cycles of ``clk``.

Release 1.3 and metal-only changes
----------------------------------

Release 1.3 is revision 1.1 at 8.0 ns laid out anew with spare cells in both levels, as the base for changes in
metal alone. Clocks, port budgets, resets, pins and their places, the outline and the supplies are those of
release 1.2, and ``ID`` still reads 0xBA5C0101. Build its views with ``make handoff HANDOFF_RELEASE=1.3``; beside
the usual views they hold ``baraboo_spares.csv`` and ``lane_spares.csv``, which list every spare cell and revision
cell of the level with its type, cluster, place and orientation. The lane inside is two rows taller than release
1.2's (731.52 x 1,413.72 um), which only its own views show.

Each spare cluster holds two-input NAND and NOR gates, a three-input NAND and NOR, an AND-OR-invert gate, two
inverters, a 2:1 mux, an XOR, a 4x buffer and a flop with reset, beside three tie-low cells that tie every input
(the plan, Spare cells and revision cells). Outputs are open, and the flop's clock pin is already on ``clk``. The
lane holds 18 clusters, four rows of four over the core and one each among the sequencer's and the table's
registers; the top holds 28, on a grid through the west strip, the crossbar band and both bank bands, with four
at the register file, three at the dispatch and two at the APB bridge. No standard cell of the lane lies more
than 196 um from a cluster, and none of the top more than 379 um.

The minor revision in ``ID`` bits 7 to 0 comes from eight revision cells in one row beside the register file,
at x 276.96 to 307.68 um, y 1,175.58 um of the top. Bit *n* is the pair ``u_registers.u_revision.g_bit[n].u_high``
(tie-high) and ``u_low`` (tie-low), abutted, and its wire reads one of them: bit 0 the tie-high, bits 1 to 7 the
tie-low, which gives 0x01. Each pair is drawn so that a change of Metal2 alone selects its other cell:

- the bit's wire reaches the cell it reads through Via1 and runs on one Metal2 track across the pair's row, with
  no Via2 and no other net's Metal2 or Metal3 over the pair;
- the other cell's output has its own Via1 and a Metal2 arm that ends 0.3 um short of that track;
- to select the other cell, cut the track between the first cell's stub and the arm (0.21 um of Metal2) and fill
  the 0.3 um gap with Metal2. Nothing else changes on any layer.

The hand-off's ``baraboo_revision.csv`` gives each bit's cut and fill boxes in um, with the vias of both cells.
``make r13-revision-change`` makes the change of every bit on the routed GDS and checks it there: the GDS differs
on Metal2 alone, by exactly the cuts and fills; the changed layout reads 0xFE and the drawn one 0x01 (each wire
traced from the row's edge to the cell it reaches, Metal1 to Metal3); and the change breaks no Metal2 width,
spacing or area rule near the pairs. ``doc/revision_switches_13.png`` shows the pairs as drawn and as changed.
A new minor revision is set this way, and the change's RTL, bench and equivalence check take the new value in
the register file's ``MINOR_REVISION`` parameter (the wrapper's ``VALUE``).

A metal-only change is made as follows:

1. Write the functional change as a patch on release 1.3's copy, and synthesize it, so that the new logic is
   known gate by gate.
2. Map each new gate onto a spare of its kind in a cluster near its loads (``*_spares.csv`` gives the places),
   a new register onto a spare flop, and a buffer onto the 4x buffer or a pair of spare inverters. A spare flop's
   reset pin is tied low, so a register that must leave reset takes ``rst_n``'s wire or a tie-high.
3. On the final routed database (the top's ``6_eco``, the lane's ``6_final``), cut the spares' inputs from their
   ties and connect them and their outputs to the change's nets, with every cell left in place. Keep the wire of
   every released net and route only the new branches, with every other wire held, so that the masks above the
   layers you route keep their shapes; release 1.4 routed on Metal1 to Metal4 alone this way (Revision 1.2,
   below). The base layers, the contacts and the power grid stay as released.
4. Check the change with sign-off on a configuration of its own whose ``[frozen]`` table starts from release
   1.3's routed database and keeps ports, pins, pin order, outline, every cell's placement and the clock tree
   (``keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]``), so that sign-off fails on a
   moved, added or removed cell; its ``equiv`` and ``rtl`` checks hold the patched netlist to the
   changed RTL, and the bench of the changed copy runs on it. Compare the new GDS with release 1.3's on every
   layer below Metal1 and expect no difference.

Revision 1.2 (release 1.4)
--------------------------

Release 1.4 is revision 1.2, made in metal alone on release 1.3's routed top: ``IRQ_STATUS`` and ``IRQ_ENABLE``
gain bit 4 ``IDLE``, set when the block's work drains (interface, Registers), and ``ID`` reads 0xBA5C0102. Every
cell, the clock tree, the pins and every layer below Metal1 are release 1.3's, and so are Metal5, TopMetal1,
TopMetal2 and their vias; only Metal1 to Metal4 and Via1 to Via3 differ. The lanes are release 1.3's, with its
views. Build release 1.4's views at commit ``32e96d9`` with ``make handoff HANDOFF_RELEASE=1.4``, since later
commits build release 1.5 in place of the change. ``baraboo_spares.csv`` then marks the 20 spares that the change
uses as ``spare used``, and ``baraboo_revision.csv`` is release 1.3's table with each bit's state and the cell that
it now reads.

Software tells the revisions apart by ``ID``. On revision 1.1, bit 4 of both registers reads 0 and ignores
writes; on revision 1.2 it is ``IDLE``. The minor revision 0x02 is drawn by the revision cells of bits 0 and 1,
each changed in Metal2 by release 1.3's cut and fill, so ``baraboo_revision.csv`` reads ``changed`` for them and
``as drawn`` for bits 2 to 7. A further revision on this layout can change any other bit the same way, or bits 0
and 1 back.

The three new registers (the copy of busy, ``IDLE`` and its enable) are spare flops, each behind a spare mux as
its scan mux, in chain 17 between ``reject_count_q[29]`` and ``reject_count_q[30]``. Chain 17 then holds 1,067
elements, and a shift through the top takes 1,323 cycles; the chain's ports and order are otherwise unchanged.
Clock latency and skew are release 1.3's, since no sink of the tree moved.

Release 1.5
-----------

Release 1.5 is revision 1.2 laid out anew at 8.0 ns, in the die, pins, clocks, port budgets and supplies of
releases 1.2 to 1.4, with release 1.3's lanes and their views. ``ID`` reads 0xBA5C0102, as on release 1.4, so
software cannot tell the two apart by ``ID``. The top keeps release 1.3's spare pool (28 clusters) and revision
row, placed anew: the pairs stand at x 221.76 to 252.48 um, y 1,205.82 um, with their switches drawn for 0x02
(bit 1 reads the tie-high, the others the tie-low), so a later change in metal starts from release 1.5's routed top
as the steps above describe. Build the views with ``make handoff
HANDOFF_RELEASE=1.5``, which gives the spare lists and the revision table as release 1.3 does, and release 1.5's
sky130 reference.

Three rules of the interface hold on release 1.5 where the RTL of releases 1.0 to 1.4 broke them:

- A write to ``HEAD``, ``CODE`` or ``GAIN_SHIFT`` ends with ``apb_slverr`` while the dispatch is busy, as while
  ``CTRL.ENABLE`` is set or a lane is busy (interface, Registers). Software that waits for ``STATUS`` bits 2 and
  7 to 4 to clear before such a write works on every release.
- Once ``CTRL.ENABLE`` is cleared, ``dec_sym`` takes the rest of every burst whose header it has transferred and
  then no further header or malformed word (interface, Window). On earlier releases ``dec_sym_ready`` could stay
  low in mid-burst until ``ENABLE`` was set again.
- An APB reset during a write drops it or lets it take effect as issued, never on the address or data that the
  master drives in reset (interface, Clocks and resets).

Release 1.6
-----------

Release 1.6 is release 1.5 laid out anew by release 1.5's flow, in the same die, pins, clocks, port budgets and
supplies, with release 1.3's lanes and their views. ``ID`` reads 0xBA5C0102, as on releases 1.4 and 1.5. The top
keeps release 1.3's spare pool and revision row, placed anew: the pairs stand at x 264.96 to 295.68 um, y 1,134.00
um, between two of the supply straps, with their switches drawn for 0x02 as in release 1.5. Build the views with
``make handoff HANDOFF_RELEASE=1.6``.

One rule of the interface holds on release 1.6 where the RTL of releases 1.0 to 1.5 broke it: ``STATUS`` bit 2 is
set from the transfer of a burst's header on ``dec_sym`` (interface, Registers). On earlier releases the bit was
set only once the dispatch had taken the header from the port's queue, two cycles or more after its transfer. When
a rejected burst ended with the next header waiting in the queue and no lane busy, ``STATUS`` read idle for one
cycle, ``IDLE`` was set, and a write to ``HEAD``, ``CODE`` or ``GAIN_SHIFT`` in that cycle was taken. Software that
clears ``ENABLE`` and waits for ``IDLE`` before such a write could so be told that the work had drained while a
burst that the block had taken was still to run. On release 1.6, ``IDLE`` stays clear until that burst has run.

What was not checked
--------------------

- The chip's grid, bumps and pads are not in the IR drop.
- Timing of the shift mode through the lane's views, which model the functional mode only.
- Capture in scan mode, and scan shift with cell delays (the shift simulation has none).
- Crosstalk beyond what the sign-off extraction's coupling gives.
- A change of revision bits other than 0 and 1 was checked near the pairs only (Metal2 alone differs, the wires
  trace to the other cells, Metal2 width, spacing and area); bits 0 and 1, changed in release 1.4, went through
  its full sign-off.
