Run 11: baseline of the 1.1 GHz grade
=====================================

``make speed-baseline THREADS=4`` at commit 4845fce. It copies the tree, applies
``eco/eco1.patch``, sets the ``clk`` period and the one-period crossing bounds of
``constraints/pfu_func.sdc`` to 909 ps, and runs synthesis and the flow through placement in
the frozen floorplan. It then classes the endpoints within 100 ps of failing with
``flow/endpoint_classes.tcl``, both in that placed design (ideal clocks) and in the routed
release 1.0 database timed at 909 ps with its tree and extracted wires.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - 1.1 RTL placed at 909 ps
     - 1.0 routed, timed at 909 ps
   * - worst setup slack
     - -70.6 ps
     - -76.5 ps
   * - total negative slack
     - -634 ps
     - not computed
   * - failing endpoints
     - 48
     - 369
   * - cells (the flow's count)
     - 39,790
     - 42,517 (tree, repairs and fill)
   * - SLVT share
     - 4.21 %
     - 3.57 %
   * - scan flops
     - 9,082 in 12 chains (755 to 757)
     - 9,072

Classes, worst slack in ps and failing endpoints:

.. list-table::
   :header-rows: 1
   :widths: 20 18 18 44

   * - class
     - placed
     - routed 1.0
     - worst path
   * - ports
     - +63.6 / 0
     - -68.4 / 92
     - ``m_axi_rvalid`` to the R input buffer entries
   * - tag compare
     - +85.8 / 0
     - +28.2 / 0
     - hit event to the hit counter
   * - SRAM read
     - above +100
     - above +100
     -
   * - SRAM address
     - +26.0 / 0
     - -26.0 / 16
     - ``block_read`` of the walker to the ``u_fill0`` address
   * - 512-bit transport
     - above +100
     - above +100
     -
   * - rebase
     - -31.6 / 47
     - -76.5 / 194
     - tile origin to stage 1 (placed), stage 1 to the stage 2 sum (routed)
   * - handshakes
     - -70.6 / 1
     - -53.8 / 67
     - lockup latch to the first core flop (placed), ``read_word`` to
       ``read_left`` in the walker (routed)

Paths read
----------

* Rebase stage 1 (placed): ``u_decode.tile_x_q[30]`` to
  ``u_rebase.g_pair[3].g_dual.partial_q[24]`` arrives at 878 ps against
  846.5. The multiplier's digit decoding takes the first 216 ps (an OR3 with a
  fan-out of 22), then comes a tree of full adders and a carry-propagate adder
  of about 320 ps.
* Rebase stage 2 (routed 1.0): ``partial_q[1]`` to ``setup_q[92]`` is a chain
  of 16 full adders, launched at 266 ps of clock latency behind the stage 1
  clock gate and captured at 225 ps behind the stage 2 gate.
* ``m_axi_rvalid``: the input enters at 821 ps, passes two AND gates and a
  buffer tree with fan-outs of 16, 29 and 15 to the data enables of the R
  input buffer, and then three hold buffers (120 ps at SS), which the minimum
  input delay of 0 calls for.
* The walker's segment step: ``read_word`` gives the room in the beat, a
  compare with ``read_left`` picks the segment size, and an 18-bit subtract
  follows, all in one cycle.
* The lockup latch (placed): the timer pairs an ``hclk`` falling edge with a
  ``clk`` rising edge 23 ps later, because 909 and 2,500 ps have no common
  period within reach.

Also tried
----------

Synthesis against 840 ps, by hand in a copy, with placement at 909 ps: the
synthesizer reported the 840 ps met with 472 more cells, but the placed rebase
stage 1 came out at -88.6 ps and stage 2 at +25.5 ps, both worse than the run at
909 ps. A tighter synthesis clock is therefore not the fix.

What followed
-------------

The plan in doc/speed_1g1.rst: a carry-save rebase, the input slots loaded
while ready is high, the walker's segment step in parallel, and a crossing
bound for the lockup latch. Nothing was routed in this run.
