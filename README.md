# Baraboo-SIC

Baraboo-SIC is the burst canceller of a satellite return-link demodulator, on IHP SG13G2 in two speed grades:
8.5 ns (117.6 MHz), releases 1.0 and 1.1, and 8.0 ns (125 MHz), release 1.2, which is revision 1.1 laid out anew in
the same die and pins, release 1.3, the same again with spare cells as the base for metal-only changes, release 1.4, revision 1.2
(the `IDLE` interrupt) made in metal alone on release 1.3's routed top, release 1.5, revision 1.2 with three faults of the RTL
mended, laid out anew, and release 1.6, release 1.5 with `STATUS` counting a burst from its header's transfer, laid out anew. It holds a window of 8,192 received samples in eight 512x64 banks, and four copies of one
hardened lane regenerate, fit and subtract each decoded Enhanced Spread Spectrum Aloha burst from it in place,
segment by segment, so that weaker bursts surface when the decoder looks again. A crossbar shares the single-port
banks among the lanes by time slots, a dispatch feeds the lanes, and an APB port holds the registers. The same RTL
synthesizes for sky130 at 12.5 ns as a reference.

![Routed top level with the lanes](doc/layout_top.png)

The picture is the routed top with the four lanes merged, drawn by `make pictures` from the final layout of the
release run (commit `63db54b` (flow and design; documents later)).

The specification is in doc/: the interface (ports, registers, formats and the arithmetic bit for bit), the plan
(units, slot schedule, budgets, floorplan and the 8.0 ns grade), the design review and the integration notes. Run
records are in runs/. The tools that run each step, and their versions, are listed in tools/README.rst. The
sign-off command `signoff` is a tool that the project needs.

