# Inishbofin-PFU

Inishbofin-PFU is the triangle parameter fetch unit of a tile-based deferred
mobile GPU, one instance per raster pipe. It takes tile commands from the
tiling engine, walks each tile's list of primitive IDs over a 256-bit AXI4 read
master, looks every ID up in a 4-way, 256-entry setup cache (ten SRAM macros),
fetches misses into a 64-entry fill buffer, rebases each setup to the origin of
its 16x16 tile and sends one 544-bit setup per primitive to the rasterizer, in
list order. Hits run at one setup per cycle. A 32-bit AHB-Lite slave on its own
clock holds the render-pass epoch, the record base and the counters.

The block is hardened flat on ASAP7 at 1.0 GHz. Release 1.1 adds a clear of
the error count by an AHB write (ECO 1, doc/eco1.rst), made as an ECO on the
routed database of release 1.0. Release 1.2 (level `pfu_1g1`,
doc/speed_1g1.rst) is the function of 1.1 laid out anew at 1.1 GHz, as a
drop-in for the outline, pins and abstract of 1.0, with spare cells for
metal-only changes. Release 1.3 (level `pfu_1g1_eco2`, doc/eco2.rst) makes
the error count saturate, as a metal-only ECO of the routed 1.2 database that
uses ten of those spares. Release 1.4 (level `pfu_compact`, doc/compact.rst)
is the function of 1.3 at 1.0 GHz in a compact outline at 70 % utilization,
for GPU tops that keep the thermal sensor outside the block. Release 1.5
(level `pfu_lp`, doc/power_lp.rst) is the function of 1.3 at 1.0 GHz with
clock gates on the ten SRAMs and on the register banks that load in few
cycles, as a drop-in for the outline, pins and abstract of 1.1. Release 1.6
(level `pfu_m8`, doc/memory_m8.rst) is the function of 1.5 with its data
store on two 256x256 SRAM macros in place of four 256x128, so the block holds
eight macros, again as a drop-in for 1.1. Release 1.7, at the same level
in the build, is 1.6 with counter reads that keep their values through a core
reset and with `hresetn` timed for hold as an AHB input (m8/pfu_m8_resets.patch).

![Routed layout](runs/layout.png)

The routed block of release 1.1, 215.6 x 135.5 um: data SRAMs on the south
edge, the keep-out for the SoC's sensors above `u_fill0` with its corridor to
the north edge, the tag SRAMs beside the corridor, and the bit-slice register
columns along the east edge where the setup port leaves.

![Routed layout of release 1.2](runs/layout_1g1.png)

The routed block of release 1.2 at 1.1 GHz, in the same outline with the same
macro places and pins.

![ECO 2 around spare group g10](runs/layout_1g1_eco2.png)

Release 1.3 around spare group g10 (x 5 to 45 um, y 78 to 132 um): the ten
spares that ECO 2 uses and the 22 nets it routed again are highlighted.

![Routed layout of release 1.4](runs/layout_compact.png)

The routed block of release 1.4, 164.2 x 131.8 um: the data SRAM pairs on the
south edge with the fill SRAMs in a column between them and the tag SRAMs
above, and the bit-slice columns over the east pair. Its routed congestion is
in runs/congestion_compact.png.

![Routed layout of release 1.7](runs/layout_m8.png)

The routed block of release 1.7 in the 1.1 outline, the floorplan of 1.6: the two 256x256 data
SRAMs on the south edge, each facing east into its channel, with a fill SRAM
facing each channel from the other side. runs/pin_edge_m8.png shows the
routed pin edge of `u_data1`.

## Targets and results

