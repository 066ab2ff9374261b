Speed grade pfu_1g1 (release 1.2)
==================================

Release 1.2 is the parameter fetch unit for a GPU whose raster pipes run at
1.1 GHz. It has the function of release 1.1, error count clear included, and
drops into the place of release 1.0: same outline, keep-out, corridor, pins and
pin order. It is a new layout, not an ECO. Its level is ``pfu_1g1``, and its
limits are those of ``pfu`` with the ``clk`` period at 909 ps in ``func``. The
SS corner, the 5% OCV, the uncertainties, the port budgets in picoseconds,
``hclk``, ``shift``, the chain limit, the area goal, the IR limit and the layers
are unchanged.

Budget at 909 ps
----------------

The stage budget follows the derivation of the specification (Timing) with
the shorter period:

* 909 ps less 30 ps uncertainty and about 25 ps setup leaves 854 ps,
* the 5% derate turns that into 854 / 1.05 = 813 ps,
* the unshared clock paths cost about 14 ps, so a register-to-register stage
  has about 799 ps for clock-to-output and logic,
* after an SRAM read (240 ps with the typical-view derate) about
  (854 - 240) / 1.05 - 14 = 571 ps remain (estimate, typical-only SRAM views).

Port budgets count from the mean clock arrival at the block's registers, as
sign-off times them, and the top balances its tree to the insertion delay that
the timing views carry. The insertion delay of ``clk`` (about 250 ps) is
therefore not charged against the 500 ps of the AXI outputs. What binds at an
output is clock-to-output, the wire to the pin, the derate and the skew of the
port register against the mean, so 909 - 500 - 30 = 379 ps less about 5% for
the register and its wire. Timed at 909 ps, the routed 1.0 database has its
worst output (``m_axi_rready``) at +82.5 ps and every other output above
+100 ps (run 11). We keep the port registers on the tree like the others and
leave their place to the bit-slice script and the placer. The skew limit of
sign-off at port registers (30 ps on ASAP7) stays the binding figure.

Baseline
--------

Run 11 (runs/11_baseline_1g1.rst) placed the 1.1 RTL, synthesized at 909 ps,
in the frozen floorplan, and also timed the routed 1.0 database at 909 ps to
show what the tree and the wires add. Endpoints within 100 ps of failing are
classed by ``flow/endpoint_classes.tcl``:

.. list-table::
   :header-rows: 1
   :widths: 22 20 20 38

   * - class
     - 1.1 placed, worst / failing
     - 1.0 routed, worst / failing
     - worst path (routed)
   * - SRAM read
     - above +100 / 0
     - above +100 / 0
     - none within 100 ps
   * - SRAM address
     - +26.0 / 0
     - -26.0 / 16
     - walker block read to ``u_fill0`` address
   * - 512-bit transport
     - above +100 / 0
     - above +100 / 0
     - none within 100 ps
   * - tag compare and hit
     - +85.8 / 0
     - +28.2 / 0
     - hit event to the hit counter
   * - rebase stages
     - -31.6 / 47
     - -76.5 / 194
     - stage 1 product to stage 2 sum (routed); tile origin to stage 1
       (placed)
   * - handshakes
     - -70.6 / 1
     - -53.8 / 67
     - segment arithmetic of the walker (``read_word`` to ``read_left``)
   * - ports
     - +63.6 / 0
     - -68.4 / 92
     - ``m_axi_rvalid`` to the R input buffer

The one failing handshake endpoint of the placed baseline is the scan path
from the lockup latch, on ``hclk``, to the first core flop of chain 0. At
1,000 and 2,500 ps the two clocks share a period of 5,000 ps and the closest
edges are 250 ps apart. At 909 ps they share none within reach, the timer
takes edges 23 ps apart, and the path fails by 70.6 ps although it carries
nothing in ``func``.

Fixes by class
--------------

Each fix is judged at placement before the flow goes on. The costs are
estimates until run 12 measures them.

Rebase stages
~~~~~~~~~~~~~

*Cause.* Stage 1 forms A X + C and B Y, each with its own multiplier and a
carry-propagate adder, and stage 2 adds the two results in a second
carry-propagate adder. At 909 ps both stages run out: stage 1 by 31.6 ps
at placement with ideal clocks, stage 2 by 76.5 ps after the tree in the 1.0
database, where the stage clocks (each behind its own clock gate) also cost
41 ps of skew. Synthesis against 840 ps made the placed stage 1 worse
(-88.6 ps), so the synthesizer's own multiplier cannot close it.

*Fix.* Stage 1 keeps the products in carry-save form. The eight rows of A X,
the eight of B Y and C are reduced by full adders to a sum and a carry vector
at the width of the result, and only the low half of the two is added in
stage 1, where the low columns of the tree finish early. Stage 2 adds the high
halves with the low half's carry. No carry-propagate adder then spans more
than half the result in either stage.

