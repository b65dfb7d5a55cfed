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

Figures below come from the runs named in runs/ on commit `cb5c2a9` for the RTL (frozen there) and `33d6e97` for
the flow. The sign-off command's full runs, lane first and then the top, are excerpted in runs/signoff/ and recorded
in runs/signoff.csv. The sign-off command `signoff` is a tool that the project needs; see tools/README.rst for the
others.

| item | state |
|---|---|
| specification, reference model, protocol models, test cases | in place |
| RTL of the top and the lane | frozen at `cb5c2a9`; later changes need a reason from a report, a review or a failing test |
| top-level testbench, twelve runs | all pass; coverage 100% of lines and branches on both levels, in CI; mutants 26 of 30 and 19 of 20 on the lane, 29 of 30 and 19 of 20 on the top |
| sky130 reference | synthesized at 12.5 ns with every instance mapped; all twelve runs pass on its netlist |
| lane | routed, GDS and views; **SIGNOFF PASS lane** (28 checks) |
| top | routed, change order, GDS; **SIGNOFF PASS baraboo** (30 checks, the lane's run included by `levels`) |
| own checks (flat timing, clock report, IR and current density, scan shift, four-state, floorplan) | all pass on the final layouts |
| `make signoff` from a clean checkout | 14 of 14 steps pass (2 h 6 min): both layouts rebuilt byte for byte equal, SIGNOFF PASS on lane and top with their records compared, the sky130 checks and every own check |

## Targets and results

| target | specification | measured | from |
|---|---|---|---|
| core clock | 8.5 ns at slow, 1.08 V, 125 C, 5% OCV; hold at fast | lane setup +0.733 ns, hold +0.109 ns; top setup +0.085 ns, hold +0.069 ns | sign-off runs |
| flat timing across the lanes | setup and hold in both modes | setup +0.019 ns (slow), hold +0.055 ns (fast) | flat timing |
| APB clock | 25 ns, asynchronous | every crossing listed and its structure checked (`crossings` passes) | top sign-off |
| single-lane throughput | at most 4,300 cycles a burst | 4,225 cycles (`FIGURE burst_cycles`) | sign-off bench |
| four-lane throughput | at least 109,000 bursts a second | 112,495 (`FIGURE bursts_per_s`) | sign-off bench |
| segment turnaround | at most 17 cycles | 17 (even start), 15 (odd start), by assertion | bench |
| insertion delay, skew | 5.1 ns from the pin, 0.6 ns, macros' clock pins included | 3.406 ns, 0.468 ns with derates; lane inside 1.203 ns | clock report, lane sign-off |
| lane size | ceiling 36,000 cells, planned 18,000 | 22,190 logic cells at 12 taps | lane sign-off |
| top size | ceiling 28,000 cells, planned 14,000 | 20,391 cells outside the lanes (buffers and ties apart) | top synthesis |
| utilization | 54% in the lane, 52% outside the lanes | 55.8% and 51.9% placed | floorplan check |
| channels between lanes | at most 30 um | 29.76 um | floorplan check |
| die | wide 1.5:1 | 3,348.00 x 2,230.20 um (7.467 mm2) | top floorplan |
| static IR drop | 3% a rail, lane and top together | VDD 0.158%, VSS 0.188%; worst strap or via at 16.7% of its DC limit | power check |
| power | on the sustained workload | lane 14.07 mW each; whole block 109.9 mW (banks 76.7 mW) | sign-off runs |
| DRC, LVS, antennas | clean | clean at both levels (KLayout DRC and LVS, router checks, antennas) | sign-off runs |
| scan | every chain shifts | 4 lane chains, 20 top chains pass | scan shift |
| sky130 reference | 12.5 ns at ss, no unmapped instance, bench passes | 86,750 cells, all mapped, 12.5 ns met by the synthesis estimate (+0.05 ns), 12 of 12 runs pass on the netlist | sky130 reference |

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
| `make ci` | the test command: sign-off of the sources and bench, coverage, the lane through global placement, equivalence, early sign-off of every level, the floorplan check |
| `make signoff` | every level built to its GDS, the sign-off command on each, and the project's own checks |
| `make gds-lane`, `make gds-baraboo` | a level through routing (the top through its change order) to its GDS |
| `make cases` | regenerates tests/cases from the reference model |
| `make place-lane`, `make place-baraboo` | synthesis, floorplan and placement of a level |
| `make synth-sky130`, `make gates-sky130` | the sky130 reference and its gate-level bench |
| `make model` | the protocol models (outside CI; needs the Debian package rumur) |
