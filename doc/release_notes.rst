Inishbofin-PFU release notes
============================

Release 1.7
-----------

Release 1.7 is release 1.6 with two faults mended, at the same level
``pfu_m8`` and as the same drop-in for release 1.1. It is a new layout, not an
ECO, and it replaces 1.6 in the build: commit 31d8c1a rebuilds 1.6. Run
27_layout_1_7 laid it out and wrote its figures with ``--record``. The release
is commit 131052d and its release run 28_release_1_7
(runs/28_release_1_7.rst), which rebuilt releases 1.0 to 1.5 as well and
signed off all seven levels.

What changed from 1.6
~~~~~~~~~~~~~~~~~~~~~

* Counter reads during a core reset. The counter snapshot's acknowledge now
  holds its value while ``rst_core_n`` is low (``m8/pfu_m8_resets.patch``).
  In 1.6 it followed the request through the reset, so the free-running
  handshake took snapshots of the cleared counters and, about 11 ``hclk``
  cycles after ``rst_n`` fell, HIT_COUNT, MISS_COUNT, ERROR_COUNT and
  STATUS.RERR read 0 until the release. They now keep the last snapshot for
  as long as ``rst_n`` is low, as doc/interface.rst states, and show the
  restarted counts once the core sends snapshots again after the release. The
  rows of the Error count clear table hold as before.
* ``hresetn`` is timed as an AHB input: ``-max 1100`` and ``-min 0`` on
  ``hclk`` in both modes, in place of a 1,400 ps bound with its hold check
  cut. Its 171 endpoints now have a hold check at every corner, and the
  hand-off SDCs carry the new delays. The layout met that hold with no buffer
  added.
* doc/interface.rst and doc/spec.rst give bounds in place of approximate
  figures for the counter lag, the first snapshot after a fabric reset,
  PENDING after ``rst_n`` falls, the settle delay and the resend, and correct
  two rules that the design never followed: which tiles keep the old values
  at a pass change, and the adoptions after a fabric reset during a pass
  change (``m8/pfu_m8_docs.patch``).

Ports, pins, port budgets, throughput, hit latency (7 cycles from the tag
read), scan chains and software rules are otherwise those of 1.6.

Delivered
~~~~~~~~~

``make m8-checks`` writes the views from the 1.7 database into
build/m8/handoff at 1.0 ns and checks each one, the abstract against 1.1's.
Figures are those of run 27_layout_1_7 (sign-off, estimates where SRAM views
or power are involved), which the release run repeated:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - figure
     - value
   * - power at the workload
     - 40.41 mW (1.6: 40.43 mW; goal at most 45.0)
   * - standard cells
     - 15.63 mW (1.6: 15.66 mW; goal at most 17.0)
   * - setup at SS, TT, FF
     - +36.8, +181.0, +234.0 ps
   * - hold at FF, SS
     - +14.3, +36.5 ps
   * - ``hresetn`` at FF and SS (flow timing of the routed design)
     - hold +35.7 ps at FF, setup +916.9 ps at SS
   * - static drop
     - 1.00 % (VSS), 0.99 % (VDD)
   * - cells synthesized, placed; SLVT share
     - 30,004, 39,269; 4.18 %
   * - hold buffers
     - 1,360 (1.6: 1,267)
   * - die, abstract
     - 29,218 um^2 as 1.1

Known limitations
~~~~~~~~~~~~~~~~~

* Releases 1.0 to 1.6 keep both faults: their counter reads fall to 0 during
  a held core reset, and their constraints cut the hold check of ``hresetn``.
  Their builds are unchanged, so that each still rebuilds as released.
* The interface corrections of ``m8/pfu_m8_docs.patch`` hold for the earlier
  releases too, whose documents still carry the old wording. Some of those
  sentences sit in ECO 1's patch, which the sign-off lock holds unchanged.
* Those of 1.6 that concern the design: the saving of the data SRAMs rests on
  the fakeram views, the 3.0 mW per 256x256 macro of the drop analysis is for
  the top to confirm, and sign-off's draw leaves the two survivors of 1.5
  (the ``cfg_adopted`` reset term and the segment word gate's clock
  inverted).

Release 1.6
-----------

