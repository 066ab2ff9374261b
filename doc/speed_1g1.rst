Speed grade pfu_1g1 (release 1.2)
==================================

Release 1.2 is the parameter fetch unit for a GPU whose raster pipes run at
1.1 GHz. It has the function of release 1.1, error count clear included, and
drops into the place of release 1.0: same outline, keep-out, corridor, pins and
pin order. It is a new layout, not an ECO. Its level is ``pfu_1g1``, and its
limits are those of ``pfu`` with the ``clk`` period at 909 ps in ``func``. The
SS corner, the 5% OCV, the uncertainties, the port budgets in picoseconds,
``hclk``, ``shift``, the chain limit, the area goal, the IR limit and the layers
are unchanged.

Budget at 909 ps
----------------

The stage budget follows the derivation of the specification (Timing) with
the shorter period:

* 909 ps less 30 ps uncertainty and about 25 ps setup leaves 854 ps,
* the 5% derate turns that into 854 / 1.05 = 813 ps,
* the unshared clock paths cost about 14 ps, so a register-to-register stage
  has about 799 ps for clock-to-output and logic,
* after an SRAM read (240 ps with the typical-view derate) about
  (854 - 240) / 1.05 - 14 = 571 ps remain (estimate, typical-only SRAM views).

Port budgets count from the mean clock arrival at the block's registers, as
sign-off times them, and the top balances its tree to the insertion delay that
the timing views carry. The insertion delay of ``clk`` (about 250 ps) is
therefore not charged against the 500 ps of the AXI outputs. What binds at an
output is clock-to-output, the wire to the pin, the derate and the skew of the
port register against the mean, so 909 - 500 - 30 = 379 ps less about 5% for
the register and its wire. Timed at 909 ps, the routed 1.0 database has its
worst output (``m_axi_rready``) at +82.5 ps and every other output above
+100 ps (run 11). We keep the port registers on the tree like the others and
leave their place to the bit-slice script and the placer. The skew limit of
sign-off at port registers (30 ps on ASAP7) stays the binding figure.

Baseline
--------

Run 11 (runs/11_baseline_1g1.rst) placed the 1.1 RTL, synthesized at 909 ps,
in the frozen floorplan, and also timed the routed 1.0 database at 909 ps to
show what the tree and the wires add. Endpoints within 100 ps of failing are
classed by ``flow/endpoint_classes.tcl``:

.. list-table::
   :header-rows: 1
   :widths: 22 20 20 38

   * - class
     - 1.1 placed, worst / failing
     - 1.0 routed, worst / failing
     - worst path (routed)
   * - SRAM read
     - above +100 / 0
     - above +100 / 0
     - none within 100 ps
   * - SRAM address
     - +26.0 / 0
     - -26.0 / 16
     - walker block read to ``u_fill0`` address
   * - 512-bit transport
     - above +100 / 0
     - above +100 / 0
     - none within 100 ps
   * - tag compare and hit
     - +85.8 / 0
     - +28.2 / 0
     - hit event to the hit counter
   * - rebase stages
     - -31.6 / 47
     - -76.5 / 194
     - stage 1 product to stage 2 sum (routed); tile origin to stage 1
       (placed)
   * - handshakes
     - -70.6 / 1
     - -53.8 / 67
     - segment arithmetic of the walker (``read_word`` to ``read_left``)
   * - ports
     - +63.6 / 0
     - -68.4 / 92
     - ``m_axi_rvalid`` to the R input buffer

The one failing handshake endpoint of the placed baseline is the scan path
from the lockup latch, on ``hclk``, to the first core flop of chain 0. At
1,000 and 2,500 ps the two clocks share a period of 5,000 ps and the closest
edges are 250 ps apart. At 909 ps they share none within reach, the timer
takes edges 23 ps apart, and the path fails by 70.6 ps although it carries
nothing in ``func``.

Fixes by class
--------------

Each fix is judged at placement before the flow goes on. The costs are
estimates until run 12 measures them.

Rebase stages
~~~~~~~~~~~~~

*Cause.* Stage 1 forms A X + C and B Y, each with its own multiplier and a
carry-propagate adder, and stage 2 adds the two results in a second
carry-propagate adder. At 909 ps both stages run out: stage 1 by 31.6 ps
at placement with ideal clocks, stage 2 by 76.5 ps after the tree in the 1.0
database, where the stage clocks (each behind its own clock gate) also cost
41 ps of skew. Synthesis against 840 ps made the placed stage 1 worse
(-88.6 ps), so the synthesizer's own multiplier cannot close it.

