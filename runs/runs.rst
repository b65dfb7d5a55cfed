Runs
====

One row for each layout run that decided something. WNS and TNS are setup at the slow corner (1.08 V, 125 C) with
5% derates and 0.25 ns uncertainty, with ideal clocks and estimated wires before the clock tree. Hold is the
worst hold slack at the same point. Overflow and DRC count come only from routed runs, so they read "not run"
here. Area is the design area that the placer reports, macros included where noted. The records beside this table say what each run decided.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cells (um2)
     - utilization
     - record
   * - lane-16
     - lane, ``TAPS`` 16
     - detailed placement
     - 0.000 (+1.34 worst)
     - 0.000
     - not judged
     - not run
     - not run
     - 430,004 (synthesized, scan flops counted)
     - 56%
     - `taps`_
   * - lane-12
     - lane, ``TAPS`` 12
     - detailed placement
     - 0.000 (+1.25 worst)
     - 0.000
     - not judged
     - not run
     - not run
     - 540,742 (with the stores)
     - 56.0%
     - `taps`_
   * - top-1
     - top
     - detailed placement
     - 0.000 (+0.68 worst)
     - 0.000
     - -0.73 (bank data-in, before the tree)
     - not run
     - not run
     - 615,000
     - 56.2% outside the lanes
     - `top utilization`_
   * - top-2
     - top
     - detailed placement
     - 0.000 (+0.59 worst)
     - 0.000
     - not judged
     - not run
     - not run
     - 571,639
     - 52.1% outside the lanes
     - `top utilization`_
   * - top-3
     - top, RTL with the bench's fixes
     - detailed placement
     - 0.000 (+0.64 worst)
     - 0.000
     - not judged
     - not run
     - not run
     - 555,939
     - 51.5% outside the lanes
     - `top utilization`_
   * - sky130
     - flat reference, 12.5 ns
     - synthesis
     - +0.08 by the synthesis estimate (-4.51 before repair, ideal clocks)
     - not judged
     - not judged
     - not run
     - not run
     - 7,816,230 (macros included)
     - not placed
     - `sky130 reference`_
   * - lane-route
     - lane, routed
     - final database, GDS, views
     - +0.584 routed; +0.733 at sign-off
     - 0.000
     - +0.078 routed; +0.109 at sign-off (fast corner, shift)
     - 0
     - 0 (router and KLayout)
     - 561,437 (with the stores)
     - 57.9%
     - `lane route`_
   * - top-route
     - top, trial route
     - detailed route, not converged
     - -3.105 routed; -3.866 at sign-off
     - -886.6
     - +0.037 at sign-off
     - 62 gcell edges over
     - 1,401 router markers
     - 5,825,699 (lanes and banks included)
     - 73% of the die
     - `top route trial`_
   * - top-fp-1 to top-fp-13
     - top, floorplan of two bank rows
     - global route
     - +0.78 at global route (top-fp-13)
     - 0.000
     - +0.100
     - 205 gcell edges over (top-fp-1) to 0 (top-fp-13)
     - not run
     - 5,725,214 (lanes and banks included)
     - 52.0% outside the lanes
     - `top floorplan`_
   * - top-route-1
     - top, floorplan of two bank rows
     - detailed route
     - -2.140 extracted, 244 slew misses
     - -585.4
     - +0.070
     - 0
     - 2 router markers
     - 5,783,821 (lanes and banks included)
     - 78% of the die
     - `top floorplan`_
   * - top-route-2
     - top, correlated wires, routed repair
     - final database, GDS
     - +0.085 by the flow's timer
     - 0.000
     - +0.060
     - 0
     - 0 (router)
     - see `top floorplan`_
     - 52.0% outside the lanes (placed)
     - `top floorplan`_
   * - top-final
     - top, frozen RTL, change order
     - change order, GDS
     - +0.583 by the flow's timer after the change order (+0.073 after routing)
     - 0.000
     - +0.082
     - 0
     - 0 (router)
     - 5,795,274 (lanes and banks included)
     - 51.9% outside the lanes (placed)
     - `top final`_

