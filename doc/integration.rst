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
top takes the exact pin positions from the LEF of the release it uses.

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

``make handoff`` is to build the views below from a clean checkout into
build/handoff. Neither the target nor the views exist yet, because the layout
flow does not yet reach routing.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - view
     - use at the top
   * - GDS
     - layout merged into the GPU
   * - LEF
     - abstract with pins and obstructions
   * - Liberty at SS
     - setup timing at 0.63 V, 100 C
   * - Liberty at FF
     - hold timing
   * - netlist
     - gate-level simulation, equivalence and flat timing
   * - SPEF
     - the block's parasitics for flat timing of the hierarchy
   * - SDC
     - the block's constraints, by mode

The Liberty views hold the block's side of the port budgets and do not
include paths inside the block, so the GPU's flat timing run reads the netlist
and SPEF of each instance.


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
