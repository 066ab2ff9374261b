ECO 2: saturating error count on the routed 1.2 database
========================================================

ECO 2 (doc/eco2.rst) makes the core's error count hold at all ones, with ten
spare gates of release 1.2 and metal alone. ``make eco2`` at commit d4ac523
reconnected the spares of eco/eco2_spares.csv in the routed 1.2 database,
routed the 22 touched nets and ran the 1.2 flow's final stage on the result.
``make eco2-checks``, ``eco2-saturation``, ``eco2-bench`` and ``eco2-mutants``
passed on the same build, and ``signoff run signoff/pfu_1g1_eco2.toml
--record`` gave SIGNOFF PASS with 29 checks and wrote the ``pfu_1g1_eco2``
rows of runs/signoff.csv (excerpt in runs/signoff_eco2.txt). That run was made
on this build, not from a clean clone, and without ``--release``.

Start database
--------------

A fresh clone of commit 78c9240 ran ``make speed THREADS=8`` into an empty
build folder in 13 minutes, and its routed DEF was byte-identical to the one of
run 14_release_1_2: SHA-256 072fe0941b0cf80bf9dd222d4ae486f3229590d45e98e46a97935492b016fb74.
runs/release_defs.sha256 holds it beside 1.0's, and ``make release-defs``
compares both before the ECO runs.

First form and chosen form
--------------------------

The first form, two spares gating the error beat with the carry chain's
end, was timed from the 1.2 report before anything was built: the chain's end
arrives at 978 ps at SS, and the increment enable and an AO33 follow, so it
would miss by about 90 ps. The chosen form takes the chain's prefix of bits
23:0 (813 ps) and a tree of its own for bits 31:24. A first trial of the stage
gave +19.1 ps on the new path and 22 nets changed, exactly the touched ones,
with the global routes left on M2 to M7. Restricting the touched nets' global
routes to M2 to M5 did not change the result: the detailed router still took
``net2349``'s vertical run to M7. Routing without timing kept the gated beat
below M6 but not ``net2349``, so it gained no mask and was dropped.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.2 (run 14)
     - ECO 2 (this run)
   * - setup at SS, TT, FF (sign-off)
     - +42.4, +128.9, +171.2 ps
     - +23.3, +128.9, +171.2 ps
   * - hold at FF, SS (sign-off)
     - +10.7, +29.9 ps
     - +10.7, +29.9 ps
   * - cells added, removed, resized, moved
     - 
     - 0, 0, 0, 0
   * - nets rerouted (sign-off)
     - 
     - 22
   * - router, DRC and antenna violations
     - 0, 0, 0
     - 0, 0, 0
   * - coverage of lines and branches
     - 99.57 %, 99.70 %
     - 100 %, 100 %
   * - mutant draw (all, control)
     - 29 of 30, 19 of 20
     - 29 of 30, 20 of 20
   * - power, static drop
     - 67.5 mW, 1.68 %
     - 67.5 mW, 1.68 %

Lines from the reports::

    eco2.txt:         spares used 10, nets touched 22, router violations 0
    route_diff.log:   nets changed 22, touched 22, changed outside the touched nets 0
    mask_list.log:    changed masks: M2, V1, V2, M3, V3, M4, V4, M5, V5, M6, V6, M7
    check_spares.log: spares listed 468 in 26 groups, used 10, found 468, faults 0
    eco2-mutants:     12 mutants: 11 caught, 0 survived, 1 listed survivors
    bench (0.909 ns): FIGURE hit_latency_cycles 8, at NUM_MAD = 10 and at 5

The own checks on the ECO database passed and failed on their bad inputs: the
floorplan and pins (1,039 pins unmoved, utilization 55.79 %), the bit slices
(4,289 traced, 0 off), the four-state reset check of the routed netlist with
the probe of the ten new nets, the scan shift through the twelve unchanged
chains, the walker's ready, the spares, every hand-off view at 909 ps with the
abstract equal to 1.0's, and the wiring, netlist and mask comparisons with
release 1.2.

Not run
-------

``make release`` from a clean clone for all four levels was not run in this
session, for lack of time. On the same build, at commit db38eb5 with the
records above committed, ``signoff run signoff/pfu_1g1_eco2.toml --release``
gave SIGNOFF PASS with 30 checks, ``lock`` and ``record`` among them (excerpt
in runs/signoff_eco2.txt). That is not the release run: it did not rebuild the
four levels from a clean clone, and ``pfu``, ``pfu_eco1`` and ``pfu_1g1`` were
not signed off again with the changed 1.2 bench.
