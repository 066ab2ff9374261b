Frozen outline, sensor corridor and traced bit slices
=====================================================

``make final THREADS=8`` and then the sign-off command, on the working tree
of commits 68c09ab and ee409a4 before the floorplan report gained its row
density line (the layout is the same). Three changes went in together:

- the outline is frozen at the core and die of run 06, the keep-out is
  rounded outward to hold the exact square (its top edge moved from 87.750 to
  88.020 um), and a corridor of 4.104 um runs from the keep-out to the north
  edge, closed to cells and to M1 to M4,
- the bit-slice script and its check trace the registers from the data SRAMs
  to the port themselves, so every one of the 4,289 traced registers is fixed
  in a column (the old placement had 378 off their columns),
- hold repair on global routes keeps 15 ps instead of 2, and design rules are
  repaired once more after the timing repair.

Placement and global route
--------------------------

The placement estimate improved from -21.7 to +12.4 ps, because the decode
multiplicands and tile-origin copies that the old script left to the placer
now stand among the multiply-adds that they feed. Global routing converged
from 35,877 tracks of overflow in its first routes to none after ten passes,
and none again after the incremental repair::

  [INFO GRT-9038] Overflow of the first routes: 35877 tracks on 17718 gcell edges, 17718 edges short of tracks.
  [INFO GRT-9038] Overflow: 4 tracks on 4 gcell edges, 4 edges short of tracks.
  Total          4622705        754705           16.33%             0 /  0 /  0

The tightest area before the repair was inside the corridor's span on M5 to
M7, where the block's signals cross it. The crossings gather at the gap
between ``u_tag1`` and ``u_tag0``, and they route there without overflow.

A first pass cut the rows exactly at the corridor's sides. Detailed routing
then left three violations on a clock net whose flop abutted the corridor's
routing blockage::

  violation type: Lef58SpacingEndOfLine
    srcs: net:clknet_5_0__f_clk obstruction:
    bbox = (83.6460, 127.6880) - (83.6530, 127.7920) on Layer M4

The rows now stop four sites (0.216 um) short of both sides, and detailed
routing ends with no violation. The same pass also left a slew of 284 ps
against 250 ps on an INVx1 that timing repair had put on a fill SRAM input
net, which the last design-rule repair now removes.

Sign-off
--------

Every check passed except ``record``, which compared the figures with those of
run 06 recorded in runs/signoff.csv (setup slack and wire length moved more
than it allows). The release run records the new figures.

.. list-table::
   :header-rows: 1

   * - figure
     - run 06
     - run 07
   * - setup WNS, func at SS / TT / FF
     - +50.4 / +179.5 / +229.5 ps
     - +23.0 / +149.1 / +213.3 ps
   * - hold WNS, func at FF / SS
     - +3.8 / +15.2 ps
     - +10.3 / +35.5 ps
   * - placement estimate, worst setup slack
     - -21.7 ps
     - +12.4 ps
   * - traced bit-slice registers off their columns
     - 378 (old placement, new check)
     - 0 of 4,289
   * - placed cells, utilization (sign-off's count)
     - 40,231, 53.7 %
     - 40,454, 53.8 %
   * - utilization, core less keep-out and corridor
     - 55.1 %
     - 55.6 %
   * - wire length
     - 417,880 um
     - 432,643 um
   * - power at the workload, IR drop
     - 60.3 mW, 1.23 %
     - 60.3 mW, 1.23 %
   * - global route overflow, router violations, DRC markers judged
     - 0, 0, 0
     - 0, 0, 0

The worst setup path at SS now runs through the carry chain of the second
rebase stage, from ``u_rebase.g_pair[0].g_dual.partial_q[1]`` in column 2 to
``u_rebase.setup_q[92]`` in column 1, with 23.0 ps to spare. It is sixteen
full adders of logic. The launching flop drives 7.8 fF with 140 ps from clock
to output, since both registers are now fixed in their columns and the placer
can no longer pull them together. Setup lost 27 ps against run 06, and it
still passes at every corner.

The hold path at FF from ``scan_in[0]`` that had 3.8 ps in run 06 does not
stand: ``scan_in[0]`` to ``u_ahb_regs.hit_count[24]`` (SI) now has 22.6 ps.
The worst hold path at FF is a scan shift path from
``u_out_port.buffer2_q[7]`` to ``u_rebase.setup_q[10]`` with 10.3 ps. Detailed
routing takes about 8 ps from such short flop-to-flop scan paths after the
global-route repair, which the 15 ps margin now covers.

Fill SRAM paths, which the floorplan review asked about, do not bind: +65 ps
setup into a fill SRAM and +350 ps out of one at SS, and +55 ps hold into one
at FF.

The SRAM views are typical only, so SRAM timing, power and drop are
estimates. Not run here: the hand-off views and their checks, which the
release run builds.
