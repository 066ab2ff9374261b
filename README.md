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

The routed block of release 1.0, 215.6 x 135.5 um: data SRAMs on the south
edge, the keep-out for the SoC's sensors above `u_fill0` with its corridor to
the north edge, the tag SRAMs beside the corridor, and the bit-slice register
columns along the east edge where the setup port leaves.

## Targets and results

Figures come from run 08_release (commit 7228922, `make release` from a clean
checkout with an empty build folder), whose report excerpt is
runs/signoff_pass.txt, unless the row says otherwise. SRAM timing, power and
drop rest on the typical-only SRAM views and are estimates.

| target (specification) | result |
|---|---|
| core clock 1.0 GHz at SS 0.63 V 100 C, 5 % OCV, 30 ps setup uncertainty | setup slack +23.0 ps at SS, +149.1 ps at TT, +213.3 ps at FF |
| hold at FF and SS, 8 ps uncertainty | +10.3 ps at FF, +35.5 ps at SS |
| fabric clock 400 MHz, asynchronous | timed in both modes; crossings pass the structure check |
| scan shift at 100 MHz, 12 chains of at most 800 flops | 12 chains of 756; shift slack +789 ps; shift simulation of the routed netlist passes |
| port budgets (AXI 550/500, tile command 400, rasterizer 400/350, AHB 1,100 ps) | sdc and constrained checks pass |
| one setup per cycle on hits | 1000 setups per 1000 cycles at 200 cycles of list latency (workload run) |
| hit at the port at most 9 cycles after its lookup starts | 7 cycles; checked at the ports in every run |
| SLVT at most 25 % of cells | 3.6 % (own floorplan check) |
| outline frozen at 53 % utilization and 1.6 to 1 (die 29,100 to 29,300 um2) | die 215.568 x 135.540 um, 29,218 um2; 55.6 % of the core less keep-out and corridor after routing |
| about 40,000 placed cells at NUM_MAD = 10 (at most 80,000) | 40,454 placed (33,041 synthesized) |
| signals on M1 to M7, grid on M8 and M9 | routing check passes; own layer check passes |
| static IR drop at most 3 % per rail | 1.23 % of the block, fed over its M9 pins; the top has 1.77 % |
| keep-out and sensor corridor closed to cells and M1 to M4, open in the abstract | no instance, row or M1 to M4 shape inside, after routing; abstract check passes (own checks) |
| bit-slice registers traced from the data SRAMs to the port, fixed in their columns | 4,289 traced, 0 off their columns after routing (own check) |
| DRC and LVS | 0 judged DRC markers, 0 router violations; LVS passes |
| hand-off views, each with a check | GDS, LEF, SS and FF Liberty, netlist, SPEF, SDC by mode, pin order; all checks pass and fail on their bad inputs |
| power at the workload | 60.3 mW, of which 38.9 mW is the SRAMs' stated power |

## Status

Release 1.0 (doc/release_notes.rst). The block is signed off: run 08_release
gave SIGNOFF PASS under the release bars with signoff/pending empty, and the
project's own checks passed on the routed design and failed on their bad
inputs. The block is flat, so there is no hierarchy to time flat and no level
check.

The RTL is frozen at commit a428e45 (doc/spec.rst, RTL freeze). Coverage is
100 % of lines and branches; two mutants survive, and doc/spec.rst says why no
port can show them.

Open points, none of which the sign-off command judges:

- The sensor corridor is sized for assumed wiring (32 signals and a supply
  pair), which the top must confirm (doc/integration.rst).
- The north and west pin order follows the netlist; the release pin file is
  the contract, and the floorplan script does not yet freeze it.
- The IR figure is the block's share only; the top adds its own drop.
- Setup has 23 ps to spare at SS, on the second rebase stage's carry chain
  (runs/07_corridor.rst).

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
| `make handoff` | the hand-off views in build/handoff, each with its check |
| `make signoff` | the whole block from a clean checkout to GDS, the hand-off views, the project's own checks on the routed design with their bad inputs, then the sign-off command |
| `make signoff SIGNOFF_FLAGS=--record` | the same, writing the sign-off figures to runs/signoff.csv, which later runs compare against |
| `make release` | the same under the sign-off command's release bars, where nothing may be open |

The flow reads the ASAP7 platform from `$FLOW_HOME/platforms/asap7` and the
kit's layer map from `$PDK_ROOT/asap7`; both variables must be set in the
environment. To go from a checkout to the hand-off views, run `make handoff`
(2.5 minutes at `THREADS=4` from an empty build folder) and take the files from build/handoff.

.ci/run installs the Debian packages that the checks use and runs `make ci`.
make creates build/ and the folders under it. The folder is not part of the
repository, and a stage in it reruns only when the content of its inputs
changes, so `make signoff` and `make release` reuse what an earlier run left
there. From a clean checkout they build everything.

## Documents

- doc/spec.rst: the specification, with the pipeline, memories, clocking,
  resets, floorplan, sizes and margins and the verification plan
- doc/interface.rst: ports, registers and what happens where requests meet
- doc/design_review.rst: the review of the plan and the cases that cover it
- doc/integration.rst: notes for the GPU top and the hand-off views
- doc/release_notes.rst: release 1.0, what it delivers and its known limitations
- runs/: the table of runs (runs/runs.csv), a record of each run that decided
  something, excerpts of the sign-off reports and the layout picture
