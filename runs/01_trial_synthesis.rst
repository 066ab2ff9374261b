Trial synthesis and the choice of NUM_MAD
=========================================

The first synthesis of the whole block (commit a428e45, ``make synth``) mapped
the RTL to the slow corner's LVT, RVT and SLVT cells with register names and
polarity kept.

.. list-table::
   :header-rows: 1

   * - NUM_MAD
     - cells
     - registers
     - cell area (um2)
     - SLVT share
   * - 10
     - 33,051
     - 9,078
     - 13,755 with macros
     - 4.4 %
   * - 5
     - 30,827
     - 8,908
     - 13,433 with macros
     - 4.8 %

Halving the multiply-add units saves only 2,200 cells, because the products are
narrow (24 or 32 bits by 8) and most of the block is registers. Even at 10 the
count stays below the planned 50,000, so we keep ``NUM_MAD`` at its planned
value of 10, which comes nearest. We add no logic to reach a size.

Synthesis estimated the clock as met with 6 ps to spare. Its plain report, with
ideal clocks and no repair buffers, showed these worst paths by unit::

    u_axi_read     -113 ps  m_axi_rvalid into the 512 R-buffer enables
    u_list_walker   -81 ps  segment_loading to id_value
    u_rebase        -65 ps  u_decode.tile_y_q to product_q
    u_fill_buffer   -43 ps  block_read to beat0_arrived
    u_tag_lookup    -42 ps  epoch to way_valid and the pseudo-LRU

All of them were met after placement (run 02), where repair sized the drivers,
so no RTL change followed. The register count of 9,078 is above the plan's
9,000 and still fits twelve chains of 800.
