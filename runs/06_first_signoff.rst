First make signoff: SIGNOFF PASS
================================

``make signoff THREADS=8`` at commit 7db5d1f rebuilt the block from synthesis
to GDS, ran the project's own checks on the routed design and then the
sign-off command. Two changes since run 05 went in first:

- the first scan input is timed against ``hclk``, because chain 0 starts with
  the fabric domain's flops (it had been timed against ``clk`` and took the gap
  between the two clock latencies as slack),
- ``m_axi_araddr[5:0]`` is listed as a constant output, because every read
  covers one 64-byte aligned block.

The own checks passed: the floorplan check on the routed database (keep-out
free of instances and of M1 to M4 shapes, utilization, SLVT share, outline,
pin sides, rs_data order, twelve chains of 756), the bit-slice check (4,255
registers on their sites), the four-state reset check on the RTL and the
synthesized netlist, the scan shift of the routed netlist through all twelve
chains with ``hclk`` in phase and 3 ns either side, and the bench at
``NUM_MAD`` = 5. The command itself failed only on its record check, since
runs/signoff.csv did not exist yet. A second run with ``--record`` wrote it
and ended in SIGNOFF PASS (runs/signoff_pass.txt).

.. list-table::
   :header-rows: 1

   * - figure
     - run 05
     - run 06
   * - setup WNS, func at SS / TT / FF
     - +2.8 ps (scan_in[0]) / +59 / +91 ps
     - +50.4 / +179.5 / +229.5 ps
   * - hold WNS, func at FF / SS
     - +8.5 / +26.4 ps
     - +3.8 / +15.2 ps
   * - clock latency, skew, port skew at SS
     - 239, 27.4, 13.7 ps
     - 242, 36.3, 24.8 ps
   * - placed cells, utilization
     - 40,114, 53.7 %
     - 40,231, 53.7 %
   * - power at the workload
     - 60.4 mW
     - 60.3 mW
   * - static IR drop, worst rail
     - 1.34 %
     - 1.23 %
   * - DRC markers judged, router violations
     - 0, 0
     - 0, 0

The worst setup paths at SS are in the first rebase stage, from
``u_rebase.g_pair[0].g_dual.product_q`` to ``u_rebase.setup_q`` and from the
tile-origin copy ``u_decode.tile_x_q`` into ``partial_q``, both with 50 ps to
spare. The worst hold path at FF runs from ``scan_in[0]`` to the first flop of
chain 0 with 3.8 ps. Hold is thin: the FF margin came down from 8.5 ps when
the scan input moved to the fabric clock, and the next layout change should
give the hold repair a larger margin on the scan ports.

The drop is taken with the block fed over its 19 M9 pin shapes of each rail,
which is where the GPU's grid lands on the block. It is the block's own share.
The drop of the GPU's grid down to those straps comes on top and is the top's
to budget within the specification's 3 % per rail. The SRAM views are typical
only, so SRAM timing, power and drop are estimates.
