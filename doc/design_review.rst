Design review
=============

The plan was reviewed before design work by working concrete cases through it: area and pin counts against the
floorplan, timing budgets across the boundaries and corners, the clock and power plans, and the block's own hazards.
A second review worked four more cases through the plan. Each row gives the failing case, its severity, the fix
that the plan now carries (or the reason for none), and the test or run that covers it. Bench runs are named by
their ``+test=`` plusarg in the top-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 4 34 10 30 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A burst with an odd start has 129-word segments. With the read-modify-write read issued only once the
       subtrahend was known, lane 0 with start 1,001 missed its bank's subtraction slot, giving 272-slot segments
       and about 4,350 cycles a pass. The turnaround table was also one cycle short.
     - blocks a requirement
     - The read-modify-write read is issued from the address alone, the write follows five edges later, and the
       subtrahend is due three edges after the read (see S2). Segments take 264 slots at either parity.
     - ``single_lane`` (even and odd starts, ``burst_cycles``); lane assertion bounding the turnaround at 17 cycles
   * - R2
     - A read-modify-write writes on the write edge of a later slot, which the plan called free, so a sample-unit
       write to the same bank on that edge was lost.
     - blocks a requirement
     - Ownership is per edge. A write edge belongs to the bank's read-modify-write owner two slots before, and the
       sample unit uses only idle edges.
     - bank assertion of one access per edge; ``workload`` with samples flowing during four-lane subtraction
   * - R3
     - With 24-bit indices that wrap, a burst at 2,000 with the tail at 16,775,168 failed "start >= tail", and an
       accepted one let the tail run through an older burst.
     - blocks a requirement
     - Every comparison uses the offset from the tail modulo 2\ :sup:`24`, the fence is the smallest offset, and
       the head can be preset over APB.
     - ``wrap``
   * - R4
     - A late descriptor for the tail word was accepted after that word had been read for eviction under residual
       backpressure, so its first samples left uncancelled and its replica was later subtracted from new samples.
     - blocks a requirement
     - Acceptance and eviction are decided in one place in one cycle, against the tail as moved by the eviction
       read.
     - ``tail``
   * - R5
     - A core reset alone restarted the sample index at 0 while the decoder kept counting.
     - blocks a requirement
     - After a core reset the block is disabled until software presets ``HEAD`` and sets ``CTRL.ENABLE``.
     - ``reset_core``
   * - R6
     - Subtracting the gain correction times the replica at the new frequency left a ramp that no later pass could
       remove, and the stored gain no longer described what was cancelled.
     - costs a margin
     - Stored gain and frequency describe exactly what was subtracted. A pass that changes the frequency subtracts
       the new replica less the old one, with the gain rotator forming the old one.
     - ``passes_freq`` (bit exact against the model)
   * - R7
     - The frequency step counted the segments' own rotation again, so with a constant offset the steps
       oscillated, and segments 0 and 1 never got a step.
     - costs a margin
     - The step removes the rotation that the two segments' own frequencies explain between their centres, and
       the carried estimate reaches segments 0 and 1 on the next pass.
     - ``passes_freq``; the model's convergence report for the same case
   * - R8
     - Where two lanes work on bursts that share words, the residuals depend on which lane reaches a word first,
       which a case file written before the run cannot know.
     - blocks a requirement
     - The interface states that this order is free. The bench derives the order that the lanes took from the
       estimate port and the slot schedule and replays its reference in that order, so shared words are checked bit
       for bit, and the order-free rule stays as a second check. Where two lanes' sweeps meet closer than their
       derived starts are known, each order that the starts allow is replayed and one must match bit for bit
       (seen once, from a random start: runs, open orders of shared words).
     - exact check of shared words in ``overlap``, ``workload`` and ``single_lane`` (the full table); order-free
       rule in every run
   * - R9
     - The floorplan could not hold its macros: the lane's two SRAMs side by side needed 833 um in a 740 um lane,
       four banks in a row 3,138 um in a 3,120 um die, and the west strip was left 70 um.
     - blocks a requirement
     - Lane SRAMs stacked against the south edge, banks in two rows of four across the core with a west column
       beside them, lanes narrowed for the west strip, and the outline redrawn from the LEF sizes and the first
       synthesis.
     - the floorplan check in CI; the first placements
   * - R10
     - Only TopMetal1 crosses a bank row north to south, and per-bank buses and dispatch traffic across the south
       row came to about 1,000 wires on 951 tracks.
     - blocks a requirement
     - Lane-side muxes sit with the banks, so only the per-lane buses (about 147 wires a lane) cross a bank row,
       and the dispatch's lane traffic goes round the banks.
     - the top's global route, which stops on any overflow and lists the edges over capacity in its congestion
       report
   * - R11
     - The longest clock route from the corner pin was about 5.3 mm, about 4.5 ns of insertion against 5.1, and
       the derates took about 0.35 ns of the 0.6 ns skew on crossbar paths.
     - costs a margin
     - One unbranched trunk to the middle of the crossbar band, lane internal insertion held to 1.5 ns, and the
       derates' share budgeted.
     - the flat clock latency and skew script after the trees
   * - R12
     - The cell-count ceilings are twice the estimates, so a lane of twice the planned size passes the size check.
     - costs a margin
     - None in the limits, since synthesis settings alone move a count by half. The planned sizes are held by the
       cell count at each synthesis, and ``TAPS`` is chosen to come nearest them.
     - the cell count report at synthesis; the floorplan check
   * - S1
     - With the phase of every segment taken at its first sample, a frequency step d rotated the replica about
       *n* = 0. With d = 0.004 rad a sample, the second pass left a phase error of 127.5 d = 0.51 rad and about 25%
       of the burst's power, where under 1% should remain, and reported a wrong gain. Bit-exact tests passed
       because the model used the same formula.
     - costs a margin
     - Phases are taken about the segment centre, the correlation runs at the new frequency, and the gain
       rotator forms the old replica's term g e\ :sup:`-jΔ(n-127.5)` ahead of the recursion. The gain rotator is
       then out of the turnaround.
     - ``passes_freq`` and the model's report of the residual power per pass
   * - S2
     - A correlation read two edges after a read-modify-write read of the same word could not be forwarded the
       subtracted value when the subtrahend was due four edges after the read. Two lanes one slot apart on the
       same burst start would then correlate up to 128 stale words, and the order-free residual check would still
       pass.
     - costs a margin
     - The subtrahend is due three edges after the read-modify-write read, and the bank forwards the subtracted
       value to reads two and four edges later. The data path then has no slack edge at either start parity.
     - exact check of shared words in ``overlap`` (pairs on two lanes) and ``workload``, whose closest sweeps of
       two lanes on a shared sample are 6 cycles apart; the bank model check of the forwarding pipeline
   * - S3
     - The port budgets had no stated clock reference. Read at the clock pin, a port register at 5.1 ns of
       insertion launched after its output was due, and an integrator reading them so could drive inputs that
       change right after the pin's edge and fail hold.
     - blocks a requirement
     - The budgets count from an external register whose clock latency equals the mean latency of the port
       registers. The integration notes give that latency per corner, and chip-level timing must propagate clocks.
     - the sign-off timing run (port budgets from the mean clock arrival); the integration notes
   * - S4
     - After a core reset, software presets the head to an odd count. Packing two samples a word then either
       shifted every sample by one or sent a residual sample that never arrived.
     - blocks a requirement
     - An odd preset puts its first sample in the upper half of its word, the tail starts at that sample, and the
       first eviction sends that one sample.
     - ``wrap`` (odd preset with a burst, exact residual count)

