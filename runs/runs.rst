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
