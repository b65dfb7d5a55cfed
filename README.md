# Baraboo-SIC

Baraboo-SIC is the burst canceller of a satellite return-link demodulator, on IHP SG13G2 at 8.5 ns (117.6 MHz). It
holds a window of 8,192 received samples in eight 512x64 banks, and four copies of one hardened lane regenerate,
fit and subtract each decoded Enhanced Spread Spectrum Aloha burst from it in place, segment by segment, so that
weaker bursts surface when the decoder looks again. A crossbar shares the single-port banks among the lanes by
time slots, a dispatch feeds the lanes, and an APB port holds the registers. The same RTL synthesizes for sky130 at
12.5 ns as a reference.

![Placed top level](doc/layout_top.png)

The specification is in doc/: the interface (ports, registers, formats and the arithmetic bit for bit), the plan
(units, slot schedule, budgets and floorplan), the design review and the integration notes. Run records are in
runs/. The tools that run each step, and their versions, are listed in tools/README.rst.

## Status

Figures below come from the runs named in runs/ on commit `f8a6fd3` (the commit that last changed the design or
the flow). Nothing is signed off yet: the full sign-off runs after routing.

| item | state |
|---|---|
| specification, reference model, protocol models, test cases | in place |
| RTL of the top and the lane, with the turnaround and bank-edge assertions | in place; not frozen |
| top-level testbench, eleven runs | all pass in sign-off (`bench`); mutants 29 of 30 and 19 of 20 caught, two survivors argued in runs/ |
| sky130 reference | synthesized at 12.5 ns with every instance mapped; all eleven runs pass on its netlist |
| lane | routed, filled, GDS and views; its full sign-off passes slack, clocks, electrical, routing, antenna, DRC and LVS, and is not signed off (see below) |
| top | placed with no negative slack and the floorplan check passing; clock tree and routing open |
| RTL freeze, coverage in CI, full sign-off at the top | open |

The lane's full sign-off run (build/lane_route) failed the bench-based checks on a configuration gap that is now
fixed (the banks' SRAM was missing from its macro list), the unread `test_mode` pin (now allowed with its reason)
and the missing record row. It has not been run again since, so the lane is not signed off.

## Targets and results

| target | specification | measured | from |
|---|---|---|---|
| core clock | 8.5 ns at slow, 1.08 V, 125 C, 5% OCV | placed WNS 0.000 ns at both levels (worst +0.64 ns top, +1.25 ns lane), ideal clocks | top-3, lane-12 |
| APB clock | 25 ns, asynchronous | crossings bounded by max delay; no failing path at placement | top-3 |
| single-lane throughput | at most 4,300 cycles a burst | 4,226 cycles (`FIGURE burst_cycles`) | sign-off bench |
| four-lane throughput | at least 109,000 bursts a second | 112,539 (`FIGURE bursts_per_s`) | sign-off bench |
| segment turnaround | at most 17 cycles | 17 (even start), 15 (odd start), by assertion | lane bench |
| lane size | ceiling 36,000 cells, planned 18,000 | 22,192 cells at 12 taps (buffers and ties apart) | taps |
| top size | ceiling 28,000 cells, planned 14,000 | 20,977 cells outside the lanes | top synthesis |
| lane utilization | 54% | 55.8% placed | lane-12 |
| top utilization | 52% outside the lanes | 51.5% placed | top-3 |
| channels between lanes | at most 30 um | 29.76 um | top-3 |
| die | wide 1.5:1 | 3,347.52 x 2,230.20 um (7.47 mm2) | top-3 |
| sky130 reference | 12.5 ns at ss, no unmapped instance, bench passes | 87,161 cells, all mapped, 12.5 ns met by the synthesis estimate (+0.08 ns), 11 of 11 runs pass on the netlist | sky130 |
| lane sign-off timing | setup and hold at every corner and mode, 5% OCV | setup +0.733 ns, hold +0.109 ns (fast corner, shift) | lane-route |
| lane clock | internal insertion at most 1.5 ns | latency 1.203 ns, skew 0.140 ns, clock slew 71.8 ps | lane-route |
| lane IR drop | 1.5% of the supply | 0.05% (0.6 mV) at 14.07 mW | lane-route |
| lane DRC, LVS, antennas | clean | clean (KLayout DRC, LVS, router checks, antennas) | lane-route |
| top insertion delay, skew, IR drop, DRC, LVS | 5.1 ns, 0.6 ns, 1.5%, clean | not run yet | |

## Port from sky130

Each old macro and clock cell sits behind a wrapper, so the port changed the wrappers alone. Areas are the LEF
sizes, which equal the Liberty areas.

| wrapper | sky130 cell | sky130 area (um2) | IHP SG13G2 cell | IHP area (um2) |
|---|---|---|---|---|
| `sram_512x64` (window bank) | 2 x sky130_sram_2kbyte_1rw1r_32x512_8 (683.10 x 416.54 um each) | 569,076.9 | RM_IHPSG13_1P_512x64_c2_bm_bist (784.48 x 191.34 um) | 150,102.4 |
| `sram_256x16` (lane symbols) | sky130_sram_1kbyte_1rw1r_32x256_8 (479.78 x 397.50 um), upper half unused | 190,712.6 | RM_IHPSG13_1P_256x16_c2_bm_bist (236.80 x 118.78 um) | 28,127.1 |
| `sram_256x48` (lane stored state) | 2 x sky130_sram_1kbyte_1rw1r_32x256_8 | 381,425.1 | RM_IHPSG13_1P_256x48_c2_bm_bist (596.48 x 118.78 um) | 70,849.9 |
| `clock_gate` | sky130_fd_sc_hd__sdlclkp_1 | 18.8 | sg13g2_slgcp_1 | 30.8 |
| `clock_buffer` (clock roots) | sky130_fd_sc_hd__clkbuf_4 | 7.5 | sg13g2_buf_8 | 23.6 |

| block | contents | sky130 area (um2) | IHP area (um2) |
|---|---|---|---|
| lane, each of four | symbol and state stores, 117 clock gates | 574,333.5 | 102,585.8 |
| top outside the lanes | eight banks, 78 clock gates, two clock roots | 4,554,094.5 | 1,203,272.3 |
| whole block | the top and four lanes | 6,851,428.5 | 1,613,615.7 |

The clock-gate counts are those of the synthesized netlists, the same on both kits.

## Use

You need the installed sign-off command `signoff`, the tools named in tools/README.rst, the IHP SG13G2 and sky130
kits under `$PDK_ROOT`, Python 3.11 and GNU make. Make `build/` a link to a folder with room, then:

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off of the sources and bench, the lane through global placement, equivalence, early sign-off of every level, the floorplan check |
| `make cases` | regenerates tests/cases from the reference model |
| `make place-lane`, `make place-baraboo` | synthesis, floorplan and placement of a level |
| `make synth-sky130`, `make gates-sky130` | the sky130 reference and its gate-level bench |
| `make model` | the protocol models (outside CI; needs the Debian package rumur) |
