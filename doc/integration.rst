Inishbofin-PFU integration notes
================================

The GPU top places four instances of ``pfu``, one per raster pipe. Each has a
tile command port from the tiling engine, an AXI4 read master into the memory
fabric, a setup port to its rasterizer and a 256-byte AHB window. The
instances share no state. They are built with the ``NUM_MAD`` value they were
hardened with, and the top instantiates them with no parameter override.


Clocks
------

Each instance takes ``clk`` (1.0 GHz) and ``hclk`` (400 MHz). The two are
asynchronous, and the block makes the crossings itself, so the top needs no
phase relation between them. The ``hclk`` period must stay above about 0.6
``clk`` periods (it is 2.5 at the nominal frequencies), because the settle
delay of the configuration crossing after a fabric reset relies on it. Every
port is timed against the clock named for it in doc/interface.rst, as it
arrives at the block's clock pin. No port of the block is on a divided clock.
If the top derives ``hclk`` by division, it brings that divided clock itself to
the ``hclk`` pin, so that the AHB ports are timed against the clock that
launches and captures them.

The top drives and receives the ports within the input and output delays of
the specification's port budget table. The block's timing views hold its side
of those budgets.

In ``shift`` both clocks run at 100 MHz. The top connects ``scan_in[11:0]`` and
``scan_out[11:0]`` to the GPU's chains and holds ``scan_mode`` high, ``hresetn``
high and ``scan_en`` as the tester drives it. In ``func`` ``scan_en`` and
``scan_mode`` are tied low.


Resets
------

The GPU's reset controller asserts ``rst_n`` and ``hresetn`` asynchronously and
releases each on an edge of its own clock. Either may be asserted alone, and
the specification states what each does.

* ``rst_n`` is the ARESETn of the block's AXI interface. The interconnect port
  facing the block must reset with it, so that no read is outstanding and no
  beat for an earlier read arrives after a core reset.
* The tiling engine's logic facing ``tc_`` and the rasterizer's logic facing
  ``rs_`` must also reset with ``rst_n``. The block clears ``tc_ready`` and
  ``rs_valid`` asynchronously when ``rst_n`` falls, which a running neighbour
  would see between its clock edges.
* ``hresetn`` is taken synchronously inside the block, so ``hclk`` must run
  while it is low. The AHB interconnect resets with it and issues no transfer
  meanwhile.

The four instances may share resets or have one each.


Pins and abstract
-----------------

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - edge
     - ports
   * - north
     - ``m_axi_`` and ``tc_``, on M5, in the order the pin placer chose
   * - east
     - ``rs_``, on M4, with ``rs_data`` in ascending bit order from
       ``rs_data[0]`` at the south, then ``rs_valid`` and ``rs_ready`` above
       ``rs_data[543]``
   * - west
     - ``ahb_``, ``clk``, ``rst_n``, ``hclk``, ``hresetn`` and scan, on M4, in
       the order the pin placer chose
   * - south
     - none

The rasterizer's pins should follow the same bit order so that the 546 wires
run straight. The north and west orders can change with each netlist, so the
top takes the exact pin positions from the LEF or the pin order of the release
it uses.

The block contains the keep-out for the SoC's thermal sensor and process
monitor, a square of one fifth of the block's height centred 40% from its west
edge and 55% from its south edge. It holds no cell of the block and no block
wiring on M1 to M4. The block uses M5 to M9 over it, signals on M5 to M7 and
its grid on M8 and M9.

The top must therefore reach the sensor and monitor with its own M1 to M4
wiring, entering the square at its edge. The block reserves no M1 to M4
channel from its boundary to the square, so that wiring has no path yet. This
is an open integration point between the block and the top.


Power
-----

The block's grid is on M8 and M9, and its supply pins are its M9 straps. The
static IR drop is budgeted at 3% of the supply on each rail inside the block,
measured from those straps. The drops of the levels add, so the top's
grid, from its supply to the block's straps, must keep within the GPU's total
budget less the block's 3%. The block's analysis includes its ten macros at the
powers the specification lists. Its measured power and drop for the workload
run are recorded in runs/.


Hand-off views
--------------

``make handoff`` builds the views below from the routed block into
build/handoff and checks them. From a clean checkout it runs the whole flow
first.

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
       and merged obstructions. The sensor keep-out is open on M1 to M4.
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
   * - ``pfu.sdc``
     - the functional constraints, as written by the layout session
   * - ``pfu_pins.csv``
     - the pin order: pin, edge, layer and the centre of its shape in um,
       clockwise from the north edge and in ascending coordinate along each

Each timing view is written in a layout session of its own, with only that
corner's cell libraries loaded and the parasitics extracted in that session.
With both corners loaded the fast view would carry the slow clock-to-output
delays and hide hold faults at the top. The views are made from the
functional SDC without its ``set_driving_cell`` line, because the model
would otherwise count the port driver into every arc. The top times the
ports with its own drivers. The port times include the block's clock
latency, so the top's clock tree is balanced against the latency in the
views.

The platform has one set of RC rules, so one SPEF serves both corners. It is
the extraction of the slow session. The fast session extracts again for its
own view. The two have the same total capacitance on every net and differ
only in how a few hundred coupling and ground values are split.

``pfu.sdc`` has the port budgets written against the reference register that
the mean clock arrival chose in this layout, so it needs neither sign-off's
helper nor a clock tree to be read. It covers the functional mode only, and
the scan shift constraints stay in ``constraints/pfu_shift.sdc``.

The Liberty views hold the block's side of the port budgets and do not
include paths inside the block, so the GPU's flat timing run reads the netlist
and SPEF of each instance.

The target checks the views before it ends:

* the abstract's signal pins and the netlist's ports are exactly the ports of
  ``rtl/pfu.sv`` with their directions, and the abstract has both supply pins
* every row of the pin order lies on its pin in the abstract, the edges are
  those of the pin table, and the east edge runs from ``rs_data[0]`` to
  ``rs_valid`` and ``rs_ready``
* no M1 to M4 obstruction of the abstract lies over the keep-out
* both Liberty views read in OpenSTA with the nominal conditions of their
  corner, the same ports and the same arcs, and every clock-to-output time,
  earliest and latest, is shorter at FF than at SS

Setup and hold times at the inputs are only listed, because each is the
difference of a data path and the clock latency, and both shrink at FF.
``make handoff-bad`` shows that the checks fail on the edits under
tests/cases: a fast view that carries the slow delays, and an abstract with a
pin missing and M3 closed over the keep-out.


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