Release 1.6 is the function of release 1.5 with its data store on two
``fakeram7_256x256`` macros in place of four ``fakeram_256x128``, level
``pfu_m8``, at 1.0 GHz as a drop-in for release 1.1: same outline, keep-out,
corridor, pins, pin order and abstract. The block has eight SRAM macros in
place of ten, so a GPU top of four blocks has 32 in place of 40. It is a new
layout, not an ECO. doc/memory_m8.rst is the plan with its results, and
doc/design_review.rst holds its review (items m1 to m8) and the findings of
the 1.5 review (r1 to r4). Run 25_layout_m8 signed the level off with
``--record``. The release is commit 31d8c1a and its release run
26_release_1_6 (runs/26_release_1_6.rst), which rebuilt releases 1.0 to 1.5
as well and signed off all seven levels.

What changed from 1.5
~~~~~~~~~~~~~~~~~~~~~

* The data store is two 256x256 macros (``m8/pfu_m8.patch``): ``u_data0``
  holds bits 0 to 255 of every record and ``u_data1`` bits 256 to 511, both
  read or written in the same cycle at the row that 1.5 used. Each has its own
  wrapper, ``pfu_sram_256x256``, with the 1.5 SRAM clock gate on its chip
  enable, so the block has eight SRAM gates and 56 gates in all.
* The floorplan: each data SRAM faces east into a channel of 18.19 um in
  front of its 522 pins, and each fill SRAM faces that channel. The tag SRAMs,
  the keep-out, its corridor and the bit-slice columns to the east port keep
  their places (column 3 at 159.28 um against 159.47 um in 1.5).
* The pitch and offset of the M9 straps are frozen with the outline, so the
  abstract stays that of 1.1.
* Scan stitching keeps the flops of one clock gate together. There are still
  twelve chains of at most 757 flops, and the hold buffers fell from 2,627
  to 1,267.
* The route stage reads the overflow of its saved global routes after the
  repair at global route and stops when it is not zero or cannot be read (the
  1.5 review, finding 3). The databases of releases 1.0 and 1.5 did not
  change under it.

Function, ports, port budgets, throughput, hit latency (7 cycles from the tag
read), scan chains and software rules are those of 1.5.

Delivered
~~~~~~~~~

``make m8-checks`` writes the views from the 1.6 database into
build/m8/handoff at 1.0 ns and checks each one, the abstract against 1.1's.
Figures are those of run 25_layout_m8 (sign-off, estimates where SRAM views
or power are involved), which the release run repeated:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - figure
     - value
   * - power at the workload
     - 40.43 mW (1.5: 45.23 mW; goal at most 45.0)
   * - standard cells
     - 15.66 mW (1.5: 16.15 mW; goal at most 17.0)
   * - data SRAMs
     - 4.29 mW (1.5: 8.53 mW; 4.24 mW saving estimated, 4.24 mW measured)
   * - setup at SS, TT, FF
     - +55.6, +184.3, +237.3 ps
   * - hold at FF, SS
     - +14.2, +37.8 ps
   * - static drop
     - 1.01 % (VSS), 0.99 % (VDD)
   * - cells synthesized, placed; SLVT share
     - 29,976, 39,211; 5.69 %
   * - hold buffers
     - 1,267, 0.44 mW (1.5: 2,627, 0.53 mW)
   * - clock tree at SS, routed
     - 634 buffers, 56 gates, 9 levels; registers 269.1 ps, macros 248.5 ps
       on average
   * - read data wire, macro pin to register
     - at most 2.40 um apart, 51.5 ps at SS
   * - die, abstract
     - 29,218 um^2 as 1.1; abstract equal to 1.1's (0 differences)

Known limitations
~~~~~~~~~~~~~~~~~

* The saving of the data SRAMs, 4.24 mW, is the clock energy of two macro
  pins, and rests on the fakeram views. They give the 256x256 macro the same
  energy per edge as the 256x128. A memory compiler's views usually charge a
  wider macro more per access, so the saving would be smaller with them. The
  cells alone saved 0.49 mW, which does not depend on the views.
* The limits take 3.0 mW for each 256x256 macro in the drop analysis. No
  figure is specified for that macro; the top must confirm it
  (doc/integration.rst).
* The block's current still steps when a burst of hits starts, now by about
  16.1 mW within a cycle (four tag and two data SRAMs at 2.69 mW each), against
  21.5 mW in 1.5.
