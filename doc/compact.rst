Compact derivative pfu_compact (release 1.4)
============================================

Release 1.4 is the parameter fetch unit for GPU tops that keep the thermal
sensor and process monitor outside the block and offer it a slot of 1.25:1. It
has the function of release 1.3 at 1.0 GHz, the clocks, modes, port prefixes
and port budgets of release 1.0, and ``NUM_MAD`` = 10. It is a new layout in a
new outline, sized at 70% utilization, with no keep-out and no corridor. Its
level is ``pfu_compact``. Releases 1.0 to 1.3 stay as they are.

The RTL, testbench and flow are those of the 1.3 copy. ``compact/compact.mk``
builds a copy with ``eco/eco1.patch``, ``speed/pfu_1g1.patch`` and
``eco/eco2.patch`` applied, then ``compact/pfu_compact.patch``, which takes the
constraints and the design description back to 1.000 ns and adapts the flow
and its checks to the new outline. The generated tables under
``compact/flow/`` (outline, pins, spares) replace the copy's own.

Outline
-------

The outline comes from the first synthesis of the 1.3 copy at 1.000 ns (32,999
cells, 9,088 of them registers), by the formula of the specification (Outline)
with no keep-out or corridor term. Utilization is (standard cells without fill
and decap + macros) / core. Flops count at the size of their scan twins, and
taps at one per 40 um of every full row.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - item
     - area (um^2)
   * - standard cells of the synthesized netlist
     - 4,989.4
   * - growth from the scan twins
     - 662.1
   * - taps (estimate, 480 rows of 162.054 um)
     - 70.7
   * - macros, 4 x 1,404.5 + 2 x 1,556.1 + 4 x 61.7
     - 8,977.0
   * - total
     - 14,699.2

* The core must be 14,699.2 / 0.70 = 20,998.9 um^2.
* With W = 1.25 H, H = sqrt(20,998.9 / 1.25) = 129.61 um, which rounds to 480
  rows of 0.27 um, 129.600 um.
* W = 1.25 x 129.600 = 162.000 um is 3,000 sites of 0.054 um, but gives
  14,699.2 / 20,995.2 = 70.01%. One more site gives a core of 162.054 x
  129.600 um (3,001 sites, 1.2504:1) at 69.99%.
* The die adds the ring of 1.08 um (four rows, twenty sites) on each side and
  is 164.214 x 131.760 um, or 21,636.8 um^2.

That is 25.9% below the 29,218 um^2 of release 1.0, and 463 um^2 inside the
area goal of 22,100 um^2. The floorplan report of the first floorplan run
gives the same figures (``utilization 69.99 % of the core``, run
18_compact_trials).
``compact/flow/frozen.tcl`` holds the outline, and gives the keep-out and the
corridor as empty boxes.

Macros
------

The data flows west to east. AXI and the tile command enter on the north edge,
AHB, clocks and scan on the west edge, and setups leave on the east edge. The
ten SRAMs stand as follows (die coordinates, um):

.. list-table::
   :header-rows: 1
   :widths: 18 12 35 35

   * - macro
     - orient
     - x
     - y
   * - ``u_data0``
     - MY
     - 2.106 to 18.826
     - 2.160 to 86.160
   * - ``u_data1``
     - R0
     - 36.774 to 53.494
     - 2.160 to 86.160
   * - ``u_fill0``
     - R0
     - 55.512 to 88.762
     - 2.160 to 48.960
   * - ``u_fill1``
     - MY
     - 55.512 to 88.762
     - 51.840 to 98.640
   * - ``u_data2``
     - MY
     - 90.774 to 107.494
     - 2.160 to 86.160
   * - ``u_data3``
     - R0
     - 125.496 to 142.216
     - 2.160 to 86.160
   * - ``u_tag1``, ``u_tag0``
     - MY
     - 58.320 to 63.830
     - 101.520 to 112.720, 114.480 to 125.680
   * - ``u_tag3``, ``u_tag2``
     - R0
     - 80.460 to 85.970
     - 101.520 to 112.720, 114.480 to 125.680

* The data SRAMs stand upright in two facing pairs on the south edge, as in
  release 1.0, with an 18 um channel in each pair for its 256 data registers.
  The channel width is the one that the review of 1.0 set (rows of at least
  14 um for taps, and an M9 strap pair over the channel).
* The two fill SRAMs stand one above the other in a column between the pairs.
  Each faces, across a 2 um slot, the pinless side of the pair whose quarters
  it holds, as ``u_fill0`` did in 1.0: ``u_fill0`` (beat 0, quarters 0 and 1)
  faces west to ``u_data1``, and ``u_fill1`` (beat 1, quarters 2 and 3) faces
  east to ``u_data2``. Their wires cross that macro on M5 to M7 to its channel,
  18.7 um away, and each slot takes the pins of one fill SRAM only.
* The tag SRAMs form a 2x2 block above the fill column, in two columns facing
  each other across a 16.6 um channel for the compare logic. The columns stand
  under the M9 strap pairs one pitch either side of the fill column's centre.
