Release 1.1 run: SIGNOFF PASS under the release bars at both levels
===================================================================

``make release THREADS=8 MUTANT_JOBS=12`` at commit 4a85abb, in a fresh clone
with the locked limits beside it, an empty build folder
and an empty HOME, rebuilt release 1.0 from synthesis to GDS with its
hand-off views and own checks, ran the sign-off command on ``pfu`` with
``--release``, then made ECO 1 on that database, ran its own checks, the 1.1
bench, the mutant run on the changed lines and the sign-off command on
``pfu_eco1`` with ``--release``. Both runs ended in SIGNOFF PASS with
signoff/pending empty, ``lock`` passing and the figures equal to the record
in runs/signoff.csv. The whole run took 53 minutes. runs/signoff_pass.txt
holds the verdicts.

Two earlier attempts stopped short. The first was stopped by hand when a new
bench case was added for the sign-off draw's survivor in the reset of
``write_clear``. The second passed the 1.0 level and every ECO check, and
stopped when the mutant run wrote its log to a folder relative to the patched
copy that it had changed into; commit 4a85abb writes it to the absolute build
folder.

Own checks
----------

On release 1.0's routed database, as in run 08_release: the floorplan check,
now with every pin compared with flow/pins.csv (1,039 in the table, 0 moved),
the bit-slice check, the four-state reset and scan shift checks, the bench at
``NUM_MAD`` = 5 and every hand-off view's check, each with its bad input.

On the ECO database:

- floorplan check, 0 failed, with chain 0 at 766 flops, and the bit-slice
  check against the 1.0 placement table: 4,289 registers traced, 0 off their
  columns, so no traced register moved,
- the 1.1 reset check of the RTL and netlist, reading ERROR_COUNT and STATUS
  after two error beats and a clear, and its bad input without the reset of
  ``clear_hold`` (``ERROR_COUNT after two error beats reads 0, not 2``),
- the scan shift of the ECO netlist through all twelve chains, with ``hclk``
  in phase, 3 ns early and 3 ns late,
- every hand-off view from the ECO database with its check and bad input;
  the timing views agree with the block's own timing to within 0.1 ps on the
  optimistic side and 6.5 ps on the pessimistic side,
- the [frozen] exceptions equal to the cells that the ECO removed and added,
- the 1.1 bench, twelve runs, also at ``NUM_MAD`` = 5,
- the mutant run on the changed lines: 32 drawn, 27 caught, five listed survivors that survived, none listed but caught, and its bad list refused with four FAIL lines before any build.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``pfu`` (1.0)
     - ``pfu_eco1`` (1.1)
   * - setup WNS, func at SS / TT / FF, ps
     - +23.0 / +149.1 / +213.3
     - +22.7 / +149.6 / +213.4
   * - hold WNS, func at FF / SS, ps
     - +10.3 / +35.5
     - +10.3 / +35.5
   * - shift setup WNS at SS, ps
     - +788.9
     - +788.9
   * - placed cells
     - 40,454
     - 40,886
   * - ECO cells added, removed, resized, moved; nets rerouted
     -
     - 703, 271, 0, 0; 2,051
   * - power at the workload, IR drop
     - 60.3 mW, 1.23 %
     - 60.4 mW, 1.23 %
   * - DRC markers judged, router violations, LVS
     - 0, 0, pass
     - 0, 0, pass

The SRAM views are typical only, so SRAM timing, power and drop are
estimates.
