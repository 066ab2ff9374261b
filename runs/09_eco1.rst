ECO 1: error count clear on the routed 1.0 database
====================================================

ECO 1 (doc/eco1.rst) makes a write to ERROR_COUNT clear the core's error
count. ``make eco`` at commit a01d871 synthesized the patched RTL, listed the
fan-in cones of the 96 changed registers and the ten new ones (543 cells),
and replaced the old cones in the routed 1.0 database with every 1.0 cell
locked. ``signoff run signoff/pfu_eco1.toml --record`` on the result gave
SIGNOFF PASS with 29 checks, ``lock`` and ``frozen`` among them, and wrote the
``pfu_eco1`` rows of runs/signoff.csv (commit 9dbef2f). The own checks of the
ECO database (``make eco-checks``) passed on the same build.

What changed
------------

From the ECO stage's report (build/eco1/pd/reports/eco.txt) and the sign-off
command's frozen figures:

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - figure
     - value
     - content
   * - cells added
     - 703
     - 543 cone cells, the 10 registers, 125 hold buffers, 12 slew buffers
       and 13 other repair buffers, all named ``eco1_*`` but the registers
   * - cells removed
     - 271
     - 247 synthesized cells of the old cones and 24 buffers that the 1.0
       repairs had put there
   * - cells resized, cells moved
     - 0, 0
     - every 1.0 cell was locked and held in size
   * - nets rerouted (sign-off)
     - 2,051
     - within the plan's 2,800; the stage itself changed the pins of 1,326
   * - router violations
     - 0
     -
   * - chain 0
     - 766 flops
     - seven ``hclk`` flops in its fabric part, three ``clk`` flops in its
       core part; the other chains keep 756

The other cells of the old cones stay, because they also feed registers that
did not change (inverters at flop outputs, mostly).

Timing before and after
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - sign-off slack, ps
     - 1.0 (run 08_release)
     - ECO 1 (this run)
   * - setup at SS / TT / FF
     - +23.0 / +149.1 / +213.3
     - +22.7 / +149.6 / +213.4
   * - hold at FF / SS
     - +10.3 / +35.5
     - +10.3 / +35.5
   * - placed cells
     - 40,454
     - 40,886
   * - power at the workload
     - 60.3 mW
     - 60.4 mW (estimate)

The worst setup path is still the rebase carry chain from
``u_rebase.g_pair[0].g_dual.partial_q[1]`` to ``u_rebase.setup_q[92]``, which
the ECO did not touch. It lost 0.3 ps to the rerouted neighbours. The worst
path that the report lists into changed logic is ``ahb_hready`` to
``u_ahb_regs.ahb_hrdata[6]`` at +737 ps on the fabric clock. The worst hold
path, ``u_out_port.buffer2_q[7]`` to ``u_rebase.setup_q[10]`` at FF, is a 1.0
path.

What failed on the way
----------------------

- The first full sign-off of the ECO failed ``electrical`` (port_buffers):
  the new cone read 40 AHB inputs straight from their ports. The stage now
  connects new logic behind an input's port buffer, and never removes one.
- The same run failed ``frozen`` on an exception that matched nothing: added
  logic cells change no frozen item, so only removed cells and the new
  registers are listed.
- In the identity trial the repairs' own legalization moved 20 cells of 1.0
  by a site or two. The stage now locks every old cell around the repairs
  too.
- A trace of the request path showed ten hold buffers on
  ``clear_req`` to its synchronizer: the patch had no crossing bound for the
  new handshake, and then the stage read the constraints before the new
  registers existed. Both are fixed; the path now has no buffer.

Not checked here
----------------

The mutant run on the changed lines and the release bars ran in the release
run (runs/10_release_1_1.rst). The identity trial that set the plan's bounds
(656 cells added, 2,044 nets rerouted) is described in doc/eco1.rst and was
not kept as a run of its own.