Figures of release 1.1 are those of run 10_release_1_1 (commit 4a85abb,
`make release` from a clean clone beside the locked limits, with an empty
build folder), whose report excerpt is runs/signoff_pass.txt. Release 1.0
(commit 7228922, run 08_release) differs only where runs/09_eco1.rst says.
Figures of release 1.2 are those of run 14_release_1_2 (commit 0f5b2bd, the
same kind of run, which rebuilt all three releases), equal to the record of
run 13 in runs/signoff.csv, unless the row says otherwise. Figures of release
1.3 are those of run 17_release_1_3 (commit 91b6106, the same kind of run,
which rebuilt all four releases), equal to the record of run 16_eco2_held in
runs/signoff.csv. Figures of release 1.4 are those of run 21_release_1_4
(commit 1b1751c, the same kind of run, which rebuilt all five releases), equal to
the record of run 19_layout_compact. Figures of release 1.5 are those of run
23_layout_lp (commit 705ce96), equal to release run 24_release_1_5 (commit
9469754). Figures of release 1.6 are those of run 25_layout_m8 (commit
2a4db8b), equal to release run 26_release_1_6 (commit 31d8c1a). Figures of
release 1.7 are those of run 27_layout_1_7 (the layout of commit 94fc8e2) on the build. The hit latency of releases 1.0 to 1.4 is that of run 20_hit_latency. SRAM timing, power and drop rest on the typical-only
SRAM views and are estimates.