taps
----

The lane was synthesized at three filter lengths (8.5 ns, slow corner, buffers and ties apart): 22,192 cells at 12
taps, 22,612 at 16 and 23,331 at 24. A tap costs about 70 cells, so no length comes near the planned 18,000. The
excess is in the 3,800 registers (the plan assumed 2,300), most of them the 32-entry burst table and its queue.
The lane is built at 12 taps, the length nearest the plan, and the test cases were regenerated at 12 taps. The
placed lane at 12 taps is 706.08 x 1,406.16 um.

top utilization
---------------

The first top placement (top-1) sized its die from the synthesized cells at 52% outside the lanes and placed at
56.2%, over the 52 ±3 target that the floorplan check holds. Placement had grown the cells from 0.479 to 0.615
mm2: tie cells for flops without reset (IHP flops all have a reset pin), port buffers, the fanout trees of the
resets and ``scan_en`` under the kit's fanout limit of 8, and timing repair. The die is now sized with a 28%
allowance for that growth, which gives 3,345 x 2,230 um (7.46 mm2). top-2 placed at 52.1%, and the floorplan
check passed.

.. list-table::
   :header-rows: 1

   * - run
     - die (um)
     - placed utilization outside the lanes
     - WNS (ns)
   * - top-1
     - 3,287 x 2,192
     - 56.2%
     - 0.000
   * - top-2
     - 3,345 x 2,230
     - 52.1%
     - 0.000

What was not checked: neither run has a clock tree or routing, the lane views were written from the placed lane,
and hold was not judged.

sky130 reference
----------------

The same RTL with the sky130 wrappers was synthesized flat at 12.5 ns against the ss corner
(sky130_fd_sc_hd__ss_100C_1v60), with the SRAMs' typical view, which is the only one the kit ships. It counts 87,161
cells (20,271 registers, 546 clock gates, 28 SRAMs), every instance mapped to a kit cell or SRAM, as the project's
mapping check reports. The synthesis estimate of the layout meets 12.5 ns with 0.08 ns to spare, and its report
before repair, with ideal clocks and wires by fanout, shows -4.51 ns, dominated by nets of high fanout whose buffers
are left to layout. The eleven bench runs pass on the netlist with the kit's cell and SRAM models at 12.5 ns, in
five to eight seconds each. SRAM timing rests on a typical-only view, so the timing figures are estimates.

bench build time
----------------

The first build of the top-level testbench in the simulator took over twenty minutes, nearly all of it compiling
one function of about 300,000 lines: every test was reached from one ``case`` statement in one process, and the
simulator inlined all the tests' tasks into it. Each test now runs in its own process, and the build takes about
two minutes on four jobs (build/tb). The sign-off bench check, eleven runs included, then took 115 s,
with 17.8 s of simulation.

mutants
-------

The first mutant run at the top (sign-off ``mutants``, seed 0) passed both bars in 526 s on six jobs and left six
survivors: a lost reset of a burst-table tag, ``lane_free`` of lane 0 stuck at 1, a low product bit of lane 3's gain
rotator, two bits of an estimator state constant on lane 2, and an estimator enable stuck at 1 on lane 1. The bit
exact multi-pass case had run on lanes 0 and 1 alone, so the case now gives every lane two multi-pass bursts, and
the bench gets a check that ``dec_sym_ready`` stays low while every enabled lane holds 32 bursts.

The second run (build/tb2_mutants, same draw) caught 29 of 30 mutants over all modules and 19 of 20 in control
logic, with two survivors. The first is a lost reset of a burst-table tag, which every load writes before the burst's
estimate words, the only place it shows, can read it, and a core reset empties every slot, so its reset value never
reaches an output. The second holds lane 1's frequency-register enable high; about twenty runs with other
settings on lane 1 (multi-pass bursts, frequency errors up to 32,000 units, other gain shifts, long estimate
stalls, odd presets, the index wrap, 40 queued bursts) gave outputs equal to the unmutated design's. That is
evidence, not a proof: each estimate is first read at the next segment's start, and the extra loads seem never to
be read. A third survivor of the second draw, which lost a burst in the dispatch, was caught once the overlap run
sent pairs on all four lanes.

