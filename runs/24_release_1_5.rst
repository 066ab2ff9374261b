Release 1.5
===========

``make release`` from a clean clone of commit 9469754 beside the locked
limits, with an empty build folder and an empty HOME, gave SIGNOFF PASS under
the release bars for all six levels: ``pfu``, ``pfu_eco1``, ``pfu_1g1``,
``pfu_1g1_eco2``, ``pfu_compact`` and ``pfu_lp``, with ``lock`` and
``record`` passing at every level and every own check in the lanes passing and
failing on its bad inputs. runs/signoff_pass.txt holds the verdicts.

The run took 136 minutes on a machine of 15 cores (``nproc``). The six layouts
and both ECO stages ran first, one after another at eight
threads, the thread count every release was laid out with (17.4 minutes).
Four lanes then ran side by side at three threads each, 12 threads on 15
cores, with at most three mutant builds at once in a lane, each one compiler
process for most of its time: 1.0 and ECO 1, 1.2 and ECO 2, the compact
level, and release 1.5 (119.6 minutes). The lane of release 1.5, with its 26
mutants, set the time. The mutant runs of the unchanged 1.1 to 1.3 lines were
not repeated (``make older-mutants``).

Layouts
-------

``make release-defs`` found the routed DEFs of releases 1.0 and 1.2, and those
of ECO 2 and release 1.4, byte-identical to their hashes in
runs/release_defs.sha256 (the last two from run 21_release_1_4). The 1.5 DEF
of this run, for the next release to compare with:

.. code-block:: text

    c5e0bf1829f6a1bdc27543ba8819bd3c5956162383b83bce8107381a93dd3e6c  lp/pd/8_final.def

Figures
-------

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

Every figure lies within 2 % of runs/signoff.csv (``record``); those of
``pfu_lp`` equal run 23_layout_lp, whose goals pass here too (45.23 mW of
52.0, 16.15 mW of 21.0 in the standard cells).

Own checks of release 1.5 in the run: ``make lp-checks`` (spare table,
timing ECO stage, floorplan, corridor, pins, bit slices, reset check, scan
shift, walker ready, spares, hand-off views at 1.0 ns with the abstract against
1.1's, the SRAM gate test and the clock and gate reports, each with its bad
input), the saturation run, the bench at ``NUM_MAD`` = 10 and 5, and the 26
mutants of the changed lines (25 caught, one listed as equivalent).

Not run: the model checks, the hit latency probe (run on the 1.5 copy
separately: 7 cycles at ``NUM_MAD`` = 10 and 5, at 1.0 and 0.909 ns) and the
mutant runs of the 1.1 to 1.3 lines.
