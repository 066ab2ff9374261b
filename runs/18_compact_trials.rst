Compact outline: floorplan trials
=================================

These trials settled the floorplan of ``pfu_compact`` (doc/compact.rst). All
ran the flow of the compact copy at eight threads on the first synthesis of
the 1.3 RTL at 1.000 ns (32,999 cells), in the outline of 162.054 x 129.600 um
that the plan derives. The floorplan report of every trial gave the same
outline figures: ``utilization 69.99 % of the core``, cell area 4,989.4 um^2,
scan growth 662.1 um^2, taps 70.7 um^2 and macros 8,977.0 um^2.

Trial 1: columns east of the data SRAMs
---------------------------------------

The east pins kept their 1.0 heights (15.5 to 120.1 um, 0.192 um apart) and
the bit-slice columns ran, as in 1.0, from the east edge to 3 um east of the
last data SRAM. That left them a strip of 16.4 um. The bit-slice stage
stopped::

    Error: bitslice.tcl, 415 no room for u_out_port.rs_data\[12\]$_DFF_P_ (column 0, rs_data[12]) near y 17.772 um

With the error turned into a message for the trial only, 312 registers found
no room. The stage reported 3,985 column registers in four columns, which need
about 13 um of every row over the pins' span. The columns now run to 3 um east
of ``u_data2``, across the rows above the east pair, and the east pins moved up
beside those rows.

Trial 2: east pins two tracks apart
-----------------------------------

449 east pins stood 0.096 um apart beside the open rows and 97 pins 0.288 um
apart beside ``u_data3``. Placement and the tree met timing, but the global
route after the repair overflowed:

.. code-block:: text

    [WARNING GRT-9012] 10% of the die asks for more than detailed routing can fill, up to 145% near (142.5, 76.4) um.
    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

All 179 overflowing gcell edges were horizontal, and all but a few at the foot
of ``u_data1`` lay between x = 140 and 160 um and y = 70 and 130 um, between
column 1 (the rebase result and the three output buffer entries, four flops a
bit) and column 0 (the output register). At 0.096 um a row carries 2.8 bits
against 1.4 in 1.0, so twice the east-west wires. The pins beside the open
rows went back to 1.0's 0.192 um.

Trial 3: 1.0's pitch beside the open rows
-----------------------------------------

225 pins stood 0.192 um apart and 321 pins 0.240 um apart, the top one at
130.572 um, and ``u_fill1`` still faced west. Global routing converged with
no overflow and the detailed router left no violation. The tightest place
before the route, 126% at (50.2, 0.0) um, was the foot of ``u_data1``, where
both fill SRAMs' pins share the slot. The design review of the plan then moved
``u_fill1`` to MY, facing ``u_data2``, and the top east pin to 129.756 um
(doc/design_review.rst, c4 and c9). That is the layout of run 19.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure (own reports, SS)
     - trial 2
     - trial 3
     - run 19 layout
   * - placed setup, utilization
     - +41.1 ps, 71.90%
     - +46.2 ps, 71.87%
     - +46.5 ps, 71.67%
   * - die over 100% at placement
     - 4.1%
     - 2.2%
     - 0.7%
   * - setup after the tree
     - +26.4 ps
     - +30.2 ps
     - +26.8 ps
   * - setup at global route, after repair
     - overflow
     - +22.1 ps
     - +6.3 ps
   * - detailed route violations
     - not run
     - 0
     - 0
