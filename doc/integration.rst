Inishbofin-PFU integration notes
================================

The GPU top places four instances of ``pfu``, one per raster pipe. Each has a
tile command port from the tiling engine, an AXI4 read master into the memory
fabric, a setup port to its rasterizer and a 256-byte AHB window. The
instances share no state. They are built with the ``NUM_MAD`` value they were
hardened with, and the top instantiates them with no parameter override.


Clocks
------

Each instance takes ``clk`` (1.0 GHz) and ``hclk`` (400 MHz). In ``func`` the
two are asynchronous, and the block makes the crossings itself, so the top
needs no phase relation between them. The ``hclk`` period must stay above
about 0.6 ``clk`` periods (it is 2.5 at the nominal frequencies), because the
settle delay of the configuration crossing after a fabric reset relies on it.
Every port is timed against the clock named for it in doc/interface.rst. No
port of the block is on a divided clock. If the top derives ``hclk`` by
division, it brings that divided clock itself to the ``hclk`` pin, so that the
AHB ports are timed against the clock that launches and captures them.

In ``shift`` both clocks run at 100 MHz and must arrive in phase, because the
constraints time the paths between them as synchronous (see Scan).

The block's ``clk`` tree adds about 248 ps at SS from the clock pin to the
registers (run 08_release). The port times of the timing views include that latency,
so the top balances its own tree against the views, not against the clock
pins.


Resets
------

The GPU's reset controller asserts ``rst_n`` and ``hresetn`` asynchronously and
releases each on an edge of its own clock. Either may be asserted alone, and
the specification states what each does. The neighbours of each instance must
reset as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - neighbour
     - resets with
     - because
   * - AXI interconnect port facing ``m_axi_``
     - ``rst_n``
     - ``rst_n`` is the ARESETn of the block's AXI interface, so that no read
       is outstanding and no beat of an earlier read arrives after a core
       reset
   * - tiling engine logic facing ``tc_``
     - ``rst_n``
     - the block clears ``tc_ready`` asynchronously when ``rst_n`` falls,
       which a running neighbour would see between its clock edges
   * - rasterizer logic facing ``rs_``
     - ``rst_n``
     - the same holds for ``rs_valid``
   * - AHB interconnect
     - ``hresetn``
     - it must issue no transfer while ``hresetn`` is low

``hresetn`` is taken synchronously inside the block, so ``hclk`` must run
while it is low. The four instances may share resets or have one each. In
``shift`` the top holds ``hresetn`` high and ``rst_n`` has no effect.


Port budgets
------------

The top must drive every input and take every output within the budgets
below, which the hand-off SDCs carry. Each delay counts from the clock edge at
the block's registers, not at its clock pin, because every budget names a
reference register that the layout chose at the mean clock arrival. The
earliest delay is 0 ps on every port. The block meets hold for an input that
changes right at that clock edge, and its outputs change no earlier than the
edge, so the top's hold at the boundary rests on the skew between its own
registers and the block's.

.. list-table::
   :header-rows: 1
   :widths: 28 10 31 31

   * - ports
     - clock
     - latest input delay
     - latest output delay
   * - ``m_axi_``
     - ``clk``
     - 550 ps
     - 500 ps
   * - ``tc_``
     - ``clk``
     - 400 ps
     - 400 ps
   * - ``rs_``
     - ``clk``
     - 400 ps
     - 350 ps
   * - ``ahb_``
     - ``hclk``
     - 1,100 ps
     - 1,100 ps
   * - ``scan_in[11:1]``, ``scan_out``
     - ``clk``
     - 200 ps, 2,000 ps in ``shift``
     - 200 ps, 2,000 ps in ``shift``
   * - ``scan_in[0]``
     - ``hclk``
     - 500 ps, 2,000 ps in ``shift``
     -
   * - ``rst_n``
     -
     - at most 1,000 ps to the core reset synchronizer, no hold check
     -
   * - ``hresetn``
     - ``hclk``
     - 1,100 ps, with its hold checked as for ``ahb_`` (release 1.7; releases
       1.0 to 1.6 bound it to 1,400 ps with no hold check)
     -


Scan
----

