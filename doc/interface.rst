Inishbofin-PFU interface
========================

The block has three ``clk`` interfaces (tile command in, AXI4 read master,
setup out), an AHB-Lite slave on ``hclk``, and clock, reset and scan ports.
Field layouts of ``tc_data``, list words, records and ``rs_data`` are in the
specification's Formats section. Directions are seen from the block.


Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 20 7 7 12 54

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - core reset, active low. Asserted asynchronously, released on a ``clk``
       edge. Also the ARESETn of the AXI interface.
   * - ``hclk``
     - in
     - 1
     -
     - fabric clock, 400 MHz, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - fabric reset, active low, taken synchronously. ``hclk`` runs while it is
       low.
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, low in ``func``
   * - ``scan_mode``
     - in
     - 1
     -
     - test mode, high throughout ``shift``, low in ``func``
   * - ``scan_in``
     - in
     - 12
     - shift
     - scan chain inputs
   * - ``scan_out``
     - out
     - 12
     - shift
     - scan chain outputs
   * - ``tc_valid``
     - in
     - 1
     - ``clk``
     - tile command valid
   * - ``tc_ready``
     - out
     - 1
     - ``clk``
     - tile command ready, registered
   * - ``tc_data``
     - in
     - 64
     - ``clk``
     - tile command (X, Y, list word address, count)
   * - ``m_axi_arvalid``
     - out
     - 1
     - ``clk``
     - read address valid, registered
   * - ``m_axi_arready``
     - in
     - 1
     - ``clk``
     - read address ready
   * - ``m_axi_araddr``
     - out
     - 32
     - ``clk``
     - byte address of a 64-byte block, bits 5:0 always 0
   * - ``m_axi_arid``
     - out
     - 6
     - ``clk``
     - fill buffer entry that the read owns
   * - ``m_axi_arlen``
     - out
     - 8
     - ``clk``
     - constant 8'd1 (two beats)
   * - ``m_axi_rvalid``
     - in
     - 1
     - ``clk``
     - read data valid
   * - ``m_axi_rready``
     - out
     - 1
     - ``clk``
     - read data ready, registered
   * - ``m_axi_rdata``
     - in
     - 256
     - ``clk``
     - read data beat
   * - ``m_axi_rid``
     - in
     - 6
     - ``clk``
     - ID of the beat's read
   * - ``m_axi_rresp``
     - in
     - 2
     - ``clk``
     - response, anything but 2'b00 (OKAY) counts as an error
   * - ``m_axi_rlast``
     - in
     - 1
     - ``clk``
     - marks beat 1 of a read
   * - ``rs_valid``
     - out
     - 1
     - ``clk``
     - setup valid, registered
   * - ``rs_ready``
     - in
     - 1
     - ``clk``
     - rasterizer ready
   * - ``rs_data``
     - out
     - 544
     - ``clk``
     - setup, registered
   * - ``ahb_hsel``
     - in
     - 1
     - ``hclk``
     - slave select
   * - ``ahb_haddr``
     - in
     - 8
     - ``hclk``
     - byte address in the block's 256-byte window, bits 1:0 ignored
   * - ``ahb_htrans``
     - in
     - 2
     - ``hclk``
     - transfer type, NONSEQ or SEQ starts a transfer
   * - ``ahb_hwrite``
     - in
     - 1
     - ``hclk``
     - 1 for a write
   * - ``ahb_hsize``
     - in
     - 3
     - ``hclk``
     - ignored, every transfer is a word access
   * - ``ahb_hwdata``
     - in
     - 32
     - ``hclk``
     - write data, in the data phase
   * - ``ahb_hready``
     - in
     - 1
     - ``hclk``
     - bus ready, qualifies the address phase
   * - ``ahb_hreadyout``
     - out
     - 1
     - ``hclk``
     - always 1 (zero wait states)
   * - ``ahb_hrdata``
     - out
     - 32
     - ``hclk``
     - read data, registered, valid in a read's data phase
   * - ``ahb_hresp``
     - out
     - 1
     - ``hclk``
     - always 0 (OKAY)