The order-free rule cannot see estimator faults, since it checks residuals against the block's own reported
estimates: the workload, overlap and backpressure runs passed with the estimator mutants active, and only exact
comparisons caught them. The bench's own model of the arithmetic now makes exact checks wherever bursts share no
word.

lane route
----------

The lane went from placement through the clock tree, global and detailed routing, fill, a GDS and its three timing
views (build/lane_route). The first tree gave the stores a branch of their own, which clocked them 0.15 ns before
the registers, and capped leaf clusters at 60 um, which gave seven levels and 1,560 buffers; once extracted, the
registers' clocks reached 1.495 ns, the whole of the lane's 1.5 ns budget::

    flops 3802 min 1.343600 max 1.495108 mean 1.4239424860599645

The stores' clock pins are now joined to the nearest ungated leaf after the tree, leaf clusters span 100 um and the
trunk uses buf_16, which took routed insertion to 1.181 to 1.324 ns with 1,059 buffers. Metal2 stayed at 0.6 in
global routing because 0.65 left one gcell edge a track over beside the bank pins. The first full sign-off found
three Metal1 spacing markers (M1.e) along the top edge of the 256x48 store, whose LEF gives its edge metal only as
one obstruction; a Metal1 routing blockage 1 um round each store cleared them. Sign-off on the final files::

    PASS  slack        42 of 42     PASS  electrical 19 of 19   PASS  routing 6 of 6
    PASS  antenna      1 of 1       PASS  clocks     10 of 10   PASS  lvs     11 of 11
    PASS  drc          3 of 3
    figures: wire_length_um=1.3561e+06 period_ns=8.5 setup_slack_ns=0.73326 hold_slack_ns=0.10913

The same run failed bench, coverage, mutants, gatesim, power and ir because the lane's configuration lacked the
banks' SRAM, which the top-level bench around the lane instantiates, failed structure on the unread ``test_mode``
pin, and failed record for want of a row in runs/signoff.csv. With the SRAM named, power read 14.07 mW and the
static drop 0.05% (0.6 mV). The flow extracts with the kit's nominal rules while sign-off scales capacitance by 1.12
at the slow corner, so the flow's insertion figure reads some tens of picoseconds low.

top route trial
---------------

The top was carried from placement through the clock tree and global route on the routed lane's views, and one
trial went on to detailed routing (build/baraboo, trials in build/baraboo/try_*). None reached a clean route, so
the top has no final database, GDS or sign-off yet.

The clock tree is a trunk of eight buf_16 from the root at the south-west pin, one every 390 um, north through
the west strip and east along the band to a tap at its middle, reached at 1.12 ns. Gated clocks get their trees in
a first call of the tree builder and the tap in a second, because in one call the gated registers came 0.4 to
1.1 ns late. At placement estimates the top's registers were clocked at 2.74 to 2.90 ns, the banks at 2.73 to
2.81 ns and the lanes' clock pins at 1.59 to 1.65 ns (0.99 to 1.16 ns more inside, from the views). Hold into the
banks' data pins took about 2,700 hold buffers.

Global route on the placement-stage floorplan overflowed along the 117 um band between the lanes and bank row A,
where the lanes' buses meet the crossbar and the banks' logic::

    Total          2295926        798722           34.79%            54 / 25 / 95940