Twelve chains run from ``scan_in[11:0]`` to ``scan_out[11:0]``, 756 flops each
in the present layout. The top connects each pair to one chain of the GPU.
Chain 0 starts with the fabric domain's flops and enters the core domain
through a lockup latch, which is why ``scan_in[0]`` is timed against ``hclk``.
The shift simulation of the routed netlist passes with ``hclk`` in phase and
3 ns either side of ``clk``.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - pin
     - ``func``
     - ``shift``
   * - ``clk``, ``hclk``
     - 1.0 GHz and 400 MHz, asynchronous
     - 100 MHz each, in phase
   * - ``scan_mode``
     - tied low
     - high, which holds the core reset synchronizer released
   * - ``scan_en``
     - tied low
     - driven by the tester. High opens every clock gate and holds the SRAM
       chip enables off
   * - ``hresetn``
     - from the reset controller
     - high, because the fabric registers take it directly
   * - ``rst_n``
     - from the reset controller
     - no effect

``pfu_shift.sdc`` holds ``scan_en`` and ``scan_mode`` at 1. OpenSTA then passes
no rising edge through the ASAP7 clock gate, whose falling arc has a
condition that becomes constant, so in an OpenSTA run of ``shift`` the
registers behind the eight clock gates are unclocked. In the present layout
the reference register of the ``clk`` budgets is one of them, so those budgets
lose their clock too.
Sign-off times the gates correctly. A top that times ``shift`` in OpenSTA must
take the gates' ``SE`` pins off the scan enable net in that session, as the
SDC check does, or its shift timing is incomplete.


Pins and abstract
-----------------

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - edge
     - ports
   * - north
     - ``m_axi_`` and ``tc_``, on M5, in the order of release 1.0
   * - east
     - ``rs_``, on M4, with ``rs_data`` in ascending bit order from
       ``rs_data[0]`` at the south, then ``rs_valid`` and ``rs_ready`` above
       ``rs_data[543]``
   * - west
     - ``ahb_``, ``clk``, ``rst_n``, ``hclk``, ``hresetn`` and scan, on M4, in
       the order of release 1.0
   * - south
     - none

The four instances take the same views, so each has the same 1,039 signal
pins in the same places. The rasterizer's pins should follow the same bit
order so that the 546 wires run straight. Every pin is placed from a
committed table of release 1.0's positions, and releases 1.0 and 1.1 have the
same pins. The top takes the exact positions from the LEF or from
``pfu_pins.csv``.

The block contains the keep-out for the SoC's thermal sensor and process
monitor, a square of one fifth of the core's height centred 40% from the
core's west edge and 55% from its south edge, rounded outward to the rows and
sites. The core sits 1.08 um inside the die on every side, so the keep-out is
placed by the core, not by the die's outline. It holds no cell of the block
and no block wiring on M1 to M4. The block uses M5 to M9 over it, signals on M5 to M7 and
its grid on M8 and M9.

The top reaches the sensor and monitor with its own M1 to M4 wiring through a
corridor from the top edge of the keep-out to the block's north edge. The
corridor holds no cell of the block and no block wiring on M1 to M4, and no
pin of the block stands in its span on the north edge.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - value
   * - keep-out
     - x 73.062 to 99.792 um, y 61.020 to 88.020 um
   * - corridor
     - x 79.542 to 83.646 um, from y 88.020 um to the north edge at
       135.540 um
   * - width
     - 4.104 um, 114 M3 tracks
   * - wiring it is sized for
     - 32 signals on M3 at minimum width on every other track, and one
       supply pair of two 0.378 um M3 stripes per net
   * - supply resistance along the corridor
     - about 41 ohm per net
   * - north pins
     - none from x 79.042 to 84.146 um

Coordinates are in the block's abstract, from its lower-left corner. The top
runs its wires along the corridor on M3 and uses M2 and M4 only to turn into
it at the north edge and into the keep-out. The width leaves three M3 tracks
on each side as clearance to the block's shapes at the corridor's edges. More
signals, or a supply current above about 0.25 mA (10 mV along the corridor),
need a wider corridor in the block's floorplan. M5 to M9 over the corridor
belong to the block, whose signals cross it on M6 and whose grid crosses it on
M8 and M9.

The signal count, the supply pair and the current are assumptions. The
requirements give no pin list or current for the sensor and monitor, so the
top must confirm them against the sensor's own data before it relies on the
corridor. The corridor's mouth is on the north edge, so the sensor's wiring
enters from the area north of the block at x 79.5 to 83.6 um.

Every instance has its own keep-out and corridor. Which instance holds the
sensor and monitor is the top's choice, and the keep-outs of the others stay
empty. A mirrored instance carries its keep-out, corridor and mouth with it,
so MX puts the mouth on the south edge and MY moves it to x 131.9 to 136.0 um.
The block's abstract leaves both open on M1 to M4, so the top's own wires run
inside the block's boundary there: the top checks DRC against the block's
GDS, and extracts its corridor wires together with the block's layout, since
the block's M5 to M7 over them couple into neither side's parasitics
otherwise. The block's placement grid starts at its origin (rows of 0.27 um,
sites of 0.054 um), and the top keeps its M1 to M4 tracks in step with the
block's by placing the instance on that grid.


