# Inishbofin-PFU

Inishbofin-PFU is the triangle parameter fetch unit of a tile-based deferred
mobile GPU, one instance per raster pipe. It takes tile commands from the
tiling engine, walks each tile's list of primitive IDs over a 256-bit AXI4 read
master, looks every ID up in a 4-way, 256-entry setup cache (ten SRAM macros),
fetches misses into a 64-entry fill buffer, rebases each setup to the origin of
its 16x16 tile and sends one 544-bit setup per primitive to the rasterizer, in
list order. Hits run at one setup per cycle. A 32-bit AHB-Lite slave on its own
clock holds the render-pass epoch, the record base and the counters.

The block is hardened flat on ASAP7 at 1.0 GHz.

![Routed layout](runs/layout.png)

The routed block, 215.6 x 135.5 um: data SRAMs on the south edge, the keep-out
for the SoC's sensors above `u_fill0`, and the bit-slice register columns along
the east edge where the setup port leaves.

## Targets and results

Figures come from run 06 (commit 7db5d1f, `make signoff`, then the sign-off
command with `--record`), whose report excerpt is runs/signoff_pass.txt, unless
the row says otherwise. SRAM timing, power and drop rest on the typical-only
SRAM views and are estimates.

| target (specification) | result |
|---|---|
| core clock 1.0 GHz at SS 0.63 V 100 C, 5 % OCV, 30 ps setup uncertainty | setup slack +50.4 ps at SS, +179.5 ps at TT, +229.5 ps at FF |
| hold at FF and SS, 8 ps uncertainty | +3.8 ps at FF, +15.2 ps at SS |
| fabric clock 400 MHz, asynchronous | timed in both modes; crossings pass the structure check |
| scan shift at 100 MHz, 12 chains of at most 800 flops | 12 chains of 756; shift slack +759 ps; shift simulation of the routed netlist passes |
| port budgets (AXI 550/500, tile command 400, rasterizer 400/350, AHB 1,100 ps) | sdc and constrained checks pass; port register skew 24.8 ps |
| one setup per cycle on hits | 1000 setups per 1000 cycles at 200 cycles of list latency (workload run) |
| hit at the port at most 9 cycles after its lookup starts | 7 cycles; checked at the ports in every run |
| SLVT at most 25 % of cells | 6.1 % (own floorplan check) |
| utilization 53 %, outline 1.6 to 1 | 53.7 % routed; core 213.4 x 133.4 um, die 215.6 x 135.5 um |
| about 50,000 placed cells, NUM_MAD 5 to 10 | 40,231 placed at NUM_MAD = 10 (33,041 synthesized); runs/01 gives the choice |
| signals on M1 to M7, grid on M8 and M9 | routing check passes; own layer check passes |
| static IR drop at most 3 % per rail | 1.23 %, fed over the block's M9 pins (runs/06 says what that leaves to the top) |
| keep-out closed to cells and M1 to M4 | no instance and no M1 to M4 shape inside, after routing (own check) |
| bit-slice registers on their sites after routing | 4,255 of 4,255 (own check) |
| DRC and LVS | 0 judged DRC markers, 0 router violations; LVS passes |
| power at the workload | 60.3 mW, of which 38.9 mW is the SRAMs' stated power |

## Status

The block is signed off: run 06 gave SIGNOFF PASS at every check of the
command, and the project's own checks passed on the routed design. The block
is flat, so there is no hierarchy to time flat and no level check.

The RTL is frozen at commit a428e45 (doc/spec.rst, RTL freeze). Coverage is
100 % of lines and branches; two mutants survive, and doc/spec.rst says why no
port can show them.

Open points:

- signoff/pending lists one row of the project's own: the locked limits set
  `cells = 100000`, twice the specification's planned 50,000.
- Hold at FF has 3.8 ps of margin, on the path from `scan_in[0]`.
- The SoC's sensors inside the keep-out can only be reached from the top's own
  M1 to M4 wiring at the square's edge (doc/integration.rst).
- The IR figure is the block's share only; the top adds its own drop.

## Using the repository

The sign-off command `signoff` is a tool that the project needs, as are the
open tools listed in tools/README.rst. The synthesis, place-and-route,
simulation and equivalence tools are named only in tools/, which says which of
them runs each step and gives their versions.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutant checks, the flow through placement, the floorplan, bit-slice, reset and scan checks with their bad inputs, equivalence of the placed netlist to the RTL and the early sign-off |
| `make bench` | the twelve testbench runs in Verilator (`make bench NUM_MAD=5` for five multiply-adds) |
| `make model` | the two Murphi models of the protocol and the pipeline, outside CI |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | the flow stage by stage into build/; a stage reruns when the content of its inputs changes |
| `make signoff` | the whole block from a clean checkout to GDS, the project's own checks on the routed design, then the sign-off command |

.ci/run installs the Debian packages that the checks use and runs `make ci`.
The build folder is build/, made afresh by every run.

## Documents

- doc/spec.rst: the specification, with the pipeline, memories, clocking,
  resets, floorplan, sizes and margins and the verification plan
- doc/interface.rst: ports, registers and what happens where requests meet
- doc/design_review.rst: the review of the plan and the cases that cover it
- doc/integration.rst: notes for the GPU top
- runs/: the table of runs (runs/runs.csv), a record of each run that decided
  something, excerpts of the sign-off reports and the layout picture