Release 1.4, revision 1.2 in metal
----------------------------------

The change order on release 1.3's routed top was reviewed for the hazards of a change in metal alone, each worked
through on the layout that it produced.

.. list-table::
   :header-rows: 1
   :widths: 4 34 10 30 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - A released net that gains a pin, routed again whole, loses its shapes above the router's top layer, and
       a router left free moves other nets and the revision bits' wires, so masks above Metal4 and the
       revision switches would change.
     - blocks a requirement
     - Every released wire is held as special wiring in a scratch session, the router works on Metal1 to Metal4
       alone, each gaining net keeps its wire and takes a branch, and release 1.3's blockages over the revision
       pairs stand again; the bits' nets change by the table's cut and fill alone.
     - sign-off's ``frozen`` (base layers, Metal5 to TopMetal2 and their vias); the comparison of the GDS with
       release 1.3's (``make r14-gds-compare``, seen to fail on a base layer changed); the revision check on the
       database and the GDS
   * - M2
     - ``IRQ_ENABLE`` sits behind the clock gate ``u_irq_enable_gate``, but a spare flop runs on its own ``clk``
       leaf, and no sink of the tree may move, so the new bit could not take the gate's clock.
     - blocks a requirement
     - The gate's enable becomes a hold: a spare mux takes the write data while the enable is high and the flop's
       own output otherwise.
     - sign-off's ``equiv`` (the gate proved as that enable); the IDLE case's enable steps
   * - M3
     - A plain spare flop has no scan input, and the chain walkers knew only scan flops, so a new register would
       break its chain or leave it, and the walkers would stop at the mux.
     - blocks a requirement
     - Each new register takes a spare mux as its scan mux (select on a scan-enable leaf, chain on A1); both walkers
       take such a mux and plain flop as one element, judging the select back to ``scan_en`` through buffers and
       even inverter pairs, with the released levels' results unchanged.
     - the floorplan check and the scan shift on the 1.4 layout (chain 17 three elements longer); their bad
       inputs (select on a functional net, inverted, the mux driving a second load)
   * - M4
     - A change that needs more of one gate kind than the clusters near the register file hold cannot be made
       there; release 1.1's cone would have needed 70 gates with four-input and and-or-invert gates the pool
       lacks.
     - blocks a requirement
     - The table is written on released nets with the pool's kinds, 13 gates, 4 muxes and 3 flops, and counted by
       kind against the clusters before any routing (5 nor2 of 6 the tightest).
     - the spare picker's count (``make r14-mapping``); the floorplan check's list of used spares
   * - M5
     - The set edge of ``IDLE`` and the rule that a drain at the edge of a clear leaves it set cannot be seen at the
       ports, since the drain follows ``lane_busy`` through its register and the request synchronizer moves an APB
       write by an edge.
     - blocks a requirement
     - An assertion bound into the patched register file checks the bit's next state at every edge in every run
       of the 1.4 bench on the RTL.
     - ``make r14-idle-check`` (every run), seen to fail on a copy with the clear winning (``make r14-idle-bad``)
   * - M6
     - What is left of a cluster's tie net after its used inputs are cut runs over those inputs, since it was
       drawn to reach them, and shut one in (no access point for ``spare_20_aoi21/A1``).
     - blocks the change
     - The used clusters' tie nets are routed again whole; none holds a shape above Metal3.
     - the router's log of the change order; sign-off's ``routing``
   * - M7
     - A branch joined to a net's Metal2 reached one of the net's gates through Metal2 alone and broke its
       antenna ratio (``_05005_`` at ``_32750_/A``, 229 against 200).
     - blocks a requirement
     - Branches join a net's Metal3 or Metal4 where it has them, and bridges on a higher layer mend the new
       wires' own antennas.
     - sign-off's ``antenna``; the change order's antenna check
   * - M8
     - A branch that touched its net in two places was joined at both, and the extraction, which cuts a loop
       of path joints open, lost the branch (``_05117_``, partial parasitics).
     - blocks a requirement
     - The splice draws one joint a branch, on a vertex of the net's wire where it can.
     - sign-off's ``parasitics``

