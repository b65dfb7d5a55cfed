Integration notes
=================

Baraboo-SIC is delivered as a hard block for chip integration: a GDS, a LEF abstract, Liberty timing views for the
slow, typical and fast corners, the routed netlist, SPEF and the SDC by mode. The lane partition's own views are
delivered too, for flat timing. This page says what you must provide around the block and how to start it.

Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - pins
   * - south, near the west corner
     - ``clk`` at the corner, ``pclk``, ``rst_n``, ``presetn``, the APB pins and ``irq``
   * - west
     - ``sample_*`` and ``residual_*``
   * - north
     - ``dec_sym_*`` and ``dec_est_*``
   * - south and west, spread
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``

Every signal pin is on Metal2 to TopMetal1 as the flow places it. The supply pins ``VDD`` and ``VSS`` are the
block's TopMetal2 straps.

Clocks and timing
-----------------

You provide ``clk`` at 8.5 ns and ``pclk`` at 25 ns, with no fixed phase between them. In scan shift both run at
40 ns. The port budgets (Baraboo-SIC interface, Port timing) count from an external register whose clock latency
equals the mean latency of the block's port registers, so chip-level timing must use propagated clocks and the
block's timing views, which carry that latency. A register that drives an input of the block can change from 0 ns
after its edge, and the block holds it for its own hold check.

The clock latency from each clock pin to the block's registers on the final layout is given below, by corner, as
flat timing of the final netlists with the sign-off extraction reads it (func mode).

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk``, top registers: mean (range)
     - ``clk``, lane registers (range)
     - ``pclk``: mean (range)
   * - slow, 1.08 V, 125 C
     - 3.334 ns (2.848 to 3.451)
     - 2.771 to 3.277 ns
     - 0.993 ns (0.868 to 1.005)
   * - typical, 1.20 V, 25 C
     - 2.160 ns (1.834 to 2.230)
     - 1.781 to 2.129 ns
     - 0.629 ns (0.543 to 0.645)
   * - fast, 1.32 V, -40 C
     - 1.501 ns (1.261 to 1.572)
     - 1.226 to 1.482 ns
     - 0.427 ns (0.365 to 0.439)

Resets and start-up
-------------------

Both resets are active low and can be asserted asynchronously. Hold each low for at least 100 ns with both clocks
running. After a core reset the block is disabled: write the decoder's current sample count to ``HEAD``, then set
``CTRL.ENABLE`` in a second write. Only then does ``sample_ready`` rise. Send a burst on ``dec_sym`` only after all
its samples have been sent on ``sample`` and 24 more cycles have passed, since a burst whose samples are not yet in
the window is rejected.

Power
-----

The block is fed on its TopMetal2 straps. Its static IR drop is held to 1.5% of the supply inside the lanes and
1.5% at the top level, so the chip's grid must keep its own drop to the block's straps within whatever is left of
the chip's budget.

Test
----

``test_mode`` high bypasses both reset synchronizers, and ``scan_en`` high shifts all 20 chains, chain 0 on ``pclk``
and the rest on ``clk``. Hold both low in functional use.