* Of the 1,267 hold buffers, 661 sit on the register banks loaded from ports,
  whose gated clock arrives 28 to 30 ps after the port's reference, and 486 at
  the SRAM inputs, where the macro clock leads the registers by 20.5 ps
  (doc/memory_m8.rst, Results).
* The clock stage aims the macro pins on placement estimates, which run about
  30 ps later than the routed figures at registers and macros alike; the
  routed figure of the clock report is the one recorded.
* Two of the 13 own mutants of the 1.6 lines are caught only by the SRAM gate
  test's scan shift phase, not by the locked bench, and one is equivalent
  (m8/pfu_m8_mutants.txt). Sign-off's draw leaves the two survivors of 1.5:
  the ``cfg_adopted`` reset term and the segment word gate's clock inverted.
* Those of 1.5.

Release 1.5
-----------

Release 1.5 is the function of release 1.3 at 1.0 GHz with its power brought
down by clock gating, level ``pfu_lp``, as a drop-in for release 1.1: same
outline, keep-out, corridor, pins, pin order and abstract. It is a new layout,
not an ECO. doc/power_lp.rst is the plan with its baseline, activity, measures
and results, and doc/design_review.rst holds its review. Run 23_layout_lp
signed the level off with ``--record``. The release is commit 9469754 and its
release run 24_release_1_5 (runs/24_release_1_5.rst), which rebuilt releases
1.0 to 1.4 as well and signed off all six levels.

What changed from 1.3
~~~~~~~~~~~~~~~~~~~~~

* Each SRAM takes its clock through a gate enabled by its chip enable
  (``lp/pfu_lp.patch``). The flow sizes these gates up, puts them at the
  macro pins and aims the macro clocks as before, 30 ps ahead of the
  registers.
* 40 more gates clock the banks that load in few cycles: the R input buffer
  and tile queue slots (undoing the load rules of 1.2), the output buffer
  entries, the segment words, the block order and retire queue entries and
  the valid and PLRU bits. The block has 58 gates in all, and ``scan_en``
  opens every one.
* ``clk`` is 1,000 ps again, and so is every bound of one core period.

Function, ports, port budgets, throughput, latency (7 cycles from the tag
read), scan chains and software rules are those of 1.3.

Delivered
~~~~~~~~~

Figures of run 23_layout_lp (sign-off, estimates where SRAM views or power
are involved):

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - figure
     - value
   * - power at the workload
     - 45.23 mW (1.1: 60.35 mW, 1.4: 61.95 mW; goal at most 52.0)
   * - standard cells
     - 16.15 mW (goal at most 21.0; 1.4: 23.11 mW)
   * - setup at SS, TT, FF
     - +31.9, +179.3, +235.2 ps
   * - hold at FF, SS
     - +10.0, +28.5 ps
   * - static drop
     - 1.15 %
   * - cells synthesized, placed; SLVT share
     - 30,588, 41,480; 5.11 %
   * - die, utilization after routing
     - 29,218 um^2, 55.53 % of the core less keep-out and corridor

Known limitations
~~~~~~~~~~~~~~~~~

* 9.8 of the 17.3 mW saved are the SRAMs' clock energy in idle cycles, which
  rests on the fakeram views. They charge the full clock energy on every edge
  whatever the chip enable does, and a memory compiler's views usually charge
  a deselected cycle much less, so the saving would be smaller with them. The
  total goal is met only through the SRAM gates; the standard cells alone
  saved 7.45 mW, which does not depend on the views.
* The block's current steps by about 21.5 mW within a cycle when the tag and
  data SRAMs start to take edges together (doc/integration.rst).
* The insertion delay of ``clk`` to the registers is 21 ps longer at SS than
  the baseline's, the depth of one gate, and the tree has 611 buffers against
  383. The fill SRAM gates' enables have the least setup slack at SS, +46 ps.
* The spare flops stay on the register tree as in 1.2, because a tied clock
  pin would leave them unclocked for the constraint checks.
