ECO 2 with the other wires held: eight masks in place of twelve
================================================================

Run 15_eco2 changed twelve of the thirteen signal masks, because the detailed
router took ``net2349`` to M7 (doc/eco2.rst, Results). Commit 63a1c41 changes
only the ECO stage (eco/eco2.tcl): every signal net that the ECO does not
touch is held as special wiring during the detailed route, which runs with M5
as its top layer, and gets its own wire back after it. The RTL, spare table,
netlist and configuration are those of run 15.

On the build of run 15 (the routed 1.2 database unchanged, its DEF hash
checked again by ``make release-defs``), ``make eco2-checks THREADS=4`` reran
the ECO stage, the final stage and every own check of the ECO database, and
``signoff run signoff/pfu_1g1_eco2.toml --record -j 6`` gave SIGNOFF PASS with
29 checks and wrote the ``pfu_1g1_eco2`` rows of runs/signoff.csv (setup and
power changed). That run was made on this build, not from a clean clone, and
without ``--release``. The saturation run, bench and mutants of the 1.3 RTL
were not run again, since the RTL did not change; the sign-off command's bench,
coverage and mutant checks ran on it. The stage at eight threads gave a DEF
byte-identical to the one at four (a stage-only run into a scratch folder).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - run 15 (no hold)
     - run 16 (other wires held)
   * - setup at SS, TT, FF (sign-off)
     - +23.3, +128.9, +171.2 ps
     - +23.9, +127.8, +171.2 ps
   * - hold at FF, SS (sign-off)
     - +10.7, +29.9 ps
     - +10.7, +29.9 ps
   * - the new path at SS (own report)
     - +19.1 ps
     - +19.2 ps
   * - cells added, removed, resized, moved
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - nets rerouted (sign-off), nets held (stage)
     - 22, none
     - 22, 43,435
   * - router violations, sign-off routing and DRC
     - 0; pass
     - 0; pass
   * - masks that differ from 1.2 (own mask list)
     - V1 to V6, M2 to M7
     - V1 to V4, M2 to M5
   * - coverage of lines and branches
     - 100 %, 100 %
     - 100 %, 100 %
   * - mutant draw (all, control)
     - 29 of 30, 20 of 20
     - 29 of 30, 19 of 20
   * - power, static drop
     - 67.5 mW, 1.68 %
     - 67.5 mW, 1.68 %

The TT worst path (``m_axi_arready`` to ``u_axi_read.m_axi_arid[3]``) is not on
a touched net; it lost 1.1 ps, which we take to be coupling to a touched net
routed anew near the west edge, and did not trace further. The control draw's
survivor is the reset of the pseudo-LRU bits, one of the two that
doc/spec.rst (Surviving mutants) explains; the draw differs from run 15's
because the layout it is drawn on changed.

Lines from the reports::

    eco2.txt:         spares used 10, nets held during the route 43435, nets touched 22, router violations 0
    route_diff.log:   nets changed 22, touched 22, changed outside the touched nets 0
    route_diff.log:   layers and vias in the changed nets' old or new wiring: M1 M2 M3 M4 M5 VIA12 VIA23 VIA34 VIA45
    mask_list.log:    changed masks: M2, V1, V2, M3, V3, M4, V4, M5
    check_spares.log: spares listed 468 in 26 groups, used 10, found 468, faults 0
    eco2_slack.txt:   worst slack max 19.25, worst slack min 11.52 (SS, ps)
    sign-off:         SIGNOFF PASS pfu_1g1_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The own checks on the ECO database passed and failed on their bad inputs, as
in run 15: the floorplan and pins (1,039 pins unmoved, utilization 55.79 %),
the bit slices (4,289 traced, 0 off), the four-state reset check of the routed
netlist with the probe of the ten new nets, the scan shift through the twelve
unchanged chains, the walker's ready, the spares, every hand-off view at 909 ps
with the abstract equal to 1.0's, and the wiring, netlist and mask comparisons
with release 1.2. runs/layout_1g1_eco2.png is this run's picture around g10.