Power
-----

The block's grid is on M8 and M9, and its supply pins ``VDD`` and ``VSS`` are
its M9 straps. The specification's static IR limit of 3 % of the supply per
rail covers the block and the top's grid together, because their drops add.
The block's own drop, taken with the block fed over every M9 pin shape of
each rail, is 1.23 % on the worst rail (run 08_release, estimate). That leaves the top
1.77 % per rail, 12.4 mV at the 0.7 V of the typical corner, from its supply
down to the block's straps. The top must land its grid on every strap of both
rails, as the block's analysis assumed. Each instance draws about 60 mW at the
workload (run 08_release, estimate), so the four take about 0.24 W.


Hand-off views
--------------

``make handoff`` builds the views below from the routed block into
build/handoff and checks them. From a clean checkout it runs the whole flow
first. Those are release 1.0's. The views of release 1.1 are written the same
way from the ECO database by ``make eco-checks``, into build/eco1/handoff, and
pass the same checks. Their outline, pins, keep-out and corridor are 1.0's,
so a top built on 1.0 takes 1.1 without a floorplan change, and its timing
figures change by less than a picosecond (runs/09_eco1.rst).

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - file
     - content and use at the top
   * - ``pfu.gds``
     - the final layout, merged into the GPU. The SRAMs are black boxes in
       it, because the kit has no layout for them.
   * - ``pfu.lef``
     - abstract with the signal pins, the M9 supply pins ``VDD`` and ``VSS``
       and merged obstructions. The sensor keep-out and its corridor are
       open on M1 to M4.
   * - ``pfu_ss.lib``
     - timing view at SS (0.63 V, 100 C), for setup
   * - ``pfu_ff.lib``
     - timing view at FF (0.77 V, 0 C), for hold
   * - ``pfu.v``
     - final netlist with scan chains, tap and filler cells, for gate-level
       simulation, equivalence and flat timing
   * - ``pfu.spef``
     - extracted parasitics of the block for flat timing, valid at both
       corners
   * - ``pfu_func.sdc``
     - functional constraints for the top: clocks, port budgets, case
       settings, derates and the bounds on the crossings and resets
   * - ``pfu_shift.sdc``
     - the same for scan shift
   * - ``pfu_pins.csv``
     - the pin order: pin, edge, layer and the centre of its shape in um,
       clockwise from the north edge and in ascending coordinate along each
   * - ``pfu_model_arcs.txt``
     - port times of the timing views against the block (see below)

Each timing view is written in a layout session of its own, with only that
corner's cell libraries loaded and the parasitics extracted in that session.
With both corners loaded the fast view would carry the slow clock-to-output
delays and hide hold faults at the top. The views are made from the
functional SDC without its ``set_driving_cell`` line, because the model
would otherwise count the port driver into every arc. The top times the
ports with its own drivers. The port times include the block's clock
latency, so the top's clock tree is balanced against the latency in the
views. The views hold the block's 5 % OCV in their setup and hold times but
not in their clock-to-output delays, so the top applies its own 5 % OCV to
the views' delay arcs as it does to its cells.

The platform has one set of RC rules, so one SPEF serves both corners. It is
the extraction of the slow session. The fast session extracts again for its
own view. The two have the same total capacitance on every net and differ
only in how a few hundred coupling and ground values are split.

The SDCs are written by ``write_sdc`` in a layout session that has read the
constraints of constraints/ with the clock tree built. Sign-off's helper has
by then resolved each port budget into an input or output delay with its
reference register, so neither file sources anything and each reads in STA
with only ``pfu.v`` and the cell libraries. The driving cell is written
without the slow library's name, so that the libraries of either corner read
the files.

The Liberty views hold the block's side of the port budgets and do not
include paths inside the block, so the GPU's flat timing run reads the netlist
and SPEF of each instance.

The target checks the views before it ends:

* the abstract's signal pins and the netlist's ports are exactly the ports of
  ``rtl/pfu.sv`` with their directions, and the abstract has both supply pins
* every row of the pin order lies on its pin in the abstract, the edges are
  those of the pin table, and the east edge runs from ``rs_data[0]`` to
  ``rs_valid`` and ``rs_ready``
* no M1 to M4 obstruction of the abstract lies over the keep-out or the
  corridor, no pin stands in the corridor, and the abstract has the frozen
  size
* both Liberty views read in OpenSTA with the nominal conditions of their
  corner, the same ports and the same arcs, and every clock-to-output time,
  earliest and latest, is shorter at FF than at SS