* One mutant of sign-off's draw survives as a clock edge moved within a cycle
  whose data is stable (the segment word gate's clock inverted), which a
  simulation without cell delays cannot see.
* Those of 1.3.

Release 1.4
-----------

Release 1.4 is a compact derivative of release 1.3, level ``pfu_compact``,
for GPU tops that place the thermal sensor and process monitor outside the
block and offer a slot of 1.25:1. It has the function of release 1.3 at 1.0
GHz, the saturating error count included, in a new outline of 164.214 x
131.760 um (21,636.8 um^2), 25.9 % below the 29,218 um^2 of release 1.0, with
no keep-out and no corridor. It is a new layout, not an ECO. doc/compact.rst
is the plan, doc/design_review.rst holds its review, and runs 18 and 19
record the floorplan trials and the layout. The release is commit 1b1751c and
its release run 21_release_1_4 (runs/21_release_1_4.rst), which rebuilt
releases 1.0 to 1.3 as well and signed off all five levels.

What changed from 1.3
~~~~~~~~~~~~~~~~~~~~~

* The outline is sized at 70 % utilization and 1.25:1 from the first
  synthesis of the 1.3 RTL at 1.0 ns. The fill SRAMs stand in a column
  between the data pairs, and the bit-slice columns run over the east pair.
* The east pins keep 1.0's order and edge but move up and closer: 0.192 um
  apart beside the rows above the data SRAMs and 0.240 um apart below. The
  north and west pins keep 1.0's places, the upper west ones 3.792 um lower.
  Every pin is FIXED (compact/flow/pins.csv, compact/pin_table.py).
* ``clk`` is 1,000 ps again, and so is every bound of one core period.
* The abstract has no opening, and the floorplan check fails on any blockage
  or M1 to M4 obstruction of the block.
* The bench prints the hit latency from the tag read, 7 cycles.

The RTL, throughput, software rules, scan chains and port budgets are those of
1.3 at 1.0 GHz. RTL, pins and views of releases 1.0 to 1.3 are unchanged.

Delivered
~~~~~~~~~

``make compact-checks`` writes the views from the 1.4 database into
build/compact/handoff and checks each one at 1.0 ns, the abstract against the
compact pin table. Figures are those of run 19_layout_compact (sign-off,
estimates where SRAM views or power are involved):

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - figure
     - value
   * - setup at SS, TT, FF
     - +28.3, +172.4, +225.9 ps
   * - hold at FF, SS
     - +8.7, +16.6 ps
   * - die, utilization after routing
     - 21,636.8 um^2, 73.06 % of the core
   * - cells synthesized, placed
     - 32,989, 42,012
   * - SLVT share
     - 3.41 %
   * - power at the workload
     - 61.95 mW (1.1: 60.4 mW)
   * - static drop
     - 1.71 %
   * - total wire length
     - 399,172 um (1.1: 435,083 um)

Power is 1.6 mW (2.7 %) above 1.1's at the same frequency, although the wires
are 8.3 % shorter. Sign-off's power per instance (run 21_release_1_4, levels
``pfu_eco1`` and ``pfu_compact``) puts the difference in three places: +0.92
mW in the unnamed logic and repair buffers, +0.49 mW in the clock tree (523
tree cells against 403, feeding the 52 spare flops as well) and +0.18 mW in
the units' registers, most of it the R input buffer, which 1.2 made load its
free slot in every cycle. The SRAMs draw the same 28.6 mW. The logic rise comes
with the RTL of 1.2 and 1.3, not with the outline: 1.2's own layout, scaled to
1.0 GHz, draws 8.65 mW in that logic against 1.1's 6.89 mW.

Known limitations
~~~~~~~~~~~~~~~~~

* The area goal is met with 463 um^2 to spare. The rows are 58 % full after
  routing against 33 % in 1.0, so a later change has less room for repair.
* The static drop of the block rises to 1.71 %, which leaves the top 1.29 %.
* Setup margin at SS is +28.3 ps, on the second rebase stage, as in 1.1.
* Those of 1.3 but for the keep-out and corridor, which this release does
  not have.

Release 1.3
-----------

Release 1.3 is release 1.2 with a saturating error count, level
``pfu_1g1_eco2``. ERROR_COUNT counts error beats up to 0xFFFF_FFFF and then
holds, so STATUS.RERR cannot return to 0 without a clear. The clear of
release 1.1 is unchanged and returns a saturated count to 0, or to 1 with an
error beat at the clear edge. HIT_COUNT and MISS_COUNT keep wrapping. The
change is a metal-only ECO of the routed 1.2 database that uses ten of its
spare gates (doc/eco2.rst), so release 1.3 replaces 1.2 in place with new
masks for V1 to V4 and M2 to M5 only. doc/design_review.rst holds the review
of the plan. The release is commit 91b6106 and its release run
17_release_1_3 (runs/17_release_1_3.rst), which rebuilt releases 1.0 to 1.2
as well and signed off all four levels.

