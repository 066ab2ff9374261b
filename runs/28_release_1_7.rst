Release 1.7
===========

``make release`` from a clean clone of commit 131052d beside the locked
limits, with an empty build folder and an empty HOME, gave SIGNOFF PASS under
the release bars for all seven levels: ``pfu``, ``pfu_eco1``, ``pfu_1g1``,
``pfu_1g1_eco2``, ``pfu_compact``, ``pfu_lp`` and ``pfu_m8``, the last now
release 1.7. ``lock``, ``goals`` and ``record`` passed at every level, and
every own check in the lanes passed and failed on its bad inputs.
runs/signoff_pass.txt holds the verdicts.

The run took 130 minutes on a machine of 15 cores (``nproc``). The layouts and
both ECO stages ran first, one after another at eight threads (03:42:11 to
03:58:57, 16.8 minutes). Five lanes then ran side by side at three threads
each, with at most three mutant builds at once in a lane (03:58:57 to
05:51:42, 112.8 minutes). The mutant runs of the unchanged 1.1 to 1.3 lines
were not repeated (``make older-mutants``).

Layouts
-------

``make release-defs`` found the routed DEFs of releases 1.0, 1.2, ECO 2, 1.4
and 1.5 byte-identical to their hashes in runs/release_defs.sha256, and the
1.7 DEF equal to that of run 27_layout_1_7, whose hash the file now holds.

Figures
-------

From each level's sign-off report of this run:

.. list-table::
   :header-rows: 1
   :widths: 30 25 25 20

   * - level
     - setup at SS (ps)
     - hold at FF (ps)
     - power (mW)
   * - ``pfu``
     - +23.0
     - +10.3
     - 60.32
   * - ``pfu_eco1``
     - +22.7
     - +10.3
     - 60.35
   * - ``pfu_1g1``
     - +42.4
     - +10.7
     - 67.51
   * - ``pfu_1g1_eco2``
     - +23.9
     - +10.7
     - 67.51
   * - ``pfu_compact``
     - +28.3
     - +8.7
     - 61.95
   * - ``pfu_lp``
     - +31.9
     - +10.0
     - 45.23
   * - ``pfu_m8`` (1.7)
     - +36.8
     - +14.3
     - 40.41

The figures of ``pfu_m8`` equal those of run 27_layout_1_7, and its goals
pass (40.41 mW of 45.0, 15.63 mW of 17.0 in the standard cells). Its ``sdc``
check, which failed in run 27 for want of a budget for ``hresetn``, passed
here with 21 of 21 items.

Own checks of release 1.7 in the run: ``make m8-checks`` (spare table, timing
ECO stage, floorplan, corridor, pins, bit slices, reset check, scan shift of
the routed netlist, walker ready, spares, hand-off views at 1.0 ns with the
abstract against 1.1's, the SRAM gate test with its bad wrappers, and the
clock and gate reports, each with its bad input); the read data wires (at
most 51.8 ps at SS, ``u_data1`` ``rd_out[51]``) with their bad input; the
saturation run; the core reset run on the 1.6 counter crossing, which failed
as it must (``make m8-counter-reads-bad``); the bench at ``NUM_MAD`` = 10 and
5; the bench with the gate audit, in which every macro's clock edges equalled
its enabled cycles in every logged run; and the 16 mutants of the changed
lines of 1.6 and 1.7 (13 caught, among them the three of the counter
acknowledge; three listed as in 1.6).

Not run: the model checks, the hit latency probe and the mutant runs of the
1.1 to 1.3 lines.