In ``shift`` both clocks run at 100 MHz, and each chain shifts on the clock of
its flops. ``scan_out`` reads 0 in the RTL because the chains are stitched in
the flow.


Tile command and setup ports
----------------------------

``tc_`` and ``rs_`` follow the usual valid/ready rules. A transfer takes place
at a ``clk`` edge at which valid and ready are both high.

* The sender holds valid high and data stable until the transfer. The block
  does so on ``rs_``, and the tiling engine must do so on ``tc_``.
* Ready may be high without valid, and may rise or fall in any cycle. The
  block's ``tc_ready`` is a register and does not depend on ``tc_valid`` in the
  same cycle. The rasterizer may drive ``rs_ready`` as it likes, for any number
  of cycles.
* ``tc_ready`` is low while the tile queue is full and during a pass change,
  from the edge after the core copies a configuration payload until right
  after the adoption. It is also low during and after a core reset until the
  first adoption.
* Setups leave in tile order and in list order within a tile. The last setup of
  a tile has bit 536 set. A tile of count 0 produces nothing on ``rs_``.
* ``rs_valid`` and ``tc_ready`` fall asynchronously when ``rst_n`` falls. This
  is the only case in which ``rs_valid`` falls without a transfer.


AXI read master
---------------

The block issues reads only. Each read is a two-beat INCR burst of 256-bit
beats on a 64-byte aligned address, either a list block or a record fill.

* ``m_axi_arlen`` is the constant 8'd1 in every bit, because every read has two
  beats. ARSIZE (32 bytes), ARBURST (INCR), ARCACHE, ARPROT and ARLOCK are not
  ports, and the interconnect supplies them.
* ``m_axi_arvalid``, ``m_axi_araddr`` and ``m_axi_arid`` are registers. Once
  ``m_axi_arvalid`` is high it stays high, with address, ID and length stable,
  until ``m_axi_arready``. The only exception is a core reset, which clears
  ``m_axi_arvalid`` and ``m_axi_rready`` asynchronously.
* A two-entry skid buffer feeds the AR registers, so a read can leave at every
  edge at which ``m_axi_arready`` is high.
* After a tile command handshake at edge t, ``m_axi_arvalid`` can be high for
  the tile's first list block from edge t+2, so the earliest AR handshake for
  it is at t+3.
* ``m_axi_arid`` is the fill buffer entry that the read owns. No ARID is reused
  until both beats of its read have been accepted, so at most 64 reads are
  outstanding and each has its own ID. The testbench must not rely on ARID
  values beyond this.
* When a record fill and a list block read are both waiting, the next AR is
  the fill. A list read already on the channel stays there until it is taken.
  Fills leave in the order of their misses and list reads in list order.
* The block accepts beats of different IDs interleaved and in any order. The
  two beats of one ID come in order, and ``m_axi_rlast`` marks the second. The
  beat with ``rlast`` low holds bytes 0 to 31 and goes to ``u_fill0``, and the
  beat with ``rlast`` high holds bytes 32 to 63 and goes to ``u_fill1``.
* ``m_axi_rready`` is a register. Outside a core reset it is low only while the
  two-entry R input buffer is full. That happens after a cycle in which the
  beat at the head of the buffer was held back (a read had its fill SRAM) and a
  new beat was taken. ``m_axi_rready`` rises at the edge that writes the head
  beat, so it is low for exactly one cycle unless reads hold the head beat back
  again.
* A beat with ``m_axi_rresp`` other than OKAY is used as returned, whether it
  belongs to a list block or a record. The error counter increments once per
  such beat.
* A beat whose ``rid`` has no read outstanding, or an ``rlast`` on the wrong
  beat, is a protocol error of the interconnect, and its outcome is undefined.
  The RTL writes such a beat into the entry that ``rid`` names.

The record of ID i is read at ``record_base + i * 64`` (32-bit wrap). A list of
``count`` words (count at least 1) from word address a is read as the blocks from
``(a * 4) & ~63`` up to the block holding word ``a + count - 1``, one read per
block in ascending order.


AHB-Lite slave
--------------