What changed from 1.2
~~~~~~~~~~~~~~~~~~~~~

* ``pfu_cdc`` holds the core's error count at all ones (``eco/eco2.patch``).
  The interface gives the count after an error beat, a clear, or both at one
  edge, at 0xFFFF_FFFE, at 0xFFFF_FFFF and below, and the rule for software
  that keeps a total.
* Ten spares of group g10 carry the new gates. No cell was added, removed,
  resized or moved, and 22 nets were routed again, with every other wire
  held. Setup at SS is +23.9 ps (1.2: +42.4 ps), on the counter's new path.
* The bench gains a saturation run, which preloads the counters near 2^32,
  and the 1.2 and 1.3 benches a case that reaches the retire unit's head
  loaded from an arriving result at 909 ps. The bench prints a latency figure
  of 8 at 909 ps at ``NUM_MAD`` = 10 and at 5. That is its worst count from
  the list block's last beat less 3, one cycle above the hit latency, because
  the walker takes 4 cycles from that beat. The hit latency from the tag read
  is 7 cycles, against the bound of 9 (latency probe, run 20_hit_latency).

Ports, pins, the abstract, timing targets, throughput, scan chains and every
other register are as in 1.2.

Known limitations
~~~~~~~~~~~~~~~~~

* The saturation run forces the counters inside the design, which the
  sign-off command's bench may not do, so it runs as the project's own target
  (``make eco2-saturation``) on the RTL. The final netlist is proved equal to
  that RTL by sign-off's equivalence checks.
* The four-state reset check sees the new gates known after reset and counting
  error beats, but never at all ones.
* Setup margin at SS falls to +23.9 ps, which a later change of the counter
  must keep in view.
* Those of 1.2 below, but for the coverage miss of the retire unit, which the
  new case closes.

Release 1.2
-----------

Release 1.2 is the 1.1 GHz speed grade of the parameter fetch unit, level
``pfu_1g1``, for a GPU whose raster pipes run at 1.1 GHz. It has the function
of release 1.1, the error count clear included, and drops into the place of
release 1.0: the outline, keep-out, corridor, pins, pin order and abstract are
1.0's. It is a new layout, not an ECO. doc/speed_1g1.rst is the plan and its
measured costs, doc/design_review.rst holds the fresh review of the plan, and
runs 11 to 13 record the baseline, the RTL trials and the layouts. The
release is commit 0f5b2bd and its release run 14_release_1_2
(runs/14_release_1_2.rst), which rebuilt releases 1.0 and 1.1 as well and
signed off all three.

What changed from 1.1
~~~~~~~~~~~~~~~~~~~~~

* ``clk`` is 909 ps in ``func``, and so is every bound of one core period.
  The port budgets, ``hclk``, ``shift``, the corner, the derates and the
  uncertainties are unchanged.
* The R input buffer and the tile queue load their free slot in every cycle
  with ready high, and their counts step by a select, so the valid bits
  drive a few flops. The walker's segment step forms both outcomes beside
  its compare. The rebase is 1.1's, closed by setup repair at placement.
* Every pin is FIXED from flow/pins.csv, 26 groups of spare cells (416 spares,
  1 % of the placed cells) stand over the logic and between the bit-slice
  columns, and a timing ECO stage on the routed database mends what the flow
  leaves.
* ``tc_ready`` timing is now stated in the interface and checked by a unit
  test of the list walker.

Hit latency, throughput and the software rules are as in 1.1: the pipeline
keeps its stages, so a hit reaches the rasterizer port 7 cycles after its
lookup starts (the bench holds every run to the bound of 9), and hits run at
1000 setups per 1000 cycles in the workload run. List latency counts in time: full
rate holds up to 182 ns (200 cycles) for 32-ID tiles, and at 200 ns for
tiles of at least 35 IDs.

Delivered
~~~~~~~~~