*First fix, dropped.* Stage 1 was to keep the products in carry-save form:
the eight rows of A X, the eight of B Y and C reduced by full adders to a sum
and a carry word, both registered, and added in stage 2. Run 12 judged it at
placement in two mappings. The synthesizer does not read a carry-save tree
written out as gates back into an adder, so it mapped the tree to FAx1 cells
and stage 1 failed by 123.7 ps. With FAx1 barred, stage 1 passed, stage 2 came
out at -25.0 ps and the netlist grew by 5,085 cells, to 57.09 % placed, above
the floorplan check's ceiling before the tree.

*Fix.* The rebase stays as in release 1.1, synthesized against 909 ps, and
the placement stage repairs setup after legalization, before the tree. Run 12
placed it at +29.3 ps with no failing endpoint, the rebase class being the
closest at +29.3 ps. The skew between the two stage clock gates is left to the
tree builder's skew bound and to the repair after the tree.

*Cost.* None in latency, registers or throughput. The setup repair resizes
and swaps thresholds across the design, which raised the SLVT share from
2.7 % to 6.4 % of cells at placement (run 12), and with it the leakage.

*Why not a third stage.* Hits leave in 7 cycles of the 9 allowed, so two
stages are free in latency, but not in registers. A third rebase stage holds
every pass-through field once more (340 registers) and the split sums
(about 270), and the output buffer needs a fourth entry (544 registers) so
that ``advance`` still comes from registered state (specification, Pipeline).
That is about 1,150 registers on 9,082, against 12 chains of at most 800
flops (9,600).

Handshakes
~~~~~~~~~~

*Cause.* The walker's segment step subtracts a segment size that is itself
chosen by a compare of ``read_left`` with the room left in the beat, so the
compare, a mux and a 18-bit subtract run in series.

*Fix.* Both outcomes are formed at once: at the tile's end ``read_left``
becomes 0 and ``read_word`` moves by the words left, otherwise ``read_left``
loses the room and ``read_word`` moves to the next beat boundary. The compare
only selects.

*Cost.* No register, latency or throughput change.

The lockup latch path gets a crossing bound in the ``func`` constraints like
the other paths between the clocks, with its reason. In ``shift`` both clocks
run at 100 MHz in phase and the path is timed there as before.

Ports
~~~~~

*Cause.* The input valid bits of the AXI R channel and the tile command reach
every data enable of the register slots that they fill: ``m_axi_rvalid`` the
526 flops of the two-entry R input buffer and ``tc_valid`` the command fields
of the tile queue. A buffer tree of three levels, and hold buffers for the
input's minimum delay of 0, sit on a path that has 909 - 550 - 30 = 329 ps.

*Fix.* A slot that ready offers is free, so it loads the port's data in every
cycle in which ready is high, and the valid bit only moves the write pointer
and the count. ``m_axi_rvalid`` and ``tc_valid`` then drive a few flops each.

*Cost.* No register or latency change. The free slot clocks while ready is
high, which costs a little power when the port is idle.

With the data enables gone, the worst path from each valid bit ran through
the adder of the slot count (``buffer_count`` and ``occupancy_next``). The
hand-off views of the first 1.2 layout came out 8.4 ps (``m_axi_rvalid``) and
2.7 ps (``tc_valid``) optimistic against the block there, while release 1.0's
views, whose worst paths from these ports ran through the enable trees, are at
most 0.1 ps optimistic. Both counts now step by a select of the count plus
one, minus one or unchanged, so the valid bit reaches them as a select. The
model arc check compares the views with the block on every handshake port of
the AXI, tile command and setup interfaces.

SRAM address
~~~~~~~~~~~~

*Cause.* The fill SRAM address is muxed from three users, and the select
comes from the walker's read request, which is formed from several registered
flags in the same cycle. The SRAMs are clocked 30 ps ahead of the registers for
the 50 ps hold of their inputs, and the address setup pays that lead.

*Fix.* None in the RTL at first. The path passes at placement with 26 ps, so
we judge it after the tree. If it fails there, the fill SRAMs get no lead and
their inputs get hold buffers instead.

*Cost.* None, or the hold buffers of 2 x 6 address pins and the enables.

Tag compare and hit, 512-bit transport, SRAM read
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These keep more than 28 ps in both databases and get no fix.

Flow
----

* Synthesis maps at 909 ps, as the constraints say.
* Every signal pin is placed from flow/pins.csv with FIXED status. The table
  is written by ``flow/pin_table.py --fixed`` from release 1.0's pin file and
  routed DEF, so the shapes are those of 1.0 to the nanometre.
* The placement reads the constraints again after the scan stitch, so that
  the crossing bound of the lockup latch finds the latch.
