Compact layout and its sign-off
===============================

This run is the layout of ``pfu_compact`` that doc/compact.rst plans: the
column arrangement with ``u_fill1`` in MY, east pins 0.192 and 0.240 um apart
from 129.756 um down, and bit-slice columns 8.6 um wide over the east pair
(run 18_compact_trials, trial 3, with the review's changes). ``make compact``
built it at eight threads, from stage inputs equal to those of commit 77130b8,
and ``make compact-checks`` ran every own check on the routed database.
``signoff run
signoff/pfu_compact.toml --record -j 8`` then gave SIGNOFF PASS with 28 checks
and wrote the ``pfu_compact`` rows of runs/signoff.csv (commit 1b1751c). It was
run on this build, not from a clean clone.

The first sign-off run of the same database, before the record, failed only
``record``, for want of a row (``runs/signoff.csv has no row for
pfu_compact``). The 1.4 bench then got its corrected latency figure (run
20_hit_latency), and the record run printed 7 where the first printed 8.

Flow
----

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - stage (own reports, SS)
     - setup / hold
     - utilization
   * - floorplan
     -
     - 69.99 %
   * - placement
     - +46.5 ps
     - 71.67 %
   * - clock tree
     - +26.8 / +6.6 ps
     - 72.81 %
   * - global route, after repair
     - +6.3 / +15.1 ps
     - (0 overflow)
   * - detailed route
     - 0 violations
     -
   * - timing ECO stage
     - nothing to mend
     -
   * - final
     - +17.8 / +10.6 ps
     - 73.06 %

Global routing left 0.7 % of the die above what detailed routing can fill,
most at the foot of channel 2 (116 % at 110.6, 10.3 um), and converged without
overflow. The routed congestion picture (runs/congestion_compact.png, from
``flow/congestion_picture.tcl``) shows the SRAMs as full, because their
obstructions close M1 to M4, and the logic green to yellow, with the warmest
spots in the strip east of ``u_data3`` and at the feet of the channels.

.. image:: congestion_compact.png

Sign-off
--------

.. code-block:: text

    PASS  slack        45 of 45 items passed, 163 s
    PASS  coverage     3 of 3 items passed, 607 s
    PASS  mutants      2 of 2 items passed, 718 s
    SIGNOFF PASS pfu_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - figure (sign-off)
     - value
   * - setup at SS, TT, FF
     - +28.3, +172.4, +225.9 ps
   * - worst setup path at SS
     - ``u_rebase.g_pair[3].g_dual.product_q[0]`` to ``setup_q[396]``
   * - hold at FF, SS
     - +8.7, +16.6 ps (``scan_in[4]`` to a walker scan input)
   * - ``clk`` latency, skew at the registers
     - 238.5 ps, 19.5 ps
   * - die, core
     - 21,636.8 um^2, 21,002.2 um^2
   * - cells synthesized, placed
     - 32,989, 42,012 (own report)
   * - SLVT share
     - 3.41 % (own floorplan check)
   * - power at the workload (estimate)
     - 61.95 mW
   * - static drop, worse rail (estimate)
     - 1.71 % (11.9 mV)
   * - total wire length
     - 399,172 um (1.1: 435,083 um, 8.3 % less)
   * - coverage of lines, branches
     - 100 % (699 of 699), 100 % (335 of 335)
   * - mutant draw, all and control
     - 29 of 30, 19 of 20
   * - hit setups per 1000 cycles, hit latency
     - 1000, 7 cycles

The two surviving mutants are those of 1.3: a ``cfg_adopted`` term and the
pseudo-LRU reset, which doc/spec.rst (Surviving mutants) explains.

Own checks
----------

``make compact-checks`` passed, each check with its bad input:

* pin table and spare table equal to what their generators write,
* timing ECO stage: setup +17.8 ps, hold +10.6 ps, nothing to mend,
* floorplan check: outline, ``no_keepout`` (no blockage or M1 to M4
  obstruction of the block), utilization 73.06 % against 70.0 to 74.0 %, row
  density 58.49 % of 10,886.9 um^2, SLVT 3.41 %, pins 1,039 of 1,039 FIXED and
  in place, 10 macros, 12 chains of at most 757, layers and settings,
* bit-slice columns: 4,289 traced, 0 off their columns,
* four-state reset check on the RTL and the routed netlist,
* scan shift through all twelve chains of the routed netlist (2,319 cycles),
* walker ready,
* spares: 26 groups in place, 0 faults,
* hand-off views at 1.0 ns, the new abstract against the compact pin table.

``make compact-bench`` and ``make compact-saturation`` passed at 1.0 ns, at
``NUM_MAD`` = 10 and 5 (1,000 and 500 hit setups per 1,000 cycles).