``make speed-checks`` writes the views from the 1.2 database into
build/1g1/handoff and checks each one at 909 ps, the abstract against
release 1.0's as well. Sizes are those of run 13, whose layout run 14 rebuilt
byte for byte.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - view
     - bytes
     - content
   * - ``pfu.gds``
     - 89,086,478
     - final layout, SRAMs as black boxes
   * - ``pfu.lef``
     - 1,726,775
     - abstract with the outline and pins of 1.0, keep-out and corridor open
       on M1 to M4
   * - ``pfu_ss.lib``
     - 2,840,398
     - timing view at SS (0.63 V, 100 C), 909 ps
   * - ``pfu_ff.lib``
     - 2,693,688
     - timing view at FF (0.77 V, 0 C)
   * - ``pfu.v``
     - 20,055,590
     - routed netlist with scan chains and spare cells
   * - ``pfu.spef``
     - 64,299,990
     - parasitics, valid at both corners
   * - ``pfu_func.sdc``
     - 433,282
     - constraints of the functional mode at 909 ps
   * - ``pfu_shift.sdc``
     - 433,223
     - constraints of scan shift
   * - ``pfu_pins.csv``
     - 38,910
     - pin order and positions, 1,039 signal pins, as in 1.0
   * - ``pfu_model_arcs.txt``
     - 3,902
     - port arcs of the timing views against the block's own timing

Sign-off
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure (sign-off command, run 14_release_1_2)
     - 1.1
     - 1.2
   * - ``clk`` period
     - 1,000 ps
     - 909 ps
   * - setup slack at SS / TT / FF, ps
     - +22.7 / +149.6 / +213.4
     - +42.4 / +128.9 / +171.2
   * - hold slack at FF / SS, ps
     - +10.3 / +35.5
     - +10.7 / +29.9
   * - placed cells, synthesized cells
     - 40,886, 33,247
     - 41,147, 33,578
   * - utilization of the core less keep-out and corridor (own check)
     - 55.7 %
     - 55.79 %
   * - SLVT share (own check)
     - 3.6 %
     - 5.20 %
   * - ``clk`` at the port registers, SS: mean, spread (own figure 115 to
       271 ps over all sinks, SRAMs included)
     - about 248 ps (run 08)
     - 245.9 ps, 10.3 ps
   * - power at the workload (estimate)
     - 60.4 mW
     - 67.5 mW
   * - static IR drop of the block, worst rail (estimate)
     - 1.23 %
     - 1.68 %
   * - scan chains
     - 766 and 11 of 756
     - 757 (chain 0 with the lockup latch) and 755 to 757
   * - coverage, lines and branches
     - 100 %, 100 %
     - 99.57 %, 99.70 %
   * - DRC markers judged, router violations, LVS
     - 0, 0, pass
     - 0, 0, pass

Known limitations
~~~~~~~~~~~~~~~~~

Those of 1.1 stand. Further:

- The static IR figure rises with the power, to 1.68 % of the block's own
  share, so the top keeps 1.32 % per rail for its grid, against 1.77 % for
  1.0.
- The locked bench does not reach one branch of the retire unit at 909 ps
  (the head loaded from an arriving result while it issues with the queue
  empty), though it does at 1.0 ns. The unit is unchanged since 1.0.
- Of the 28 drawn mutants of the changed lines, 21 are caught and 7 survive
  as listed in speed/pfu_1g1_mutants.txt. Six are equivalent at the ports.
  The seventh, a release not counted in the tile queue's next occupancy,
  raises ``tc_ready`` one cycle late after a full queue, which the setup bench
  does not time. The walker's unit test (``make walker-ready``) catches it.
- The carry-save rebase of the plan was dropped at placement (run 12), so the
  rebase stage 1 stays the closest register-to-register class (+27 to +37 ps
  in the three layouts of run 13).
- At ``NUM_MAD`` = 5 the 1.2 RTL passes the bench at 909 ps, but only
  ``NUM_MAD`` = 10 is hardened and timed.
- The first layout's views were 8.4 ps optimistic at ``m_axi_rvalid``, where
  the worst path ran through the adder of the slot count, and the select
  counts mended it. The cause inside the view writer was not found. The
  model arc check now samples every handshake port of the three interfaces,
  and a data bit whose worst path took such an adder would show only where
  it is sampled.


Release 1.1
-----------

Release 1.1 is release 1.0 with ECO 1: a write of any value to ERROR_COUNT
(0x14) clears the core's error count and STATUS.RERR, so that a driver can
acknowledge a bus error and watch for the next one without a core reset.
Ports, pins, SRAMs, the other registers, the outline and every timing target
are those of 1.0. doc/eco1.rst is the plan, doc/design_review.rst holds its
review, and the patched copy's doc/interface.rst gives the behaviour of 1.1
and how 1.0 differed.