| release | clock | state |
|---|---|---|
| 1.0 | 8.5 ns | signed off: **SIGNOFF PASS lane, SIGNOFF PASS baraboo** (figures of `5129e5f`) |
| 1.1 | 8.5 ns | signed off: **SIGNOFF PASS baraboo_eco1**, a functional ECO on 1.0's routed top (figures of `070ee09`) |
| 1.2 | 8.0 ns | signed off: **SIGNOFF PASS lane_125, SIGNOFF PASS baraboo_125** at the release bars in a clean `make signoff` of `c5bb3da` (record runs' figures of `c5bb3da`) |
| 1.3 | 8.0 ns | signed off: **SIGNOFF PASS lane_13, SIGNOFF PASS baraboo_13** at the release bars in a clean `make signoff` of `6e978ef`, with releases 1.0 to 1.2 signing off unchanged beside them; the revision cells are drawn for changes of Metal2 alone (record runs' figures of `280f539` for the lane, `6e978ef` for the top, bench of `8dd27c4`) |
| 1.4 | 8.0 ns | signed off: **SIGNOFF PASS baraboo_14** in its record run and at the release bars (revision 1.2 made in Metal1 to Metal4 on release 1.3's routed top, lanes of release 1.3; figures of the change order of `bb75c1f`, bench of `080e99b`); the clean `make signoff` of `efe28c1` passed 42 of 43 steps, releases 1.0 to 1.3 unchanged, and baraboo_14's step passed once run again after `c5f2923` made the run synthesize its netlist (see Release 1.4); since release 1.5 its change order is outside the build and runs at `32e96d9` |
| 1.5 | 8.0 ns | signed off: **SIGNOFF PASS baraboo_15** in its record run (revision 1.2 with three faults of the RTL mended, laid out anew on release 1.3's lanes, whose run beside it gave **SIGNOFF PASS lane_13** at the release bars again; figures of top15-4, flow of `0632278`, patches of `47967b1`); not yet run at the release bars or in a clean `make signoff` (see Release 1.5) |
| 1.6 | 8.0 ns | signed off: **SIGNOFF PASS lane_13, SIGNOFF PASS baraboo_16** at the release bars in a clean `make signoff` of `9741402`, which rebuilt every layout bit for bit and passed every own check (release 1.5 with `STATUS` bit 2 set from a header's transfer, laid out anew on release 1.3's lanes; record run's figures of top16-6, flow of `ff2f3d3`, patches of `7c108ec`; see Release 1.6) |

## Release 1.0

Release 1.0 is commit `5129e5f` for the figures below: layouts built by the flow of commit `63db54b`, RTL frozen at
`cb5c2a9` (later RTL commits touch assertions only, and the synthesized netlists are unchanged by them), and the
bench of `a1783a1`. **Lane and top sign off: SIGNOFF PASS lane and SIGNOFF PASS baraboo** at the release bars in a clean
`make signoff` (excerpts in runs/signoff/), with the figures of the record runs. The sky130 reference passes every check
that needs no layout; its release run fails only on the checks that need a routed database, which the
specification does not give it (listed in signoff/pending; five of those checks now run, see Release 1.1).

| item | state |
|---|---|
| specification, reference model, protocol models, test cases | in place |
| RTL of the top and the lane | frozen at `cb5c2a9` (assertions only since, held off during reset) |
| top-level testbench, twelve runs | all pass on the RTL and on both netlists of each level from three random starts and all ones; shared words checked bit for bit in the lanes' derived order, every order that loose starts allow replayed; coverage 100% of lines and branches at both levels; mutants 26 of 30 and 19 of 20 on the lane, 29 of 30 and 19 of 20 on the top; six survivors proved equivalent, the seventh (lane 4) seen only at the lane's own pins (`make mutant-proofs`) |
| sky130 reference | synthesized at 12.5 ns with every instance mapped (86,750 instances, 86,722 kit cells); bench, coverage and mutants pass on it, all twelve runs on its netlist |
| lane | **SIGNOFF PASS lane** (29 checks, DRC and LVS included); setup +0.692 ns, hold +0.087 ns, clock latency 1.331 ns, skew 0.104 ns at the ports |
| top | **SIGNOFF PASS baraboo** (30 checks, DRC, LVS and levels included); setup +0.334 ns, hold +0.054 ns |
| own checks | flat timing, flat clock report, clock-path slew, summed IR drop and current density, scan shift at both levels, four-state run and floorplan check pass on the release layouts |
| hand-off views (`make handoff`) | from the clean checkout after its `make signoff`: 30 views built and read back, manifest generated (commit `5129e5f`), the top's Liberty within 5% or 10 ps of flat timing on all 3,414 port arcs (largest +0.025 ns) |
| `make ci` on a clean clone | 10 of 10 steps pass in 739 s (12 min, commit `3518618`) |
| release sign-off (`--release`) | **SIGNOFF PASS lane, SIGNOFF PASS baraboo** in the clean `make signoff`; sky130 reference: fails only on its 22 layout checks (no layout by the specification, listed in signoff/pending; 17 since release 1.1, when five of them came to run on a linked netlist) |
| `make signoff` from a clean checkout | 15 of 15 steps pass in 4,522 s (commit `5129e5f`); the rebuilt layouts give the recorded figures exactly |
| open | the sky130 reference's release run (22 layout checks at release 1.0, 17 now, no layout by the specification); the exact shared-word check accepts any order that loose starts allow; lane mutant 4 is shown invisible at the top by analysis only; the bench's twelve runs take over the 40 s the sign-off bench suggests on a loaded machine (runs/, release 1.0 sign-off) |

## Release 1.1

Release 1.1 adds the `STALLED` interrupt (`IRQ_STATUS` and `IRQ_ENABLE` bit 3, set when a sample is refused while
the block is enabled) and reads 0xBA5C0101 from `ID` (interface, Registers by revision). It was made as a
functional ECO on release 1.0's routed top, not by a new layout: the RTL and bench changes are patches in eco/,
which make applies to a copy, and the change order copies the changed registers' cones from the patched RTL's
synthesis into the routed database with every released cell held in place (runs/, release 1.1 ECO). The lanes are
unchanged, and doc/eco1_area.png marks the added cells over the changed area. Figures in this section come from the record runs of commits `2fd5dba` (layout) and `8b62436` (bench),
recorded at `070ee09`, and the clean `make signoff` of `070ee09` gave the same figures; the rest of this page keeps release 1.0's figures, which the ECO moved by at most 18 ps.

| item | state |
|---|---|
| change | 3 registers' cones changed and 3 flops added; 82 cells added (68 copied gates, 3 flops, 11 buffers of a repair held to the patch), 17 swept, no released cell resized or moved, 223 nets rerouted; chain 17 from 1,063 to 1,066 flops |
| sign-off | **SIGNOFF PASS baraboo_eco1** (31 checks, record run build/signoff/baraboo_eco1): frozen (ports, pins, pin order, outline, placement, clock tree), equiv, rtl, levels and the ECO's goals pass; setup +0.334 ns, hold +0.054 ns, as in release 1.0 |
| bench | release 1.0's bench patched: `STALLED` predicted from the ports in every run, a directed stall case in `backpressure`; 12 of 12 runs on the patched RTL, 24 of 24 gate-level runs on the ECO netlist; coverage 100% and 100%; mutants 29 of 30 and 19 of 20 (no mutant drawn in the change; five faults made in it each fail the bench) |
| wrong patch | the same stage on a patch without `read_data_q[0]`'s cone fails sign-off's `equiv` on that register alone (`make eco1-bad`) |
| own checks on the ECO layout | floorplan check, flat timing (+0.338 / +0.055 ns), clock report (3.561 ns, 0.550 ns), clock-path slew, power and IR (0.166% / 0.147%), scan shift (20 chains, 1,322 shifts) and four-state pass |
| sky130 reference | the patched RTL synthesizes at 12.5 ns with every instance mapped (86,954 instances, 86,926 kit cells) and the patched bench passes 12 of 12 on it; structure, crossings, equiv, rtl and gate simulation now run on a linked database of the netlist and pass for both releases |
| hand-off | `make handoff` builds release 1.1's top views from the ECO database (lane views unchanged); in the clean clone after its `make signoff` (502 s): 30 views read back, manifest stamped `070ee09` with a clean tree, all 3,414 port arcs within 5% or 10 ps of flat timing (largest +0.025 ns) |
| `make signoff`, `make ci` from a clean checkout | `make signoff` on a clean clone of `070ee09`: 26 of 26 steps in 6,002 s, **SIGNOFF PASS lane, SIGNOFF PASS baraboo** (release 1.0's records unchanged) **and SIGNOFF PASS baraboo_eco1** at the release bars, every own script on both releases' layouts, the ECO's database equal bit for bit to this checkout's; `make ci` there: 11 of 11 steps in 724 s |
| open | the rule that a refusal at the same edge as a clear leaves `STALLED` set cannot be seen at the ports, so no test checks it; the sky130 reference keeps 17 checks that need a routed database pending |

## Release 1.2, the 125 MHz grade

Release 1.2 runs revision 1.1 (the `STALLED` interrupt, `ID` 0xBA5C0101) at 8.0 ns (125 MHz). Both levels are
synthesized and laid out anew from the patched copy that `make eco1-source` writes, in release 1.1's die, ports,
pins and pin order, so the grade drops into the same chip floorplan; releases 1.0 and 1.1 are built and signed off
as before. The grade's constraints (constraints/*_125_*), flow folders (flow/lane_125, flow/baraboo_125, which take
the released stage scripts where nothing changes) and configurations (signoff/lane_125.toml,
signoff/baraboo_125.toml) stand beside the released ones. Closing at 8.0 ns took five changes, each from a path that
the layouts showed: long late nets kept to Metal4 and above, a second repair on the global routes, sized scan flops
at the top, 4x port buffers on the lane's outputs for the top's wires, and a repair on sign-off's parasitics in the
change order (runs/, 125 MHz grade). Figures come from the record runs on the layouts of the flow of commit `8b201bf` (build/signoff/lane_125,
build/signoff/baraboo_125), recorded at `c5bb3da`, and the own checks on them.

![Routed top of the 125 MHz grade with its lanes](doc/layout_top_125.png)

The picture is the grade's routed top with its lanes merged (`make doc/layout_top_125.png`).

| target | specification | measured | from |
|---|---|---|---|
| core clock | 8.0 ns at slow, 1.08 V, 125 C, 5% OCV; hold at fast | lane setup +0.459 ns, hold +0.087 ns; top setup +0.105 ns, hold +0.079 ns | sign-off record runs |
| flat timing across the lanes | setup and hold in both modes | setup +0.091 ns (slow, bank 6's forward hit into lane 0's read data), hold +0.079 ns (fast, `sample_valid` into the sample port) | flat timing |
| single-lane throughput | at most 4,300 cycles a burst | 4,225 cycles (`FIGURE burst_cycles`) | sign-off bench at 8.0 ns |
| four-lane throughput | at least 116,000 bursts a second | 119,526 (`FIGURE bursts_per_s`) | sign-off bench at 8.0 ns |
| segment turnaround | at most 17 cycles | 17 (even start), by assertion; RTL of revision 1.1, no stage added | bench |
| insertion delay, skew | 5.1 ns from the pin, 0.6 ns in the core domain | 3.415 ns, 0.494 ns on the flat top with both levels' parasitics | clock report |
| clock-path slew | 0.30 ns on `clk`, 0.20 ns on `pclk` | worst 0.229 ns (`clk`, in a lane) and 0.127 ns (`pclk`) at the slow corner; 194,274 readings over 3 corners and 2 modes within limits | clock-slew check |
| lane size | ceiling 36,000 kit cells | 22,713 kit cells (22,149 logic cells) | sign-off's `synth_cells` |
| top size | ceiling 28,000 kit cells | 22,133 kit cells outside the lanes | sign-off's `synth_cells` |
| utilization | 54% in the lane, 52% outside the lanes, at placement | 54.3% and 52.0% | floorplan check |
| die | release 1.1's top; lane within 1,035,000 um2 | top 3,373.44 x 2,249.10 um, outline, ports, pins and pin order as release 1.1 (`frozen` passes); lane 731.52 x 1,406.16 um (1,028,634 um2), one row taller | floorplans, `frozen`, `goals` |
| channels between lanes | at most 30 um | 29.76 um | floorplan check |
| static IR drop | 3% a rail, lane and top together | VDD 0.168%, VSS 0.178% summed (lane 0.61 and 0.73 mV, top 1.40 and 1.41 mV); every supply segment and via within its current limit | power check on the record runs' drops |
| power at 8.0 ns | on the sustained workload | lane 14.71 mW each, top 114.6 mW with the lanes (typical corner) | sign-off record runs |
| DRC, LVS, antennas | clean | clean at both levels (drc, lvs, antenna and routing pass; the lane's record run also with the kit's extra rules, which a release of over 10,000 cells leaves out) | sign-off record and release runs |
| scan | every chain shifts | lane 4 chains, 1,207 shifts; top 20 chains, 1,321 shifts; all flushed | scan shift |
| four-state | no control output unknown after reset | 0 unknown on both final netlists | four-state run |
| bench, coverage, mutants, gate simulation | release 1.1's bench at 8.0 ns | 12 of 12 runs; coverage 100% and 100% in the lane, 99.8% and 99.8% at the top (1,219 of 1,221 lines, 476 of 477 branches); mutants 26 of 30 and 19 of 20 (lane), 29 of 30 and 19 of 20 (top), the same survivors as release 1.0's; 24 of 24 gate-level runs at each level | sign-off record runs |
| hand-off views | both levels (`HANDOFF_RELEASE=1.2`) | 30 views built and read back (build/handoff_1.2), manifest stamped `40d6238` with a clean tree, the top's Liberty within 5% or 10 ps of flat timing on all 3,414 port arcs at three corners (largest +0.029 ns, `scan_out[10]` clock to output, slow) | `make handoff` |

| item | state |
|---|---|
| `make signoff` from a clean checkout | on a clean clone of `c5bb3da`: 31 of 31 steps in 8,884 s, **SIGNOFF PASS lane, SIGNOFF PASS baraboo, SIGNOFF PASS baraboo_eco1** with their records unchanged and **SIGNOFF PASS lane_125, SIGNOFF PASS baraboo_125** at the release bars, every own script on the three releases' layouts; the lanes' sign-off ran side by side, the tops one at a time, with each step's times in runs/; every layout equal bit for bit to this checkout's |
| sign-off | **SIGNOFF PASS lane_125** (29 checks) and **SIGNOFF PASS baraboo_125** (31 checks: frozen, levels, goals and record 19 of 19 included) at `--release` in the clean `make signoff` of `c5bb3da` (runs/signoff/); the lane's record run passed the same 29; the top's record run passed 28 checks and failed drc, lvs and levels because the lane's macro did not yet name the lane's own run, so the lane's layout was not taken as signed off (the kit's extra rules then flagged 4,096 off-grid Metal1 pin shapes inside the kit's 256x48 SRAM of lane 3); every top now names its lane's run |
| `STALLED` rule | an assertion bound into the patched register file checks bit 3's next state in every run of the 1.1 bench on the RTL (`make eco1-stall-check`, 16 coincident stalls and clears in `backpressure`), and fails on a copy with the clear winning (`make eco1-stall-bad`); sign-off's bench cannot carry it, since its design rules refuse a bench that reaches inside the design |
| `make ci` | on a clean clone of `6e03a37` (`.ci/run`, empty HOME), beside the clean `make signoff`: 15 of 15 steps in 1,114 s, the design step (bench and mutants) the longest; alone, on a clean clone of `5682692` before the lane's equivalence joined the grade's lane step: 15 of 15 in 704 s, the grade's lock, design and bench 250 s, its lane step 30 s, its top's early sign-off 18 s, the `STALLED` checks 34 s |
| open | sign-off's `rtl` check on the grade's lane rests 276 of 11,885 points (the correlator's products) on 20,000 random cycles, and the project's equivalence check proves that netlist equal to the RTL in full (`make equiv-lane_125`, in CI); at 8.0 ns the bench no longer reaches the APB bridge's branch that holds a setup phase while the previous access drains (top coverage 99.8%, the locked bench is run as it is); the grade's scripts repeat the locked flow scripts where they differ (global route, change order, both floorplans, the lane's placement), since those cannot be refactored while locked; the assertion on `STALLED` runs in the project's own simulations, not in sign-off's bench |

## Release 1.3, spare cells in the 125 MHz grade

Release 1.3 is revision 1.1 at 8.0 ns laid out anew as the base for changes in metal alone: both levels hold a
pool of spare clusters, and the minor revision of `ID` (still 0xBA5C0101) comes from eight pairs of revision
cells that a metal change can rewire. The copy of the RTL and bench that `make r13-source` writes takes release
1.1's patches and release 1.3's own: eco/r13_rtl.patch puts the revision cells behind a wrapper for each kit
(`revision_cells`, rtl/ihp and rtl/sky130 in the copy), and eco/r13_tb.patch adds a directed APB case in a bench
file of its own (tb/apb_drain_case.sv), which meets the bridge's drain in every run, and mends the bench's rule
for a held-back estimate (runs/, release 1.3). The die, ports, pins and pin order are release 1.2's (`frozen`
starts from its routed top). The flow folders flow/lane_13 and flow/baraboo_13 take the released stage scripts
where nothing changes, and flow/lib13 holds the pool, the revision cells, the estimates by corner and the routed
repair on sign-off's reading. The plan derives the pool and the margins (Spare cells and revision cells,
Estimates against sign-off), and the integration notes say how a metal-only change is made on this base.

![Routed top of release 1.3 with the spare clusters and the revision cells marked](doc/layout_top_13.png)

The picture is release 1.3's routed top with its lanes merged; red frames mark the spare clusters of both
levels and the cyan frame the revision cells (`make doc/layout_top_13.png`).

![Revision cells as drawn (above) and with every bit changed in Metal2 (below)](doc/revision_switches_13.png)

Each revision bit is drawn for a change of Metal2 alone: the bit's wire (orange, Metal2) reaches the cell it reads
through Via1 and runs on one track across the row; the other cell has its own Via1 and an arm that stops 0.3 um
short of the track. The change cuts the track at the red frame and fills the gap at the green one (below: every
bit changed, reading 0xFE). `make doc/revision_switches_13.png`; the integration notes give the recipe.

Figures come from the record runs of the lane's flow of commit `280f539` (build/signoff/lane_13) and of the top's
flow of commit `6e978ef` (build/signoff/baraboo_13), with the bench of `8dd27c4`, and from the own checks of the
clean `make signoff` of `6e978ef` (build/signoff/r13 of that run), which rebuilt both layouts bit for bit.

| target | specification | measured | from |
|---|---|---|---|
| core clock | 8.0 ns at slow, 1.08 V, 125 C, 5% OCV; hold at fast | lane setup +0.722 ns, hold +0.097 ns; top setup +0.066 ns (the crossbar's `subtract_lane_q[7]` into bank 3), hold +0.073 ns (`apb_wdata[4]` into the bridge) | sign-off record runs |
| flat timing across the lanes | setup and hold in both modes | setup +0.064 ns (slow, the crossbar's `subtract_lane_q[7]` into bank 3), hold +0.072 ns (fast, `apb_wdata[4]` into the bridge) | flat timing |
| spare pool | clusters of a change's mix on a grid through every standard-cell region, denser where changes are likeliest | lane 18 clusters, 252 cells, 3,135 um2 (0.97% of its cells), greatest distance 196 um; top 28 clusters, 392 cells, 4,877 um2 (1.3% of its cells), greatest distance 379 um; every input tied by its own cluster's ties, no output loaded, held from repair (the flops once the tree is built) | floorplan check |
| revision cells | `ID` 0xBA5C0101, the minor byte from cells each drawn so that a change of one metal layer selects the other value | 8 abutted tie-high and tie-low pairs, held, drawing 0x01; `ID` reads 0xBA5C0101 in every run; each bit switches by a change of Metal2 alone: made for all 8 bits on the GDS, only Metal2 differs (by the cuts and fills, 0.816 um2), the wires then read 0xFE, no Metal2 width, spacing or area fault near the pairs | floorplan check, bench, change order's switch check, `make r13-revision-change` |
| lane size | ceiling 36,000 kit cells | 22,713 kit cells (22,149 logic cells), as release 1.2's: the pool is placed after synthesis | sign-off's `synth_cells` (record run of lane_13) |
| top size | ceiling 28,000 kit cells | 22,095 kit cells outside the lanes (20,577 logic cells), the 16 revision cells among them | sign-off's `synth_cells` (record run of baraboo_13) |
| utilization | 54% in the lane, 52% outside the lanes, at placement, spares counted | 54.5% and 52.4% | floorplan check |
| die | release 1.2's top; lane within 1,035,000 um2 | top 3,373.44 x 2,249.10 um, outline, ports, pins and pin order as release 1.2 (`frozen` 4 of 4); lane 731.52 x 1,413.72 um (1,034,166 um2), two rows taller than release 1.2's | floorplans, `frozen`, `goals` |
| single-lane and four-lane throughput | at most 4,300 cycles a burst; at least 116,000 bursts a second | 4,225 cycles; 119,526 bursts a second | sign-off bench at 8.0 ns |
| insertion delay, skew | 5.1 ns from the pin, 0.6 ns in the core domain | 3.476 ns, 0.567 ns on the flat top with both levels' parasitics (top13-3: 3.374 ns, 0.462 ns) | clock report |
| clock-path slew | 0.30 ns on `clk`, 0.20 ns on `pclk` | worst 0.265 ns (`clk` at the top, slow); 194,766 readings over 3 corners and 2 modes within limits | clock-slew check |
| static IR drop | 3% a rail, lane and top together | VDD 0.159%, VSS 0.183% summed; every supply segment and via within its current limit | power check |
| power at 8.0 ns | on the sustained workload | lane 14.94 mW each, top 115.3 mW with the lanes (typical corner) | sign-off record runs |
| DRC, LVS, antennas | clean | lane clean (drc with the kit's extra rules, lvs, antenna, routing); top clean (drc with the kit's extra rules, lvs, antenna, routing) | sign-off record runs |
| scan | every chain shifts | lane 4 chains, 1,207 shifts; top 20 chains, 1,321 shifts; the spare flops stand outside the chains | scan shift |
| four-state | no control output unknown after reset | 0 unknown on both final netlists | four-state run |
| bench, coverage, mutants, gate simulation | release 1.1's bench with the APB drain case, at both levels | 12 of 12 runs, the drain case in each; coverage 100% and 100% at both levels (top 1,222 of 1,222 lines, 479 of 479 branches); mutants 26 of 30 and 19 of 20 (lane), 29 of 30 and 19 of 20 (top); 24 of 24 gate-level runs at each level | sign-off record runs |
| estimates against sign-off | each stage's slack compared with sign-off's on its 500 worst paths, margins from the residual | the routed repair reads each corner as sign-off does: the change order's last reading +0.065 ns against sign-off's +0.066 (top13-3: +0.061 against +0.058; release 1.2: +0.118 against -0.354 on sign-off's parasitics); the table before and after is in runs/ | `make correlation` |
| hand-off views | both levels with their spare-cell lists (`HANDOFF_RELEASE=1.3`) | 33 views built and read back (build/handoff_1.3), the lists of 408 and 252 spare and revision cells read back against the final DEFs and the hand-off netlists, the revision cells' table of cuts and fills read back by making the change of every bit on the handed-off GDS (0xFE, Metal2 alone), manifest stamped `5eb8003` with a clean tree, the top's Liberty within 5% or 10 ps of flat timing on all 3,414 port arcs (largest +0.022 ns, `scan_out[14]` clock to output, slow) | `make handoff` |
| sky130 reference | the copy at 12.5 ns, every instance mapped, bench on its netlist | 87,149 instances, all mapped, the 8 `conb_1` revision cells kept; 12 of 12 runs of the final 1.3 bench on the netlist (`make gates-sky130-13`); sign-off's checks that need no layout passed, gate simulation 24 of 24 with the final bench among them (clean `make signoff`) | reference configuration signoff/baraboo_sky130_13.toml |

| item | state |
|---|---|
| clean `make signoff` | on a clean clone of `6e978ef` with an empty build folder: 38 of 38 steps in 9,386 s (2 h 36 min, within the four-hour bound), every layout of releases 1.0 to 1.3 rebuilt bit for bit; **SIGNOFF PASS lane, baraboo, baraboo_eco1, lane_125, baraboo_125, lane_13 and baraboo_13** at `--release` with their records (18 or 19 of each) unchanged, the sky130 references' checks without layout, and every own script on every release's layouts (runs/, clean make signoff of releases 1.0 to 1.3, with its step table; verdicts in runs/signoff/clean_signoff_13.txt) |
| sign-off | **SIGNOFF PASS lane_13** (29 checks) and **SIGNOFF PASS baraboo_13** (31 checks, top13-5, flow of `6e978ef`), in their record runs and at `--release` in the clean run |
| `make ci` | on a clean clone of `3fea040` (`.ci/run`, empty HOME), alone: 20 of 20 steps in 698 s; the design step (bench and mutants of release 1.0) the longest, 695 s |
| open | the clock skew on the flat top is 0.567 ns against the 0.6 ns budget (top13-3: 0.462 ns): the router laid one two-pin net of bank 2's gated capture clock 1,325 um long where top13-3 had 610 um (runs/, clean make signoff of releases 1.0 to 1.3), which was not rerouted, since that would change the signed-off layout; a changed revision's layout was checked near the pairs only (Metal2 alone differs, the wires trace to the other cells, Metal2 width, spacing and area), not by a full design-rule or layout check; the lane places at 54.46%, inside the check's half point but near it; the APB bridge's pending flag, if never set, is covered by its take-up of a missed setup, so no test at the pins can see it; the bench's note for two starts closer than a pass stays a note, with its wording reversed (released bench); sign-off's `rtl` check on the lane rests 276 of 11,885 points on random cycles, as in release 1.2; release 1.3's scripts repeat released ones where they change them (the lane's floorplan and placement, the top's placement, global route, route and change order) |


## Release 1.4, revision 1.2 in metal

Release 1.4 is revision 1.2 of the function, the `IDLE` interrupt (`IRQ_STATUS` and `IRQ_ENABLE` bit 4, set when
the block's work drains) and `ID` 0xBA5C0102 (interface, Registers), made in metal alone on release 1.3's final
routed top. Every cell, the clock tree, the pins and every layer below Metal1 are release 1.3's, and so are Metal5,
TopMetal1, TopMetal2 and their vias; the lanes and their views are release 1.3's. The copy that `make r14-source`
writes takes release 1.3's copy with eco/r14_rtl.patch (the register file, and the minor revision 0x02 that both
kits' wrappers draw) and eco/r14_tb.patch (`IDLE` predicted from the ports in every run, and a directed case). The
change order (flow/baraboo_14, `make gds-baraboo_14`) writes the new logic on released nets with 20 spare cells
(13 gates, 4 muxes, 3 flops), changes revision bits 0 and 1 by release 1.3's cuts and fills, and routes the new
wires on Metal1 to Metal4 with every released wire held. The plan derives the table and the method (Revision 1.2
in metal), the integration notes say how to read the revision, and runs/ records the four runs of the change.

Release 1.5 lays the top out anew, so release 1.4's change in metal is no longer part of the build or CI. Its
rules stand in mk/release14_change.mk, which the Makefile does not include, beside its scripts (flow/baraboo_14,
scripts/r14_spares.py, r14_change.py, r14_splice.py, def_routing.py, check_revision_change.tcl, revision_table.py,
gds_compare.py, gds_bad_copy.py, new_path_slack.tcl, r14_picture.py and mk/gds_compare.mk), and they run at commit
`32e96d9`, where `make gds-baraboo_14`, `make r14-own-checks`, `make handoff HANDOFF_RELEASE=1.4` and `make signoff`
build and check release 1.4. The figures below are of that commit.

![Release 1.4's change: changed metal, spares used, revision bits](doc/eco14_change.png)

The picture shows the register file's corner of the top over the cells' active area: the metal that differs from
release 1.3 in blue (Metal1 to Metal4), the 20 spares used in red frames and the pairs of revision bits 0 and 1 in
yellow (`make doc/eco14_change.png`).

Figures come from the record run of the change order of `bb75c1f` with the bench of `080e99b` (build/signoff/baraboo_14) and the own
checks on it (build/signoff/r14).

| target | specification | measured | from |
|---|---|---|---|
| change in metal alone | no cell added, removed, resized or moved; base layers, Metal5 to TopMetal2 and their vias unchanged | 0 cells added, removed, resized or moved; `frozen` 13 of 13 (ports, pins, pin order, outline, placement, clock tree, base layers, Metal5, Via4, TopVia1, TopMetal1, TopVia2, TopMetal2); the GDS equal to release 1.3's in the cell library, the placed instances and every layer but Metal1 to Metal4 and Via1 to Via3 | sign-off `frozen` and `goals`; `make r14-gds-compare` |
| masks that changed | Metal1 to Metal4, Via1 to Via3 at most | Metal1, Via1, Metal2, Via2, Metal3, Via3, Metal4 | `make r14-gds-compare` |
| nets rerouted | the figure the change needs, with its reason | 58: 22 new, 17 released nets with a branch, 15 spare tie nets, 4 revision nets | sign-off `goals` |
| spares | the table counted against the clusters | 5 nor2, 2 nand2, 1 nand3, 2 a21oi, 3 inverters, 4 muxes, 3 flops in six clusters; the other 372 spares still tied and unloaded | spare picker, floorplan check |
| revision | `ID` 0xBA5C0102 from the revision cells, changed in Metal2 | bits 0 and 1 changed by the table's cut and fill, the database and the GDS read 0x02; `ID` reads 0xBA5C0102 in every run | `make check-revision-baraboo_14`, `r14-revision-gds`, bench |
| core clock | 8.0 ns at slow, 5% OCV; hold at fast | setup +0.066 ns, hold +0.073 ns (release 1.3's paths) | sign-off record run |
| flat timing | setup and hold in both modes | setup +0.064 ns, hold +0.072 ns; at the registers that the change feeds, setup +2.159 ns and hold +0.159 ns at worst | flat timing, `make r14-new-paths` |
| insertion delay, skew | 5.1 ns, 0.6 ns | 3.476 ns, 0.566 ns (release 1.3: 3.476 ns, 0.567 ns) | clock report |
| clock-path slew | 0.30 ns on `clk`, 0.20 ns on `pclk` | worst 0.265 ns; 194,766 readings within limits | clock-slew check |
| static IR drop | 3% a rail | VDD 0.154%, VSS 0.178% summed; every segment and via within its current limit | power check |
| DRC, LVS, antennas | clean | clean (drc with the kit's extra rules, lvs, antenna, routing) | sign-off record run |
| scan | every chain shifts, each new register in a chain | 20 chains, 1,323 shifts; chain 17 1,067 elements with 3 spare flops behind spare muxes | scan shift, floorplan check |
| four-state | no control output unknown after reset | 0 unknown | four-state run |
| `IDLE` rule | set edge and set-wins checked where the ports cannot show them | the assertion passes in 12 of 12 runs (6 coincident drains and clears) and fails on a copy with the clear winning; a k-induction proof of the same rule on the register file passes and fails on that copy | `make r14-idle-check`, `r14-idle-bad`, `r14-idle-proof`, `r14-idle-proof-bad` |
| bench | 1.4 bench with the `IDLE` case | 12 of 12 runs on the RTL; the case fails on a copy that sets `IDLE` when work starts | sign-off bench, `make r14-idle-case`, `r14-idle-case-bad` |
| hand-off views | the top's from the change's database, the lane's of release 1.3 (`HANDOFF_RELEASE=1.4`) | 33 views built and read back (build/handoff_1.4), the spare list marking the 20 spares used, the revision table with each bit's state read back as 0x02 on the handed-off GDS, manifest stamped `1ade367` with a clean tree, all 3,414 port arcs within 5% or 10 ps of flat timing (largest +0.022 ns) | `make handoff` |
| sky130 reference | 12.5 ns, every instance mapped, bench on its netlist | 86,761 instances (86,733 kit cells), all mapped, the 8 revision `conb_1` kept; 12 of 12 gate-level runs | `make synth-sky130-14`, `gates-sky130-14`, signoff/baraboo_sky130_14.toml |

| item | state |
|---|---|
| sign-off | **SIGNOFF PASS baraboo_14**, all 31 checks in one record run (build/signoff/baraboo_14, `--record`, 2,103 s; excerpt in runs/signoff/baraboo_14.txt): frozen 13 of 13, goals 8 of 8, equiv, rtl and levels (lane_13's run); coverage 100% and 100% (1,227 of 1,227 lines, 481 of 481 branches); mutants 29 of 30 and 19 of 20 (release 1.3's survivors); gate simulation 24 of 24; 4,225 cycles a burst and 119,526 bursts a second; power 103.06 mW with the lanes, over a later window of the workload run than release 1.3's 115.33 mW (208 to 604 us, since the `IDLE` case runs first), so the two are not compared |
| `make ci` | on a clean clone of `1ade367` (`.ci/run`, empty HOME), beside the clean `make signoff`: 23 of 23 steps in 980 s; release 1.4's lock, design and bench 534 s, the `IDLE` case 19 s and the `IDLE` assertion 79 s, each with its faulty copy; the design step of release 1.0 the longest, 978 s |
| clean `make signoff` | on a clean clone of `efe28c1` with an empty build folder: 43 steps in 10,949 s (3 h 2 min), 42 passed; every layout of releases 1.0 to 1.4 rebuilt bit for bit; **SIGNOFF PASS lane, baraboo, baraboo_eco1, lane_125, baraboo_125, lane_13, baraboo_13** at `--release` with their records unchanged; every own script on every release's layouts, release 1.4's included; the sky130 references' checks without layout for releases 1.0, 1.1, 1.3 and 1.4; baraboo_14 failed size, equiv, gatesim and record because the run did not synthesize `build/baraboo_14/1_synth.v`, and in the same clone at `c5f2923`, which adds that synthesis, the step gave **SIGNOFF PASS baraboo_14** at `--release` (31 checks, record 19 of 19, 1,378 s); runs/, clean make signoff of releases 1.0 to 1.4, and runs/signoff/clean_signoff_14.txt |
| open | no single clean `make signoff` of the final commit has passed all its steps: the fixed step was run again by itself, and a whole run (three hours) did not fit the session; the bench cannot see `IDLE`'s exact edge at the ports, so it allows a late set up to about 30 edges and extra drains in a tail, and a clear-wins fault passes it (the assertion and the proof catch it); the scratch router's markers on the branches' pins and on the held revision arms are artefacts of the held wires, judged by sign-off's routing, drc and lvs on the final layout, not by the router |

## Release 1.5, three mends of the RTL

Release 1.5 is revision 1.2 with three faults of the RTL of releases 1.0 to 1.4 mended, laid out anew by release
1.3's flow in release 1.2's die and pins, on release 1.3's lanes (the plan, Release 1.5; the integration notes,
Release 1.5). `ID` reads 0xBA5C0102 as on release 1.4. The copy that `make r15-source` writes takes release 1.4's
copy with eco/r15_rtl.patch and eco/r15_tb.patch. Release 1.1's change order stays in the build, since release
1.2's floorplan takes its pins from release 1.1's routed top and release 1.5 keeps them:

| fault | rule | mend | test (host run) |
|---|---|---|---|
| a write to `HEAD` under an accepted burst held in the dispatch emptied the window under it, and a `CODE` or `GAIN_SHIFT` write changed what it would run with | interface, Registers: the three writes end with `apb_slverr` while `ENABLE` is set, the dispatch is busy or a lane is busy | the register file's lock takes dispatch busy | preset held case (`reset_core`) |
| with `ENABLE` cleared, a burst whose header the decoder port had transferred was never taken whole, and `dec_sym_ready` stayed low in mid-burst | interface, Window: clearing `ENABLE` stops new headers after any burst whose header was taken | the dispatch takes every transferred word, and `ENABLE` closes the port where a header may come next | enable clear case (`overlap`) |
| an APB reset in a write's first cycles let the core perform it on the address and data that the master drives in reset | interface, Clocks and resets: a dropped write may or may not take effect, never on a changed address or data | the bridge's holding registers stay closed in the APB reset | APB reset case (`reset_apb`), also at 8.5 ns |

![Release 1.5's routed top with the spare clusters and revision cells](doc/layout_top_15.png)

The picture is release 1.5's routed top from its merged GDS, the spare clusters of both levels in red and the
revision cells in cyan (`make doc/layout_top_15.png`). Figures come from the layout of top15-4 (flow of `0632278`, whose
later commits change comments only, RTL and bench patches of `47967b1`), its record run (build/signoff/baraboo_15) and the own checks on it
(build/signoff/r15).

| target | specification | measured | from |
|---|---|---|---|
| drop-in | release 1.2's die, ports, pins and pin order | `frozen` 4 of 4 (ports, pins, pin order, outline) against release 1.2's routed top | sign-off `frozen` |
| core clock | 8.0 ns at slow, 5% OCV; hold at fast | setup +0.141 ns, hold +0.099 ns (release 1.3: +0.066 ns, +0.073 ns) | sign-off record run |
| flat timing | setup and hold in both modes | setup +0.151 ns (lane 3's `sub_data[18]` into bank 0's `result_q[21]`, slow), hold +0.097 ns (fast, inside lane 2) | flat timing |
| insertion delay, skew | 5.1 ns, 0.6 ns | 3.403 ns, 0.450 ns (release 1.3: 3.476 ns, 0.567 ns) | clock report |
| clock-path slew | 0.30 ns on `clk`, 0.20 ns on `pclk` | worst 0.240 ns (`clk`) and 0.165 ns (`pclk`), slow; 202,830 readings within limits | clock-slew check |
| static IR drop | 3% a rail | VDD 0.166%, VSS 0.180% summed; every segment and via within its current limit | power check |
| DRC, LVS, antennas | clean | clean (drc with the kit's extra rules, lvs, antenna, routing) | sign-off record run |
| scan | every chain shifts | 20 chains, 1,320 shifts | scan shift |
| four-state | no control output unknown after reset | 0 unknown | four-state run |
| pool and revision | release 1.3's pool; `ID` from the revision cells | 28 clusters, 392 cells, greatest distance 376 um, 52.4% outside the lanes; revision cells drawn 0x02, and the change of every bit on the GDS reads 0xFD with Metal2 alone changed | floorplan check, `make r15-revision-change` |
| mends | each case fails with its mend undone | the three cases pass; undone, they fail with 7, 144 and 16 errors (the APB case at 8.5 ns, since at 8.0 ns the core performs the write before the next `pclk` edge) | `make r15-cases`, `r15-cases-bad` |
| bench | 12 runs, the cases inside them | 12 of 12 runs on the RTL, the three cases in them; 24 of 24 gate-level runs; coverage 100% and 100% (1,241 of 1,241 lines, 490 of 490 branches); mutants 29 of 30 and 19 of 20 (release 1.3's two survivors, both in the lane); 4,225 cycles a burst, 119,526 bursts a second | sign-off record run |
| hand-off views | release 1.5's top, release 1.3's lane, release 1.5's sky130 reference (`HANDOFF_RELEASE=1.5`) | 33 views built and read back (build/handoff_1.5, 1,045 s), both spare lists read back against the final DEFs and the hand-off netlists, the revision table read back by making the change of every bit on the handed-off GDS, all 3,414 port arcs of the top's Liberty within 5% or 10 ps of flat timing (largest +0.027 ns, `scan_out[10]` clock to output, slow) | `make handoff` |
| sky130 reference | 12.5 ns, every instance mapped, bench on its netlist | 87,348 instances (87,320 kit cells), all mapped, the 8 revision `conb_1` kept; 12 of 12 gate-level runs; lock, design, bench, size, structure, crossings, equiv, rtl and gatesim pass (build/signoff/baraboo_sky130_15) | `make synth-sky130-15`, `gates-sky130-15`, signoff/baraboo_sky130_15.toml |

| item | state |
|---|---|
| sign-off | **SIGNOFF PASS baraboo_15**, all 31 checks in one record run (build/signoff/baraboo_15, `--record`, 4,835 s; excerpt in runs/signoff/baraboo_15.txt): frozen 4 of 4, goals 3 of 3, equiv, rtl, crossings (with the holding registers' reason of signoff/baraboo_hold_15.toml) and levels on lane_13's own run beside it (build/signoff/lane_13), which gave **SIGNOFF PASS lane_13** at `--release` again; power 104.24 mW over the same window of the workload run as release 1.4's 103.06 mW; cell area 660,917 um2 against release 1.3's 628,345 um2, with 1,930 more buffers and inverters, most of them the timing repair's (2,865 rebuffering cells against 1,293) |
| `make ci` | on a clean clone of `2e7fb26` (`.ci/run`, empty HOME), alone on this machine: 26 of 26 steps in 1,376 s, the design step of release 1.0 (bench and mutants) the longest at 1,369 s, over the 20 minutes that CI aims at on this machine (the last landing's CI took 673 s where this machine took 980 s); release 1.5's lock, design and bench 737 s and its three cases with their faulty copies 144 s |
| open | baraboo_15 was not run again at `--release`, and no clean `make signoff` of this commit was made (the last took three hours without release 1.5's slower mutants); the APB reset case cannot see its fault at 8.0 ns, where the core performs the write before the next `pclk` edge, and at 8.5 ns it fails at one of 17 phases of the clocks by 0.03 ns in a simulation without delays; the enable clear case aims its sweep at this RTL's timing, covers each point with two of its four kinds and does not judge the first edge after the clear; a header that the port has transferred counts in no `STATUS` bit until the dispatch takes it, so for one cycle between a rejected burst and such a header `IDLE` can be set and a locked write taken (design review, F5; mended in release 1.6); the `IDLE` assertion and proof run on release 1.4's copy, not release 1.5's; `ID` does not tell release 1.5 from release 1.4; release 1.5's route and change order repeat release 1.3's scripts where they change them; carried from release 1.3: lane utilization 54.46%, the APB bridge's pending flag invisible at the pins, the bench's reversed note, the lane's `rtl` check on random points |


## Release 1.6, STATUS from the header's transfer

Release 1.6 is release 1.5 with `STATUS` bit 2 set from the transfer of a burst's header on `dec_sym`, so that
`IDLE` and the lock of `HEAD`, `CODE` and `GAIN_SHIFT` count a burst that the port has taken and the dispatch has
not yet reached (interface, Registers; the plan, Release 1.6; the integration notes, Release 1.6; design review,
F5). `ID` reads 0xBA5C0102 as on releases 1.4 and 1.5. The copy that `make r16-source` writes takes release 1.5's
copy with eco/r16_rtl.patch (the dispatch's busy flag) and eco/r16_tb.patch (the busy header case, first in
`reject`). The top is laid out anew by release 1.5's flow in release 1.2's die and pins, on release 1.3's lanes,
with a placement of its own (the cells padded by a site on each side in the first global placement, and the
revision cells' row kept clear of the supply straps) and a change order of its own (the nets at the router's last
markers routed anew on Metal1 to Metal5), since release 1.5's flow left the global route over capacity above lane
1, the route a short where a strap's vias closed a revision channel, and the change order a marker (runs/, release
1.6).
`make signoff` signs off release 1.6 alone: release 1.3's lane and release 1.6's top at the release bars, release
1.6's sky130 reference, and the own checks of both levels, with the tops of releases 1.0 to 1.2 rebuilt to GDS
because release 1.6 keeps their die and pins. The sign-off runs of releases 1.0 to 1.3 and of the sky130 references
of releases 1.0 to 1.5 moved to `make signoff-releases`, since with them one run outgrew a working session (runs,
release 1.6). Release 1.5's layout, configuration and own checks stay in the build (`make gds-baraboo_15`, `make
r15-own-checks`, signoff/baraboo_15.toml), outside `make signoff` and CI, and release 1.6 takes its copy and route
stage from them.

![Release 1.6's routed top with the spare clusters and revision cells](doc/layout_top_16.png)

The picture is release 1.6's routed top from its merged GDS, the spare clusters of both levels in red and the
revision cells in cyan (`make doc/layout_top_16.png`). Figures come from the layout of top16-6 (flow of `ff2f3d3`,
RTL and bench patches of `7c108ec`), its record run (build/signoff/baraboo_16) and the own checks on it
(build/signoff/r16).

| target | specification | measured | from |
|---|---|---|---|
| drop-in | release 1.2's die, ports, pins and pin order | `frozen` 4 of 4 (ports, pins, pin order, outline) against release 1.2's routed top | sign-off `frozen` |
| core clock | 8.0 ns at slow, 5% OCV; hold at fast | setup +0.062 ns, hold +0.090 ns (release 1.5: +0.141 ns, +0.099 ns) | sign-off record run |
| flat timing | setup and hold in both modes | setup +0.060 ns (bank 3's `evict_taken` into bank 7's `a_evict_q`, slow), hold +0.090 ns (fast, bank 1's write data into its SRAM) | flat timing |
| insertion delay, skew | 5.1 ns, 0.6 ns | 3.458 ns, 0.540 ns (release 1.5: 3.403 ns, 0.450 ns) | clock report |
| clock-path slew | 0.30 ns on `clk`, 0.20 ns on `pclk` | worst 0.216 ns (`clk`, in lane 1) and 0.165 ns (`pclk`), slow; 194,298 readings within limits | clock-slew check |
| static IR drop | 3% a rail | VDD 0.158%, VSS 0.176% summed; every segment and via within its current limit | power check |
| DRC, LVS, antennas | clean | clean (drc with the kit's extra rules, lvs, antenna, routing) | sign-off record run |
| scan | every chain shifts | 20 chains, 1,320 shifts | scan shift |
| four-state | no control output unknown after reset | 0 unknown | four-state run |
| pool and revision | release 1.3's pool; `ID` from the revision cells | 28 clusters, 392 cells, greatest distance 379 um, 52.4% outside the lanes; revision cells at x 264.96 to 295.68 um drawn 0x02, and the change of every bit on the GDS reads 0xFD with Metal2 alone changed | floorplan check, `make r16-revision-change` |
| mend | the case fails with release 1.5's dispatch | the busy header case passes in 42 steps (2 with B held behind A, 40 offsets of the clear of `ENABLE`); with release 1.5's dispatch it fails with 78 errors, at 8.0, 8.5 and 12.5 ns | `make r16-case`, `r16-case-bad` |
| busy proof | busy from every header's transfer until the burst ends | proved by k-induction on the decoder port's queue and the dispatch of release 1.6's copy, every other input free (8 s); the same proof fails in its base case on release 1.5's copy, at the first header after reset | `make r16-busy-proof`, `r16-busy-proof-bad` |
| bench | 12 runs, the case inside them | 12 of 12 runs on the RTL, the case in `reject`; 24 of 24 gate-level runs; coverage 100% and 100%; mutants 29 of 30 and 19 of 20 (release 1.3's two survivors, both in the lane); 4,225 cycles a burst, 119,526 bursts a second | sign-off record run |
| sky130 reference | 12.5 ns, every instance mapped, bench on its netlist | 88,583 instances (88,555 kit cells), all mapped, the 8 revision `conb_1` kept; 12 of 12 gate-level runs; lock, design, bench, size, structure, crossings, equiv, rtl and gatesim pass (build/signoff/baraboo_sky130_16); release 1.5's reference held 87,348 instances; the 1,235 more are all combinational or buffers (registers 20,281 and clock gates 546 in both, logic cells 66,016 to 67,058, buffers 467 to 660), spread over most cell kinds (full adders `fa_1` 3,482 to 3,300 and `fa_2` 708 to 925 among them), so the flat synthesis mapped the whole netlist differently beside the changed dispatch; which unit's cells changed is not traced, since the flat netlist names its logic cells by number | `make synth-sky130-16`, `gates-sky130-16`, signoff/baraboo_sky130_16.toml |

| item | state |
|---|---|
| sign-off | **SIGNOFF PASS baraboo_16**, all 31 checks in one record run (build/signoff/baraboo_16, `--record`, 5,551 s at twelve jobs; excerpt in runs/signoff/baraboo_16.txt): frozen 4 of 4, goals 3 of 3, equiv, rtl, crossings and levels on lane_13's run (build/signoff/lane_13); power 103.05 mW; cell area 632,376 um2 (release 1.5: 660,917 um2); 21,940 kit cells synthesized outside the lanes |
| `make ci` | on a clean clone of `d85672a` (`.ci/run`, empty HOME), alone on this machine: 28 of 28 steps in 846 s (14 min, within the 20 minutes that CI aims at), release 1.0's design step (bench and mutants) the longest at 832 s, coverage 653 s, release 1.6's lock, design and bench 457 s. Since `8e1360c` the frozen releases 1.1 to 1.3 run their lock and design rules in CI and their benches in `make signoff-releases`, the layout steps run in three chains side by side, release 1.0's design step takes ten jobs, and the steps off the longest path run at a lower priority; beside the clean sign-off runs, clean clones of `8e1360c`, `684d07a` and `46f5c79` took 1,479 s, 1,402 s and 1,365 s, and `6e48e52`, before these changes, 1,649 s |
| clean `make signoff` | on a clean clone of `9741402` with an empty build folder: 14 of 14 steps in 7,653 s (2 h 8 min, 03:05 to 05:12); every layout came out equal bit for bit to top16-6's and the released ones (DEF and GDS checksums); **SIGNOFF PASS lane_13** (29 checks, record unchanged, 3,578 s at six jobs) and **SIGNOFF PASS baraboo_16** (31 checks, record 19 of 19, 2,617 s at twelve jobs; its drc without the kit's extra rules, which sign-off leaves out at `--release` for over 10,000 cells, and which the record run passed) at `--release`; the sky130 reference's checks without layout (8 passed, 3,840 s); the floorplan check and scan shift of the lane and `make r16-own-checks` on the run's parasitics and drops passed (flat setup +0.061 ns, hold +0.090 ns, skew 0.540 ns, IR 0.158% and 0.176%) (runs/, clean make signoff of release 1.6, with its step table; verdicts in runs/signoff/clean_signoff_16.txt). An earlier clean run of `684d07a`, which also signed off releases 1.0 to 1.3, was stopped at 03:04 with five tops' runs still to come, and since `9741402` those releases' runs are in `make signoff-releases`. The commits after `9741402` change documents and records only |
| hand-off | `make handoff HANDOFF_RELEASE=1.6` (release 1.6's top, release 1.3's lane, release 1.6's sky130 reference): 33 views built and read back (build/handoff_1.6, 18 minutes, manifest stamped on `6373c31` with a clean tree), both spare lists read back against the final DEFs and the hand-off netlists (28 clusters of 408 cells at the top, 18 of 252 in the lane, none used), the revision table read back by making the change of every bit on the handed-off GDS, all 3,414 port arcs of the top's Liberty within 5% or 10 ps of flat timing on sign-off's and on the hand-off's parasitics (largest +0.027 ns, `scan_out[4]` clock to output, slow) |
| open | `make signoff` no longer signs off releases 1.0 to 1.3 (their last clean runs are those of `6e978ef` and `efe28c1`), and release 1.5 was never run at `--release` or in a clean run; the busy proof covers the decoder port and the dispatch alone, not `STATUS` through the register file and APB, `IDLE` or the lock, models the clock gate by an open latch-and-AND model and leaves the RTL's three concurrent checks out of its copy; the busy header case judges `IDLE` through `IRQ_STATUS` and `irq` and so not its exact edge at the drain, does not check `STATUS` bit 2 cycle by cycle, writes `HEAD` only at points where release 1.5 also refuses it (the lock's one-cycle gap is not hit) and never writes `CODE` or `GAIN_SHIFT`, and clears `ENABLE` only behind an A outside the window; the case adds about 20 s to `reject`; release 1.6's placement and change order repeat release 1.3's and release 1.5's scripts where they change them; the row of revision cells is kept clear of the TopMetal1 straps only, the straps being the one kind of via stack under the pairs that a run has met; the sky130 reference of release 1.6 holds 1,235 more combinational cells and buffers than release 1.5's, not traced to a unit; commit `4d7039b`'s message names a routability placement that changed nothing (`b45e704` says so); carried from release 1.5: the APB reset case cannot fail at 8.0 ns, the enable clear case's limits, the slow `overlap` run, the `IDLE` assertion and proof on release 1.4's copy, `ID` not telling releases 1.4 to 1.6 apart, lane utilization 54.46%, the APB bridge's pending flag invisible at the pins, the bench's reversed note, the lane's `rtl` check on random points |



## Targets and results of the 117.6 MHz grade

| target | specification | measured | from |
|---|---|---|---|
| core clock | 8.5 ns at slow, 1.08 V, 125 C, 5% OCV; hold at fast | lane setup +0.692 ns, hold +0.087 ns; top setup +0.334 ns (lane 3's subtrahend into bank 0), hold +0.054 ns (bank 7's address into its SRAM, fast) | sign-off record runs |
| flat timing across the lanes | setup and hold in both modes | setup +0.338 ns (slow, bank 6's forward hit into lane 0's read data), hold +0.055 ns (fast) | flat timing |
| APB clock | 25 ns, asynchronous | every crossing listed and its structure checked (`crossings` passes) | top sign-off |
| single-lane throughput | at most 4,300 cycles a burst | 4,225 cycles (`FIGURE burst_cycles`) | sign-off bench |
| four-lane throughput | at least 109,000 bursts a second | 112,495 (`FIGURE bursts_per_s`) | sign-off bench |
| segment turnaround | at most 17 cycles | 17 (even start), 15 (odd start), by assertion | bench |
| insertion delay, skew | 5.1 ns from the pin, 0.6 ns in the core domain, macros' clock pins included | 3.561 ns, 0.550 ns on the flat top with both levels' parasitics and the derates, less the shared path's pessimism | clock report |
| clock-path slew | 0.30 ns on `clk`, 0.20 ns on `pclk` (the constraints') | worst 0.256 ns (`clk`, in a lane) and 0.126 ns (`pclk`) at the slow corner; 200,316 readings over 3 corners and 2 modes within limits | clock-slew check |
| lane size | ceiling 36,000 kit cells | 22,672 kit cells (21,941 logic cells) at 12 taps | lane synthesis, sign-off's `synth_cells` |
| top size | ceiling 28,000 kit cells | 21,599 kit cells outside the lanes (20,055 logic cells) | top synthesis, sign-off's `synth_cells` |
| utilization | 54% in the lane, 52% outside the lanes, at placement | 53.9% and 51.8% (check holds each to half a point) | floorplan check |
| channels between lanes | at most 30 um | 29.76 um | floorplan check |
| die | wide 1.5:1; goals 7,650,000 um2 (top), 1,035,000 um2 (lane) | 3,373.44 x 2,249.10 um (7,587,206 um2); lane 731.52 x 1,402.38 um (1,025,864 um2) | floorplans, `goals` |
| static IR drop | 3% a rail, lane and top together | VDD 0.166%, VSS 0.147% summed (lane 0.5 mV with ideal sources, top 1.49 and 1.26 mV); every supply segment and via within its current limit | power check on the record runs' drops |
| power | on the sustained workload | lane 13.64 mW each, top 108.7 mW with the lanes (typical corner) | sign-off record runs |
| DRC, LVS, antennas | clean | clean at both levels (drc, lvs, antenna and routing pass) | sign-off record runs |
| scan | every chain shifts | lane 4 chains, 1,207 shifts; top 20 chains, 1,320 shifts; all flushed | scan shift |
| hand-off views | GDS, LEF, Liberty, netlists, SPEF, SDC, sky130 reference | all built and read back; top Liberty within 25 ps (0.4%) of flat timing on every port arc | `make handoff` |
| sky130 reference | 12.5 ns at ss, no unmapped instance, bench passes | 86,750 instances (86,722 kit cells), all mapped, 12.5 ns met by the synthesis estimate, bench, coverage and mutants pass, 12 of 12 runs on the netlist | sky130 release run (build/signoff/sky130_release) |

Cell figures name their count. *Instances* are every instance of a synthesized netlist, SRAMs and lanes included,
as synthesis reports them and the mapping check counts them. *Kit cells* are its standard cells alone, sign-off's
`synth_cells`. *Logic cells* are the standard cells and macros less buffers and ties (`scripts/cell_count.py`).
In logic cells, release 1.0 on IHP SG13G2 comes to 107,819 (21,941 a lane at 12 taps and 20,055 at the top outside the
lanes), 25% more than the same RTL on sky130 (86,214), because SG13G2 has no full adder or majority cell and only
five AND-OR gates, while both kits hold the same registers (plan, Filter length and cell counts, which derives the
first synthesis's counts).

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
| `make ci` | the test command: sign-off of the sources of releases 1.0 to 1.3 and 1.6 and of the bench of releases 1.0 (with its mutants) and 1.6 (the 125 MHz grade's, release 1.3's and release 1.6's at 8.0 ns; the benches of releases 1.1 to 1.3 run in `make signoff-releases`), coverage, the lanes of both grades and of release 1.3 through global placement, equivalence, early sign-off of every level that `make signoff` builds, the floorplan checks (release 1.3's with its pool), the `STALLED` and `IDLE` assertions, the `IDLE` case, the APB drain case, release 1.5's three cases and release 1.6's case and busy proof on the RTL and on faulty copies |
| `make signoff` | release 1.6: both levels built to GDS (with the tops of releases 1.0 to 1.2, whose die and pins it keeps), the sign-off command on each and on the sky130 reference, and the project's own checks |
| `make signoff-releases` | the same for releases 1.0 to 1.3 and the sky130 references of releases 1.0 to 1.5 |
| `make handoff` | every hand-off view from the final layouts (release 1.1's top; `HANDOFF_RELEASE=1.0` for release 1.0's, `HANDOFF_RELEASE=1.2` for both levels of the 125 MHz grade, `HANDOFF_RELEASE=1.3` for release 1.3's with each level's spare-cell list, `HANDOFF_RELEASE=1.5` and `1.6` for those releases' with the spare-cell lists and their sky130 references) into build/handoff/, read back, the top's Liberty timed against flat timing, and a manifest |
| `make eco1` | release 1.1: the patched copy (`make eco1-source`), its synthesis, the change order on the released top and its GDS |
| `make eco1-bad` | the change order on a patch that leaves one cone out, which sign-off's equivalence must fail |
| `make clock-report-baraboo`, `make clock-slew` | flat clock insertion and skew, and clock-path slew at every corner and mode |
| `make gds-lane`, `make gds-baraboo` | a level through routing (the top through its change order) to its GDS |
| `make gds-lane_125`, `make views-lane_125`, `make gds-baraboo_125` | the 125 MHz grade's levels to their GDS and the lane's views |
| `make grade-own-checks` | the project's own checks on the 125 MHz grade's layouts at 8.0 ns |
| `make gds-lane_13`, `make views-lane_13`, `make gds-baraboo_13` | release 1.3's levels to their GDS and the lane's views |
| `make r13-own-checks` | the project's own checks on release 1.3's layouts at 8.0 ns, the floorplan check with the spare pool and the revision cells, and the revision change below |
| `make check-revision-baraboo_13`, `make r13-revision-change`, `make r13-revision-bad` | the revision cells' Metal2 switches as drawn on the routed top, with their table of cuts and fills; the change of every bit made on the GDS and checked there (Metal2 alone differs, each wire reads the other cell, no Metal2 rule broken); the checks on three bad inputs |
| `make doc/revision_switches_13.png` | the picture of the revision cells as drawn and as changed |
| `make gds-baraboo_16`, `make r16-own-checks` | release 1.6's top to its GDS, and the project's own checks on it, as release 1.5's below |
| `make r16-case`, `make r16-case-bad` | release 1.6's busy header case alone in `reject`, and on a copy with release 1.5's dispatch |
| `make r16-busy-proof`, `make r16-busy-proof-bad` | the proof that the dispatch's busy flag spans every burst from its header's transfer, on release 1.6's copy and on release 1.5's, where it must fail |
| `make synth-sky130-16`, `make gates-sky130-16` | the sky130 reference of release 1.6's copy and its gate-level bench |
| `make gds-baraboo_15`, `make r15-own-checks` | release 1.5's top to its GDS, and the project's own checks on it (floorplan with the pool and the revision cells, revision switches and the change of every bit on the GDS, clock, slew, flat timing, IR, scan, four-state) |
| `make r15-cases`, `make r15-cases-bad` | release 1.5's three directed cases alone in their host runs, and each on a copy with its mend undone |
| `make synth-sky130-15`, `make gates-sky130-15` | the sky130 reference of release 1.5's copy and its gate-level bench |
| `make r14-idle-check`, `make r14-idle-bad`, `make r14-idle-case`, `make r14-idle-case-bad`, `make r14-idle-proof` | the `IDLE` assertion in every run of the 1.4 bench, the directed `IDLE` case, the proof on the register file, each also on its faulty copy |
| `make synth-sky130-14`, `make gates-sky130-14` | the sky130 reference of release 1.4's copy and its gate-level bench |
| `make correlation CORRELATION_LEVEL=baraboo_13` | each of the flow's wire models timed on a level's final layout against sign-off's parasitics on its 500 worst setup and hold endpoints |
| `make r13-apb-check`, `make r13-apb-bad` | the APB drain case on release 1.3's copy, and on a copy whose bridge answers such a setup at once |
| `make synth-sky130-13`, `make gates-sky130-13` | the sky130 reference of release 1.3's copy and its gate-level bench |
| `make eco1-stall-check`, `make eco1-stall-bad` | the `STALLED` assertion in every run of the 1.1 bench on the RTL, and on a copy where the clear wins |
| `make cases` | regenerates tests/cases from the reference model |
| `make place-lane`, `make place-baraboo` | synthesis, floorplan and placement of a level |
| `make synth-sky130`, `make gates-sky130` | the sky130 reference and its gate-level bench |
| `make model` | the protocol models (outside CI; needs the Debian package rumur) |
