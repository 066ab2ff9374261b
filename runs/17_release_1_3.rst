Release 1.3 run: SIGNOFF PASS under the release bars at all four levels
=======================================================================

``make release THREADS=8 MUTANT_JOBS=12`` at commit 91b6106, in a fresh clone
with the locked limits beside it, an empty build folder and an empty HOME,
rebuilt release 1.0 from synthesis to GDS with its hand-off views and own
checks and ran the sign-off command on ``pfu``, made ECO 1 on that database
with its checks, bench and mutant run and ran it on ``pfu_eco1``, laid out
release 1.2 at 909 ps with its own checks, bench and mutant run and ran it on
``pfu_1g1``, and then made ECO 2 on the routed 1.2 database with its own
checks, the saturation run, the bench at ``NUM_MAD`` = 10 and 5, the mutant
run and the synthesis of the 1.3 copy, and ran the sign-off command on
``pfu_1g1_eco2``. All four runs ended in SIGNOFF PASS under ``--release``
with signoff/pending empty, ``lock`` passing and ``record`` passing against
runs/signoff.csv. The whole run took 183 minutes. runs/signoff_pass.txt
holds the verdicts.

``make release-defs`` found the routed DEFs of releases 1.0 and 1.2
byte-identical to their releases (runs/release_defs.sha256: SHA-256 beginning
157b6d80 and 072fe094). The ECO 2 DEF is byte-identical to that of run
16_eco2_held.

Two earlier release runs did not count. One from a clean clone of 7fa9e6d
(the stage of run 15, without the hold) gave SIGNOFF PASS for ``pfu``,
``pfu_eco1`` and ``pfu_1g1``, with 100 % coverage of ``pfu_1g1``, but failed
``pfu_1g1_eco2``'s size, equiv, gatesim and record checks::

    error run: files.synth: there is no file build/eco2/synth/pfu.v
    SIGNOFF FAIL pfu_1g1_eco2 (not signed off): 26 passed; failed: gatesim, size, equiv, record

``make signoff`` did not synthesize the 1.3 copy; the build of runs 15 and 16
had that netlist from a ``make eco2-synth`` made by hand. Commit 91b6106 adds
the step. The other run, of dd564f0, was stopped for the same reason before
it reached ECO 2.

Figures of ``pfu_1g1_eco2``
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - figure (sign-off command)
     - value
   * - setup slack at SS / TT / FF
     - +23.9 / +127.8 / +171.2 ps
   * - hold slack at FF / SS
     - +10.7 / +29.9 ps
   * - cells added, removed, resized, moved; nets rerouted
     - 0, 0, 0, 0; 22 (at most 400)
   * - power at the workload, static drop (estimates)
     - 67.5 mW, 1.68 %
   * - coverage, lines and branches
     - 100 % (699 of 699), 100 % (335 of 335)
   * - mutants of the draw, all and control
     - 29 of 30, 19 of 20
   * - hit latency and throughput (bench)
     - 8 cycles at worst (the bench's figure, one cycle high; 7 from the tag
       read, run 20_hit_latency); 1000 setups per 1000 cycles

The figures equal run 16_eco2_held's record. Sign-off's coverage of
``pfu_1g1`` in this run is also 100 % of lines and branches.

Own checks of release 1.3, each of which also failed on its bad input:

* the ECO stage's report (10 spares used, 43,435 nets held, 22 touched, 0
  router violations) and the DEF hash comparison of 1.0 and 1.2
* the floorplan check, every pin FIXED and equal to flow/pins.csv,
  utilization 55.79 %
* the bit-slice check, 4,289 registers traced and 0 off their columns
* the four-state reset check of the routed netlist with the probe of the ten
  new nets, and the scan shift through the twelve unchanged chains
* the walker's ready check and the spare check (468 listed, 10 used, 0 faults)
* every hand-off view at 909 ps, with the abstract equal to release 1.0's
* the wiring comparison (22 nets changed, 0 outside the touched ones), the
  netlist comparison and the mask list (V1 to V4 and M2 to M5 changed)
* the saturation run, and the bench at 0.909 ns at ``NUM_MAD`` = 10 and 5
  with a printed hit latency of 8 cycles (one cycle high, run 20_hit_latency)
* the mutant run of the changed lines: 12 mutants, 11 caught, 1 equivalent form listed

Not run: the model checks (``make model``), as for earlier releases.
