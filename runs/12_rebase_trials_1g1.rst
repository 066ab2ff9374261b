Run 12: the 1.2 RTL judged at placement
=======================================

``make speed-place`` in the 1.2 copy, at 909 ps in the frozen floorplan, with
the changes of doc/speed_1g1.rst in three forms of the rebase. Each was
synthesized and placed through the flow's placement stage, with scan, clock
gates, the 5 % derate and 30 ps of uncertainty, and its endpoints were classed
with ``flow/endpoint_classes.tcl``. The walker, input slot and crossing
changes are the same in all three. Attempts A and B ran at 4 threads side by
side, C at 8.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - figure
     - A: carry-save rebase
     - B: carry-save, FAx1 barred
     - C: 1.1 rebase, setup repair
   * - synthesized cells
     - 34,277 (met, 0 ps)
     - 39,362 (missed by 20 ps)
     - 33,424 (met, 0 ps)
   * - placed cells
     - 41,038
     - 45,569
     - 40,166
   * - utilization
     - 55.13 %
     - 57.09 %
     - 54.83 %
   * - worst setup slack
     - -123.7 ps
     - -25.0 ps (rebase)
     - +29.3 ps
   * - total negative slack
     - -810 ps
     - -235 ps
     - 0
   * - SLVT share
     - 2.72 %
     - 2.71 %
     - 6.42 %

Attempt C's figures are those of the layout that went on to the tree, with
every pin fixed from the table. The same netlist placed with the pins still
free gave +47.1 ps and 54.88 %.

Paths read
----------

* A: ``u_decode.plane_b_q[52]`` to ``u_rebase.g_pair[4].g_dual.save_sum_q[26]``
  fails by 123.7 ps, with 28 rebase endpoints failing. The synthesizer does not
  read a carry-save tree written out as gates back into an adder, so it maps
  each full adder of the text to the library's FAx1, at 75 to 145 ps a cell on
  the six levels of the tree.
* B: with FAx1 barred the tree maps to XOR and majority gates and stage 1
  passes, but the worst path moves to the stage 2 sum (``save_sum_q[0]`` to
  ``setup_q[286]``, -25.0 ps) and the netlist grows by 5,085 cells. At
  57.09 % the placed design already stands above the floorplan check's
  ceiling of 56 %, before the tree, the spares and hold repair.
* B also showed the lockup latch at -70.6 ps. The crossing bound of the latch
  is read with the constraints at the start of placement, before the stitch
  creates the latch, so the 1.2 placement script reads the constraints again
  after the stitch.
* C before setup repair: one endpoint failed, ``u_list_walker.fetch_block[22]``
  at -10.3 ps. The repair resized and buffered to +47.1 ps with no failing
  endpoint, and the SLVT share rose from 2.7 % to 6.9 %, within the 25 % cap.
  By class the placed design keeps at least 29.3 ps (rebase), 47.7
  (handshakes), 85.7 (SRAM address) and 96.8 (tag compare); ports, SRAM read
  and the 512-bit transport keep more than 100 ps.

Decision
--------

The 1.2 RTL keeps the rebase of release 1.1. The carry-save form of the plan
cost more than it gained in both mappings, and the 1.1 rebase synthesized at
909 ps needs only the placement's setup repair, which the 1.0 flow did not run
before the tree. The 1.2 placement script therefore repairs setup after
legalization. The review's findings on the carry-save stages (s1 and s3 of
doc/design_review.rst) lapse with it. Scan chains hold 9,082 flops, 757 in
chain 0 beside the lockup latch and 755 to 757 in the others.

Not checked here: hold with propagated clocks, which the tree stage repairs,
and the spares' effect on routing, which run 13 measures.