A trial floorplan with a taller bank section (band 230 um, channel 190 um, die 3,347.52 x 2,415.42 um), placement at
a density of 0.35 and a capacity cut on Metal2 alone of 0.1 brought the first route to 10 tracks over. Repair
after global routing then left 60 to 75 gcell edges over, all within 300 um of the bus channel's mouth, over
lane 1's bus pins, and setup at -1.83 ns on lane ``sub_data`` into the far banks' result registers. A trial
detailed route from 62 edges over went from 19,910 to 1,401 markers in 13 minutes and stopped, most of them at
that mouth. Sign-off on it::

    PASS  clocks       16 of 16 items passed (clock_latency_ns 3.155, clock_skew_ns 0.371)
    FAIL  slack        setup/func/slow_1p08V_125C: -3.866 ns, u_lane2/est_valid to u_dispatch.u_merge.g_entry[0].entry_q[0]; 1285 of 16479 endpoints miss
    FAIL  electrical   slew/func/slow_1p08V_125C: 470 pins over
    FAIL  antenna      433 nets break an antenna rule
    FAIL  routing      router_violations 1786

The project's clock report on that trial read 3.531 ns of insertion against 5.1 and 0.801 ns of skew against 0.6.
The taller die also put the top at 46.0% outside the lanes, under the 52 ±3 target, so the committed floorplan stays
the placement-stage one, and the trial's changes are only recorded here. The cause to fix next is the floorplan:
the bus channel's mouth sits right over lane 1's bus pins, where the crossbar, the four lanes' buses and the
banks' request logic all meet. The lanes' bus pins and the channel must be moved apart, or more of the crossbar
moved north of the band, and the estimate link from the lanes to the dispatch in the north-west corner, which
missed setup by 3.9 ns, needs a register stage or a dispatch nearer the lanes.

top floorplan
-------------

The trial route showed the cause of the overflow: the lanes' buses, the crossbar, the banks' logic and the bus
channel all met in the band above ``u_lane1``. The banks now stand in two rows of four, both facing one crossbar
band between them, so that the banks' logic and the crossbar sit between the banks and only the lanes' buses cross a
bank row (row A). A west column beside the bank rows takes the decoder pins on the north edge, and the lane band
under row A carries the lanes' links west to the dispatch. The die, the lanes and the utilization are unchanged.

Each trial below changed one cause, read from the congestion report of the one before it, and ran from the stage
that the change touched (about a minute to global route).

.. list-table::
   :header-rows: 1

   * - run
     - change
     - gcell edges over after repair
     - what the report showed
   * - top-fp-1
     - two bank rows, three gaps of 26.88 um in row A, rows left in the gaps
     - 205 (Metal2, at most 2 tracks)
     - all in the three gaps, where the gaps' cells took Metal2 too
   * - top-fp-2
     - no rows in the gaps
     - 45
     - most in the middle gap, under the clock tap
   * - top-fp-4
     - middle gap 40.32 um, outer gaps 20.16 um
     - 104
     - the wider gap drew more routes; 71 clock nets crossed row A on Metal4 alone
   * - top-fp-5
     - clocks may use TopMetal1
     - 40
     - one track over at the gaps' mouths
   * - top-fp-6
     - soft blockages 20 um deep at the gaps' mouths
     - 39
     - unchanged
   * - top-fp-7
     - Metal2 cut 0.05 in place of 0.1
     - 25
     - one track over, at the gaps' mouths
   * - top-fp-8
     - soft blockage over the lane band (taken back)
     - 696
     - the crossbar's logic crowded the middle of the crossbar band
   * - top-fp-10
     - placement density 0.70 in place of 0.62
     - 27
     - unchanged, with shorter wires
   * - top-fp-11
     - partial blockage of 40% over the lane band (taken back)
     - 67,342
     - the placer took it as a full blockage
   * - top-fp-12
     - row A and each bank's west edge on the router's 7.2 um grid
     - 17
     - the global cells at the mouths were no longer counted as partly covered by a bank
   * - top-fp-13
     - no Metal2 cut
     - 0
     - setup +0.784 ns, hold +0.100 ns at global route