* Every macro sits on the row and site grid with its M4 pins on M4 tracks. The
  two grids meet every 2.16 um, so the data SRAMs start 1.08 um above the
  core, the fill junction is 2.88 um and the tag block starts 2.88 um above
  ``u_fill1``.
* The rows above the data SRAMs (from y = 87.48 um) run unbroken from the fill
  column to the east edge. East of ``u_data3`` a strip of 20.4 um of rows runs
  down to the south edge.
* The limits of the level are ``signoff/pfu_compact.limits.toml``, a copy of
  the locked limits, which replace 1.0's 53% and 1.6:1 with this outline's
  70% and 1.25:1 and drop the keep-out. ``signoff/pfu_compact.toml`` includes
  them.

We considered these arrangements and rejected them:

* A fill SRAM above each data pair, the first arrangement of 1.0's plan. The
  stack needs 2 + 84 + 2 + 46.8 + 2 = 136.8 um and the core is 129.6 um high.
* The 1.0 arrangement, with ``u_fill0`` between the pairs and ``u_fill1``
  east of them. Six macros side by side need 175 um and the core is 162 um
  wide.
* The fill column on the west edge. It leaves the same width east of the
  pairs, and beat 1 then runs about 90 um to the channel of quarters 2 and 3.
  It also stands in front of the AHB, clock and scan pins.
* The fill SRAMs side by side above the data pairs. They are 46.8 um high and
  the band above the data SRAMs is 44.5 um.
* ``u_fill1`` facing west like ``u_fill0``. Beat 1 would then run 52 um to
  the channel of quarters 2 and 3, and the pins of both fill SRAMs would share
  one slot.
* The bit-slice columns in the strip east of ``u_data3`` alone, with the east
  pins at their 1.0 heights (15.5 to 120.1 um). The 3,985 column registers
  need about 13 um of every row of that span, and the strip has 20 um. The
  bit-slice stage stopped with ``no room for u_out_port.rs_data[12]`` (run
  18_compact_trials). The columns therefore run from the east edge to 3 um
  east of ``u_data2``, across the rows above the east pair, and the east pins
  moved up (see Pins).
* East pins two tracks apart beside the open rows. A bit brings about seven
  column registers, so 2.8 bits a row filled 82% of column 1's rows with
  fixed registers, and global routing after repair overflowed between
  columns 1 and 0 (run 18_compact_trials).

Bit-slice columns
-----------------

The bit-slice script is 1.2's with one change. Its columns run from the east
edge to 3 um east of ``u_data2`` (110.5 um), not to 3 um east of the last data
SRAM, and its check computes the same lines. The four column lines stand at
162.594, 145.228, 127.862 and 110.496 um, 17.4 um apart, so a register stands
within 8.6 um of its line (9 um in 1.0) and the check holds it there.

Below y = 86.16 um the lines of columns 1 to 3 cross ``u_data3`` and the
channel of quarters 2 and 3. In such a row every column takes the row piece
that reaches the east edge, the 20.4 um east of ``u_data3``, as the columns
shared the rows beside ``u_fill1`` in 1.0. No column register stands in the
channel, which holds only the data registers. These stand in the channels at
their pins' heights, as before.

Pins
----

Each interface keeps the edge and layer that it had in 1.0, and every pin is
FIXED. ``compact/pin_table.py`` writes ``compact/flow/pins.csv`` from 1.0's
table (``flow/pins.csv``) and the two outlines, and its first line gives the
command.

.. list-table::
   :header-rows: 1
   :widths: 12 10 10 68

   * - edge
     - pins
     - layer
     - place and pitch
   * - north
     - 381
     - M5
     - as in 1.0, x 2.028 to 149.388 um, 0.096 um or a multiple
   * - west
     - 112
     - M4
     - as in 1.0 from the south corner for the lower half; the upper half
       3.792 um lower (the height difference in whole M4 tracks), y 2.028 to
       129.660 um, 0.096 um or a multiple
   * - east
     - 546
     - M4
     - in 1.0's order from the south; 221 pins 0.192 um apart from 87.516 to
       129.756 um beside the open rows, 325 pins 0.240 um apart from 9.516 to
       87.276 um beside ``u_data3``

The east pins set the heights of the bit-slice columns, and every bit brings
about seven column registers and their wires into the rows at its height.
Beside the open rows the pins keep 1.0's pitch of four tracks, so a row carries
1.4 bits as in 1.0. Beside ``u_data3`` the columns share a 20.4 um strip, and
five tracks between pins (1.1 bits a row) keep their registers to about half
of its rows. The top east pin stands 2.0 um from the north-east corner, as
1.0's pins keep about 2 um from theirs. The floorplan script places every pin
from the table, and the floorplan check compares the built pins with it.

Grid
----

The grid is 1.0's. M1 and M2 rails meet M8 straps along the rows and M9 strap
pairs (1.6 um straps, 1.0 um apart) phased so that one pair stands over the
centre of each data channel. The floorplan run gives a pitch of 11.087 um, with
the channels at 27.800 and 116.495 um, so 15 pairs cross the core against
about 20 in 1.0. Every SRAM meets both supplies through stacks from its M4
stripes to M9.

