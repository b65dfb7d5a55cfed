Baraboo-SIC on IHP SG13G2: the plan
===================================

Baraboo-SIC is the iterative channel re-estimation canceller of a satellite return-link demodulator. The decoder
finds Enhanced Spread Spectrum Aloha bursts (spreading factor 16, 64 QPSK symbols, two samples per chip, so 2,048
samples a burst) and hands each one to the block with its symbols and a first frequency. The block regenerates the
burst's replica, fits its gain and frequency segment by segment against the received samples, and subtracts it from a
sliding window in place, so that weaker bursts surface when the decoder looks again. This page is the
specification's plan: the units, the memories, the slot schedule, the clocks, the budgets and the floorplan, with
their sizes derived. What is seen at the ports and registers, and the arithmetic bit for bit, is in the interface
specification (Baraboo-SIC interface).

The block runs at 8.5 ns (117.6 MHz) at the slow corner (1.08 V, 125 C) with 5% on-chip variation. It was a
sky130 design on dual-port macros, and IHP SG13G2 is now the product. The sky130 build stays as a synthesized
reference of the same RTL at 12.5 ns.

Data flow
---------

Samples enter on ``sample`` at up to one a cycle and are packed two to a word into the window, a circular buffer of
4,096 words in eight banks. When the window is full, each new word first pushes the oldest word out on ``residual``.
Bursts arrive on ``dec_sym`` as seven words. The dispatch accepts a burst if all its samples are in the window, and
loads it into one of four lanes. A lane keeps up to 32 bursts and runs one pass at a time over them, in the order of
its run queue (Baraboo-SIC interface, Where requests meet). A pass walks the burst's eight segments of 256 samples.
For each segment the lane reads the residual, correlates it with the replica, updates the segment's gain and the
burst's frequency, and subtracts the change of the replica in place. After its last pass a burst's eight estimates
leave on ``dec_est``.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - level
     - function
   * - slot counter
     - top
     - counts slots and tells each lane which banks it owns
   * - window banks (8)
     - top
     - one ``sram_512x64`` each, with its request, read-modify-write, forwarding and capture registers
   * - crossbar
     - top
     - routes each bank edge to its owner, and each lane's read data back, from beside the banks
   * - sample unit
     - top
     - packing, head and tail, the fence, acceptance and eviction in one place, the residual queue
   * - dispatch
     - top
     - burst parser, acceptance request, lane choice, load links, estimate merge, rejection words
   * - APB bridge and registers
     - top
     - four-phase crossing from ``pclk``, register file in the core domain
   * - replica generator
     - lane
     - symbols times the code chips into the ``TAPS``-tap filter, adders only, loaded in one cycle
   * - NCO and replica rotator
     - lane
     - phase ramp about the segment centre at the new frequency, phasor table, complex multiplier
   * - gain rotator
     - lane
     - the old replica's gain term at the old frequency, ahead of the recursion
   * - correlator and scaler
     - lane
     - one complex multiplier, as r · conj(u) with a 40-bit accumulator, then as u · (g' - q)
   * - estimator
     - lane
     - gain update in one stage, CORDIC angle and frequency estimate between segments
   * - sequencer and burst table
     - lane
     - slot-locked word sequencer, 32 bursts, run queue, stores, estimate readout, the oldest start

Memories
--------

.. list-table::
   :header-rows: 1

   * - wrapper
     - IHP macro
     - use
   * - ``sram_512x64`` (8 at the top)
     - RM_IHPSG13_1P_512x64_c2_bm_bist, 784.48 x 191.34 um
     - window bank: words of two samples
   * - ``sram_256x16`` (1 a lane)
     - RM_IHPSG13_1P_256x16_c2_bm_bist, 236.80 x 118.78 um
     - symbols: one word of eight symbols for each segment, at {slot, segment}
   * - ``sram_256x48`` (1 a lane)
     - RM_IHPSG13_1P_256x48_c2_bm_bist, 596.48 x 118.78 um
     - stored state: gain I, gain Q and frequency for each segment, at {slot, segment}

The banks are single-port, so the lanes' correlation reads, their read-modify-writes and the sample unit share one
port. The bank macro's clock-to-output is 6.42 to 6.56 ns at the slow corner, so its data goes straight into a
register beside the pins, and forwarding and muxing follow in the next cycle.

Slot schedule
-------------

The banks are shared by time slots, with no arbitration. A slot is two edges, a read edge and a write edge. In slot
*s*, lane *i* owns the read edge of bank (*s* + 2\ *i*) mod 8 for correlation and of bank (*s* + 2\ *i* + 3) mod 8
for read-modify-writes. The eight owners of a bank's read edges, by (*s* - *b*) mod 8, are the correlation of lanes
0, 3, 2, 1 at 0, 2, 4, 6 and the read-modify-write of lanes 2, 1, 0, 3 at 1, 3, 5, 7, so each read edge has exactly
one owner and a bank's correlation and read-modify-write edges alternate. The write edge of slot *s* belongs to the
read-modify-write owner of slot *s* - 2. The sample unit takes the edges that their owners leave idle. A lane walks a
segment one word a slot, which is one sample a cycle, and is in one kind of pass at a time, so it leaves its other
bank idle. With all four lanes busy, each bank still has four idle read edges and at least four idle write edges in
every eight slots, while the sample unit needs one of each every sixteen cycles.

These counts do not give the sample rate with the window full, since the idle read edges fall in a fixed pattern.
Call (*s* - *b*) mod 8 the phase of a read edge. A lane walks its words one a slot through the banks in turn, so it
always reads at its correlation phase or at its read-modify-write phase, as listed above. With the window full and
a sample every cycle, the sample unit evicts the next word in every slot, so its eviction reads keep one phase too.
An eviction whose edge the owner uses waits one slot. That moves the evictions on to the next phase and costs one
word period, two refused samples. The evictions therefore move on only past phases in use and stay at the first
idle phase that they reach.

Each lane at work uses two phases. With one, two or three lanes at work, 6, 4 or 2 phases are never used and the
longest run of used phases is 1, 2 or 4, so the evictions settle after at most four lost slots, or eight refused
samples, and then take one sample a cycle.

The first eviction after a pause of the samples, or after the window fills, can cost one more sample. The sample
unit asks for it in the cycle after the transfer of the first sample that waits for it, a request is registered
only at an even edge, and the eviction is taken at the read edge two edges later. With its phase idle, it therefore
lets the first sample in during the third or fourth cycle after that sample's transfer, by the parity of the
transfer. The input queue takes four samples before it refuses one, because its ready keeps room for the sample on
its way and one more, so a wait of four cycles refuses the fifth sample. Each slot that the first eviction waits at
a used phase refuses two more, as above, and after it the evictions keep step with the slots. With up to three lanes
at work, at most nine samples are therefore refused while the evictions settle after the window fills or after a
pause, and at most eight when another lane starts work. With no lane at work, at most one is refused. With four lanes every phase is used, each by one stream of its lane for
128 or 129 of the 264 slots of a segment, and the evictions keep moving. To pass a phase twice, they must go round
all eight phases in between, including the other phase of the same lane, which is idle for as long as the first is
in use. The two passes therefore fall in two streams of that phase, which start at least 264 slots apart. Each
phase costs at most one slot in 264, so the eight cost at most 8 slots in 264, and four lanes sustain at least
1 - 8/264 = 0.970 samples a cycle. In nearly every timing of the lanes' segments against each other the evictions
go round once in one segment or once in two, which loses 8 or 4 slots in 264, or 0.970 or 0.985 samples a cycle.

A read-modify-write reads at edge *e* from the address alone, takes the subtrahend at *e* + 3 and writes at
*e* + 5. A read two or four edges after it on the same word is forwarded the new value, so every read sees every
earlier subtraction. Since a bank's read edges alternate between the two kinds, at most one read-modify-write is
pending at a time.

Lane timing and the turnaround
------------------------------

A segment with an even start covers 128 words, and one with an odd start 129, sharing its boundary words with its
neighbours. If its first correlation read is in slot *t*, its read-modify-write reads are in slots *t* + 133
onwards, and the next segment starts in slot *t* + 264, in the same bank. The first read-modify-write read is then
6 slots after the last correlation read for an even start and 5 for an odd one, so the first subtracted write lands
17 or 15 edges after the last correlation read. The recursion from the last read to the first subtrahend must fit
that:

.. list-table::
   :header-rows: 1

   * - step
     - edge
   * - last correlation read at the bank
     - 0
   * - bank capture register, lane input register
     - 1, 2
   * - correlator for the two samples of the last word (two multiply stages each, then the accumulator)
     - 5, 6
   * - estimator, *g'* = sat(*g* + (*C* >>> *G*))
     - 7
   * - gain term *g'* - *q*\ [*n*] for the first sample
     - 8
   * - scaler (two stages), first and second sample
     - 10, 11
   * - lane subtrahend register: odd start (one sample) or even start (both)
     - 11 / 12
   * - due in the lane register, *e* + 2, with *e* = 10 (odd) or 12 (even)
     - 12 / 14
   * - first subtracted write, *e* + 5
     - 15 / 17

The path has one edge of slack at an odd start and two at an even start. The gain rotator and the replica rotator
run ahead, because both frequencies are known before the segment starts, and the frequency estimate of the next
segment has the whole subtraction phase, 128 slots, to finish. A lane assertion holds the turnaround to 17 cycles.

Throughput
----------

A pass takes 8 x 264 = 2,112 slots, or 4,224 cycles, plus the wait for the first segment's bank (at most 7 slots)
and the change to the next burst. The lane fetches the next pass's symbols and stored state during the last
segment's subtraction, so a single-pass burst takes about 4,260 cycles against the specification's 4,300, and four
lanes complete about 4 / (4,260 x 8.5 ns) = 110,000 bursts a second against the specification's 109,000. Filter
length does not change this. The replica generator loads its delay line in one cycle from a window of three
symbol words (the previous, the current and the next segment's eight symbols), so a restart costs nothing at any
``TAPS`` from 12 to 24.

With ``GAIN_SHIFT`` at its reset value of 15 and ``TAPS`` = 16, the correction takes about 83% of a segment's gain
error in one pass, so a first pass leaves about -15 dB of the burst's power and each further pass about 15 dB
less, down to the noise and the 9-bit phase steps (the model's convergence report for the ``passes_freq`` case).

Filter length and cell counts
-----------------------------

``TAPS`` is the lane's sizing parameter. At the first synthesis (8.5 ns, slow corner, buffers and ties apart) the
lane counted 22,192 cells at 12 taps, 22,612 at 16 and 23,331 at 24, about 95 cells a tap (build/taps). The lane
is built with ``TAPS`` = 12, the smallest of the three.

The first estimates, 18,000 cells a lane and 14,000 at the top outside the lanes or 86,000 for the block, hold for
the design's first kit. The same RTL synthesized flat on sky130 at 12.5 ns still meets them for the block as a
whole, with the lanes a little under their share and the top over its own. On IHP SG13G2 it counts 27% more cells.
The plan therefore takes the IHP counts as the sizes of both levels, which are within the specification's ceilings
of 36,000 cells a lane and 28,000 at the top.

.. list-table::
   :header-rows: 1

   * - level
     - first estimate
     - sky130, 12.5 ns
     - IHP SG13G2, 8.5 ns (planned)
   * - lane
     - 18,000
     - 17,164 to 17,314
     - 22,192
   * - top outside the lanes
     - 14,000
     - 17,282
     - 20,387
   * - block
     - 86,000
     - 86,214
     - 109,155

The counts are of the synthesized netlists, buffers and ties apart (build/lane, build/baraboo and
build/baraboo_sky130). The flat sky130 netlist is divided among the lanes by the registers around its logic (Runs,
Cell counts by kind).

The excess lies in the kit, not in the registers. A lane holds 3,802 registers on either kit (the first estimate
assumed 2,300), and the top 5,068. IHP SG13G2 has no full adder, half adder or majority cell, and of the AND-OR
gates only a21o, a21oi, a221oi, a22oi and o21ai, so an adder bit or a wide AND-OR takes several cells where sky130
uses one. When the cells that SG13G2 lacks are kept out of the sky130 synthesis, sky130 comes to the IHP count. The
steps below count all cells, buffers included, because the two kits' netlists leave different shares to buffers
(build/cell_kinds).

.. list-table::
   :header-rows: 1

   * - netlist
     - block
     - lane, mean of four
     - top outside the lanes
   * - sky130, 12.5 ns
     - 86,750
     - 17,284
     - 17,614
   * - sky130 without its adder cells (fa, fah, ha, maj3, xor3, xnor3)
     - 101,364
     - 20,825
     - 18,064
   * - sky130 with the logic functions of SG13G2 alone
     - 110,800
     - 22,450
     - 21,001
   * - IHP SG13G2, 12.5 ns
     - 111,357
     - 22,517
     - 21,289
   * - IHP SG13G2, 8.5 ns
     - 113,277
     - 22,840
     - 21,917

Of the 26,527 cells between the first row and the last, the adder cells account for 14,614, the other missing
gates for 9,436, the shorter period for 1,920 and the remaining differences between the kits for 557. The added
cells are small ones. On sky130 the two restrictions add 34,518 um\ :sup:`2`, or 3.5% of its standard-cell area,
and the floorplan is sized from the measured IHP areas, so it already carries them. Placement adds tie cells,
repair buffers and the clock tree on top of these counts, and the scan swap adds area but no cells.

Clocks, resets and test
-----------------------

All core, lane and bank registers are on ``clk``. Only the APB bridge and the ``irq`` register are on ``pclk``. The
bridge passes each access to the register file by a four-phase request and acknowledge through two-flop
synchronizers. The address and data holding registers have no reset and are sampled once, on the synchronized
request, so a reset of either side can drop an access but never corrupts one. After a core reset, the core side
ignores the request until it has seen it low once, so a request left high by a reset is never performed late.

Each reset is asserted asynchronously and released through a ``reset_synchronizer`` in its own domain, and
``test_mode`` bypasses both. Each reset's minimum length is four ``pclk`` periods (100 ns), which lets the other
side of the APB crossing see it through its synchronizer.

Full scan uses scan flops with reset, in chains per clock domain. The top has 20 chains, chain 0 holding the
``pclk`` registers alone, and each lane 4. The flops are swapped after the floorplan and stitched by placement
after the first global placement, and ``scan_en`` gets a buffer tree. Clock gates (``clock_gate``, on
sg13g2_slgcp_1) sit on every register group with an enable, with their test enable on ``scan_en``. In the
``shift`` mode both clocks run at 40 ns with ``scan_en`` and ``test_mode`` high.

Budgets
-------

Port budgets are the delay outside the block, counted from an external register whose clock latency equals the
mean latency of the block's port registers (Baraboo-SIC interface, Port timing). Inside the block a port path then
has the period less the budget less the setup uncertainty: 4.0 ns for samples, 4.45 ns for residuals and 4.85 ns for
each decoder link. Every port is registered next to its pin, so that is one wire and a register.

The lane registers every port next to its pins. The top's paths to and from a lane are therefore one register to
one register, through the crossbar. The lane's own budgets are drawn from those paths (see the lane constraints):
each lane input and output is given half the period outside the lane, which covers the crossbar's muxes and up to
about 2 mm of buffered wire.

The clock enters at the southwest corner, far from the banks and three of the lanes. It runs as one unbranched trunk
to the middle of the crossbar band and branches there to the lanes and the bank channels. Insertion delay is at most
5.1 ns from the pin and skew at most 0.6 ns in the core domain, macros' clock pins included. The lanes' internal
insertion is held to 1.5 ns, and the top's tree is balanced to the latency in the lanes' timing views.

Insertion and skew are measured on the flat top at the slow corner in the functional mode, with both netlists
linked and the lanes as logic, and both levels' extracted parasitics read. Every sink of ``clk`` counts: the clock
pins of the registers of the top and the lanes, the banks' ``A_CLK`` and the lanes' stores. For a pair of sinks,
skew is the late arrival at one less the early arrival at the other, both with the 5% derates, less the pessimism
of the clock path that the two share (the late less the early arrival at the last pin before their paths divide).
The block's skew is the largest value over all pairs, and insertion is the latest late arrival at any sink. The
clock report (``make clock-report-baraboo``) finds both exactly by walking the tree from the sinks, and fails when
either is over its budget. For the worst pair the derates, net of the shared path's pessimism, add about 0.13 ns to
a nominal difference of about 0.37 ns.

Both clocks carry a clock-path transition limit, taken from the routed tree at the slow corner, where slews are
largest. Read flat with the sign-off parasitics, the worst pin of ``clk`` was 0.253 ns, at the input of the buffer
behind a bank's write-data clock gate, 0.222 ns inside the lanes, and 0.151 ns on ``pclk``. Register and memory
clock pins stayed under 0.16 ns, and the typical and fast corners gave two thirds of the slow values or less. With
about 0.05 ns added for later repairs, the limit is 0.30 ns for ``clk`` and 0.20 ns for ``pclk`` in both modes. The
kit's own bounds are far looser (2.507 ns on every cell pin and 0.595 ns at an SRAM's ``A_CLK`` at the slow
corner). The clock buffers' output transition hardly depends on their input slew up to about 0.33 ns, so a slow
edge is not passed down the tree, but their delay grows by 0.35 to 0.6 ns for each nanosecond of input slew. The
clock-slew check (``make clock-slew``) reads every pin of both trees, buffers, clock gates and register and memory
clock pins of both levels, at every corner and mode, and fails where one is over.

The static IR drop of 3% a rail is split as 1.5% in the lane and 1.5% at the top, since the drops add.

Floorplan
---------

The outline is derived from the measured areas of the first synthesis, with scan flops counted at their scan
twins' size, so that at placement the cells and macros fill 54% of the lane's core and 52% of the top's core
outside the lanes, on a 1.5:1 rectangle. Both levels are measured the same way, cells and macros over the core
after global placement and its repairs, and the floorplan check holds each to half a point of its target. From
synthesis to placement the lane's cells grew by 4.3% and the top's by 16% (tie cells for flops without reset,
port buffers, the fanout trees of the resets and ``scan_en``, and timing repair), so each level's cell area counts
with its growth.

.. list-table::
   :header-rows: 1

   * - item
     - derivation
     - size
   * - lane cells
     - synthesized at 12 taps, after the scan swap, plus 4.3%
     - 423,476 um\ :sup:`2` x 1.043 = 441,685 um\ :sup:`2`
   * - lane macros
     - 596.48 x 118.78 + 236.80 x 118.78 um
     - 98,977 um\ :sup:`2`
   * - lane core
     - 540,662 um\ :sup:`2` at 54%, 721.92 um wide (the 256x48 store and a 125 um column)
     - 721.92 x 1,387.26 um
   * - lane outline
     - core and a margin of 4.80 um by 7.56 um
     - 731.52 x 1,402.38 um, 1.026 mm\ :sup:`2`
   * - top cells
     - synthesized, after the scan swap, plus 16%
     - 484,145 um\ :sup:`2` x 1.16 = 561,608 um\ :sup:`2`
   * - banks
     - 8 x 784.48 x 191.34 um
     - 1,200,819 um\ :sup:`2`
   * - top core outside the lanes
     - 1,762,427 um\ :sup:`2` at 52%
     - 3.389 mm\ :sup:`2`
   * - die
     - core of 4 x 1.026 + 3.389 mm\ :sup:`2` and a margin of 7.56 um, at 1.5:1, snapped to sites and rows
     - 3,373.44 x 2,249.10 um, 7.587 mm\ :sup:`2`

At placement the lane fills 54.0% of its core (build/lane3) and the top 51.9% of its core outside the lanes
(build/top5, the placement under the routed top), by ``make check-floorplan-lane`` and
``make check-floorplan-baraboo``.

The lane's width is chosen for the top. At 706 um (a 100 um column) the lane was 1,455 um high at 54%, and the
top's crossbar band between the bank rows shrank to 241 um, where global routing overflowed on 14 gcell edges at
the mouth of the middle gap (build/top3). A 125 um column takes 104 um from the top's west strip and gives the
band 290 um. Global routing then had no overflow (build/top6b).

.. list-table::
   :header-rows: 1

   * - region
     - contents
   * - south row
     - the four lanes, ``u_lane0`` at the west, with plain channels of 29.76 um between them and their pins on
       their north edges
   * - west strip
     - 342 um wide beside the lanes: the clock pin at the southwest corner and the clock root, the APB and test
       pins on the south edge near the corner, the APB bridge, the reset synchronizers and the register file
   * - lane band
     - 158.76 um between the lanes and bank row A: the lanes' dispatch, estimate, window and status links on
       their way west, and at its west end, over ``u_lane0``, the dispatch and the sample unit's window logic,
       where placement puts them between the lanes and the pins
   * - bank rows
     - row A (banks 0 to 3, turned by MX) and row B (banks 4 to 7, flush with the north edge), both with their
       pins facing the crossbar band
   * - crossbar band
     - 290.16 um between the bank rows: the banks' request, read-modify-write and capture logic and the
       crossbar, with the sample and residual pins and their port registers at the west edge
   * - west column
     - 114 um west of both bank rows: the decoder pins on the north edge, and the wires from them to the
       dispatch

The kit's sizes bind the arrangement. A lane is 732 um wide, and its 256x48 (596 um) and 256x16 (237 um) stores
stand against its south edge with their pins facing north. Four banks in a row are 3,138 um, so with the west
column the bank rows take the full width of the core and leave 107 um for gaps in row A (26.40, 53.76 and
26.40 um). The SRAMs block Metal1 to
Metal4 and Metal5 runs east-west over them, so only TopMetal1 (2.28 um pitch, 1,376 tracks over row A less the power
straps) crosses a bank row north to south, besides the gaps. Only the lanes' buses (request, subtrahend and read
data, 146 wires a lane, 584 in all) have to cross a row, row A, to reach the crossbar band. The gaps of row A are
kept free of rows and cells, and the middle one is twice as wide as the outer two, since the clock's branches from
the tap to the lanes cross there too.

The lane band is sized to hold the lanes' westward links on half of its Metal3 and Metal5 tracks: at ``u_lane0``'s
east edge three lanes' estimate, window and status links and the shared load and configuration buses pass, about
370 wires, which need 156 um at a 0.42 um pitch on two layers, and row A then moves down to the global router's
7.2 um grid. The crossbar band takes the rest of the height.

Lanes route signals on Metal1 to Metal5 and carry power on Metal5 and TopMetal1, with their supply pins on
TopMetal1. The top routes signals up to TopMetal1 and adds TopMetal2 power over everything, with Metal5 straps
across the SRAMs' Metal4 supply pins.

Speed grade at 8.0 ns
---------------------

The 125 MHz grade runs revision 1.1 at 8.0 ns in the die and pin places of release 1.1, so that it drops into the
same chip floorplan. Both levels are synthesized and laid out anew from revision 1.1's RTL, and every other target
stands as above.

The port delays keep the specification's values in nanoseconds, so each port path has 0.5 ns less inside the block:
3.5 ns for samples, 3.95 ns for residuals and 4.35 ns for each decoder link. The lane's ports keep half the period
outside, now 4.0 ns, which leaves the lane 3.75 ns for its port buffer and register. A lane output drives a
crossbar or dispatch wire of the top of up to 0.18 pF, so the lane's outputs are loaded with 0.1 pF and held to
0.3 ns edges, and their port buffers are 4x. The clock's targets and the clock-path slew limits are unchanged. The
reset and crossing bounds of one core period become 8.0 ns, which is still shorter than two synchronizer stages.

Synthesis at 8.0 ns gives nearly the areas of 8.5 ns, but the 4x port buffers and repair grow the lane's cells by
5.6% to placement, against 4.3%. Each lane row more takes 11,061 um\ :sup:`2` from the top's fixed core outside the
lanes, so the lane's core grows by one row to 721.92 x 1,391.04 um (die 1,028,634 um\ :sup:`2`, within the 117.6 MHz
grade's bound of 1,035,000) and holds 54.3% at placement, while the top's core outside the lanes holds 52.0%.

The slot schedule counts cycles, so a single-pass burst still takes 4,225 cycles, and four lanes at 8.0 ns
complete 119,526 bursts a second in the sustained workload, against 116,000 (figures ``burst_cycles`` and
``bursts_per_s`` of the grade's bench).

The layout of the grade differs from the 8.5 ns flow where its paths showed a cause (runs/, 125 MHz grade). Long
nets on paths near the clock are kept to Metal4 and above, where TopMetal1 has a fifth of the thin layers'
sheet resistance. Global routing repairs twice, the second time on the routes of the first. Repair may size the scan flops
of the crossbar's broadcast registers. The change order repairs setup once more on sign-off's parasitics.

Spare cells and revision cells
------------------------------

Release 1.3 is the 125 MHz grade of revision 1.1 laid out anew with spare cells in both levels, so that later
changes can be made in metal alone. The die, ports, pins and pin order of release 1.2 stay, and every target of
the specification stands.

A change is sized from the one that release 1.1 made. Its change order added 82 cells to the top: 13 inverters, 22
gates of two inputs, 12 of three, 7 of four, 16 and-or-invert gates, 9 buffers and 3 scan flops, all around the
register file. The spare pool is built from clusters of one mix, which holds what such a change is made of, at a
ratio near that change's:

.. list-table::
   :header-rows: 1

   * - cell
     - count
     - area (um\ :sup:`2`)
     - for
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 1 each
     - 7.26 each
     - gates of two inputs, decode terms
   * - ``sg13g2_nand3_1``, ``sg13g2_nor3_1``
     - 1 each
     - 9.07 each
     - gates of three inputs
   * - ``sg13g2_a21oi_1``
     - 1
     - 9.07
     - and-or-invert for a next-state cone
   * - ``sg13g2_inv_1``
     - 2
     - 5.44 each
     - inverters
   * - ``sg13g2_mux2_1``
     - 1
     - 18.14
     - a register's hold or a choice
   * - ``sg13g2_xor2_1``
     - 1
     - 14.52
     - a compare or a count bit
   * - ``sg13g2_buf_4``
     - 1
     - 14.52
     - a strong buffer for a long new wire
   * - ``sg13g2_dfrbp_1``
     - 1
     - 52.62
     - a register with reset, clocked by ``clk``
   * - ``sg13g2_tielo``
     - 3
     - 7.26 each
     - the cluster's ties, eight inputs each at most (the kit's fanout limit)

A cluster is 14 cells and 174.2 um\ :sup:`2` in one row. Every input is tied low by a tie cell of its own cluster and
every output is left open, so that a change cuts a tie and draws the new wires. The flop's clock pin is on ``clk``
from the start, so that the tree reaches it and a change needs no clock wire of its own, and its data and reset
are tied. The pool is placed after the first global placement and held from removal and sizing by every repair;
the flops are held once the tree is built, since the tree builder stops on a held flop.

Clusters stand on a regular grid through every standard-cell region, each at the free row nearest its site, and
more stand among the registers where changes are likeliest:

.. list-table::
   :header-rows: 1

   * - level
     - grid
     - further clusters
     - clusters
     - cells
     - area (um\ :sup:`2`)
     - share of the level's cells
     - greatest distance from a cell to its nearest cluster
   * - lane
     - 4 x 4 over the core, every site taken
     - 1 at the sequencer, 1 at the table
     - 18
     - 252
     - 3,135
     - 0.97% by count, 0.70% by area
     - 196 um
   * - top
     - 5 x 7 over the die, sites within 120 um of a free row (west strip, crossbar band, both bank bands)
     - 4 at the register file, 3 at the dispatch, 2 at the APB bridge
     - 28
     - 392
     - 4,877
     - 1.3% by count, 0.9% by area
     - 379 um

Release 1.1's change, 70 gates, 9 buffers and 3 flops, needs about eight clusters' gates, and the buffers are
often built from the spare gates and inverters. Six clusters stand within 300 um of the register file's
registers.

The pool counts in the utilization. The lane grows by two rows to a core of 721.92 x 1,398.60 um (die 731.52 x
1,413.72 um, 1,034,166 um\ :sup:`2`, within the grade's bound of 1,035,000) and holds 54.5% at placement. The top
keeps release 1.2's die, so the lanes' two rows take 22,121 um\ :sup:`2` from its core outside the lanes, and its pool
is paid by its own overdesign: its placement is now timing driven without the placer's own repairs, which drew
the late cones together and left the repairs 8,000 um\ :sup:`2` less to do, and the top holds 52.4% at placement.

The low byte of ``ID``, the minor revision 0x01, comes from eight revision cells behind a wrapper for each kit
(``revision_cells``). On IHP each bit is a tie-high and a tie-low cell side by side, and the bit reads one of
them; on sky130 each bit is one ``conb_1`` with both outputs. The cells are kept by synthesis and held by every
repair, and the layout places the eight pairs in one row next to the register file's read mux.

Each pair is drawn so that a change of Metal2 alone selects its other cell. Before global routing, blockages on
Metal2 and Metal3 cover the pairs but for one Metal2 track at the cell that the bit reads (1.2 um from the cell's
left edge, where the router reaches either tie's pin), open from that pin to the row's edge on the side of the
other cell's pin, and Metal1 strips across the pairs' ends keep the router from leaving a pin on Metal1 (it did so
on the first try, for four bits whose track pointed away from their loads). The router must then reach each
selected cell by Via1 and that track. Once the change order has routed, it draws each other cell's Via1 and a
Metal2 arm to a junction beside the track, 0.3 um short of it, and takes the blockages out. A change cuts the
track between the selected cell's stub and the junction and fills the gap; with the kit's Metal2 rules (width
0.2 um, spacing 0.21 um, area 0.144 um\ :sup:`2`) the stub left on the first cell is 0.72 um long, the cut
0.21 um and the fill 0.3 x 0.2 um. The row of pairs is then closed to other nets on Metal2 and Metal3 over
30.7 x 3.8 um, which they route round. The change order checks every switch as drawn
(flow/baraboo_13/revision.tcl), and ``make r13-revision-change`` makes the change of every bit on the GDS and
checks it there (integration notes, Release 1.3 and metal-only changes).

Revision 1.2 in metal
---------------------

Release 1.4 makes revision 1.2 (``IDLE`` and ``ID`` 0xBA5C0102) on release 1.3's routed top with the spare and
revision cells, and changes no layer below Metal1 and none above Metal4. The lanes stay release 1.3's.

Revision 1.2 adds three registers to the register file: the copy of busy (``busy_last_q``), ``IDLE`` itself and
its enable. Busy is dispatch busy or a lane busy as ``STATUS`` reads them, a drain is busy set in one cycle and
clear in the next, and ``IDLE`` is set on a drain and cleared by a write of 1, set winning:

.. math::

   busy = dispatch\_busy \lor \bigvee_i lane\_busy\_q_i, \qquad
   idle' = (busy\_last \land \lnot busy) \lor (idle \land \lnot (write_{7} \land wdata_4))

where *write*\ :sub:`7` is the register file's strobe for a write to ``IRQ_STATUS``. The enable takes
*wdata*\ :sub:`4` on a write to ``IRQ_ENABLE``, which the RTL puts behind the clock gate ``u_irq_enable_gate``. A
spare flop runs on its own ``clk`` leaf, so the gate's enable becomes a hold: a spare mux selects *wdata*\ :sub:`4`
while the gate's enable is high and the flop's own output otherwise. Bit 4 of the read data and the interrupt
level gain one term each.

The change is written on nets that release 1.3's netlist already holds, which the table names
(flow/baraboo_14/logic.csv). Synthesis left no net for dispatch busy, but the dispatch's count has its inverse
(``_05005_``, no count in flight), and ``_04932_`` is no busy in lanes 0 and 1. The strobe's inverse is
``_16091_``, which the clear of bits 0 to 3 reads, and the write data's inverse is ``_12508_``. ``_15801_`` and
``_05117_`` decode the offsets of ``IRQ_STATUS`` and ``IRQ_ENABLE``, and ``_15854_`` is bit 4 of the read value
before the gating that clears it on an error or a write; ``_18233_`` is the old interrupt level. Both of those
lose their load, which moves to the new term. With only the pool's gates, the cones come to:

.. list-table::
   :header-rows: 1

   * - function
     - cells
   * - busy and drain
     - nor2 (lanes 2 and 3 idle), nand3 (busy), nor2 (drain from the copy's Q_N and busy)
   * - ``IDLE``'s next state
     - nor2 (clear: strobe and data), nor2 (kept), nor2 and inverter (kept or drain)
   * - enable's hold
     - inverter (*wdata*\ :sub:`4`), mux (hold)
   * - read data bit 4
     - a21oi (``IDLE`` term with the old value), nand2 (enable term), nand2 (sum)
   * - interrupt level
     - a21oi and inverter
   * - registers and scan
     - 3 flops, each behind a mux as its scan mux

That is 13 gates, 4 muxes and 3 flops: 5 nor2, 2 nand2, 1 nand3, 2 a21oi, 3 inverters. The six clusters within
300 um of the register file hold 6 of each gate kind (12 inverters), 6 muxes and 6 flops, so the table fits them
by kind; the nor2 count (5 of 6) is the tightest. A mux and a plain flop stand in for each scan flop: the mux's
select is on a scan-enable leaf, its A1 takes the chain, and the flop's Q goes on to the next element. The three
new registers go into chain 17 between ``reject_count_q[29]`` and ``reject_count_q[30]``, which the chain reaches
next to the clusters. Each flop's reset and each scan mux's select go on a leaf of its tree with room under the
fanout limit of 8 (at most 6 loads after the change), so no buffer is needed.

``scripts/r14_spares.py`` maps the table onto spare cells: it starts each gate at the nearest free spare of its kind
and moves one gate at a time while the wire that the change adds falls, counting each new net's half perimeter and,
for a released net, the distance from each new pin to the nearest pin the net has. Of the eight clusters within its reach of
700 um (1 to 4 and 19 to 22), it takes 20 spares in six: five of the six near the register file and cluster 4,
which stands by the lanes' busy flags, for the first nor2. The new wire comes to 3,476 um by that measure; the
committed mapping (flow/baraboo_14/mapping.csv) is its output. The chain link and the leaves are chosen the same way.

The wires are drawn so that nothing else moves. The change order edits release 1.3's DEF: it reconnects the pins,
prunes each released net that loses a pin from the lost pin inwards, wherever every kept pin stays joined, and
makes the revision bits' cuts and fills of release 1.3's table (bits 0 and 1, for 0x02). The router then works in
a scratch session in which every released wire is held as special wiring, on Metal1 to Metal4 alone, with release
1.3's blockages over the revision pairs back in place. A released net that gains pins keeps its wire: a branch net
takes the new pins, and the net's wire on Metal3 and Metal4 (Metal2 where it has no higher layer) stands as the
branch's pin, so the branch is routed to its nearest point; joining on the higher layers keeps the branch from
adding to the antenna of the net's own gates. The splice joins each branch to its net at a point of both and
takes the new nets whole. The tie nets of the clusters used are the exception: what is left of each runs over
the inputs that the change frees, since it was drawn to reach them, so they are routed again whole. None of them
has a shape above Metal3. No released net that the change touches has a shape on Metal5 or above.

Release 1.5
-----------

Release 1.5 is revision 1.2 with three of the interface's rules kept in the RTL: the lock of ``HEAD``, ``CODE``
and ``GAIN_SHIFT`` while the dispatch is busy (Registers), ``CTRL.ENABLE`` acting where a header is transferred
(Window), and an APB reset that never lets the core perform an access on changed address or data (Clocks and
resets). It is laid out anew by release 1.3's flow, stage for stage, in release 1.2's die and pins on release
1.3's lanes, with release 1.3's spare pool and revision row.

The lock adds dispatch busy to the register file's term, one more input to its OR. The APB bridge's holding
registers take the bus through ``u_hold_gate`` while no request is pending; the gate's enable also takes the APB
reset, since the reset clears the request at once while the core's synchronizer may already hold it. The core
performs an access two ``clk`` edges after its synchronizer's first stage takes the request, which is within
25 ns at 12.5 ns and less at the faster grades, and the reset lasts at least 100 ns, so the registers stay closed
until the access is performed or dropped.

The dispatch takes every word that the decoder port has transferred, and ``ENABLE`` gates the port instead. The
port's ready is a register, set at one edge for the next, so the gate must decide before it knows the word that is
transferred at the edge. The dispatch follows the port's words as they arrive: their place in the burst counts
0 to 6, a word at place 0 moves it to 1 if it carries the marker and leaves it at 0 if it does not, and the word
at place 6 brings it back to 0. While ``ENABLE`` is clear the port is closed when the next word but one may come
at place 0, that is when the place after the last word known is 0, or 6 with the port ready for a word now. The
cost is one refused edge at the last word of a burst when the decoder does not offer it at once, and none while
``ENABLE`` is set. The dispatch's own count of the burst's words is unchanged, so both counts read the same words
in the same order.

The change needs three registers, an 8-bit compare and about a dozen gates in the dispatch, beside one gate in
each of the other two units. The top's spare clusters near the dispatch would hold it, but a change in metal of
that size needs a logic table, a mapping and a held route of its own (Revision 1.2 in metal), while a run of
release 1.3's flow places and times the new logic with the rest and is signed off whole, so release 1.5 is a new
layout.

Release 1.6
-----------

Release 1.6 is release 1.5 with ``STATUS`` bit 2 set from the transfer of a burst's header on ``dec_sym``
(Registers), so that ``IDLE`` and the lock of ``HEAD``, ``CODE`` and ``GAIN_SHIFT`` count a burst that the port has
taken and the dispatch has not yet reached. It is laid out anew by release 1.5's flow in release 1.2's die and pins
on release 1.3's lanes.

A header waits in the port's register for one cycle and then in its queue until the dispatch's count of the last
burst returns to 0, so the dispatch's own count misses it for at least two cycles, and for the cycle between a
rejected burst's last word and the next header it misses every burst. The dispatch's busy flag therefore also takes
the port's count of the words it has transferred, which release 1.5 keeps for ``ENABLE``: a word with the marker in
the port's register at place 0, or any place other than 0. The port holds four words at most, its register included,
fewer than a burst, so the dispatch has taken a burst's header before the port transfers the burst's last word, and
its own count holds the flag from there. The flag then spans the burst with no gap, and falls only where no burst is
in the port or the dispatch. The change adds a few gates and shares the marker compare that the port's count already
has.

The layout differs from release 1.5's flow in two steps of the placement. The cells are padded by a site on each
side in the first global placement, since without the padding every wire from lanes 0 and 1 to the central cells
left the channel between the lanes and bank row A over capacity beside a supply strap after the global route's
repairs. The revision cells' row is placed clear of the TopMetal1 supply straps, since a strap's via stack at the
rail closes a pair's Metal2 channel at the row's edge (Spare cells and revision cells). The change order routes
the nets at the router's last markers anew on Metal1 to Metal5 alone, as release 1.5's route stage does.

Estimates against sign-off
--------------------------

Each stage of the flow reads slack by its own model of the wires, and repairs against it. On release 1.2's routed
databases, each model was timed on the same final layout against sign-off's own parasitics, on sign-off's 500
worst setup endpoints (slow corner) and 500 worst hold endpoints (fast corner). Positive figures are the model
reading kinder than sign-off (runs/, estimates against sign-off).

.. list-table:: Setup on release 1.2's top, model minus sign-off (ns)
   :header-rows: 1

   * - model
     - mean
     - median
     - 95th percentile
     - largest
   * - placement estimate, as released
     - 0.652
     - 0.717
     - 1.874
     - 2.175
   * - placement estimate by corner
     - 0.447
     - 0.425
     - 1.544
     - 1.823
   * - global route estimate, as released
     - 0.429
     - 0.304
     - 1.188
     - 1.805
   * - global route estimate by corner
     - 0.190
     - 0.097
     - 0.690
     - 1.781
   * - the routed repair's extraction, as released
     - 0.194
     - 0.256
     - 0.421
     - 0.448
   * - OpenROAD's extraction by corner, as sign-off
     - 0
     - 0
     - 0
     - 0

Sign-off extracts one nominal model and scales capacitance by 1.12 at the slow corner and 0.88 at the fast one, and
it reads the vias at the technology LEF's resistance, ten times the platform's value. Release 1.3 takes each
level's nominal values of the released flow (the top's platform values, the lane's LEF values) at each corner's
scale, with the LEF's via resistance, for the estimates of placement and global route, and its routed repair reads
each corner's extraction as sign-off does, in place of the layout tool's one nominal extraction. What remains at
the top is the tail of nets that detour 1.5 to 2 times their half-perimeter, which no estimate before routing
sees (the residual queue's and the banks' nets, 447 of the 500).

The margins follow from what remains. Placement repairs to no margin, since the global route repairs with the
routes, and a margin there spends area that the utilization counts. The global route repairs setup to 0.2 ns, the
mean residual of its estimate by corner, and leaves the tail to the routed repair. The routed repair aims 0.05 ns
of setup and 0.02 ns of hold past sign-off's own reading, what a repaired net may lose once it is routed again.
Hold margins of 0.1 ns before routing stay, for the memories' hold times. On the lane, whose estimates by corner
read 0.24 ns kinder on average, placement aims 0.5 ns, the 95th percentile, and no stage repairs setup, since the
lane keeps more slack than that at every stage.

Verification
------------

The specification and a bit-exact Python reference model come before the RTL. The model writes the test cases to
tests/cases/, and the top-level testbench, written from the specification, reads them and checks every residual and
estimate bit for bit. Where bursts share words, the bench derives the order in which the lanes' subtractions reach
them from the ports and replays its reference in that order, and checks the order-free rule as well. Its runs cover the
sustained four-lane workload (``bursts_per_s`` and the activity for power), one lane with a queue of single-pass
bursts at even and odd starts (``burst_cycles``), several passes with a frequency offset, rejected and malformed
bursts, a late burst at the tail under residual backpressure, backpressure on both outputs, overlapping bursts on two
lanes, a wrapping index and an odd preset, APB errors, and each reset alone, together, at its minimum length and in
every cycle of an APB transfer. RTL assertions bound the turnaround at 17 cycles and allow one access per bank edge.
Two small Murphi models check the bank's read-modify-write pipeline and the APB crossing (model/murphi). The
project's own scripts cover scan shift through every chain, a four-state simulation after reset, flat timing across
the hierarchy, and the targets that the sign-off command does not measure.