The change was made as an ECO on the routed 1.0 database, which
``make signoff`` still rebuilds first. eco/eco1.patch holds the 1.1 RTL,
constraints, testbench, reset check and documents; the ECO stage replaces the
next-state logic of 96 registers and adds ten with every 1.0 cell locked
(runs/09_eco1.rst). The release is commit 4a85abb and its release run
10_release_1_1 (runs/10_release_1_1.rst).

Delivered
~~~~~~~~~

``make eco-checks`` writes the views from the ECO database into
build/eco1/handoff and checks each one, the Liberty arcs against the block's
own timing included. Sizes are those of run 10_release_1_1. The pin file is
identical to 1.0's, and the abstract has the same outline, pins, keep-out and
corridor.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - view
     - bytes
     - content
   * - ``pfu.gds``
     - 87,162,384
     - final layout, SRAMs as black boxes
   * - ``pfu.lef``
     - 1,580,322
     - abstract, keep-out and sensor corridor open on M1 to M4
   * - ``pfu_ss.lib``
     - 2,804,237
     - timing view at SS (0.63 V, 100 C)
   * - ``pfu_ff.lib``
     - 2,807,126
     - timing view at FF (0.77 V, 0 C)
   * - ``pfu.v``
     - 20,048,926
     - routed netlist with scan chains
   * - ``pfu.spef``
     - 64,136,128
     - parasitics, valid at both corners
   * - ``pfu_func.sdc``
     - 457,805
     - constraints of the functional mode
   * - ``pfu_shift.sdc``
     - 457,831
     - constraints of scan shift
   * - ``pfu_pins.csv``
     - 38,910
     - pin order and positions, 1,039 signal pins, as in 1.0
   * - ``pfu_model_arcs.txt``
     - 1,858
     - port arcs of the timing views against the block's own timing

Sign-off
~~~~~~~~

``make release`` at commit 4a85abb, from a clean clone placed beside the
locked limits and with an empty build folder, rebuilt 1.0 and then the ECO,
ran the project's own checks on both with their bad inputs, and ended the
sign-off command's release runs of ``pfu`` and ``pfu_eco1`` in SIGNOFF PASS
with nothing pending and ``lock`` passing.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - 1.0
     - 1.1
   * - setup slack at SS / TT / FF, ps
     - +23.0 / +149.1 / +213.3
     - +22.7 / +149.6 / +213.4
   * - hold slack at FF / SS, ps
     - +10.3 / +35.5
     - +10.3 / +35.5
   * - placed cells, synthesized cells
     - 40,454, 33,041
     - 40,886, 33,247
   * - ECO cells added, removed, resized, moved
     -
     - 703, 271, 0, 0
   * - nets rerouted by the ECO
     -
     - 2,051 (bound 2,800)
   * - power at the workload (estimate)
     - 60.3 mW
     - 60.4 mW
   * - static IR drop of the block, worst rail (estimate)
     - 1.23 %
     - 1.23 %
   * - DRC markers judged, router violations, LVS
     - 0, 0, pass
     - 0, 0, pass

Known limitations
~~~~~~~~~~~~~~~~~

Those of 1.0 below stand, except that every pin is now placed from a committed
table of 1.0's positions. Further:

- Error beats counted between a clearing write and the core's clear edge, at
  most 3 ``hclk`` cycles later when the crossing is idle, are cleared with the
  rest. A clear cut short by a fabric reset may or may not reach the core.
- Five drawn mutants of the changed lines survive as listed in
  eco/eco1_mutants.txt, because no legal input shows them at the ports (three
  lost resets, the hold never released, and the write strobe without
  ``ahb_hready``). The sign-off command's own draw over the whole 1.1 RTL
  also left ``write_clear`` following the bus through a fabric reset. Only a
  write whose address phase falls in the reset shows it, which AHB forbids
  but the interface answers, so the bench's fabric reset case now issues one,
  and the mutant run on the changed lines holds that mutant too.
- The ECO's cone replacement keeps the old cells that still feed unchanged
  registers, so the 1.1 netlist is not what a fresh synthesis of the 1.1 RTL
  would place; the sign-off command proves it equal to that synthesis.

Release 1.0
-----------