The static drop of 1.0 was 1.23% at 60.3 mW. The compact block draws about
the same power from fewer straps of about the same length, so we expect about
1.23 x 20 / 15 = 1.6% on the worse rail, against the limit of 3% (estimate,
before the sign-off run).

Density
-------

At the floorplan the standard cells take 52.56% of the 10,886.9 um^2 of rows
that can be placed, against 33.5% in 1.0.

Release 1.0 grew by 329.4 um^2 at placement, 212.7 at the clock tree and 35.9
at the final repair (specification, Outline). Release 1.2 grew more at
909 ps, to 54.91% placed and 55.79% routed over its 27,552.1 um^2. At 1.0 ns
we expect 1.0's growth, 578 um^2, and 59 um^2 of spares:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - stage
     - cells (um^2)
     - utilization
   * - floorplan (netlist, scan twins, estimated taps)
     - 5,722.2
     - 69.99%
   * - placement (taps, repair, spares)
     - about 6,110
     - 71.8%
   * - clock tree
     - about 6,323
     - 72.8%
   * - final
     - about 6,359
     - 73.0%

The rows would then be about 58% full after routing. The floorplan check holds
the placed and the routed design between 70.0% and 74.0%. The floor is the
target, because no stage removes area. The ceiling leaves 1.0 point above the
expected final figure for repair that differs between netlists and
placements, twice 1.0's margin because the rows are fuller.

Spare cells
-----------

The spares follow the 1.2 rule (Release 1.2 speed grade, Spare cells): 20
groups on a grid of 5 x 4 tiles over the core west of the westmost bit-slice
column, and two groups in each of the three gaps between columns, at a quarter
and three quarters of the core height. A tile that macros fill takes its group
at the nearest free place outside it, and no two groups overlap.

* Five tiles over ``u_data1`` and the fill column do so: ``g02`` and ``g07``
  stand in the channel of quarters 0 and 1, ``g03`` and ``g08`` in the channel
  of quarters 2 and 3, and ``g13`` just above ``u_fill1``.
* In the two lowest tile rows the two channels then hold five groups at three
  heights, stacked a box apart. We accept that, because the channels hold the
  data registers, which a change to the data path reaches first.
* ``u_data3`` covers the gap between columns 2 and 1 at a quarter of the core
  height, so ``g22`` stands on the first rows above it, as groups stood above
  ``u_fill1`` in 1.2.

``flow/spare_table.py`` of the copy writes ``compact/flow/spares.csv`` from the
floorplan DEF and the bit-slice report: 26 groups, 416 spares and 52 tie cells.

Scan
----

The scan chains are built as in 1.2: twelve chains of at most 800 flops,
stitched by location, with the fabric flops at the head of chain 0 behind a
lockup latch. The 9,082 scan flops of the netlist give chains of about 757.

Timing
------

The budgets are those of the specification (Timing) at 1.0 ns: 886 ps for a
register-to-register stage and 657 ps after an SRAM read. The compact outline
shortens the 512-bit transport, because the decode column now stands 3 um
east of ``u_data2``, over the east pair. The rebase and output columns are
closer together (17.4 um apart against 18.2 um in 1.0), so we expect no new long path.

Checks that do not apply
------------------------

The compact outline has no keep-out and no corridor, so these checks do not
apply to ``pfu_compact``:

* the keep-out square and its blockages, rows and shapes on M1 to M4,
* the corridor's blockages, rows, shapes and pin clearance,
* the openings of the abstract over the keep-out and the corridor.

The floorplan check says so in a note, and fails if the block holds any
placement blockage or any routing obstruction of its own on M1 to M4. The
SRAMs' own obstructions in their LEFs are not the block's and do not count. The
spare check keeps the spares clear of the macros and their halos, and the
abstract has no opening.

Results
-------

Run 19_layout_compact built this plan and signed it off with ``--record``
(SIGNOFF PASS, 28 checks). The figures against the plan:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - plan
     - run 19
   * - die
     - 21,636.8 um^2
     - 21,636.8 um^2 (goal at most 22,100)
   * - utilization placed, final
     - about 71.8 %, 73.0 %
     - 71.67 %, 73.06 %
   * - rows full after routing
     - about 58 %
     - 58.49 %
   * - static drop, worse rail
     - about 1.6 % (estimate)
     - 1.71 % (estimate)
   * - setup at SS, hold at FF (sign-off)
     - no new long path
     - +28.3 ps (second rebase stage), +8.7 ps
   * - scan chains
     - about 757 flops
     - 755 to 757

The drop is 0.1 points above the estimate, partly because the block draws
61.95 mW against the 60.3 mW that the estimate scaled. The first two trials
of run 18_compact_trials decided the bit-slice columns and the east pin
pitch, and the review moved ``u_fill1`` to MY (doc/design_review.rst, c4),
which took the die above 100 % of routable demand at placement from 2.2 % to
0.7 %.