The first detailed route of top-fp-13 (top-route-1) ended with two markers in four minutes, but extraction read
setup at -2.140 ns and 244 pins over their slew limit, on the nets from the banks to the lanes' ``rd_data`` and from
the lanes' ``est_valid`` to the estimate merge::

    g_bank[1].u_bank.u_sram.u_macro/A_DIN[47]    0.60    2.80   -2.20 (VIOLATED)
    -2.14   slack (VIOLATED)   g_bank[3].u_bank.forward_hit_q -> u_lane0/rd_data[1]

The flow estimated its wires with the technology LEF's layer values, which gave about half of the extracted
capacitance on those nets (0.077 pF estimated for 0.14 pF extracted on the worst path's a22oi_1). The top now
estimates with the platform's layer values correlated with the extraction rules (0.099 pF on that net), the repair
after global routing keeps a 20% slew and load margin and 0.3 ns of setup, and the route stage ends with a repair
on the extracted wires that routes again. top-route-2 routed in 19.5 minutes to no marker and no antenna violation,
and the one round of routed repair kept setup at +0.085 ns and hold at +0.060 ns by the flow's timer. The floorplan
check passes on its placement (52.0% outside the lanes, 296 pins on their sides, 20 chains), and the project's clock
report on the final database reads 3.437 ns of insertion (budget 5.1) and 0.455 ns of skew with derates (budget 0.6),
the lanes' clock pins at 2.068 to 2.122 ns.

first top sign-off
------------------

The full sign-off ran on top-route-2 (build/signoff_top_full). 20 checks passed, drc, lvs, grid, ir, power,
gatesim, mutants, coverage and bench among them. The misses and what followed:

.. list-table::
   :header-rows: 1

   * - check
     - report
     - fix
   * - structure
     - 8 unread inputs, ``apb_wdata[31:24]``
     - listed: no register has a writable bit above bit 23
   * - crossings
     - 642 crossings with no entry
     - entries for the two reset synchronizers, the handshake, interrupt and core-alive synchronizers, and the held
       access and answer; structure and crossings then passed
   * - sdc
     - no budget for the scan ports in the functional mode
     - budgets as the SDC gives them; sdc then passed 21 of 21
   * - equiv, rtl
     - 16 lane scan inputs differ from the netlist and the RTL, which ties them low
     - an AND with ``scan_en`` ahead of each lane scan input, added by the change order
   * - slack
     - setup -0.442 ns at the slow corner, ``g_bank[5].u_bank.forward_hit_q`` to ``u_lane3/rd_data[7]``, 22
       endpoints
     - the change order repairs on the extracted wires with 0.6 ns in hand
   * - electrical
     - two loads of 307 and 311 fF over the 300 fF limit
     - the change order keeps 15% of the slew and load limits in hand
   * - levels
     - the lane's run had not passed
     - see `lane sign-off`_

Sign-off read setup 0.53 ns worse than the flow's own extraction on the same wires (+0.085 ns), since it scales
capacitance by 1.12 at the slow corner. A trial that timed every layout step as sign-off does, through the layout
tool's own setting, lost 5.5 ns at global route to a repair that strung rebuffers along the read-data muxes, and
was dropped.

dispatch acceptance
-------------------

A run that fills lane 0 with 32 bursts showed that the dispatch took no header while no enabled lane had a free
slot, where the interface (Acceptance) says it takes the next header and start word, judges the burst, and then
holds ``dec_sym_ready`` low until a lane takes it. A burst whose start word waited in the decoder port's queue was
then judged later, against a later window: one whose samples had not arrived when its start word was sent was
accepted. The dispatch now takes the header and start word whenever it is enabled and idle, takes the other five
words once the burst is judged (rejected, or accepted and given a lane), and chooses the lane, with the pointer,
when one has a free slot. The ``reject`` run checks both cases (``full_lanes``), and the bench's other runs pass
unchanged. ``FIGURE bursts_per_s`` went from 112,539 to 112,495 and ``FIGURE burst_cycles`` stayed at 4,225
(build/bench_fix2). The interface now gives the fence hold that the RTL has, 20 edges after the last load word.

The top was synthesized again (21,921 cells, one register more) and carried through the whole flow.

coverage
--------

The coverage check passed on both levels before any change (lines 99.67% and branches 98.95% at the top, 99.70% and
99.21% in the lane, build/cov_top/run1 and build/cov_lane/run1). The code left unreached was the saturation of the
frequency estimate and of the bank's subtraction. The ``limits`` run adds two cases from the reference model with
full-scale noise, ``GAIN_SHIFT`` 0, frequencies at both ends and 15 passes, checked bit for bit, and checks the
lane choice against the pointer while ``LANE_EN`` changes; the ``reset_core`` run now resets the core with both
outputs held. Coverage is then 100% of lines and branches on both levels, and CI runs it. Each new check was seen
to fail on a planted fault in a scratch copy of the RTL (a wrapping subtraction, a pointer that never moves, no
frequency saturation, a residual count without reset).

Not observed by any run: ``STATUS`` bit 2 (dispatch busy) at 1. The order-free rule does not hold for a single
multi-pass burst whose intermediate passes saturate, which is why ``limits`` uses single-pass bursts alone.

scan shift
----------

The scan shift check traces every chain of a gate netlist from ``scan_in`` to ``scan_out`` and then shifts a
pattern through all chains at once in the simulator, with the kit's cell and SRAM models and their timing off.
``test_mode`` and ``scan_en`` are held high, the resets are released before the first shift, and every functional
input is unknown. Each chain must return every bit exactly its length of shifts later.

.. list-table::
   :header-rows: 1

   * - level
     - chains
     - lengths
     - shifts
     - verdict
     - wall time
   * - lane (final netlist)
     - 4
     - 950, 951, 950, 951
     - 1,207
     - pass
     - 2 s
   * - top (final netlist, 6_eco, with the routed lanes)
     - 20
     - 86 (chain 0, ``pclk``), 1,062 and 1,063 (chains 1 to 16, 112 top flops and a lane chain), 1,063 (17 to 19)
     - 1,320
     - pass
     - 3 s on two threads

The traced lengths agree with the layout's stitching report. Every chain runs on one rising clock, and none ends
on a synchronizer's first stage. No unknown reached a scan output. The check was seen to fail: a copy of the lane
with one flop's scan enable tied low failed chain 2 with 123 of 258 bits wrong, and a copy of the top whose chain 17
skips one flop failed the trace (chain 17 forks after 500 flops). With ``test_mode`` low all 20 chains failed,
because the reset synchronizers are on chains.

What was not checked: hold in shift and the clock skew between the top and the lanes (the simulation has no
delays), and capture.

top final
---------

With the dispatch fix the top was synthesized again (21,921 cells, 5,068 registers) and carried through the whole
flow from a clean folder (build/baraboo, 32 minutes on four threads): floorplan, placement at 51.9% outside the
lanes, clock tree, global route with no overflow and +0.215 ns of setup, and detailed routing with one round of
routed repair in 25 minutes to no marker and no antenna violation, setup +0.073 ns and hold +0.082 ns by the flow's
timer. The change order (6_eco, 7 minutes) put the 16 scan gates in, repaired four rounds on the extracted wires with
0.6 ns of setup in hand (+0.605 ns), mended the limits that the rounds left (four loads over 85% of their limit,
one fanout of 11 from the scan gates) and routed again the one net that then broke an antenna rule::

    eco: 16 scan gates at the lanes' scan inputs
    [INFO RCX-0911] Round 4 kept: setup slack 0.605, total 0.000, hold slack 0.082, pins at or over limits 2.
    eco: 0 marked nets routed anew and 1 antenna violations mended, round 1
    eco: no markers and no antenna violations

The project's checks on the final top:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - floorplan and scan (placed database)
     - pass: 51.9% outside the lanes, 296 pins on their sides, 8 banks facing a channel, 20 chains, 5,068 scan flops
   * - clock report (6_eco)
     - insertion 3.406 ns (budget 5.1), skew 0.468 ns with derates (budget 0.6), lanes' clock pins at 2.07 to
       2.12 ns
   * - scan shift (6_eco with the routed lane)
     - pass, 20 chains, 1,320 shifts
   * - four-state simulation after reset (6_eco with the routed lane)
     - pass, no control output unknown

A first change order named each scan gate's output net as the gate itself, and the sign-off command's netlist
reader then stopped on the name (``Failed to detect width for identifier``); the nets now have names of their own.

flat timing
-----------

The flat timing check links the final top netlist (6_eco) with the four routed lanes as logic and reads the sign-off
extraction of each level (build/signoff/baraboo and build/signoff/lane, one SPEF a lane copy), one mode and corner a
session, with the top's SDC and propagated clocks (build/flat_final, 41 s).

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup (ns)
     - hold (ns)
   * - func, slow
     - +0.019, ``g_bank[4].u_bank.forward_hit_q`` to ``u_lane3/rd_data_q[50]``
     - +0.216
   * - func, fast
     - +2.877
     - +0.055, ``g_bank[7].u_bank.mem_wdata_q[61]`` to the bank's ``A_DIN[61]``
   * - shift, slow
     - +15.974
     - +0.216
   * - shift, fast
     - +18.177
     - +0.055

Paths inside each lane copy read as the lane alone does (hold +0.088 ns at fast). The crossbar's read path into the
lanes is the tightest: flat timing reads it 19 ps from failing, where sign-off with the lanes' views passes it. The
check was seen to fail on the trial route (-4.036 ns), on the top's SPEF swapped for the lane's, and on a lane
netlist without parasitics. The clock latencies per corner that it reports are in the integration notes.

sign-off
--------

With the frozen RTL and the final layouts, the sign-off command ran in full on the lane and then on the top, each
with ``--record`` (excerpts in runs/signoff/, figures in runs/signoff.csv).

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - setup (ns)
     - hold (ns)
     - clock latency, skew (ns)
     - IR drop
     - power
   * - lane (build/signoff/lane)
     - SIGNOFF PASS, 28 checks
     - +0.733
     - +0.109
     - 1.203, 0.140
     - 0.050%
     - 14.07 mW
   * - top (build/signoff/baraboo_final)
     - SIGNOFF PASS, 30 checks
     - +0.085
     - +0.069
     - 3.144, 0.223 (own registers)
     - 0.138%
     - 109.9 mW, the banks 76.7 mW

A first full run of the final top alongside the lane's failed ``lvs`` (``nothing shows that this macro is clean``)
because the lane's run had not finished; the top's run after it passed. The project's power check on both runs
reads VDD 1.896 mV (0.158%) and VSS 2.255 mV (0.188%) of drop for lane and top together against 3%, and the
highest current density at 16.7% of the kit's DC limit (Metal1 pins at the top). The drop is taken with the block's
TopMetal2 straps (TopMetal1 pins in the lane) as ideal sources, as the chip will feed them, so the chip's own grid
is not in it.

clean rebuild and CI
--------------------

``make ci`` on a clean clone of commit a04b336 passed all nine steps in 8 minutes 34 seconds on this machine, the
coverage step (413 s) and the design step (514 s, bench and mutants) side by side with the layout steps. ``make
signoff`` on another clean clone rebuilt the lane (62 s) and the top through its change order (30 minutes), and
both final DEFs and the top's GDS came out byte for byte equal to the signed-off ones.

The clean ``make signoff`` then finished with 14 of 14 steps passed in 2 hours 6 minutes: both sign-off runs said
SIGNOFF PASS with their figures within the record (lane 18 of 18, top 19 of 19 compared), the sky130 reference's
checks passed, and so did the floorplan checks, the clock report, flat timing, the power check, both scan shifts
and the four-state run.