* the GDS has the single top cell ``pfu``, its bounding box is the abstract's
  SIZE from 0, 0, no cell but the three SRAM black boxes lacks layout, every
  layer is in the kit's layer map or numbered by the stream map, and each of
  M1 to M9 is drawn
* the netlist's ports are those of ``rtl/pfu.sv``, every master is a cell of
  the kit or one of the three SRAMs, every input pin is connected, and every
  net with a load has exactly one driver
* the SPEF reads through, names the design ``pfu``, has SPEF units and a
  median net capacitance between 0.1 and 20 fF, holds every netlist net with
  two or more pins and gives every net a capacitance
* each SDC reads in OpenSTA with ``pfu.v`` and the libraries of one corner,
  at SS and at FF, without a warning (an object that matches nothing warns),
  sources nothing, has its mode's clocks, case settings and one sample budget
  per interface, gives every input a delay or a ``set_max_delay``, and leaves
  no endpoint unconstrained
* the pin order has one row for each signal pin of the abstract, each on its
  pin and on the edge that its shape touches, the edges clockwise from the
  north in ascending coordinate, and the east edge from ``rs_data[0]`` to
  ``rs_data[543]``, ``rs_valid`` and ``rs_ready``
* each timing view gives the block's port times within the tolerance below

Setup and hold times at the inputs are only listed by the Liberty check,
because each is the difference of a data path and the clock latency, and both
shrink at FF. ``make handoff-bad`` shows that every check fails on an edit
under tests/cases:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - check
     - bad input
   * - Liberty
     - ``liberty_slow_as_fast.sed``, a fast view that carries the slow delays
   * - abstract
     - ``abstract_bad.sed``, an abstract with a pin missing, M3 closed over the
       keep-out and M4 closed across the corridor
   * - GDS
     - ``gds_bad.py``, a placed cell without layout and a box on layer 255/0
       outside the outline
   * - netlist
     - ``netlist_bad.sed``, ``rs_ready`` dropped, a master that the kit lacks
       and a disconnected input
   * - SPEF
     - ``spef_bad.sed``, the design renamed, the capacitance unit changed to
       fF with the values left in pF, one net dropped and one without its
       total
   * - SDC, both modes
     - ``sdc_bad.sed``, a crossing register that the netlist lacks, no output
       delay on ``rs_valid``, ``scan_mode`` inverted and ``hclk`` at 3,000 ps
   * - pin order
     - ``pin_order_bad.sed``, ``rs_data[1]`` ahead of ``rs_data[0]`` and
       ``m_axi_rlast`` left out
   * - timing views against the block
     - the fast view of the Liberty case, which the check finds up to 180 ps
       off at FF

Timing views against the block
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The check times a few ports twice at each corner. The block is timed from
``pfu.v`` with the SPEF that the view was written with and with
``pfu_func.sdc`` less its budgets and drivers. The view is timed in a harness
with the top's 5 % OCV. Both take 0 ps input slew, 5 fF on each output and no
uncertainty. An input gives its setup and hold time and an output its latest
and earliest clock-to-output, all from the clock at its pin.

The view is written from the block's own timing graph, so a figure can differ
only by the interpolation of the view's tables and by the merging of every
path behind a port into one arc. A view figure may be at most 1 ps
optimistic (a port faster than in the block), because optimism would hide a
fault at the top. It may be up to 10 ps pessimistic, which costs the top
margin and nothing else. Run 08_release gives, in ps:

.. list-table::
   :header-rows: 1
   :widths: 9 19 22 12 12 13 13

   * - corner
     - port
     - figures
     - block, latest
     - view, latest
     - block, earliest
     - view, earliest
   * - SS
     - ``m_axi_rdata[0]``
     - setup, hold
     - 17.3
     - 17.3
     - 112.5
     - 113.3
   * - SS
     - ``m_axi_rvalid``
     - setup, hold
     - 129.5
     - 129.8
     - 139.8
     - 146.3
   * - SS
     - ``tc_data[0]``
     - setup, hold
     - -0.6
     - -0.6
     - 108.4
     - 109.0
   * - SS
     - ``rs_data[0]``
     - clock-to-output
     - 413.1
     - 413.2
     - 346.7
     - 346.7
   * - SS
     - ``rs_data[543]``
     - clock-to-output
     - 416.4
     - 416.6
     - 350.3
     - 350.2
   * - SS
     - ``rs_valid``
     - clock-to-output
     - 481.8
     - 482.3
     - 406.6
     - 406.5
   * - SS
     - ``ahb_hrdata[0]``
     - clock-to-output
     - 264.1
     - 264.3
     - 224.3
     - 224.3
   * - FF
     - ``m_axi_rdata[0]``
     - setup, hold
     - -21.6
     - -21.6
     - 92.0
     - 92.3
   * - FF
     - ``m_axi_rvalid``
     - setup, hold
     - 44.5
     - 44.6
     - 92.1
     - 94.8
   * - FF
     - ``tc_data[0]``
     - setup, hold
     - -31.1
     - -31.1
     - 93.1
     - 93.4
   * - FF
     - ``rs_data[0]``
     - clock-to-output
     - 230.0
     - 230.1
     - 196.9
     - 197.0
   * - FF
     - ``rs_data[543]``
     - clock-to-output
     - 231.5
     - 231.6
     - 198.2
     - 198.3
   * - FF
     - ``rs_valid``
     - clock-to-output
     - 261.6
     - 261.9
     - 224.1
     - 224.0
   * - FF
     - ``ahb_hrdata[0]``
     - clock-to-output
     - 135.0
     - 135.2
     - 115.8
     - 115.8

The largest pessimism is the hold time of ``m_axi_rvalid``, whose many loads
the view merges into one arc. No compared path passes through an SRAM, so none
of these figures is an estimate. The check marks any that does.


Estimates
---------

Every SRAM view is typical only, and sign-off derates the macros by 10 % at
every corner. The figures that rest on them are estimates:

* the timing of the paths into and out of the ten macros inside the block
* the block's power at the workload and its IR drop, which take the
  specification's assumed macro powers, and so the 1.77 % of drop left to the
  top


Software rule for pass changes
------------------------------

Each instance has separate EPOCH, RECORD_BASE and STATUS registers. To start a
new render pass the driver writes EPOCH (and RECORD_BASE where it changes) in
every instance, then polls STATUS.PENDING in each until it reads 0, and only
then lets the tiling engine send tiles of the new pass. The tiling engine also
waits for ``tc_ready``, which covers the few cycles after a core reset in which
PENDING can still read 0. Tiles already accepted finish with the old values. A
pass change needs a write even when EPOCH keeps its value, because the write
clears the entries cached under it.

After a fabric reset the registers read 0 and the core takes those values, so
the driver programs EPOCH and RECORD_BASE again and waits for PENDING as above.
After a core reset alone nothing needs reprogramming, because the core fetches
the current values before it takes a tile.


Software rule for the error count
---------------------------------

From release 1.1, a write of any value to ERROR_COUNT clears the error count
and STATUS.RERR. A driver that handles an error response reads ERROR_COUNT,
acts on it and writes ERROR_COUNT. Reads return 0 from the write until the
cleared count shows, within 40 ``hclk`` cycles, so a driver that polls for the
next error needs no delay of its own. Error beats that arrive in the few cycles
before the clear reaches the core are cleared with the rest, so the driver
clears while no read that may fail is outstanding, or accepts that loss.
Release 1.0 ignores the write, and there only a core reset clears the count.


Release 1.2 at 1.1 GHz
----------------------

Release 1.2 (``pfu_1g1``) drops into the place of release 1.0. Its abstract
has the same size, origin and pins, every pin with the same direction, use
and rectangle, and its pin file is the same, so a top floorplanned for 1.0
takes it without a change of floorplan, keep-out or corridor. The hand-off
check compares the abstract with 1.0's and fails on any difference
(``make speed-checks`` writes and checks the views in build/1g1/handoff).

What the top changes:

* Clocks. ``clk`` runs at 1.1 GHz (909 ps). ``hclk`` stays at 400 MHz and
  ``shift`` at 100 MHz, and the block's crossings need no phase relation, as
  before.
* Timing views. The 1.2 Liberty views, netlist, SPEF and SDCs replace 1.0's.
  The port budgets are those of 1.0 in picoseconds, and they are now a
  larger share of the period, so the top's own wires to the fabric, the
  tiling engine and the rasterizer have the same time in picoseconds as
  before and less slack in cycles. The port registers of ``clk`` sit at a
  mean of 245.9 ps at SS, within 10.3 ps of it, against about 248 ps in 1.0,
  so a top balanced for 1.0 stays balanced to within a few picoseconds; it
  should still balance against the 1.2 views.
* Power. Each instance draws about 67.5 mW at the workload (estimate, run
  13), 7 mW more than 1.0, so the four take about 0.27 W. The block's own
  static drop is 1.68 % on the worst rail, which leaves the top 1.32 % per
  rail (9.2 mV at 0.7 V) down to the block's straps.
