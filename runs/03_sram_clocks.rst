SRAM clocks on the register tree
================================

The plan clocks the ten SRAMs slightly ahead of the registers that launch
into them, so that the 50 ps hold of their inputs needs no delay cells. The
SRAM clock pins are taken off ``clk`` before the tree is built, so that the
tree builder balances registers only, and are joined to the tree afterwards.
These runs decided how they are joined. Each ran ``flow/cts.tcl`` on the same
placement with ``-max_skew 25``; the figures are from the placement estimate at
SS.

Cause
-----

The first version hung each SRAM clock pin directly on the net that feeds the
leaf buffer nearest to it. Near the fill SRAMs the nearest such buffer sat on
a trunk net, so both fill SRAMs landed on ``clknet_leaf_0_clk`` with a wire of
about 90 um between them::

    clkbuf_leaf_2_clk/A  250.00  284.80  -34.80 (VIOLATED)
    [INFO RSZ-0046] Found 2219 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 5212 hold buffers.

A macro clock pin loads 25 fF, as much as a whole leaf cluster of registers,
so the branch behind it slowed and skewed the registers on it.

Fix
---

Each SRAM now gets a BUFx8 of its own at its clock pin. The buffer is fed from
the tree net within 30 um whose arrival lies closest to the mean register
arrival less the lead (30 ps) and one buffer stage. The pin's arrival is then
measured, and the feed is moved to make up the error, twice; an SRAM that no
feed reaches late enough gets a second buffer.

.. list-table::
   :header-rows: 1

   * - version
     - cells
     - hold buffers
     - SRAM lead over the registers (ps)
   * - pin on the nearest leaf buffer's feed
     - 46,029
     - 5,546
     - not measured; 285 ps slew on a trunk branch
   * - own buffer, one choice of feed
     - 41,735
     - 1,579
     - data 21 to 29, tags 8 to 33, ``u_fill0`` 100, ``u_fill1`` -23
   * - own buffer, feed corrected
     - 41,706
     - 1,482
     - data 27 to 29, tags 8 to 37, fills 54 and 69

After routing and extraction in the second full pass (``05_second_route``)
the registers arrive at 240 to 271 ps at SS and the SRAMs at 217 to 246 ps,
13 to 39 ps ahead of the register mean. Paths into the SRAM inputs keep their
hold without padding, and the worst setup path into an SRAM
(``u_fill0`` address) still meets.