Release 1.0 is the triangle parameter fetch unit hardened flat on ASAP7 at
1.0 GHz with ``NUM_MAD`` = 10, for four instances at the GPU top. The RTL is
the one frozen at commit a428e45. The layout, the hand-off views and the
sign-off come from commit 7228922 and its release run 08_release
(runs/08_release.rst). The commit that records that run and this note adds
only records and documents to it.

Delivered
~~~~~~~~~

``make handoff`` writes the views into build/handoff and checks each one.
Sizes are those of run 08_release.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - view
     - bytes
     - content
   * - ``pfu.gds``
     - 86,614,418
     - final layout, SRAMs as black boxes
   * - ``pfu.lef``
     - 1,570,827
     - abstract, keep-out and sensor corridor open on M1 to M4
   * - ``pfu_ss.lib``
     - 2,813,134
     - timing view at SS (0.63 V, 100 C)
   * - ``pfu_ff.lib``
     - 2,812,961
     - timing view at FF (0.77 V, 0 C)
   * - ``pfu.v``
     - 20,036,895
     - routed netlist with scan chains
   * - ``pfu.spef``
     - 63,742,915
     - parasitics, valid at both corners
   * - ``pfu_func.sdc``
     - 459,221
     - constraints of the functional mode
   * - ``pfu_shift.sdc``
     - 459,247
     - constraints of scan shift
   * - ``pfu_pins.csv``
     - 38,910
     - pin order and positions, 1,039 signal pins
   * - ``pfu_model_arcs.txt``
     - 1,858
     - port arcs of the timing views against the block's own timing

doc/integration.rst tells the top how to use them.

Sign-off
~~~~~~~~

``make release`` at commit 7228922, from a clean checkout with an empty build
folder, rebuilt the block, ran the project's own checks and their bad inputs,
and ended the sign-off command's release run in SIGNOFF PASS with nothing
pending (runs/08_release.rst, runs/signoff_pass.txt).

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - figure
     - run 08_release
   * - setup slack at SS / TT / FF
     - +23.0 / +149.1 / +213.3 ps
   * - hold slack at FF / SS
     - +10.3 / +35.5 ps
   * - scan shift setup slack at SS
     - +788.9 ps
   * - placed cells, synthesized cells
     - 40,454, 33,041
   * - die
     - 215.568 x 135.540 um, 29,218 um^2
   * - power at the workload
     - 60.3 mW (estimate)
   * - static IR drop of the block, worst rail
     - 1.23 % (estimate)
   * - DRC markers judged, router violations, LVS
     - 0, 0, pass

Known limitations
~~~~~~~~~~~~~~~~~

- The SRAM views are typical only, so every figure that rests on an SRAM is
  an estimate: read and write timing at the macros, hold at their inputs,
  38.9 of the 60.3 mW and the IR drop. The port arcs compared in
  ``pfu_model_arcs.txt`` pass through no SRAM.
- Tiles shorter than the tile queue covers run below one setup per cycle. At
  200 cycles of list latency the rate is min(1, 8 N / (L + D + N)) for tiles
  of N IDs (doc/spec.rst, Throughput and latency). The bench measured 37, 75,
  148 and 293 setups per 1,000 cycles for tiles of 1, 2, 4 and 8 IDs.
- The sensor corridor is sized for 32 signals and one supply pair drawing up
  to about 0.25 mA. These are assumptions, which the top must confirm against
  the sensor's own data.
- The north and west pin order follows the netlist. The pin file of this
  release fixes them for the top, and a later netlist that moves one changes
  the interface.
- The timing views carry the 5 % OCV in their setup and hold arcs but not in
  their clock-to-output arcs, so the top applies its own derate to those. In
  OpenSTA the ASAP7 clock gates pass no edge in ``shift``, and a top that
  times shift there disconnects their ``SE`` pins (doc/integration.rst).
- The IR figure is the block's own share, 1.23 % of the 3 % per rail. The top
  has 1.77 % for its own grid.
- Setup has 23 ps to spare at SS, on the carry chain of the second rebase
  stage. Hold has 10.3 ps at FF inside the block; flat timing at the top may
  read a few picoseconds less.
- Two drawn mutants survive (pseudo-LRU reset and a ``cfg_adopted`` term).
  doc/spec.rst explains why no port can show them.
- The bench's walker latency is 3 cycles, stricter than the 4 that the
  specification allows.