* The spare-cell stage adds its groups after the timing-driven global
  placement (see Spare cells).
* After legalization the placement repairs setup against placed wires, so
  that placed timing at SS, with scan, clock gates, OCV and uncertainty, is
  within 5 % of the period (45 ps) before the tree is built. Run 12 placed at
  +29.3 ps.
* The bit-slice script traces the 1.2 netlist and fixes the registers in
  their columns. In the 1.2 copy the script and its check break ties between
  output bits by the lowest bit and see through buffers and inverters, so
  that buffers that repair adds after the tree do not move a register's bit
  (run 13).
* The tree, routing and fill follow as for release 1.0.
* A timing ECO stage (``flow/timing_eco.tcl``) reads the routed database,
  extracts it, and mends what still fails at either corner. A net that breaks
  the slew or capacitance limit gets a driver two sizes stronger on the same
  wire, then setup and hold are repaired. Only the cells that the round added
  or resized are legalized, with every other cell locked, and only the nets on
  touched pins are routed again. Each round refills, routes, extracts and
  times again, for up to three rounds, and the stage writes ``7_eco.odb``,
  from which the final stage writes the GDS and views. With nothing failing
  it copies the routed database unchanged.

Results
-------

Run 13's third layout, signed off with ``--record`` and rebuilt by the
release run 14_release_1_2:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - figure
     - 1.2 at 909 ps
   * - setup slack at SS / TT / FF (sign-off)
     - +42.4 / +128.9 / +171.2 ps
   * - hold slack at FF / SS (sign-off)
     - +10.7 / +29.9 ps
   * - placed timing at SS before the tree (own report)
     - +25.1 ps, no failing endpoint
   * - utilization of the core less keep-out and corridor, routed
     - 55.79 % (54.91 % placed)
   * - SLVT share, routed
     - 5.20 %
   * - ``clk`` latency at SS (own report), all sinks
     - 115 ps (SRAMs, clocked ahead) to 271 ps
   * - ``clk`` at the port registers at SS (sign-off)
     - mean 245.9 ps, spread 10.3 ps
   * - power at the workload (estimate)
     - 67.5 mW
   * - static IR drop, worst rail (estimate)
     - 1.68 % (VDD)
   * - spare cells
     - 416 and 52 tie cells in 26 groups, all in place after routing
   * - timing ECO stage
     - one driver resized for a slew limit, two nets rerouted

Releases side by side
---------------------

The tree builds all three releases from one checkout:

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - release
     - source
     - build folder and sign-off configuration
   * - 1.0
     - the tree as it stands
     - ``build/pd``, ``signoff/pfu.toml``
   * - 1.1
     - a copy with ``eco/eco1.patch``, and the ECO on the 1.0 database
     - ``build/eco1``, ``signoff/pfu_eco1.toml``
   * - 1.2
     - a copy with ``eco/eco1.patch`` and then ``speed/pfu_1g1.patch``
     - ``build/1g1``, ``signoff/pfu_1g1.toml``

The 1.2 patch holds the RTL, constraint, flow and document changes of this
note. The testbench is that of 1.1 unchanged, so the patch touches nothing
under ``tb/`` and no model.

Scan chains
-----------

The 1.2 netlist has 9,082 scan flops, as 1.1, in 12 chains: 757 flops in
chain 0 beside the lockup latch, 757 in chains 1 to 10 and 755 in chain 11
(run 12), below the limit of 800. The 52 spare flops stay off the chains.

Spare cells
-----------

Release 1.2 carries 26 groups of spare cells for metal-only changes. A group
holds 16 spares and two tie cells, all of the RVT flavour:

.. list-table::
   :header-rows: 1
   :widths: 18 34 48

   * - cells
     - masters
     - inputs
   * - 2
     - ``SDFHx1``
     - D, SI and SE tied low, CLK on ``clk``
   * - 2
     - ``INVx1``, ``INVx2``
     - tied low
   * - 2
     - ``BUFx2`` (the kit has no x1)
     - tied low
   * - 2
     - ``NAND2x1``, ``NAND2x2``
     - tied low
   * - 2
     - ``NOR2x1``, ``NOR2x2``
     - tied low
   * - 2
     - ``AOI21x1``
     - tied low
   * - 2
     - ``OAI21x1``
     - tied low
   * - 2
     - ``AO22x1``, ``AO22x2``
     - tied low
   * - 1
     - ``TIELOx1``
     - drives every tied input of its group
   * - 1
     - ``TIEHIx1``
     - output open