*Cost.* Latency unchanged (seven cycles from the lookup to ``rs_valid``).
Registers per edge fall from 65 to 52 and per plane from 81 to 64, 73 fewer in
all. The full adders of the merged tree replace the two multipliers, for a
few hundred more cells. No SLVT is planned on these paths. Power changes
little.

*Why not a third stage.* Hits leave in 7 cycles of the 9 allowed, so two
stages are free in latency, but not in registers. A third rebase stage holds
every pass-through field once more (340 registers) and the split sums
(about 270), and the output buffer needs a fourth entry (544 registers) so
that ``advance`` still comes from registered state (specification, Pipeline).
That is about 1,150 registers on 9,082, against 12 chains of at most 800
flops (9,600).

Handshakes
~~~~~~~~~~

*Cause.* The walker's segment step subtracts a segment size that is itself
chosen by a compare of ``read_left`` with the room left in the beat, so the
compare, a mux and a 18-bit subtract run in series.

*Fix.* Both outcomes are formed at once: at the tile's end ``read_left``
becomes 0 and ``read_word`` moves by the words left, otherwise ``read_left``
loses the room and ``read_word`` moves to the next beat boundary. The compare
only selects.

*Cost.* No register, latency or throughput change.

The lockup latch path gets a crossing bound in the ``func`` constraints like
the other paths between the clocks, with its reason. In ``shift`` both clocks
run at 100 MHz in phase and the path is timed there as before.

Ports
~~~~~

*Cause.* The input valid bits of the AXI R channel and the tile command reach
every data enable of the register slots that they fill: ``m_axi_rvalid`` the
526 flops of the two-entry R input buffer and ``tc_valid`` the command fields
of the tile queue. A buffer tree of three levels, and hold buffers for the
input's minimum delay of 0, sit on a path that has 909 - 550 - 30 = 329 ps.

*Fix.* A slot that ready offers is free, so it loads the port's data in every
cycle in which ready is high, and the valid bit only moves the write pointer
and the count. ``m_axi_rvalid`` and ``tc_valid`` then drive a few flops each.

*Cost.* No register or latency change. The free slot clocks while ready is
high, which costs a little power when the port is idle.

SRAM address
~~~~~~~~~~~~

*Cause.* The fill SRAM address is muxed from three users, and the select
comes from the walker's read request, which is formed from several registered
flags in the same cycle. The SRAMs are clocked 30 ps ahead of the registers for
the 50 ps hold of their inputs, and the address setup pays that lead.

*Fix.* None in the RTL at first. The path passes at placement with 26 ps, so
we judge it after the tree. If it fails there, the fill SRAMs get no lead and
their inputs get hold buffers instead.

*Cost.* None, or the hold buffers of 2 x 6 address pins and the enables.

Tag compare and hit, 512-bit transport, SRAM read
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These keep more than 28 ps in both databases and get no fix.

Flow
----

* Synthesis maps at 909 ps, as the constraints say.
* The placement repairs setup before the tree, so that placed timing at SS,
  with scan, clock gates, OCV and uncertainty, is within 5% of the period
  (45 ps) before the tree is built.
* Every signal pin is placed from flow/pins.csv with FIXED status.
* A spare-cell stage after global placement adds about 1% of the placed cells
  in groups (see Spare cells).
* The bit-slice script traces the 1.2 netlist, so the changed rebase registers
  get their columns from the trace, and fixes them.
* The tree, routing, fill and GDS follow as for release 1.0. The last
  violations are mended by a scripted ECO stage on the routed database.

Releases side by side
---------------------

The tree builds all three releases from one checkout:

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - release
     - source
     - build folder and sign-off configuration
   * - 1.0
     - the tree as it stands
     - ``build/pd``, ``signoff/pfu.toml``
   * - 1.1
     - a copy with ``eco/eco1.patch``, and the ECO on the 1.0 database
     - ``build/eco1``, ``signoff/pfu_eco1.toml``
   * - 1.2
     - a copy with ``eco/eco1.patch`` and then ``speed/pfu_1g1.patch``
     - ``build/1g1``, ``signoff/pfu_1g1.toml``

The 1.2 patch holds the RTL, constraint, flow and document changes of this
note. The testbench is that of 1.1 unchanged, so the patch touches nothing
under ``tb/`` and no model.

Scan chains
-----------

The 1.1 design has 9,082 scan flops in 12 chains (757 in chain 0 with the
lockup latch, 755 to 757 in the others). The rebase change removes 73, so
the chains hold about 751 flops each, below 800. Spare flops stay off the
chains.

Spare cells
-----------

To be written with the spare-cell stage.
