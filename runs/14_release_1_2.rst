Release 1.2 run: SIGNOFF PASS under the release bars at all three levels
========================================================================

``make release THREADS=8 MUTANT_JOBS=10`` at commit 0f5b2bd, in a fresh clone
with the locked limits beside it, an empty build folder and an empty HOME,
rebuilt release 1.0 from synthesis to GDS with its hand-off views and own
checks and ran the sign-off command on ``pfu``, then made ECO 1 on that
database with its checks, bench and mutant run and ran it on ``pfu_eco1``,
and then laid out release 1.2 at 909 ps, ran its own checks, its bench at
``NUM_MAD`` = 10 and 5 and its mutant run, and ran the sign-off command on
``pfu_1g1``. All three runs ended in SIGNOFF PASS under ``--release`` with
signoff/pending empty, ``lock`` passing and ``record`` passing against
runs/signoff.csv. The whole run took 102 minutes. runs/signoff_pass.txt
holds the verdicts.

Release 1.0's routed DEF is byte-identical to the one built before any 1.2
change was made in this session (SHA-256 beginning 157b6d80), and release
1.2's routed DEF is byte-identical to run 13's third layout.

Own checks
----------

On releases 1.0 and 1.1 as in run 10_release_1_1, the hand-off checks now at
their own periods (1,000 and 2,500 ps) and with the wider port sample of the
model arc check. On release 1.2:

* the timing ECO stage's report (one driver resized, two nets rerouted)
* the floorplan check, every pin FIXED and equal to flow/pins.csv, utilization
  55.79 % against 53.0 to 56.0 %
* the bit-slice check, 4,289 registers traced from the 1.2 netlist and 0 off
  their columns after routing
* the four-state reset check of the 1.2 RTL and netlist, and the scan shift
  of the routed netlist through all twelve chains
* the walker's ready check, and the spare check (468 of 468 in place)
* every hand-off view at 909 ps, the abstract with 0 differences from release
  1.0's and the views at most 0.1 ps optimistic
* the bench at 0.909 ns, twelve runs at ``NUM_MAD`` = 10 and twelve at 5
* the mutant run on the changed lines: 28 mutants, 21 caught, 7 listed

Each check also failed on its bad input.

Figures of ``pfu_1g1``
----------------------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - figure (sign-off command)
     - value
   * - setup slack at SS / TT / FF
     - +42.4 / +128.9 / +171.2 ps
   * - hold slack at FF / SS
     - +10.7 / +29.9 ps
   * - placed cells, synthesized cells
     - 41,147, 33,578
   * - power at the workload, static drop (estimates)
     - 67.5 mW, 1.68 %
   * - coverage, lines and branches
     - 99.57 %, 99.70 %
   * - mutants of the draw, all and control
     - 29 of 30, 19 of 20
   * - hit latency (bench)
     - every hit into an idle pipeline within the bound of 9 cycles after
       its lookup in every run; at ``NUM_MAD`` = 5 the review run reports
       the worst as 11 of 12 cycles after the list block
   * - throughput on hits (workload run)
     - 1000 setups per 1000 cycles

The bench at ``NUM_MAD`` = 10 checks the latency bound but does not print
the worst latency, so the 7 cycles of the README stand on the pipeline of
1.1, whose stages 1.2 keeps. Not run: the model checks (``make model``), as
for earlier releases.