* List latency. Full rate on hits needs list reads back within 182 ns for
  32-ID tiles, or tiles of at least 35 IDs at 200 ns (specification of the
  1.2 copy, Release 1.2).

Nothing changes in the resets, the scan connection (twelve chains, now of at
most 757 flops), the software rules or the AHB map. The spare cells are inside
the block and do not show in the abstract.


Release 1.3: saturating error count
-----------------------------------

Release 1.3 (``pfu_1g1_eco2``) replaces release 1.2 in place. It is a
metal-only change of the 1.2 layout: every cell, the fill, the pins and the
abstract are 1.2's, and only the masks of V1 to V4 and M2 to M5 differ (own
mask list of the two GDS files, ``make eco2-masks``). M1, M6 to M9, V0, V5 to
V8 and every front-end and cell layer are unchanged, so wafers can be held
before V1 and finished with the new masks and 1.2's upper ones.

What the top takes anew:

* GDS, netlist, SPEF and Liberty views. The views of ``make eco2-checks`` in
  build/eco2/handoff replace 1.2's. The abstract is equal to 1.0's (own check,
  0 differences).
* Timing. Setup at SS inside the block is +23.9 ps against 1.2's +42.4 ps;
  the port timing and the clock tree are 1.2's, so the top's balance holds.
* Power and drop are those of 1.2 (67.5 mW at the workload, 1.68 % of drop).

Software rule: ERROR_COUNT holds at 0xFFFF_FFFF, and STATUS.RERR stays 1
until a clear. A read of 0xFFFF_FFFF means at least that many error beats
since the last clear. Software that keeps a total reads the count, then
clears it and adds what it read; the beats counted between the sample of the
snapshot that the read returns and the clear edge are lost to that total
(doc/interface.rst in the 1.3 copy, section Saturation).



Release 1.4: the compact outline
--------------------------------

Release 1.4 (``pfu_compact``) is a derivative for GPU tops that place the
thermal sensor and process monitor outside the block and offer a slot of
1.25:1. It has the function, ports, clocks, modes, port budgets and software
rules of release 1.3 at 1.0 GHz, in an outline of its own (doc/compact.rst).
A top built for 1.0 to 1.3 needs a new floorplan for it.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - value
   * - die
     - 164.214 x 131.760 um (21,636.8 um^2); the core sits 1.08 um inside
       on every side
   * - north pins
     - 381, ``m_axi_`` and ``tc_`` on M5, at the x of release 1.0 (2.028 to
       149.388 um)
   * - west pins
     - 112, ``ahb_``, clocks, resets and scan on M4; the lower half at 1.0's
       heights, the upper half 3.792 um lower (2.028 to 129.660 um)
   * - east pins
     - 546, ``rs_`` on M4 in 1.0's order from ``rs_data[0]`` at the south;
       325 pins 0.240 um apart from 9.516 to 87.276 um and 221 pins 0.192 um
       apart from 87.516 to 129.756 um
   * - south pins
     - none
   * - supply pins
     - ``VDD`` and ``VSS``, the M9 straps (pairs 11.087 um apart)

Every pin is FIXED and comes from ``compact/flow/pins.csv``. The east pins
no longer span the middle of the edge as in 1.0: the rasterizer's wires meet
them between 9.5 and 129.8 um, and run straight if the rasterizer keeps the
bit order.

The block has no keep-out and no corridor. Its abstract therefore has no
opening, and M1 to M4 are closed over the whole block, as for any block
without them. The hand-off target stops if the block holds a blockage or an
M1 to M4 obstruction of its own, and the abstract check compares every pin
with the compact pin table. In the place of the keep-out the top must
provide:

* a site for the sensor and monitor outside every ``pfu_compact`` instance,
  at the hot spot that the GPU's thermal plan gives, since none of the four
  instances can hold them,
* their wiring and supply in the top's own layers and area, clear of the
  block's outline on every layer, because the block uses M1 to M9 over all
  of it,
* any thermal margin that the sensor's new distance from the block needs.
  The block itself draws about 62 mW at the workload, 1.6 mW more than 1.1
  (doc/release_notes.rst, Release 1.4).

``make compact-checks`` writes the views into build/compact/handoff, the same
set as 1.0's at 1.0 ns: ``pfu.gds``, ``pfu.lef``, ``pfu_ss.lib`` and
``pfu_ff.lib`` (each written in a session of its own from an SDC without
``set_driving_cell``), ``pfu.v``, ``pfu.spef``, ``pfu_func.sdc``,
``pfu_shift.sdc``, ``pfu_pins.csv`` and ``pfu_model_arcs.txt``. They pass
the checks listed above, except that the abstract is held to having no
opening and to the compact pin table. The ``clk`` tree adds about 239 ps at SS from
the clock pin to the registers (sign-off, run 19_layout_compact), and the top
balances its tree to the latency in the views.

