Layout of release 1.6 and its sign-off
======================================

This run is the layout of ``pfu_m8`` that doc/memory_m8.rst plans: the 1.5
copy with ``tools/pfu_m8.patch`` and ``m8/pfu_m8.patch``, laid out at eight
threads in the 1.1 outline. ``signoff run signoff/pfu_m8.toml --record -j 8``
gave SIGNOFF PASS with 29 checks and wrote the ``pfu_m8`` rows of
runs/signoff.csv. The own checks of ``make m8-checks`` passed on the same
database with their bad inputs, as did the SRAM gate test, the bench at
``NUM_MAD`` 10 and 5, the saturation run, the mutant run and the hit latency
probe (7 cycles). It was run on this build, not from a clean clone.

Trials before the record
------------------------

* The first layout (data SRAMs mirrored into their channels, fill SRAMs
  facing them) routed with +36.6 ps of setup, +5.4 ps of hold, 0 violations
  and 2,646 hold buffers. Its sign-off run failed only ``frozen``: the check
  started from 1.0's DEF, which names ``fakeram_256x128`` (review item m2).
  It now starts from that DEF less its four data SRAMs (``make m8-frame``).
* The hold report put 1,400 of the buffers on scan links between the
  branches of two clock gates. Stitching the flops of each gate together cut
  them to 1,267 in all.
* Pricing the clock on M4 to M7 in the clock stage's estimates, as it is
  routed, changed the tree, and both fill SRAM clock pins then missed their
  aim by 29 and 35 ps, so the stage keeps M2 to M7 and says in its report
  that its arrivals are estimates.
* The hand-off check found the M9 straps 18 nm off release 1.1's abstract,
  because the strap phase followed the tag columns. The strap pitch and
  offset are now frozen with the outline (11.084 and 6.451 um), and the
  floorplan check holds each tag column under a pair.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - figure
     - value
   * - power, standard cells (goals 45.0, 17.0)
     - 40.43 mW, 15.66 mW
   * - setup at SS, TT, FF
     - +55.6, +184.3, +237.3 ps
   * - hold at FF, SS
     - +14.2, +37.8 ps
   * - static drop
     - 1.01% (VSS), 0.99% (VDD)
   * - overflow, router violations
     - 0, 0
   * - cells synthesized, placed; SLVT
     - 29,976, 39,211; 5.69%
   * - hold buffers
     - 1,267 (0.44 mW); 1.5: 2,627 (0.53 mW)
   * - coverage; sign-off mutants
     - 100/100 (701, 329); 28 of 30, 20 of 20
   * - own mutants (m8/pfu_m8_mutants.txt)
     - 10 caught, 3 listed (one equivalent, two caught by the SRAM gate
       test's shift phase)
   * - abstract against 1.1's
     - 0 differences

doc/memory_m8.rst (Results) gives the comparison with 1.5, the clock tree and
the read data wires. The layout picture is runs/layout_m8.png, the pin edge
of ``u_data1`` runs/pin_edge_m8.png, the placement's congestion in front of
it runs/congestion_m8.png, and runs/signoff_m8.txt holds the report's lines.

Not run here: the release run (``make release``) with all seven levels.
