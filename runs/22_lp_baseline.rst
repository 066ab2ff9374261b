Power baseline of release 1.5
=============================

This run is the baseline that doc/power_lp.rst plans from: the 1.3 copy with
``lp/lp_base.patch`` (constraints at 1.000 ns, the whole spare table of
release 1.2) laid out in the 1.1 outline by ``make lp-baseline-layout`` at
eight threads, and the sign-off command's power check on it alone
(``signoff run signoff/pfu_lp_base.toml --only power --out
build/signoff_lp_base -j 6``). It was run on this build, not from a clean
clone, and it is no release level. The activity report and the clock tree
report were made on the same copy and database.

.. code-block:: text

    PASS  power        4 of 4 items passed, 339 s
            note: activity comes from a run without cell delays, so glitch power is left out
    figures: power_mw=62.498
    SIGNOFF PARTIAL pfu_lp_base (not signed off): 1 passed; not run: lock, design, ...

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - figure
     - value
   * - flow's final timing at SS (own report)
     - setup +28.8 ps, hold +4.5 ps
   * - placed cells, SLVT share
     - 42,545, 4.47 %
   * - power at the workload (sign-off)
     - 62.50 mW
   * - macros, of which the limits' drop-analysis power
     - 38.89 mW, 10.20 mW
   * - sequential, combinational, clock
     - 11.23, 8.65, 3.73 mW
   * - leakage
     - 1.31 mW (macros 1.29, standard cells 0.02)
   * - standard cells (``lp/power_table.py``)
     - 23.61 mW: registers 11.16, clock tree 3.72, repair 5.16, gates 3.49,
       clock gates 0.01, spares 0.06
   * - clock tree at SS (``make clock-report``)
     - 383 buffers, 8 gates, 8 levels; 8,932 register sinks, 4,514 behind
       a gate; insertion 234.1 to 270.6 ps; macros 27.8 ps ahead
   * - SRAM chip enable duty (``make activity-report``)
     - tags 0.772, data 0.738, fill 0.196
   * - idle flop clocks a cycle in the listed banks
     - 4,175 of about 9,000

The standard cells draw 2.1 mW more than release 1.1's 21.5 mW. The
repair buffers of ``u_fill_buffer`` alone draw 2.18 mW. This record first
said that they carry the fill SRAMs' read bus. The read probes added for
release 1.6 show that 1,212 of them carry the write data from the R input
buffer to the fill SRAMs, which the baseline loads in every cycle
(doc/power_lp.rst, Results). doc/power_lp.rst takes its tables and the
plan's estimates from this run.