The block's own static drop is 1.71 % on the worse rail (run
19_layout_compact, estimate), against 1.23 % in 1.0, because its 15 strap
pairs carry what 20 carried there. The top has 1.29 % per rail left, and
must land its grid on every strap of both rails. Scan has twelve chains of
755 to 757 flops, connected as in 1.0.


Release 1.5: clock gating for power
-----------------------------------

Release 1.5 (``pfu_lp``) drops into the place of release 1.1. Its outline,
keep-out, corridor, ports, pins and pin order are those of release 1.0 (sign-off
frozen check), its abstract equals 1.1's (own check, 0 differences), and its
function, port budgets and software rules are those of release 1.3 at 1.0 GHz.
A top built for 1.1 takes it without a floorplan change. What changes is how
the block draws its power (doc/power_lp.rst).

The block has 58 clock gates in place of 8: one in front of each SRAM, enabled
by the SRAM's chip enable, and 40 more in front of register banks that load in
few cycles. All of them sit inside the block on its one supply pair, so the
top's power intent is unchanged. There is no new supply, power domain,
isolation or retention, and no state is lost when a gate is closed. The gates
are ordinary ASAP7 integrated clock gates, and ``scan_en`` opens every one of
them.

For the top's power analysis:

* The block's power now follows its traffic. At the workload run it draws
  45.2 mW (run 23_layout_lp, estimate), against 60.35 mW for release 1.1, and
  the four instances about 0.18 W. With no traffic the SRAMs and most gated
  banks take no clock edge, so the block draws less still; that case was not
  run.
* A vectorless analysis that gives every clock net the clock's toggle rate
  counts the gated branches as if they were free-running and gives about the
  1.1 figure. The top should annotate activity from a simulation of its own
  traffic, or at least the gates' enable probabilities, which the activity
  report of the workload run gives (``make lp-activity``).
* When a burst of hits starts, the tag and data SRAMs begin to take edges in
  the same cycle. The eight of them draw about 21.5 mW of clock energy
  together (2.69 mW each in their views), so the block's current steps by
  about that much within a cycle. The top's dynamic drop and decoupling plan
  must allow for that step at each of the four instances.
* The static drop analysis of the limits charges each SRAM its fixed 1.5 or
  0.3 mW as before. The block's own static drop at the workload is 1.15 % on
  the worse rail (run 23_layout_lp, estimate), so the top has 1.85 % per rail.
* In scan shift every gate is open and every flop shifts, so the shift power
  is that of release 1.1. The SRAMs take each shift edge with their chip
  enables held off, as before.
* Most of the saving, 9.8 mW, is the SRAMs' clock energy in idle cycles, and
  it rests on the fakeram views, which charge the full clock energy on every
  edge whatever the chip enable does. A memory compiler's views usually charge
  a deselected cycle much less, so with them the SRAM saving, and the 1.1
  figure it is measured against, would both be smaller. The saving in the
  standard cells alone, 7.5 mW, does not depend on the SRAM views.

The timing views of release 1.5 come from ``make lp-checks`` into
build/lp/handoff at 1.0 ns, each corner written in a session of its own. The
``clk`` tree adds 279.9 ps on average at SS from the clock pin to the
registers (``make clock-report``, run 23_layout_lp), 21.3 ps more than the
baseline layout of the 1.3 function, because the gated banks sit one gate
deeper. The top balances its tree to the latency in the views, as for 1.1.


Release 1.6: the data store on two macros
-----------------------------------------

Release 1.6 (``pfu_m8``) drops into the place of release 1.1, as 1.5 does. Its
outline, keep-out, corridor, ports, pins and pin order are those of release
1.0 (sign-off frozen check), its abstract equals 1.1's (own check, 0
differences), and its function, port budgets and software rules are those of
release 1.5. A top built for 1.1 or 1.5 takes it without a floorplan change.
What the top sees change is the list of memories inside the block, and with
it the memory test, the current step and the drop (doc/memory_m8.rst).