| target (specification) | 1.1 at 1.0 GHz | 1.2 at 1.1 GHz | 1.3 (ECO 2 on 1.2) | 1.4 compact at 1.0 GHz | 1.5 power recovery at 1.0 GHz | 1.7: 1.6 with the reset fixes, at 1.0 GHz |
|---|---|---|---|---|---|---|
| core clock at SS 0.63 V 100 C, 5 % OCV, 30 ps setup uncertainty | 1,000 ps: setup +22.7 ps at SS, +149.6 at TT, +213.4 at FF | 909 ps: setup +42.4 ps at SS, +128.9 at TT, +171.2 at FF | setup +23.9 ps at SS (the new path), +127.8 at TT, +171.2 at FF | 1,000 ps: setup +28.3 ps at SS, +172.4 at TT, +225.9 at FF | 1,000 ps: setup +31.9 ps at SS, +179.3 at TT, +235.2 at FF (run 23_layout_lp) | 1,000 ps: setup +36.8 ps at SS, +181.0 at TT, +234.0 at FF (run 27_layout_1_7) |
| hold at FF and SS, 8 ps uncertainty | +10.3 ps at FF, +35.5 ps at SS | +10.7 ps at FF, +29.9 ps at SS | +10.7 ps at FF, +29.9 ps at SS | +8.7 ps at FF, +16.6 ps at SS | +10.0 ps at FF, +28.5 ps at SS | +14.3 ps at FF, +36.5 ps at SS; `hresetn` now has a hold check (+35.7 ps at FF in the flow's timing) |
| fabric clock 400 MHz, asynchronous | timed in both modes; crossings pass the structure check | the same | the same | the same | the same | the same; `hresetn` timed as an AHB input on `hclk` |
| scan shift at 100 MHz, 12 chains of at most 800 flops | chain 0 of 766, the other eleven of 756; shift slack +789 ps; shift simulation of the routed netlist passes | 757 in chain 0 with the lockup latch, 755 to 757 in the others; shift slack +782 ps; shift simulation passes | chains of 1.2, unchanged; shift simulation of the ECO netlist passes | 755 to 757 flops a chain, the lockup latch in chain 0; shift slack +781 ps; shift simulation of the routed netlist passes | 757 flops a chain (755 in chain 11), the lockup latch in chain 0; shift slack +782 ps; every gate open in shift; shift simulation of the routed netlist passes | 757 flops a chain (755 in chain 11), the lockup latch in chain 0, flops of one clock gate together; shift slack +759.8 ps; every gate open in shift; shift simulation of the routed netlist passes |
| port budgets (AXI 550/500, tile command 400, rasterizer 400/350, AHB 1,100 ps) | sdc and constrained checks pass | the same budgets in ps; sdc and constrained checks pass | as 1.2; sdc and constrained checks pass | as 1.0 in ps; sdc and constrained checks pass | as 1.0 in ps; sdc and constrained checks pass | as 1.0 in ps, `hresetn` at the AHB budget; sdc and constrained checks pass |
| one setup per cycle on hits | 1000 setups per 1000 cycles at 200 cycles of list latency (workload run) | 1000 per 1000 at 200 cycles (182 ns) | 1000 per 1000 at 200 cycles | 1000 per 1000 at 200 cycles | 1000 per 1000 at 200 cycles | 1000 per 1000 at 200 cycles |
| hit at the port at most 9 cycles after its lookup starts | 7 cycles from the tag read at NUM_MAD = 10 and 5, at 1.0 and 0.909 ns (latency probe, run 20_hit_latency); the bench checks the bound at the ports in every run | 7 cycles (latency probe, run 20_hit_latency) | 7 cycles (latency probe, run 20_hit_latency); the bench's figure of 8 counts from the list block's last beat and is one cycle high | 7 cycles (latency probe, run 20_hit_latency, and the bench's figure) | 7 cycles (the bench's figure; latency probe on the copy) | 7 cycles (the bench's figure; latency probe on the copy) |
| SLVT at most 25 % of cells | 3.6 % (own floorplan check) | 5.20 % | 5.20 % | 3.41 % | 5.11 % | 4.18 % |
| ECO 1 on the routed 1.0 database: no 1.0 cell moved, at most 900 cells added and 2,800 nets rerouted | 0 moved, 703 added, 271 removed, 0 resized, 2,051 nets rerouted | not an ECO: a new layout | ECO 2 on the routed 1.2 database (issue of release 1.3): 0 added, removed, resized and moved; 22 nets rerouted, at most 400 | not an ECO: a new layout | not an ECO: a new layout | not an ECO: a new layout |
| drop-in for release 1.0 (issue of release 1.2) | ports, pins, pin order, outline and placement as 1.0 but the listed cells | ports, pins, pin order and outline as 1.0 (sign-off frozen check); abstract equal to 1.0's (own check, 0 differences) | base layers, clock tree, ports, pins, pin order and outline as 1.2; grid layers M8, M9, V7, V8 unchanged (sign-off frozen check); masks V1 to V4 and M2 to M5 differ (own mask list) | not a drop-in: an outline and pin table of its own, every pin FIXED and in place (own floorplan check, 1,039 of 1,039) | drop-in for 1.1 (issue of release 1.5): ports, pins, pin order and outline as 1.0 (sign-off frozen check); abstract equal to 1.1's (own check, 0 differences) | drop-in for 1.1 (issue of release 1.6): ports, pins, pin order and outline as 1.0 (sign-off frozen check); abstract equal to 1.1's (own check, 0 differences) |
| outline frozen at 53 % utilization and 1.6 to 1 (die 29,100 to 29,300 um2) | die 215.568 x 135.540 um, 29,218 um2; 55.7 % of the core less keep-out and corridor after routing | the same die; 55.79 % after routing, spares included | the same die and cells; 55.79 % | a target of its own (issue of release 1.4): 70 % and 1.25 to 1, die at most 22,100 um2; die 164.214 x 131.760 um, 21,636.8 um2 (goal passes); 73.06 % of the core after routing | the same die; 55.53 % after routing | the same die; 54.75 % after routing |
| about 40,000 placed cells at NUM_MAD = 10 (at most 80,000) | 40,886 placed (33,247 synthesized) | 41,147 placed (33,578 synthesized), 416 spares and 52 tie cells among them | 41,147 placed, 406 spares left | 42,012 placed (32,989 synthesized), 416 spares and 52 tie cells among them | 41,480 placed (30,588 synthesized), 416 spares and 52 tie cells among them | 39,269 placed (30,004 synthesized), 416 spares and 52 tie cells among them |
| signals on M1 to M7, grid on M8 and M9 | routing check passes; own layer check passes | the same | the same | the same | the same | the same |
| static IR drop at most 3 % per rail | 1.23 % of the block, fed over its M9 pins; the top has 1.77 % | 1.68 %; the top has 1.32 % | 1.68 % | 1.71 % | 1.15 %; the top has 1.85 % | 1.00 %; the top has 2.00 % (3.0 mW a 256x256 macro, stated by the limits) |
| keep-out and sensor corridor closed to cells and M1 to M4, open in the abstract | no instance, row or M1 to M4 shape inside, after routing; abstract check passes (own checks) | the same | the same | none in this outline (issue of release 1.4); no blockage or M1 to M4 obstruction of the block (own check); abstract without opening | as 1.0: no instance, row or M1 to M4 shape inside; abstract check passes | as 1.0: no instance, row or M1 to M4 shape inside; abstract check passes |
| bit-slice registers traced from the data SRAMs to the port, fixed in their columns | 4,289 traced, 0 off their columns after routing (own check) | 4,289 traced from the 1.2 netlist, 0 off after routing | 0 off after the ECO | 4,289 traced, 0 off after routing | 4,289 traced, 0 off after routing | 4,289 traced from the two data SRAMs, 0 off after routing |
| DRC and LVS | 0 judged DRC markers, 0 router violations; LVS passes | the same | the same | the same | the same | the same |
| hand-off views, each with a check | GDS, LEF, SS and FF Liberty, netlist, SPEF, SDC by mode, pin order; all checks pass and fail on their bad inputs | the same views at 909 ps; all checks pass and fail on their bad inputs | the same views at 909 ps from the ECO database; all checks pass and fail on their bad inputs | the same views at 1.0 ns, the abstract against the compact pin table; all checks pass and fail on their bad inputs | the same views at 1.0 ns, the abstract against 1.1's; all checks pass and fail on their bad inputs | the same views at 1.0 ns, the abstract against 1.1's; all checks pass and fail on their bad inputs |
| power at the workload | 60.4 mW, of which 38.9 mW is the SRAMs' stated power | 67.5 mW | 67.5 mW | 61.95 mW | 45.23 mW, goal at most 52.0; standard cells 16.15 mW, goal at most 21.0 (estimates; the SRAM saving rests on the fakeram views) | 40.41 mW, goal at most 45.0; standard cells 15.63 mW, goal at most 17.0 (estimates; the SRAM saving rests on the fakeram views) |

## Status

Release 1.7 (level `pfu_m8`, doc/release_notes.rst), commit 131052d, signed
off: run 28_release_1_7, `make release` from a clean clone beside the locked
limits, gave SIGNOFF PASS under the release bars for all seven levels, `pfu`,
`pfu_eco1`, `pfu_1g1`, `pfu_1g1_eco2`, `pfu_compact`, `pfu_lp` and `pfu_m8`,
with `lock` and `record` passing, in 130 minutes on 15 cores (layouts one at
a time at 8 threads, then five lanes of 3 threads). The routed DEFs of 1.0,
1.2, ECO 2, 1.4, 1.5 and 1.7 came out byte-identical to their hashes
(runs/signoff_pass.txt). Release 1.7 is the 1.6 layout flow run again on the
RTL with the counter snapshot's acknowledge held in a core reset and on
constraints that time `hresetn` as an AHB input (m8/pfu_m8_resets.patch).
It draws 40.41 mW at the workload and 15.63 mW in the standard cells (run
27_layout_1_7, equal in run 28). In run 27 the `--record` run on the build
passed every check but `sdc`, which wanted a budget for `hresetn` in the
configuration and passed once it was given (runs/signoff_1_7.txt). Of the 16
own mutants of the 1.6 and 1.7 lines, 13 are caught, the three of the counter
acknowledge among them, and three are listed as in 1.6 (m8/pfu_m8_mutants.txt).
Release 1.6 is rebuilt from its commit, 31d8c1a.

Release 1.6 (level `pfu_m8`, doc/release_notes.rst), commit 31d8c1a, signed
off: run 26_release_1_6, `make release` from a clean clone beside the locked
limits, gave SIGNOFF PASS under the release bars for all seven levels, `pfu`,
`pfu_eco1`, `pfu_1g1`, `pfu_1g1_eco2`, `pfu_compact`, `pfu_lp` and `pfu_m8`,
with `lock` and `record` passing, in 145 minutes on 15 cores (layouts one at
a time at 8 threads, then five lanes of 3 threads). The routed DEFs of 1.0,
1.2, ECO 2, 1.4 and 1.5 came out byte-identical to their releases, and the 1.6
DEF to that of run 25_layout_m8 (runs/signoff_pass.txt). Release 1.6 draws
40.43 mW at the workload against the goal of 45.0 mW and 15.66 mW in the
standard cells against 17.0 mW (run 25_layout_m8, equal in run 26). The 1.6
RTL is the 1.5 RTL with m8/pfu_m8.patch, frozen at commit 2a4db8b; sign-off's
coverage of it is 100 % of lines (701) and branches (329). Of the 13 own
mutants of its changed lines, 10 are caught by the bench with the gate audit,
two only by the SRAM gate test's scan shift phase, and one is listed as
equivalent (m8/pfu_m8_mutants.txt).

Release 1.5 (level `pfu_lp`, doc/release_notes.rst), commit 9469754, signed
off: run 24_release_1_5, `make release` from a clean clone beside the locked
limits, gave SIGNOFF PASS under the release bars for all six levels, `pfu`,
`pfu_eco1`, `pfu_1g1`, `pfu_1g1_eco2`, `pfu_compact` and `pfu_lp`, with
`lock` and `record` passing, in 136 minutes on 15 cores (layouts one at a time
at 8 threads, then four lanes of 3 threads). The routed DEFs of 1.0, 1.2, ECO 2
and 1.4 came out byte-identical to their releases (runs/signoff_pass.txt).
Release 1.5 draws 45.23 mW at the workload against the goal of 52.0 mW and
16.15 mW in the standard cells against 21.0 mW (run 23_layout_lp, equal in run
24). The 1.5 RTL is the 1.3 RTL with lp/pfu_lp.patch, frozen at commit
705ce96; sign-off's coverage of it is 100 % of lines (701) and branches (329),
and of the 26 mutants of its changed lines 25 are caught and one, a test
enable that only scan shift sees, is listed as equivalent
(lp/pfu_lp_mutants.txt). The PLRU reset survivor of sign-off's draw now has a
unit test (`make plru-test`).

Release 1.4 (doc/release_notes.rst), commit 1b1751c, signed off: run
21_release_1_4, `make release` from a clean clone beside the locked limits,
gave SIGNOFF PASS under the release bars for all five levels, `pfu` (release
1.0, rebuilt), `pfu_eco1` (release 1.1), `pfu_1g1` (release 1.2, rebuilt),
`pfu_1g1_eco2` (ECO 2, release 1.3) and `pfu_compact` (release 1.4), with
signoff/pending empty and `lock` and `record` passing, in 126.6 minutes. The
routed DEFs of releases 1.0 and 1.2 came out byte-identical to their releases,
the ECO 2 DEF with every figure equal to its record, and the project's own
checks passed on all five and failed on their bad inputs
(runs/signoff_pass.txt).

Release 1.3 is commit 91b6106 (run 17_release_1_3), release 1.2 commit
0f5b2bd (run 14_release_1_2), release 1.1 commit 4a85abb (run
10_release_1_1) and release 1.0 commit 7228922 (run 08_release). The block is
flat, so there is no hierarchy to time flat.

The 1.0 RTL is frozen at commit a428e45 (doc/spec.rst, RTL freeze), the 1.1
RTL is that RTL with eco/eco1.patch, and the 1.2 RTL is the 1.1 RTL with
speed/pfu_1g1.patch, frozen at commit b2f7a4c. Coverage is 100 % of lines and
branches for 1.1 and 99.57 % and 99.70 % for 1.2 as released, whose bench at
909 ps missed one branch of the unchanged retire unit. A case added to the 1.2
and 1.3 benches reaches it: in run 17_release_1_3 sign-off's coverage of both
`pfu_1g1` and `pfu_1g1_eco2` is 100 % of lines (699 of 699) and branches (335
of 335). Of the 12 mutants of the 1.3 line, 11 are
caught and one, an equivalent form, is listed (eco/eco2_mutants.txt). The sign-off command's mutant
draw leaves survivors within its bars, which doc/spec.rst and
doc/release_notes.rst explain. Of the 32 mutants of the 1.1 lines, 27 are
caught and five listed; of the 28 of the 1.2 lines, 21 are caught and seven
listed (eco/eco1_mutants.txt, speed/pfu_1g1_mutants.txt). Release 1.4 keeps the
1.3 RTL unchanged, so it has no changed lines to draw from, and sign-off's
coverage of `pfu_compact` is 100 % of lines and branches (run 21_release_1_4).

Open points, none of which the sign-off command judges:

- The sensor corridor is sized for assumed wiring (32 signals and a supply
  pair), which the top must confirm (doc/integration.rst).
- The IR figure is the block's share only; the top adds its own drop.
- Release 1.1 has 22.7 ps of setup to spare at SS, on the second rebase
  stage's carry chain (runs/07_corridor.rst), which the ECO did not touch.
- One 1.2 mutant (a release not counted in the tile queue) is invisible to
  the locked bench and is caught only by the walker's unit test.
- The saturation run of release 1.3 forces the counters inside the design,
  so it is the project's own target on the RTL and not part of sign-off's
  bench; the final netlist is proved equal to that RTL.
- ECO 2 changes eight of the thirteen signal masks (V1 to V4, M2 to M5). A
  long net that the ECO moves had wire on all eight, so fewer would need its
  old wire kept in part and cut by hand, which was not tried (doc/eco2.rst,
  Results).
- Release 1.4 meets its area goal with 463 um2 to spare, but its rows are
  58 % full after routing against 33 % in 1.0, and its static drop of 1.71 %
  leaves the top 1.29 % (doc/release_notes.rst, Release 1.4).
- The hit latency probe (`make hit-latency`) runs on the RTL of each release
  only, outside sign-off; the 1.3 bench's printed figure of 8 stays in its
  record, because that bench is released.
- Run 17 kept no hash of the ECO 2 DEF, so run 21 compared that layout by its
  recorded figures and wiring; run 21's hashes of the ECO 2 and compact DEFs
  stand in runs/21_release_1_4.rst for the next release.
- Most of release 1.5's saving is the SRAMs' clock energy in idle cycles, which
  rests on the fakeram views' full clock charge on every edge; the total goal
  is met only through it. The standard cells alone saved 7.45 mW
  (doc/power_lp.rst, Results).
- Releases 1.0 to 1.6 keep the two faults that 1.7 mends: their counter
  reads fall to 0 during a held core reset, and their constraints cut the hold
  check of `hresetn`. Their builds stand as released. The interface
  corrections of m8/pfu_m8_docs.patch hold for them too, but their documents
  keep the old wording: some of those sentences sit in ECO 1's patch, which
  the sign-off lock holds unchanged.
- Release 1.6's saving in the data SRAMs rests on the fakeram views, which
  give the 256x256 macro the energy per clock edge of the 256x128; the limits'
  3.0 mW per 256x256 macro in the drop analysis is an assumption that the top
  must confirm (doc/integration.rst, Release 1.6).
- The release run leaves the mutant runs of the unchanged 1.1 to 1.3 lines
  to `make older-mutants`, which runs 24, 26 and 28 did not run.
- The hunk of speed/pfu_1g1.patch for flow/flow.mk applies with a fuzz of 2,
  because two comment lines of its context were reworded later. The patched
  file is as intended (the 1.2 DEF repeats byte for byte), but the copy
  targets do not fail on fuzz.

## Using the repository

The sign-off command `signoff` is a tool that the project needs, as are the
open tools listed in tools/README.rst. The synthesis, place-and-route,
simulation and equivalence tools are named only in tools/, which says which of
them runs each step and gives their versions.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutant checks, the flow through placement, the floorplan, bit-slice, reset, scan and walker ready checks with their bad inputs, equivalence of the placed netlist to the RTL, the early sign-off, sign-off's lock, design and bench checks of the patched copies of releases 1.1 to 1.6, the placement and early sign-off of the 1.5 and 1.6 copies (`make m8-ci`), and the power table's bad inputs |
| `make bench` | the twelve testbench runs in Verilator (`make bench NUM_MAD=5` for five multiply-adds) |
| `make model` | the two Murphi models of the protocol and the pipeline, outside CI |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | the flow stage by stage into build/; a stage reruns when the content of its inputs changes |
| `make handoff` | the hand-off views in build/handoff, each with its check |
| `make eco` | ECO 1: the patched copy in build/eco1/src, its synthesis, the cone list and the ECO stage on the routed 1.0 database, then the final stage |
| `make eco-checks` | the own checks and hand-off views of the ECO database in build/eco1 |
| `make eco2`, `make eco2-checks` | release 1.3: ECO 2 on the routed 1.2 database in build/eco2, then its own checks, the comparisons with 1.2 (wiring, netlist, masks) and hand-off views at 909 ps in build/eco2/handoff; `make eco2-saturation` runs the counter limits |
| `make speed`, `make speed-checks` | release 1.2: the patched copy in build/1g1/src laid out to GDS in build/1g1, then its own checks and hand-off views at 909 ps in build/1g1/handoff |
| `make compact`, `make compact-checks` | release 1.4: the patched copy in build/compact/src laid out to GDS in build/compact, then its own checks and hand-off views at 1.0 ns in build/compact/handoff; `make compact-bench` and `make compact-saturation` run its bench |
| `make lp`, `make lp-checks` | release 1.5: the patched copy in build/lp/src laid out to GDS in build/lp, then its own checks, hand-off views at 1.0 ns in build/lp/handoff with the abstract against 1.1's, the SRAM gate test and the clock tree report; `make lp-bench`, `make lp-saturation` and `make lp-gate-audit` run its bench, the last with the gate audit bound in |
| `make lp-baseline` | the 1.3 copy at 1.0 ns in the 1.1 outline (build/lp_base), sign-off's power on it and its table by unit and kind (`lp/power_table.py`) |
| `make activity-report` | the activity of the workload run: SRAM chip enables, clock gate enables, flops behind a gate and register banks that load without need (`ACTIVITY_SRC`, `ACTIVITY_NETLIST`, `ACTIVITY_BANKS` choose the copy; `make lp-activity` for 1.5); `make activity-report-bad` shows it failing |
| `make lp-mutants`, `make lp-power-measures` | mutants of the 1.5 lines with the gate audit (lp/pfu_lp_mutants.txt); the power of each measure's cells in the baseline and 1.5 sign-off runs |
| `make m8`, `make m8-checks` | release 1.7: the patched copy in build/m8/src laid out to GDS in build/m8 (with `make m8-frame`, release 1.0's DEF less its 256x128 macros, for the frozen check), then its own checks, hand-off views at 1.0 ns in build/m8/handoff with the abstract against 1.1's, the SRAM gate test of all eight gates with its scan shift phase and bad wrappers, and the clock tree report; `make m8-bench` (`NUM_MAD` 10 and 5), `make m8-saturation` and `make m8-gate-audit` run its bench |
| `make m8-mutants`, `make m8-pin-wires`, `make m8-counter-reads-bad` | mutants of the 1.6 and 1.7 lines with the gate audit (m8/pfu_m8_mutants.txt); distance, routed length and delay at SS from every read data pin of the data SRAMs to its register (`make m8-pin-wires-bad` shows it refusing 1.5's database); the core reset run on the 1.6 counter crossing, which must fail on a counter read of 0 in the reset |
| `make m8-place`, `make m8-edge-congestion`, `make m8-picture`, `make m8-power-table` | the placed 1.6 copy, the congestion map in front of both data SRAM pin edges, the picture of `u_data1`'s routed pin edge, and the power by unit and kind of 1.5 and 1.6 side by side |
| `make hold-report` | every hold buffer of a routed database (`HOLD_REPORT_DB`, `HOLD_REPORT_CTS_DB`, `HOLD_REPORT_SPEF`, `HOLD_REPORT_SDC`) followed to its launch and capture and counted by clock gate group, pin and stage; `make hold-power` adds their power from a sign-off power table; `make hold-report-bad` and `make hold-power-bad` show them failing |
| `make route-overflow` | the overflow of a routed database's saved global routes, which the route stage also reads and stops on unless it is 0; `make route-overflow-bad` shows it failing on a closed band of M6 and on a database without global routes |
| `make plru-test` | the tag lookup alone against a reference whose PLRU bits clear at reset; `make plru-test-bad` shows it failing on the lost-reset mutant |
| `make clock-report` | tree cells, levels and insertion delay at the registers and macros, one corner a run (`CLOCK_REPORT_DB`, `CLOCK_REPORT_SPEF`) |
| `make hit-latency` | the hit latency from the tag read in the bench of every release, at `NUM_MAD` = 10 and 5 and at 1.0 and 0.909 ns, outside CI and sign-off (about 30 minutes); `make hit-latency-bad` shows it failing |
| `make signoff` | every level from a clean checkout to GDS: the layouts and both ECO stages one after another at `LAYOUT_THREADS` (8, as released), the comparison of the 1.0, 1.2, ECO 2, 1.4, 1.5 and 1.7 DEFs with runs/release_defs.sha256, then five lanes side by side (`LANES`), each at `LANE_THREADS` (the cores divided by the lanes): release 1.0 with its hand-off views, own checks and the sign-off command on `pfu`, then ECO 1 with its checks, bench and `pfu_eco1`; release 1.2 with the same and `pfu_1g1`, then ECO 2 with its checks, saturation run, bench and `pfu_1g1_eco2`; release 1.4 with its checks, saturation run, bench and `pfu_compact`; release 1.5 with its checks, saturation run, bench, mutant run and `pfu_lp`; release 1.7 with its checks, read data wires, saturation run, the core reset run on the 1.6 counter crossing, bench, gate audit, mutant run and `pfu_m8`. `make older-mutants` runs the mutants of the 1.1 to 1.3 lines |
| `make signoff SIGNOFF_FLAGS=--record` | the same in one lane, writing the sign-off figures to runs/signoff.csv, which later runs compare against |
| `make release` | the same under the sign-off command's release bars, where nothing may be open; run it from a clean clone beside the locked limits, so that the lock is compared (`MUTANT_JOBS` sets the mutant run's parallel builds) |

The flow reads the ASAP7 platform from `$FLOW_HOME/platforms/asap7` and the
kit's layer map from `$PDK_ROOT/asap7`; both variables must be set in the
environment. To go from a checkout to the hand-off views, run `make handoff`
(2.5 minutes at `THREADS=4` from an empty build folder) and take the files from build/handoff. The views of release 1.1 come from `make eco-checks`, in build/eco1/handoff.

.ci/run installs the Debian packages that the checks use and runs `make ci`.
make creates build/ and the folders under it. The folder is not part of the
repository, and a stage in it reruns only when the content of its inputs
changes, so `make signoff` and `make release` reuse what an earlier run left
there. From a clean checkout they build everything.

## Documents

- doc/spec.rst: the specification of release 1.0, with the pipeline, memories, clocking,
  resets, floorplan, sizes and margins and the verification plan
- doc/interface.rst: ports, registers and what happens where requests meet,
  as in release 1.0. Each release's patches carry its changes to these two,
  so `make m8-src` writes those of release 1.7 to build/m8/src/doc
- doc/design_review.rst: the reviews of the plan, of ECO 1, of the 1.2 and
  1.3 plans, of the compact plan and of the 1.5 and 1.6 plans, and the cases
  that cover them
- doc/eco1.rst: the plan of ECO 1, the error count clear of release 1.1
- doc/speed_1g1.rst: the plan of the 1.1 GHz grade of release 1.2, its
  measured costs, the flow and the spare cells
- doc/eco2.rst: the plan and results of ECO 2, the saturating error count of
  release 1.3
- doc/compact.rst: the plan and results of the compact derivative of release
  1.4, its outline, macros, pins, grid, density and spares
- doc/power_lp.rst: the power plan of release 1.5, its baseline, activity,
  measures, budget and results
- doc/integration.rst: notes for the GPU top and the hand-off views
- doc/memory_m8.rst: the plan of release 1.6, its memories, floorplan,
  channels, bit-slice columns, power, drop, DFT and clock tree, and results
- doc/release_notes.rst: releases 1.7 to 1.0, what they deliver and their
  known limitations
- runs/: the table of runs (runs/runs.csv), a record of each run that decided
  something, excerpts of the sign-off reports and the layout picture
