Second full pass: grid vias, port buffers and scan enable
=========================================================

The second pass took the first pass's sign-off failures that the layout
scripts own, changed the grid, the tree stage and the route stage, and ran
``make final THREADS=8`` (three minutes from the floorplan) and the whole
sign-off again.

Changes
-------

- ``flow/pdn.tcl``: the stacks from the M2 rails and the SRAM M4 stripes up to
  M9 keep to four columns of cuts. The widest pad across the track fell from
  1.51 um to 0.37 um on M3, M5 and M7 (M7 allows 0.64 um, M5 0.48 um), which
  cleared rule M7.W.2. The drop rose from 1.15 % to 1.34 % on VDD.
- ``flow/cts.tcl``: ``buffer_ports`` puts an LVT BUFx3 on every switching
  port (382 inputs, 624 outputs), for the port_buffers item.
- ``flow/cts.tcl`` and ``flow/route.tcl``: ``repair_design`` runs with the case
  analysis on ``scan_en`` and ``scan_mode`` lifted, and with 20 % (tree) and
  15 % (global route) of slew and capacitance in hand. Both ports are constant
  in both modes, so the repair had never seen the ``scan_en`` tree, whose
  INVx1 stages reached 306 ps after extraction.
- ``flow/cts.tcl``: the tree is built of LVT buffers (BUFx4 to BUFx16f), and
  the SRAM feeds are corrected twice (``03_sram_clocks``).

Results
-------

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - first pass
     - second pass
   * - setup WNS at SS
     - -36 ps
     - +2.8 ps (``scan_in[0]`` path); clk paths +100 ps
   * - hold WNS, FF / SS
     - +4.7 / +20 ps
     - +8.5 / +26 ps
   * - clock latency, skew at SS
     - 328 ps, 19.6 ps
     - 239 ps, 27.4 ps
   * - port skew at SS (limit 50 ps)
     - 9.7 ps
     - 13.7 ps
   * - slew over 250 ps
     - 21 pins
     - 0 (worst 197 ps)
   * - ports without a buffer
     - 106
     - 0
   * - DRC markers judged
     - 1,951 (M7.W.2)
     - 0
   * - IR drop VDD / VSS
     - 1.15 / 0.90 %
     - 1.34 / 1.15 %
   * - cells placed, utilization
     - 40,840, 54.0 %
     - 40,114, 53.7 %
   * - hold buffers
     - about 2,700
     - 1,320
   * - power
     - 61.0 mW
     - 60.4 mW

The verdict is SIGNOFF FAIL with 27 checks passed. What fails is outside the
layout scripts: ``structure`` (``m_axi_araddr[5:0]`` are constant and not
listed) and ``record`` (no row in ``runs/signoff.csv``).

The setup figure at SS rests on one path, ``scan_in[0]`` into the first flop
of chain 0, which is on ``hclk`` while the port's delay counts from ``clk``.
Its slack follows the difference of the two clock latencies, so it moved from
-36 ps to +2.8 ps only because the LVT tree is 90 ps shorter. The constraint,
not the layout, has to change for a margin there.

Not checked here: timing with another placement seed, and the hold buffers
that a lower hold margin at global route would save.
