Release 1.4
===========

``make release THREADS=8 MUTANT_JOBS=8`` ran from a clean clone of commit
1b1751c beside the locked limits, with an empty build folder and an empty
HOME. It rebuilt all five levels and gave SIGNOFF PASS under ``--release`` for
``pfu``, ``pfu_eco1``, ``pfu_1g1``, ``pfu_1g1_eco2`` and ``pfu_compact``, with
``lock`` and ``record`` passing at every level and every own check passing and
failing on its bad inputs. runs/signoff_pass.txt holds the verdicts.

The run took 126.6 minutes, against 183 for the four levels of run
17_release_1_3. ``make signoff`` now builds the three layouts side by side and
then runs three lanes side by side, each at eight threads: 1.0 and ECO 1, 1.2
and ECO 2, and the compact level. The lane of 1.2 and ECO 2 is the longest and
sets the time. Copies of the patched trees are laid under a lock and stage
checksums go through files of their own, so that the lanes can share the
build folder.

Layouts
-------

``make release-defs`` found the routed DEFs of releases 1.0 and 1.2
byte-identical to their releases (runs/release_defs.sha256), although their
layouts now ran beside the others. Run 17 kept no hash of the ECO 2 DEF. Its
``record`` check here found every figure of ``pfu_1g1_eco2`` equal to the
record of run 16_eco2_held, and the wiring comparison found the same 22 nets
changed. The DEFs of this run, for the next release to compare with:

.. code-block:: text

    529062c4df120b4f9abf8d52e188151afb67ebc4bbc6a0c1670d263754e11b1d  eco2/pd/8_final.def
    7565d2fe02f2f95fefcf3963eff512e262c3ba08ee3a25dc8f3232aa93f25352  compact/pd/8_final.def

The compact DEF is byte-identical to that of run 19_layout_compact.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 16 24 16 14 12 18

   * - level
     - setup SS, TT, FF (ps)
     - hold FF, SS (ps)
     - power (mW)
     - drop
     - hit latency figure
   * - ``pfu``
     - +23.0, +149.1, +213.3
     - +10.3, +35.5
     - 60.32
     - 1.23 %
     - none printed
   * - ``pfu_eco1``
     - +22.7, +149.6, +213.4
     - +10.3, +35.5
     - 60.35
     - 1.23 %
     - none printed
   * - ``pfu_1g1``
     - +42.4, +128.9, +171.2
     - +10.7, +29.9
     - 67.51
     - 1.68 %
     - none printed
   * - ``pfu_1g1_eco2``
     - +23.9, +127.8, +171.2
     - +10.7, +29.9
     - 67.51
     - 1.68 %
     - 8 (one cycle high, run 20)
   * - ``pfu_compact``
     - +28.3, +172.4, +225.9
     - +8.7, +16.6
     - 61.95
     - 1.71 %
     - 7

Every level reached 100 % of lines and branches in sign-off's coverage and
29 of 30 mutants of the draw. The figures equal the records of runs 08 to 19.

Own checks of the compact level in the run: the pin and spare tables equal
to their generators' output, the timing ECO stage with nothing to mend, the
floorplan check (``no_keepout``, 73.06 % against 70.0 to 74.0 %, 1,039 pins
FIXED and in place), 0 bit-slice registers off their columns, the four-state
reset check, the scan shift of all twelve chains, walker ready, the spares,
every hand-off view at 1.0 ns with the abstract against the compact pin
table, the saturation run and the bench at ``NUM_MAD`` = 10 and 5 at 1.0 ns.

Not run: the model checks (``make model``) and the hit latency probe (``make
hit-latency``, run 20_hit_latency), which are outside sign-off.
