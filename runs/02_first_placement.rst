First placement of the real netlist
===================================

``make place THREADS=8`` at commit 3e893e9 took the synthesized netlist through
floorplan, grid, scan swap, bit-slice placement, global placement with
stitching, repair and detailed placement in about 15 seconds.

The netlist's cell area (4,990 um2 before scan) is smaller than the plan's
estimate, so the core came out at 213.4 x 133.4 um. That is below the 137 um
that the stacked arrangement needs, and the floorplan script chose the plan's
split arrangement. ``u_fill0`` stands below the keep-out between the two data
pairs and ``u_fill1`` east of ``u_data3``. The keep-out is 26.7 um wide at
x 73.1 to 99.8 and y 61.0 to 87.8.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells placed
     - 39,663
   * - utilization
     - 54.2 % (53.0 % at the floorplan)
   * - setup WNS / TNS at SS, ideal clocks
     - +0.1 ps / 0
   * - hold WNS, ideal clocks
     - -9.4 ps
   * - SLVT share
     - 5.5 %
   * - global route overflow
     - 0 after 9 extra iterations
   * - scan chains
     - 12 of 756 flops, one lockup latch
   * - bit-slice registers off their sites
     - 0 of 4,255

The worst setup path runs from ``u_decode.edge_a_q`` into the first rebase
stage (``g_pair[1].g_dual.partial_q[31]``), a multiply-add of a 24-bit
coefficient by the tile origin. The floorplan check passes on this placement
and fails on its bad input with ten rules. The placed netlist was proved equal
to the RTL, and the early sign-off passed lock, placement (taps), sdc,
constrained and exceptions.

Not judged here: the clock tree, hold at the fast corner and routed timing,
which follow in the first full pass.
