Release run: SIGNOFF PASS under the release bars
================================================

``make release THREADS=8`` at commit 7228922, in a fresh clone with an empty
build folder and an empty HOME, rebuilt the block from synthesis to GDS and
its hand-off views, ran the project's own checks with their bad inputs and
then the sign-off command with ``--release``. signoff/pending is empty. The
clone had no locked limits beside it, so the command's lock check was not
applicable there; ``signoff lock`` in the project's own checkout passed on the
same commit. The whole run took 17 minutes.

Two runs led up to it. ``make release`` at commit 1b61b04 passed every own
check but stopped at the command, which refuses ``--release`` and
``--record`` in one run::

  SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

A record run on that build then gave SIGNOFF PASS and wrote the new figures
to runs/signoff.csv, and ``make release`` now runs without ``--record``. The
layout is the same as run 07's: every stage gave the same figures.

Own checks
----------

- floorplan check on the routed database: frozen outline, keep-out holding
  the exact square, corridor and keep-out free of instances, rows, M1 to M4
  shapes and pins, utilization 55.59 % in the window of 53 to 56 %, SLVT
  3.57 %, pin sides, ``rs_data`` order, twelve chains of 756, layers,
  settings, and its bad floorplan failing every corridor rule,
- bit-slice check, traced from the routed netlist, and its bad case of one
  decode register left out:

  .. list-table::
     :header-rows: 1

     * - stage
       - unit
       - traced
       - other registers of the same words
       - off their columns
     * - data
       - ``u_data_store``
       - 487
       - 25
       - 0
     * - column 0
       - ``u_out_port``
       - 527
       - 17
       - 0
     * - column 1
       - ``u_out_port``
       - 1,581
       - 51
       - 0
     * - column 1
       - ``u_rebase``
       - 527
       - 17
       - 0
     * - column 2
       - ``u_rebase``
       - 680
       - 17
       - 0
     * - column 3
       - ``u_decode``
       - 487
       - 81
       - 0

- four-state reset check and scan shift through all twelve chains of the
  routed netlist, each with its bad input,
- the bench at ``NUM_MAD`` = 5,
- every hand-off view's check, and each failing on its bad view.

The timing views agree with the block's own timing to within 0.1 ps on the
optimistic side and 6.5 ps on the pessimistic side, on the port arcs of
``pfu_model_arcs.txt`` (doc/integration.rst has the table).

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 08_release
   * - setup WNS, func at SS / TT / FF
     - +23.0 / +149.1 / +213.3 ps
   * - hold WNS, func at FF / SS
     - +10.3 / +35.5 ps
   * - shift setup WNS at SS
     - +788.9 ps
   * - placed cells, utilization (sign-off's count)
     - 40,454, 53.8 %
   * - power at the workload, IR drop
     - 60.3 mW, 1.23 %
   * - DRC markers judged, router violations
     - 0, 0

The hold path that had 3.8 ps at FF in run 06, from ``scan_in[0]`` to the
first flop of chain 0, stands at 22.6 ps in this layout (run 07 says why).
The SRAM views are typical only, so SRAM timing, power and drop are
estimates.
