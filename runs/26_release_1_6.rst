Release 1.6
===========

``make release`` from a clean clone of commit 31d8c1a beside the locked
limits, with an empty build folder and an empty HOME, gave SIGNOFF PASS under
the release bars for all seven levels: ``pfu``, ``pfu_eco1``, ``pfu_1g1``,
``pfu_1g1_eco2``, ``pfu_compact``, ``pfu_lp`` and ``pfu_m8``, with ``lock``,
``goals`` and ``record`` passing at every level and every own check in the
lanes passing and failing on its bad inputs. runs/signoff_pass.txt holds the
verdicts.

The run took 145 minutes on a machine of 15 cores (``nproc``). The seven
layouts and both ECO stages ran first, one after another at eight threads,
the thread count every release was laid out with (15:39:06 to 15:56:10, 17.1
minutes). Five lanes then ran side by side at three threads each, 15 threads
on 15 cores, with at most three mutant builds at once in a lane: 1.0 and ECO
1, 1.2 and ECO 2, the compact level, release 1.5 and release 1.6 (15:56:10 to
18:04:29, 128.3 minutes). The lane of 1.2 and ECO 2 ended last. The mutant
runs of the unchanged 1.1 to 1.3 lines were not repeated (``make
older-mutants``).

A first attempt, from commit f67cfd4, was stopped after the layouts and 22
minutes of lanes: ``make m8-pin-wires-bad`` failed in the 1.6 lane. Its bad
input, release 1.5's database, made the read data wire report stop, but on
the missing timing view of the 256x128 macro and not on its 256 read data
pins, which the target requires. The report now counts the pins before it
traces or times any (commit 31d8c1a), and the run was started anew from a
clean clone.

Layouts
-------

``make release-defs`` found the routed DEFs of releases 1.0, 1.2, ECO 2, 1.4
and 1.5 byte-identical to their hashes in runs/release_defs.sha256. The 1.6
DEF of this run equals that of run 25_layout_m8, and stands here for the next
release to compare with:

.. code-block:: text

    b7ddd445a7617a332a8b0e27dca545a3322aadf7b2ed9307a5460b2247c6c21c  m8/pd/8_final.def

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
   * - ``pfu_m8``
     - +55.6
     - +14.2
     - 40.43

Every figure lies within the bars of runs/signoff.csv (``record``); those of
``pfu_m8`` equal run 25_layout_m8, whose goals pass here too (40.43 mW of
45.0, 15.66 mW of 17.0 in the standard cells).

Own checks of release 1.6 in the run: ``make m8-checks`` (spare table, timing
ECO stage, floorplan, corridor, pins, bit slices, reset check, scan shift of
the routed netlist, walker ready, spares, hand-off views at 1.0 ns with the
abstract against 1.1's, the SRAM gate test of all eight gates with its bad
wrappers, and the clock and gate reports, each with its bad input); the read
data wires (at most 51.5 ps at SS, ``u_data1`` ``rd_out[171]``) with their bad
input; the saturation run; the bench at ``NUM_MAD`` = 10 and 5; the bench with
the gate audit, in which every macro's clock edges equalled its enabled
cycles in all four logged runs; and the 13 mutants of the changed lines (10
caught, three listed: one equivalent, two caught by the SRAM gate test's scan
shift phase).

After the run, on the same clone and build: ``make hold-report-bad`` refused
both bad databases, ``make route-overflow-bad`` refused the closed band of M6
(30,110 tracks of overflow) and the database without global routes, and
``make route-overflow`` read 0 on release 1.0's routed database. ``make
m8-edge-congestion`` passed there but printed no overflow: its last grep
ended in a pipe, and the picture script routed without the final report. Commit
0a9c6f8, after the release, makes the script ask for the report and the
target fail without it (seen to fail with the old script); it printed 0
overflow on the 1.6 placement of the build. That target is not part of the
release run.

Not run: the model checks, the hit latency probe (run on the 1.6 copy
separately: 7 cycles) and the mutant runs of the 1.1 to 1.3 lines.