Releases 1.5 and 1.6, mends of the RTL
--------------------------------------

The three mends of release 1.5 and the one of release 1.6 were worked through against the interface's rules that
earlier releases broke, and against the hazards that each mend brings. The directed cases run first in the named
runs. ``make r15-cases-bad`` runs each of release 1.5's on a copy of release 1.5 with that mend alone undone, and
``make r16-case-bad`` runs release 1.6's on a copy of release 1.6 with release 1.5's dispatch.

.. list-table::
   :header-rows: 1
   :widths: 4 34 10 30 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - With no enabled lane free, an accepted burst waits in the dispatch after its start word. A write to
       ``HEAD`` with ``ENABLE`` clear was taken, emptied the window under the judged burst and left the sample
       unit's fence entry for it, and a write to ``CODE`` or ``GAIN_SHIFT`` changed what the burst would run with.
     - blocks a requirement
     - The register file's lock refuses the three writes while the dispatch is busy, as while ``ENABLE`` is set
       or a lane is busy.
     - ``reset_core`` (the preset held case: the three writes end with ``apb_slverr``, the burst runs once on the
       model's residuals); fails with release 1.4's register file
   * - F2
     - The decoder port's queue takes up to four words while the dispatch takes a burst's body. With ``ENABLE``
       cleared then, the next burst's header, already transferred, was never taken, and ``dec_sym_ready`` stayed
       low in mid-burst with ``STATUS`` reading idle.
     - blocks a requirement
     - The dispatch takes every transferred word whatever ``ENABLE`` holds, and ``ENABLE`` closes the port where a
       header may come next, as the dispatch counts the port's words by their place in the burst.
     - ``overlap`` (the enable clear case, 130 points of the clear over four kinds of the next burst); fails with
       release 1.4's dispatch
   * - F3
     - The port's ready for an edge is set at the edge before, when the word transferred there is not yet known,
       so a gate on the word's place could shut the port on a body word or let a header through.
     - costs a margin
     - While ``ENABLE`` is clear the port stays closed when the next word may come at place 0: the place is 0,
       or it is 6 and the port is ready now. A last word that is not offered at once waits one more edge, and
       the port never stays shut on a body word. A header can still be taken at the first edge after ``ENABLE``
       falls, as the sample port takes a sample there.
     - ``overlap``: every word within 100 cycles of the one before (34 at most), the next header refused for
       200 cycles; the bench does not judge the first edge after the clear
   * - F4
     - An APB reset clears the bridge's request at once, which opened the holding registers, while the core could
       still perform the access from them: a write was performed on the address and data that the master drives
       in reset.
     - blocks a requirement
     - The holding registers' gate stays closed while the APB reset is asserted. The reset's 100 ns minimum
       outlasts the core's sample of the request at every grade, so the access is performed as issued or not at
       all.
     - ``reset_apb`` (the APB reset case, 49 offsets at every phase of the clocks); fails with release 1.4's
       bridge at 8.5 ns, and cannot fail at 8.0 ns, where the core performs the access before the next ``pclk``
       edge
   * - F5
     - A header that the port has transferred counted in no ``STATUS`` bit until the dispatch took it. When a
       rejected burst ended with the next header waiting and no lane busy, bit 2 read clear for one cycle: ``IDLE``
       was set, and a write to ``HEAD``, ``CODE`` or ``GAIN_SHIFT`` performed in that cycle was taken. With
       ``ENABLE`` cleared right after the rejected burst, the waiting burst was loaded and ran after ``IDLE`` had
       told software that the work had drained.
     - blocks a requirement
     - Release 1.6: the dispatch's busy flag also counts a header in the port's register and every place of the
       port's count other than 0, so ``STATUS`` bit 2, ``IDLE`` and the lock take a burst from the transfer of
       its header. The port holds four words at most, so the dispatch's own count takes over before the count
       of the port's words returns to 0.
     - ``reject`` (the busy header case: B held behind a rejected A of each kind, and the clear of ``ENABLE`` at
       40 offsets after A's header); fails with release 1.5's dispatch at 8.0, 8.5 and 12.5 ns. ``IDLE``'s exact
       edge at the drain and bit 2 cycle by cycle are not judged