The slave has zero wait states. A transfer starts in an address phase with
``ahb_hsel``, ``ahb_htrans[1]`` and ``ahb_hready`` high, and its data phase is
the next cycle. ``ahb_hreadyout`` is always 1 and ``ahb_hresp`` always 0
(OKAY). Cycles without such an address phase are idle. Every transfer is a
word access whatever ``ahb_hsize`` says, so a byte or halfword write writes the
whole register from ``ahb_hwdata[31:0]``. The register is chosen by
``ahb_haddr[7:2]``.

.. list-table::
   :header-rows: 1
   :widths: 9 17 9 8 8 49

   * - offset
     - register
     - bits
     - access
     - reset
     - meaning
   * - 0x00
     - EPOCH
     - 2:0
     - RW
     - 0
     - render pass epoch. Bits 31:3 read 0.
   * - 0x04
     - RECORD_BASE
     - 31:6
     - RW
     - 0
     - byte address of record 0, 64-byte aligned. Bits 5:0 read 0.
   * - 0x08
     - STATUS.PENDING
     - 0
     - RO
     - 1
     - a written EPOCH or RECORD_BASE value, or the reset payload, is not yet
       adopted by the core
   * - 0x08
     - STATUS.RERR
     - 1
     - RO
     - 0
     - 1 while the error count is not 0. Bits 31:2 read 0.
   * - 0x0C
     - HIT_COUNT
     - 31:0
     - RO
     - 0
     - lookups that hit, wrapping
   * - 0x10
     - MISS_COUNT
     - 31:0
     - RO
     - 0
     - lookups that missed, wrapping
   * - 0x14
     - ERROR_COUNT
     - 31:0
     - RO
     - 0
     - R beats with a response other than OKAY, wrapping
   * - 0x18 to 0xFC
     - none
     - 31:0
     - RO
     - 0
     - read 0, writes ignored

Writes to read-only registers are ignored. A write to EPOCH or RECORD_BASE
starts a pass change, even when it writes the value already held.

PENDING reads 1 from the data phase of a write to EPOCH or RECORD_BASE until
the core has adopted the values written, and from the release of ``hresetn``
until the core has adopted the reset payload. Its reset value is therefore 1.
A read whose address phase is the data phase of such a write already returns
the written value with PENDING at 1.

A core reset sets PENDING as well. Within four ``hclk`` cycles after ``rst_n``
falls PENDING reads 1, and it stays 1 until the core has pulled the current
values again and adopted them. Before the pull arrives, for about 3 ``hclk``
cycles and 1 ``clk`` cycle after the core reset asserts, PENDING can still read
0, while ``tc_ready`` is already low.

Each lookup counts once, as a hit or a miss, in the cycle after its compare
edge. A lookup that hits an entry whose fill is still pending counts as a hit.
The counters live in the core domain and reset with ``rst_n`` only. The AHB
side reads a free-running snapshot of all three, sampled in the same core
cycle. A counter read lags the core's counts by about 4 ``hclk`` and 4 ``clk``
cycles. After a fabric reset the first snapshot arrives about 15 ``hclk``
cycles after release, and the counters read 0 until then.


Where requests meet
-------------------

The specification gives the mechanism behind each case. The testbench checks
the outcome given here.

Cache and pipeline
~~~~~~~~~~~~~~~~~~

The cache behaves as if lookups ran one at a time in list order, with the
replacement rule of the specification. A record read leaves for an ID exactly
when such a sequential model misses, and the counters match it.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - lookup right behind a miss in the same set, before the tag write
     - sees the allocation as written, because the old word of the way being
       written is masked. It hits if it has the same tag and misses if its ID
       held the evicted way. No lookup is repeated.
   * - miss right behind a miss in the same set
     - never takes the way that the first miss is writing as its victim
   * - lookup that would read the tags at the edge of a tag write
     - starts one cycle later and reads the written word
   * - lookup two or more behind a miss in its set
     - reads the tag SRAMs after the write
   * - two lookups of one ID in a row, the first a miss
     - one record read. MISS_COUNT and HIT_COUNT each increase by 1, and two
       equal setups leave in order.
   * - hit on an entry whose fill is pending
     - no read. The setup leaves after the miss's setup, from the same record.
   * - hit to the same set and way right after its own miss issues
     - does not issue in the next slot. It reads the installed record.
   * - any issue in the slot of a miss's install write
     - none issues there

