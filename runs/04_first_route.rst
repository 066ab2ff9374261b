First full pass to GDS
======================

``make final THREADS=8`` took the placement of ``02_first_placement``
through the clock tree, global and detailed routing, fill, extraction and the
GDS merge in about two minutes. The whole sign-off then ran once on the
routed design (``signoff run signoff/pfu.toml --out build/signoff_full -j 8``,
ten minutes).

Global route
------------

With the platform's layer adjustment of 0.25 the first global route ended
with 3,923 tracks of overflow, 2,673 of them on M6::

    M6   465750   188447   40.46%   3 /  0 / 2673
    Total 2916406 757931   25.99%   7 /  4 / 3923

M6 is the only horizontal signal layer over the keep-out (closed on M1 to M4)
and over the SRAMs, whose obstructions cover M1 to M4, so every east-west wire
past ``u_fill0`` and the keep-out runs on it. Without the adjustment the
global route has no overflow, with M2 at 15 % and M6 at 27 % use, and the
detailed route converged to no violation in 23 seconds. The adjustment stays at
0.

Sign-off
--------

The verdict was SIGNOFF FAIL, with 24 checks passed. The failing items:

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - cause
   * - structure constant_output
     - 6 outputs
     - ``m_axi_araddr[5:0]`` are 0 because every read is 64-byte aligned, and
       are not listed under ``[[allow]]``
   * - drc rule/M7.W.2
     - 1,951 markers (in 62 of 308 windows)
     - the grid's stacks from the M2 rails to the 1.6 um M9 straps leave M7
       (and M5) pads 1.5 um wide across the track
   * - slack setup/func/SS
     - -36 ps, one endpoint
     - ``scan_in[0]`` to ``u_ahb_regs.record_base[11]/SI``: the chain's first
       flop is on ``hclk``, while the port's delay counts from ``clk``
   * - electrical slew/func/SS, slew/shift/SS
     - 21 pins, worst 306 ps against 250
     - INVx1 stages of the ``scan_en`` tree; the port is held constant in
       both modes, so design-rule repair never looked at its nets
   * - electrical port_buffers
     - 106 ports
     - no port buffers were inserted
   * - record
     - no row
     - ``runs/signoff.csv`` has no row for ``pfu`` yet

Passed: placement, grid, ir (1.15 % on VDD), lvs, routing (0 router
violations), clocks (port skew 9.7 ps against 50), equiv, crossings, power,
gatesim, bench, coverage and mutants. Hold was met everywhere, 4.7 ps at the
worst at FF.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup WNS at SS (sign-off)
     - -36 ps (scan_in path), clk group +37 ps after extraction in the flow
   * - hold WNS (sign-off)
     - +4.7 ps at FF, +20 ps at SS
   * - clock latency, skew at SS
     - 328 ps mean, 19.6 ps
   * - cells placed, utilization
     - 40,840, 54.0 %
   * - hold buffers
     - about 2,700 (1,471 at the tree, 1,215 at global route)
   * - power
     - 61.0 mW (38.9 mW in the SRAMs)

The routed database and GDS of this pass are kept in ``build/pd_pass1``.