Memories. The block holds eight SRAM macros in place of ten, so a GPU of
four blocks holds 32 in place of 40:

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - instance in ``pfu.v``
     - master
     - use
   * - ``u_tag_lookup.u_tag0.u_macro`` to ``u_tag3.u_macro``
     - ``fakeram7_64x21``
     - tag ways, as in 1.5
   * - ``u_data_store.u_data0.u_macro``
     - ``fakeram7_256x256``
     - bits 0 to 255 of every record
   * - ``u_data_store.u_data1.u_macro``
     - ``fakeram7_256x256``
     - bits 256 to 511 of every record
   * - ``u_fill_buffer.u_fill0.u_macro``, ``u_fill1.u_macro``
     - ``fakeram7_64x256``
     - fill beats 0 and 1, as in 1.5

The four ``fakeram_256x128`` of 1.5 are gone. For the top this means:

* Memory test. Each macro needs its own test collar at the top, so each
  block needs eight in place of ten, and the two data collars are for 256
  rows of 256 bits. The macros stay in no scan chain, and ``scan_en`` holds
  each macro's chip enable off while it opens the macro's clock gate, as in
  1.5. The test plan must take the new instance names above.
* Halo and supply. The macros sit inside the block's outline and abstract,
  with their halos and channels inside it. Each data macro takes its VDD and
  VSS on M4 stripes across its width, fed by three M9 strap pairs of the
  block, so the top's supply hook-up is still the block's M9 pins, which have
  not moved.
* The hand-off GDS. As before, the SRAMs are black boxes in ``pfu.gds``,
  because the kit has no layout for them, and the top merges the macro
  layouts of its own memory source; it now needs ``fakeram7_256x256`` and no
  longer ``fakeram_256x128``.

Power intent. It is that of 1.5: one supply pair, no new domain, isolation
or retention. Each of the eight SRAMs takes its clock through a gate enabled
by its chip enable, and the block has 56 clock gates in all. At the workload
run the block draws 40.43 mW and its standard cells 15.66 mW (run
25_layout_m8, estimate), against 45.23 and 16.15 mW in 1.5. When a burst of
hits starts, the four tag and two data SRAMs begin to take edges in the same
cycle. At 2.69 mW each in their views that is about 16.1 mW, against 21.5 mW
from eight SRAMs in 1.5, so the step the top's dynamic drop and decoupling
plan allow for at each instance is smaller, and it comes from fewer, larger
macros. The saving rests on the fakeram views, which give the 256x256 macro
the same energy per clock edge as the 256x128; a memory compiler's views
would likely give the wider macro more.

Drop. The static drop analysis of the limits charges each 256x256 macro 3.0
mW. No figure is specified for that macro: 3.0 mW keeps the data store at the
6.0 mW of four 256x128 macros. The top must confirm it from its memory
source. With it, the block's own static drop at the workload is 1.01 % on
VSS and 0.99 % on VDD (run 25_layout_m8, estimate), so the top has 1.99 % per
rail. Each strap pair over a data macro carries about a third more current
than in 1.5.

The timing views of release 1.6 come from ``make m8-checks`` into
build/m8/handoff at 1.0 ns, each corner written in a session of its own. The
``clk`` tree adds 269.1 ps on average at SS from the clock pin to the
registers, and 248.5 ps to the macro clock pins (``make clock-report`` on the
routed parasitics, run 25_layout_m8). The top balances its tree to the
latency in the views, as for 1.1.


Release 1.7: counter reads in a core reset, and the hold of ``hresetn``
-----------------------------------------------------------------------

Release 1.7 (``pfu_m8``) is release 1.6 laid out again with two faults
mended, and drops into the same place: outline, keep-out, corridor, ports,
pins, pin order and abstract are those of 1.6 (sign-off frozen check, own
abstract check with 0 differences against 1.1's), and so are its memories,
test collars, power intent and supply hook-up.

* Counter reads. HIT_COUNT, MISS_COUNT, ERROR_COUNT and STATUS.RERR keep the
  last snapshot for as long as ``rst_n`` is low. In 1.6 they fell to 0 about
  11 ``hclk`` cycles into a core reset. Software that reads the counters
  around a core reset of one raster pipe sees the counts from before it until
  the core sends snapshots again after the release.
* ``hresetn``. The hand-off SDCs of both modes time it as an AHB input, 0 to
  1,100 ps on ``hclk`` (the port table above), and the block meets its hold
  at FF (+35.7 ps in the flow's timing of run 27_layout_1_7). The top times
  the path from its reset controller's ``hclk`` register to this pin for
  setup and hold, as it does the AHB signals, in place of the setup-only
  bound of 1.6.

At the workload run the block draws 40.41 mW and its standard cells 15.63
mW (run 27_layout_1_7, estimate), and its static drop is 1.00 % on VSS and
0.99 % on VDD, so the top still has 2.00 % per rail. The timing views come
from ``make m8-checks`` into build/m8/handoff at 1.0 ns, as for 1.6.