Memory port and fill SRAMs
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - fill SRAM read (retire or list) and R beat write on one fill SRAM at
       one edge
     - the beat waits in the R input buffer, and ``m_axi_rready`` follows the
       rule of the AXI section
   * - walker list read and retire read on one fill SRAM
     - the list read waits a cycle. Neither starves the other.
   * - list block read and record fill both waiting for AR
     - the fill goes first, unless the list read is already on the channel
   * - R beats of several reads
     - any interleaving and order accepted
   * - R beat with an error response
     - data used as returned, ERROR_COUNT increases by 1, STATUS.RERR reads 1
       after the next snapshot

Configuration
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - EPOCH or RECORD_BASE write during traffic
     - tiles accepted up to and including the edge at which the core copies
       the payload finish with the old values. Later tiles use the new ones.
   * - write while a pass change is in progress (during a drain)
     - accepted at once. The core finishes the change it copied and then makes
       a second one with the registers' values. PENDING stays 1 until the
       second is adopted.
   * - two EPOCH writes in a row
     - the core ends with the second value. Whether it adopts the first on the
       way is free.
   * - RECORD_BASE write in the cycle the core takes the payload
     - not torn. The core adopts the complete earlier payload and then the new
       one.
   * - AHB write while a crossing is pending
     - zero-wait OKAY. The register reads the new value at once and it is sent
       after the current handshake.
   * - read in the data phase of a write to the same register
     - returns the written value
   * - STATUS read in the data phase of an EPOCH or RECORD_BASE write, or
       later
     - PENDING reads 1 until the adoption
   * - counter read while counting
     - returns the latest snapshot, with the lag given above. Successive reads
       never go backwards, except when the counter wraps or either domain
       resets.

Resets
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - ``rst_n`` falls with transfers offered
     - no transfer on ``tc_``, ``m_axi_`` AR or R, or ``rs_`` from the cycle in
       which ``rst_n`` falls. A setup held in the output register is lost, and
       the rasterizer resets too.
   * - core reset alone, in mid-traffic
     - every tile, read and setup in flight is dropped, and the interconnect
       drops its outstanding reads. The counters restart from 0. The AHB slave
       keeps working and EPOCH and RECORD_BASE keep their values.
   * - first cycle after ``rst_n`` rises
     - ``tc_ready`` is low. It rises once the core has pulled and adopted the
       current EPOCH and RECORD_BASE (the specification's Core reset section
       gives the time), and the first tile then runs with the values software
       reads back. ``m_axi_arvalid`` and ``rs_valid`` stay low until there is a
       read or a setup.
   * - core reset during a pass change
     - after release the core serves the pending request and its pull, and ends
       with the registers' values
   * - fabric reset alone, in mid-traffic
     - EPOCH and RECORD_BASE return to 0 and PENDING reads 1. The core finishes
       what it holds, then adopts epoch 0 and record base 0 after a drain.
       Counters read 0 until the first snapshot after release, then the core's
       counts.
   * - fabric reset during a pass change (request held or drain running)
     - the core first adopts the old values whole, then the reset payload,
       with a drain and sweep for each. Tiles accepted in between use the old
       values.
   * - AHB transfer while ``hresetn`` is low
     - ``ahb_hreadyout`` high with OKAY, the transfer is ignored, and a read
       returns 0. The bus is in reset too and should issue none.
   * - first AHB transfer after ``hresetn`` rises
     - accepted. A read returns the reset values (PENDING 1). A write to
       EPOCH or RECORD_BASE takes effect, and the core ends with the written
       value after the reset payload or in its place.
   * - AHB access during a core reset
     - answered normally. Counters return the last snapshot.


Reset rules at the boundary
---------------------------

``rst_n`` is the ARESETn of the AXI interface. The interconnect port facing the
block resets with it, so no read is outstanding and no beat arrives for an
earlier read after a core reset. The tiling engine's and the rasterizer's logic
facing this block must also reset with ``rst_n``, because the block clears
``tc_ready`` and ``rs_valid`` asynchronously.
