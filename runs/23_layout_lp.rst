Layout of release 1.5 and its sign-off
======================================

This run is the layout of ``pfu_lp`` that doc/power_lp.rst plans: the 1.3
copy with ``lp/lp_base.patch`` and ``lp/pfu_lp.patch``, laid out by ``make
lp`` at eight threads in the 1.1 outline. ``signoff run signoff/pfu_lp.toml
--record -j 8`` then gave SIGNOFF PASS with 29 checks and wrote the
``pfu_lp`` rows of runs/signoff.csv, and ``make lp-checks`` passed on the
same database. It was run on this build, not from a clean clone.

Trials before the record
------------------------

* The first layout, with every SRAM gate an ``ICGx2`` fed through a buffer
  as the SRAM pins were before, routed with +47.5 ps of setup and passed
  every sign-off check but ``rtl``, ``mutants`` and ``record``. Synthesis for
  sign-off's RTL check left the banks written by several gated clocks as
  memories it could not map (``$mem_v2``), and the mutant prover stopped on
  them. Each slot or entry now holds its own register in its generate scope.
  Its SRAM clock pins landed from 243 to 374 ps against an aim of 295 ps
  (review finding lp1).
* With the SRAM gates at ``ICGx5`` and placed at the macro pins, and their
  clock inputs on the tree directly, the pins came within 35 ps of their aim.
  Widening the search for an early tree net in every round made it worse
  (up to 42 ps off), because a farther net adds wire that the rounds cannot
  foresee. The stage now tries the six nearest tree nets in arrival for a
  gate still off its aim and keeps the best, and fails beyond 25 ps.
* The spare flops with their clock pins tied low left 52 unclocked register
  pins in the placement stage's constraint check (review finding lp2). The
  measure was dropped.

Flow
----

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - stage (own reports, SS)
     - setup / hold
     - utilization
   * - placement
     - +38.7 ps
     - 53.98 %
   * - clock tree, after repair
     - +29.1 / +6.6 ps
     - 55.15 %
   * - global route, after repair
     - +17.4 / +6.4 ps, then +20.2 ps
     - 0 overflow
   * - detailed route
     - 0 violations
     -
   * - timing ECO stage
     - nothing to mend
     -
   * - final
     - +23.1 / +9.3 ps
     - 55.53 %

Global routing converged with 0 overflow. The incremental route after the
repair at global route reported 733 tracks of overflow before its reroute
passes, whose result the log does not give, as in the baseline (166), and
detailed routing ended with 0 violations. The SRAM clock pins ended from
276.0 to 306.1 ps against an aim of 282.6 ps. The clock stage inserted 1,328
hold buffers and the global route stage 1,292, against 567 and 877 in the
baseline.

Sign-off
--------

.. code-block:: text

    PASS  slack        45 of 45 items passed, 171 s
    PASS  power        4 of 4 items passed, 585 s
    PASS  mutants      2 of 2 items passed, 878 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       23 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pfu_lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - figure (sign-off)
     - value
   * - setup at SS, TT, FF
     - +31.9, +179.3, +235.2 ps
   * - worst setup path at SS
     - ``u_decode.tile_y_q[9]`` to ``u_rebase.g_pair[1].g_dual.product_q[26]``
   * - hold at FF, SS
     - +10.0, +28.5 ps (``scan_in[0]`` to an AHB register's scan input)
   * - power at the workload (estimate)
     - 45.23 mW; standard cells 16.15 mW
   * - goals
     - ``power_mw`` 45.231 (at most 52), ``cell_power_mw`` 16.154 (at most 21)
   * - static drop (estimate)
     - 1.15 % (VDD), 1.10 % (VSS)
   * - frozen against release 1.0's DEF
     - 0 changes to ports, pins, pin order and outline
   * - cells synthesized, placed
     - 30,588, 41,480 (own report)
   * - total wire length
     - 438,417 um
   * - coverage of lines, branches
     - 100 % (701 of 701), 100 % (329 of 329)
   * - mutant draw, all and control
     - 28 of 30 (one proved equivalent), 20 of 20
   * - hit setups per 1000 cycles, hit latency
     - 1000, 7 cycles

The two surviving mutants of the draw are the ``cfg_adopted`` term of 1.3
(doc/spec.rst, Surviving mutants) and the clock of the segment word gate
inverted. The latter loads the segment words at the falling edge of the
cycle in which the fill SRAM's read data stands still, so every later read of
them sees the same value. A simulation without cell delays cannot tell the two
apart; static timing would.

Own checks
----------

The steps of ``make lp-checks`` were first run one by one in the copy while
the mutant run held it, and then the whole target once more at commit
532f995. Each check passed with its bad input:

* spare table equal to what its generator writes (the whole 1.2 table),
* timing ECO stage: nothing to mend,
* floorplan check: outline, keep-out and corridor closed, utilization
  55.53 % against 53.0 to 56.0 %, SLVT 5.11 %, 1,039 pins in place, 10
  macros, 12 chains of at most 757, layers and settings,
* bit-slice columns: 4,289 traced, 0 off their columns,
* four-state reset check on the RTL and the routed netlist,
* scan shift through all twelve chains of the routed netlist (2,319 cycles);
  the bad case cuts the chain at the same block order register as before,
  under its new name,
* walker ready, with the clock gate model in its file list,
* spares: 468 in 26 groups, 0 faults,
* hand-off views at 1.0 ns, the abstract against release 1.1's with 0
  differences,
* the SRAM gate test and the clock tree and gate reports.

``make lp-mutants`` drew 26 mutants of the changed lines with the gate audit
bound in: 25 caught, and the test enable of a tag SRAM gate tied low listed
as equivalent. ``make equiv`` on the copy proved the final netlist equal to
the 1.5 RTL with scan held off.