ASAP7 has no 2:1 mux, so the AO22 stands in for one, with one of the group's
inverters on the select. The tie-high cell drives nothing and is kept as a
constant 1 for a change that needs one. Spare outputs are left open.

In all, 416 spares (52 of each kind) and 52 tie cells are added. On the 1.0
placed database that is 1.03 % of the 40,260 placed cells, or 1.16 % with the
tie cells, and 59 um2 of area, which raises the utilization by 0.21 points.

Placement
~~~~~~~~~

The groups are spread over the rows that the floorplan leaves, so they are
clear of the SRAMs and their halos. They also keep 1 um clear of the keep-out
and the corridor.

* 20 groups stand on a grid of 5 x 4 tiles (about 32 x 33 um) over the core
  west of the westmost bit-slice column, one group on the free rows nearest
  each tile's centre. Tiles over an SRAM get their group in the nearest
  channel or strip.
* 6 groups stand between the bit-slice columns, two in each of the three
  gaps, at a quarter and three quarters of the core height, or on the first
  rows above ``u_fill1`` where it lies below. Changes to the output path reach
  these, because the column registers around them are fixed.

A group takes a box of 80 sites by three rows from its corner.
``flow/spares.csv`` lists every spare with its master, group and group corner.
``flow/spare_table.py`` writes the table from the floorplan DEF, the column
lines of the bit-slice report and ``flow/frozen.tcl``, and is rerun only if the
floorplan or the columns change.

``flow/spares.tcl`` inserts the table after the timing-driven global
placement, before design repair and the detailed placement. It creates each
cell at its group's place, ties the inputs and connects the flop clocks to
``clk``. It then sets dont_touch on the gates, the tie cells and the tie nets,
so that repair leaves them alone. The flops are left free, because the tree
builder stops on a dont-touch register. The scan chains are stitched before
the spares exist, so the spare flops stay off them. The stage writes its
counts to ``spares.txt`` in the reports.

The tree builder takes the spare flops in as sinks like any other register,
so they stand on leaf nets of the tree from the start. We ran the 1.0 flow
with the spares inserted, from the bit-slice database to the final one:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - figure
     - 1.0
     - 1.0 with spares
   * - placed cells, utilization
     - 39,792, 54.64 %
     - 40,260, 54.86 %
   * - placed setup / hold slack (ps)
     - +12.4 / +6.6
     - +12.4 / +6.6
   * - final setup / hold slack (ps)
     - +14.5 / +10.6
     - +34.0 / +8.5
   * - final utilization
     - 55.59 %
     - 55.77 %
   * - router violations, antenna violations
     - 0, 0
     - 0, 0

The spares carry no timing path. The final slack moves because the tree and
the repairs after it start from a slightly different placement, and it can
move either way in the 1.2 layout. The tree builder ran without complaint
about the spare flops and hung their 52 clock pins on 20 leaf nets. No spare
stood more than 1.5 um outside its group's box after routing. The final
utilization keeps 0.23 points below the 56 % that the floorplan check allows.

``flow/check_spares.tcl`` checks the routed database against the table. Every
listed spare must exist with its master, stand on a row outside the keep-out,
the corridor and the SRAMs, and lie within 5 um of its group's box. Its inputs
must be on its group's tie net and its flop clock must reach ``clk``. Gates
and tie cells must be dont-touch and flops must not be. A spare that the table
does not list also fails. The check must fail on the database that
``tests/cases/spares_bad.tcl`` spoils (one gate moved into the keep-out, one
flop deleted, one input untied) and on the table that
``tests/cases/spares_table_bad.sed`` edits (one spare moved into the keep-out).

Metal-only changes
~~~~~~~~~~~~~~~~~~

A change that uses spares is a scripted ECO on the routed database:

#. Pick spares from the table near the logic to be changed.
#. Lift dont_touch from each spare and its tie net, move its inputs from the
   tie net to their new nets, and connect its output. Disconnect the pins of
   the logic that it replaces.
#. Start an incremental global route, destroy the wires of every net whose
   pins changed (the tie nets included), end the incremental route and run
   the detailed router.

No cell is created, moved or resized, and no detailed placement runs, so the
base layers stay as they are. Signal routing uses M2 to M7, so only the masks
of V1 to M7 change. A spare flop needs no clock wiring, because it is on the
tree already. Its D input is moved to the new logic and its QN drives the
loads, while SI and SE stay tied low. The spares that an ECO takes are
removed from the table in the same change, so the spare check goes on judging
the rest.

We tried the steps on the routed trial database, with one spare inverter
moved from its tie-low net to the group's tie-high cell. No cell moved, and
the detailed router reported no violation.
