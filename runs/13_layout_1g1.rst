Run 13: the layouts of ``pfu_1g1``
==================================

``make speed THREADS=8`` took the 1.2 RTL of run 12 (attempt C) through the
tree, routing, the timing ECO stage, fill and GDS, and the project's own
checks and the sign-off command's checks ran on the result. Each of the first
two layouts showed a fault that changed the RTL or the flow, and the third is
the one that went on to the release.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure (own reports, SS)
     - first layout
     - second layout
     - third layout
   * - placed setup, hold (ideal clocks)
     - +29.3, +10.1 ps
     - +44.1, +8.9 ps
     - +25.1, +13.7 ps
   * - after the tree: setup, hold
     - +26.6, +5.6 ps
     - +26.6, +7.9 ps
     - +21.0, +5.7 ps
   * - utilization placed, after the tree
     - 54.83, 55.66 %
     - 54.91, 55.86 %
     - 54.91, 55.58 %
   * - global route after repair: setup
     - +17.7 ps
     - +15.7 ps
     - +13.1 ps
   * - routed and extracted: setup, hold
     - +22.7, +5.8 ps
     - +22.8, +12.3 ps
     - +36.5, +11.5 ps
   * - timing ECO stage
     - nothing to mend
     - nothing to mend
     - one driver resized, two nets rerouted
   * - router violations
     - 0
     - 0
     - 0
   * - cells, utilization, SLVT share (final)
     - 43,298, 55.90 %, 6.40 %
     - 44,152, 56.13 %, 5.76 %
     - 43,210, 55.79 %, 5.20 %
   * - bit-slice registers off their columns
     - 0
     - 1
     - 0

On the third layout, ``signoff run signoff/pfu_1g1.toml --record`` (8 jobs,
13 minutes) ended in SIGNOFF PASS with 29 checks passed and wrote the
figures of ``pfu_1g1`` to runs/signoff.csv. In its own timing setup is
+42.4 ps at SS, +128.9 at TT and +171.2 at FF, and hold +10.7 ps at FF and
+29.9 at SS. Power at the workload is 67.5 mW (estimate), and the static drop
1.68 % on VDD and 1.28 % on VSS. The port registers of ``clk`` sit at a mean of
245.9 ps at SS, within 10.3 ps of it. Coverage is 99.57 % of lines and
99.70 % of branches: the one branch missed is the head of the retire queue
loaded from an arriving result while the head issues and the queue is empty
(rtl/pfu_retire.sv, unchanged since 1.0). Release 1.1's coverage, with the
same bench at 1.0 ns (run 10_release_1_1, 100 % of lines and branches), held
it, so the shorter period moves the bench's
events against each other and the case no longer arises. The mutant draw caught 29 of 30 and 19 of 20.

On the first layout, the sign-off command's layout, logic and timing checks
(``--only``, 22 checks) all passed, antenna being not applicable, with setup
+28.6 ps and hold +5.8 ps in its own timing, 67.6 mW, and ``frozen`` passing
on ports, pins, pin order and outline against the routed 1.0 DEF. A whole
sign-off run with ``--record`` on the second layout also ended in SIGNOFF
PASS.

Findings
--------

* First layout, hand-off: the model arc check failed. The SS view put the
  setup of ``m_axi_rvalid`` at 8.3 ps where the block needs 16.7 ps (8.4 ps
  optimistic, against the 1 ps allowed), and a probe over more ports found
  ``tc_valid`` 2.7 ps optimistic too. Release 1.0's views were at most 0.1 ps
  optimistic on the same ports. With the data enables gone (doc/speed_1g1.rst,
  Ports), the worst path from each valid bit ran through the adder of a slot
  count, and the view leaves out part of that path's delay. Both counts now
  step by a select, and the check compares every handshake port of the three
  interfaces instead of seven arcs.
* First layout, hand-off: the SDC check failed on ``rst_n``. The constraint
  writer had merged its 909 ps bound with that of the lockup latch into one
  ``-from`` list, which the check did not read. The check now reads such
  lists.
* Second layout: the bit-slice check found ``u_decode.tile_x_q[31]`` 2.3 um
  from its bit after the tree, and none off at placement. Both the placement
  script and the check give each cell the output bit it reaches through the
  fewest cells, but broke ties by the order of the search, in which a buffer
  puts its driver late. Repair after the tree added and removed buffers, and
  the tie went another way. Both scripts of the 1.2 copy now take the lowest
  bit among the ties and treat buffers and inverters as part of their load,
  so that repair that only buffers leaves the bit as it was. A trial that
  kept the logic's form in repair after the tree (``-skip_pin_swap``) left two
  registers off and 7 ps less setup slack, and was dropped. Release 1.0 keeps
  its scripts, so its layout is unchanged.
* Third layout: one driver (``rebuffer3852``, INVx1 before an SRAM write data
  pin) broke the 250 ps slew limit with 307 ps after detailed routing. The
  timing ECO stage's design-rule repair first rebuffered the net, and the new
  INVx1 broke the limit the same way, because it was judged on an estimated
  wire. The stage now gives each violating net a driver two sizes stronger
  on the same wire, reroutes the touched nets and extracts again, for up to
  three rounds. One round cleared it.

Paths read
----------

* Third layout, worst setup at SS: rebase stage 1
  (``g_pair[1].g_dual.product_q[25]``) at +36.5 ps. No class fails.
* Third layout, worst hold: the scan input of ``u_out_port.buffer1_q[181]``
  at +11.5 ps at FF, and +32.0 ps at SS.
* The second layout stood at 56.13 %, above the floorplan check's 56.0 %
  ceiling, with 942 more cells than the third. The third, with the new tie
  rule, placed the same netlist at 54.91 % and needed less repair after the
  tree.

The project's own checks (``make speed-checks``) passed on the third layout
and failed on each bad input: floorplan and pins against the table,
bit-slice columns (0 off), four-state reset, scan shift, the walker's ready,
the spares (468 found) and every hand-off view, with the abstract equal to
release 1.0's (0 differences) and the views at most 0.1 ps optimistic.
