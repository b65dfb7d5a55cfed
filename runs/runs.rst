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
