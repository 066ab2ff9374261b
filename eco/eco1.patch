diff --git a/doc/interface.rst b/doc/interface.rst
index 291531b..c31bc51 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -317,7 +317,7 @@ whole register from ``ahb_hwdata[31:0]``. The register is chosen by
      - 1
      - RO
      - 0
-     - 1 while the error count is not 0. Bits 31:2 read 0.
+     - 1 while ERROR_COUNT reads other than 0. Bits 31:2 read 0.
    * - 0x0C
      - HIT_COUNT
      - 31:0
@@ -333,9 +333,10 @@ whole register from ``ahb_hwdata[31:0]``. The register is chosen by
    * - 0x14
      - ERROR_COUNT
      - 31:0
-     - RO
+     - RO, write clears
      - 0
-     - R beats with a response other than OKAY, wrapping
+     - R beats with a response other than OKAY since the last clear or core
+       reset, wrapping. A write of any value clears it.
    * - 0x18 to 0xFC
      - none
      - 31:0
@@ -343,8 +344,9 @@ whole register from ``ahb_hwdata[31:0]``. The register is chosen by
      - 0
      - read 0, writes ignored
 
-Writes to read-only registers are ignored. A write to EPOCH or RECORD_BASE
-starts a pass change, even when it writes the value already held.
+Writes to read-only registers are ignored, except that a write to
+ERROR_COUNT clears the error count. A write to EPOCH or RECORD_BASE starts a
+pass change, even when it writes the value already held.
 
 PENDING reads 1 from the data phase of a write to EPOCH or RECORD_BASE until
 the core has adopted the values written, and from the release of ``hresetn``
@@ -366,6 +368,52 @@ cycle. A counter read lags the core's counts by about 4 ``hclk`` and 4 ``clk``
 cycles. After a fabric reset the first snapshot arrives about 15 ``hclk``
 cycles after release, and the counters read 0 until then.
 
+Clearing the error count
+~~~~~~~~~~~~~~~~~~~~~~~~
+
+A write of any value to ERROR_COUNT clears the core's error count, so that
+software can acknowledge a bus error and watch for the next one without a core
+reset. The write data is ignored. The write completes with zero wait states and
+OKAY, like every transfer, and the fabric side passes the clear to the core by
+a request and acknowledge of its own (the specification's Clocks and
+crossings section).
+
+Cycles are counted from the write's data phase, cycle W (the ``hclk`` cycle in
+which ``ahb_hwdata`` is valid). At ``clk`` = 1.0 GHz and ``hclk`` = 400 MHz,
+with no other clear in progress and the fabric side settled, a clear runs as
+below. The edges are those of zero-delay simulation.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 30 70
+
+   * - when
+     - what happens
+   * - data phase W
+     - a read whose address phase is W returns ERROR_COUNT 0 and STATUS.RERR 0
+   * - edge ending W
+     - the fabric copy of the count is cleared. From here every read returns
+       ERROR_COUNT 0 and RERR 0 until the cleared count shows.
+   * - edge ending W + 1
+     - the clear request rises
+   * - third ``clk`` edge after that
+     - the core clears its count (the clear edge, the fourth edge at most in
+       silicon). An error beat counted at
+       that edge counts after the clear, so the count becomes 1. Beats counted
+       at earlier edges are cleared.
+   * - within 40 ``hclk`` cycles of W
+     - the cleared count shows: reads return the error beats counted from the
+       clear edge on, and RERR is 1 if there are any
+
+The cleared count shows once a counter snapshot that the core took after its
+clear edge has reached the fabric side. Until then ERROR_COUNT reads 0 even
+when new error beats have arrived, and it never returns a count from before
+the clear. HIT_COUNT and MISS_COUNT are not affected by the clear and keep
+their usual lag.
+
+A clear has no effect on the pass, the cache, the ports or PENDING. The core
+counts an error beat in the cycle after the beat is taken on R.
+
 
 Where requests meet
 -------------------
@@ -427,7 +475,7 @@ Memory port and fill SRAMs
      - any interleaving and order accepted
    * - R beat with an error response
      - data used as returned, ERROR_COUNT increases by 1, STATUS.RERR reads 1
-       after the next snapshot
+       after the next snapshot, unless a clear holds the count at 0
 
 Configuration
 ~~~~~~~~~~~~~
@@ -455,14 +503,71 @@ Configuration
      - zero-wait OKAY. The register reads the new value at once and it is sent
        after the current handshake.
    * - read in the data phase of a write to the same register
-     - returns the written value
+     - returns the written value, except that ERROR_COUNT reads 0
    * - STATUS read in the data phase of an EPOCH or RECORD_BASE write, or
        later
      - PENDING reads 1 until the adoption
    * - counter read while counting
      - returns the latest snapshot, with the lag given above. Successive reads
-       never go backwards, except when the counter wraps or either domain
-       resets.
+       never go backwards, except when the counter wraps, either domain
+       resets, or ERROR_COUNT is cleared.
+
+Error count clear
+~~~~~~~~~~~~~~~~~
+
+.. list-table::
+   :header-rows: 1
+   :widths: 35 65
+
+   * - case
+     - outcome
+   * - read of ERROR_COUNT or STATUS in the data phase of the clearing write,
+       or later
+     - ERROR_COUNT reads 0 and RERR 0 until the cleared count shows, as
+       above
+   * - clear and an error beat counted at the same ``clk`` edge
+     - the beat counts after the clear, and the count becomes 1
+   * - error beats counted between the write and the clear edge
+     - cleared with the rest. With no clear in progress and the fabric side
+       settled, the clear edge comes at most 3 ``hclk`` cycles after the data
+       phase. Software that needs every beat counted clears while no read is
+       outstanding.
+   * - two clearing writes back to back, or a second one while the first is
+       crossing
+     - both complete at once. The core clears once for the first and once
+       more after the first handshake ends, up to 14 ``hclk`` cycles later.
+       Reads return 0 from the first write until the count from the second
+       clear edge shows, within 40 ``hclk`` cycles of the second write. A
+       write in any cycle before the hold ends keeps every read at 0 until the
+       count from its own clear edge shows.
+   * - ``rst_n`` falls while a clear is crossing
+     - the core's count is 0 through the reset whether or not the clear had
+       reached it, the handshake completes, and reads show the count from the
+       release on
+   * - clearing write while ``rst_n`` is low
+     - completes as usual. The core's count is 0 during the reset and the
+       handshake completes, so ERROR_COUNT reads 0 and then the count from the
+       release on.
+   * - clearing write in the first cycle after ``rst_n`` rises
+     - accepted. The core clears an already restarted count, and reads show
+       the error beats from its clear edge on.
+   * - AHB write to ERROR_COUNT while ``hresetn`` is low, or whose data phase
+       ends at an edge at which ``hresetn`` is low
+     - ignored, like every transfer in a fabric reset, and the core's count is
+       not cleared
+   * - fabric reset while a clear is crossing
+     - the fabric side forgets the clear. Whether the core had already cleared
+       is free. Reads return 0 until the first snapshot after release, and
+       then the core's count. Software that needs the clear writes ERROR_COUNT
+       again after the reset.
+   * - clearing write in the first cycle after ``hresetn`` rises
+     - accepted. Reads return 0 from its data phase. The request waits until
+       the fabric side has settled (8 ``hclk`` edges after release), and the
+       cleared count shows within 48 ``hclk`` cycles of the write.
+   * - clearing write during a pass change (request held, drain or sweep)
+     - the clear and the pass change complete independently, in either
+       order. PENDING, ``tc_ready`` and the adopted values are as without the
+       clear.
 
 Resets
 ~~~~~~
@@ -507,7 +612,8 @@ Resets
        EPOCH or RECORD_BASE takes effect, and the core ends with the written
        value after the reset payload or in its place.
    * - AHB access during a core reset
-     - answered normally. Counters return the last snapshot.
+     - answered normally. Counters return the last snapshot, and a write to
+       ERROR_COUNT clears as in the Error count clear section.
 
 
 Reset rules at the boundary
@@ -518,3 +624,13 @@ block resets with it, so no read is outstanding and no beat arrives for an
 earlier read after a core reset. The tiling engine's and the rasterizer's logic
 facing this block must also reset with ``rst_n``, because the block clears
 ``tc_ready`` and ``rs_valid`` asynchronously.
+
+
+Changes from release 1.0
+------------------------
+
+This is the interface of release 1.1. In release 1.0 ERROR_COUNT was read-only
+and a write to it was ignored. The error count and STATUS.RERR were cleared
+only by a core reset, so once an error response had arrived RERR stayed 1 until
+``rst_n`` was asserted. Everything else is the same in both releases: ports,
+pins, the other registers, timing and the reset rules.
diff --git a/doc/spec.rst b/doc/spec.rst
index 7b097f4..abcfc86 100644
--- a/doc/spec.rst
+++ b/doc/spec.rst
@@ -600,7 +600,7 @@ Clocks and resets
      - 400 MHz
      - AHB slave, registers, fabric side of the crossings
 
-The clocks are asynchronous. Three crossings join them, each with
+The clocks are asynchronous. Four crossings join them, each with
 ``pfu_sync`` two-flop synchronizers on its control levels:
 
 * The configuration crossing carries the 29-bit payload ``{epoch,
@@ -609,6 +609,42 @@ The clocks are asynchronous. Three crossings join them, each with
 * The counter snapshot carries the three 32-bit counters, sampled in the same
   core cycle, from the core to the fabric by request and acknowledge. It runs
   freely, and doc/interface.rst gives the lag that a counter read sees.
+* The error count clear carries no payload. A write to ERROR_COUNT sets a
+  pending bit, and the fabric side raises ``clear_req`` once no clear
+  handshake is in progress and it has settled after a reset. The core clears
+  its count at the first edge at which the synchronized request is high and
+  ``clear_ack`` still low. ``clear_ack`` rises at that edge, since it follows
+  the synchronized request with no reset, as the counter acknowledge does. A write during a handshake sets the
+  pending bit again, so the core clears once more after the acknowledge has
+  fallen.
+
+The fabric copy of the error count is cleared by the write itself and held at
+0 until a snapshot that the core took after its clear arrives. The hold ends
+at the load of the first snapshot requested after the last clear handshake
+ended, with no write to ERROR_COUNT since. Such a snapshot was sampled after
+the clear edge. ``clear_armed`` marks that snapshot: it is set when a snapshot
+request starts while the hold is on and no clear is pending or requested, and
+cleared by a write to ERROR_COUNT. A write at the edge of a snapshot load wins,
+so that load leaves the copy at 0. The other two counters load every snapshot
+as before. Reads therefore never show an error count from before the latest
+clear.
+
+The seven fabric registers of the clear (``write_clear``, ``clear_pending``,
+``clear_req``, ``clear_hold``, ``clear_armed`` and the acknowledge
+synchronizer's two stages) reset to 0 on ``hresetn``, except the synchronizer,
+which has no reset. ``clear_ack`` and the request synchronizer in the core
+have no reset either, so a core reset never drops an acknowledge.
+
+In zero-delay simulation the core's clear edge is the third ``clk`` edge after
+the edge at which ``clear_req`` rises, one for each synchronizer stage and one
+for the take. In silicon a late resolving first stage can make it the fourth.
+The interface's bounds on when the cleared count shows are built from the
+request delay (1 ``hclk`` cycle, or until the fabric side has settled and the
+previous clear handshake has ended), the clear handshake (3 to 4 ``clk`` edges
+in and 3 to 4 ``hclk`` edges back), at most one snapshot handshake already in
+flight that must end, and one full snapshot handshake. At 1.0 GHz and 400 MHz
+that is at most 31 ``hclk`` cycles after an idle write, and the interface
+states 40. ``clk`` must be at least as fast as ``hclk`` for these bounds.
 
 A payload is stable for the whole time its request is high, and it is captured
 only after the request has passed the synchronizer. The constraints bound all
@@ -622,7 +658,8 @@ retry). PENDING is the OR of four terms: the shadow pending bit set by a write,
 the echo retry, the raised request and the synchronized pull.
 
 Neither side's reset drops its own acknowledge. The fabric reset clears only
-the fabric's request lines.
+the fabric's request lines and pending bits, and the hold on the error count
+copy.
 
 Core reset
 ~~~~~~~~~~
@@ -677,7 +714,9 @@ and the first transfer after release is accepted. While ``hresetn`` is low,
 * When the reset falls during a held request, the core first adopts the old
   values and then the reset payload, with two drains and sweeps. Tiles
   accepted in between use the old values, whole.
-* The counters keep counting in the core and are not cleared.
+* The counters keep counting in the core and are not cleared. A clear that
+  the reset cut short may or may not have reached the core, and the fabric
+  side forgets it.
 
 The settle delay is long enough for the clock ratios that doc/integration.rst
 allows, with the constraints' bounds on the crossing paths.
@@ -1187,7 +1226,17 @@ with errors. Each run ends in ``BENCH PASS``.
      - cases ``evict_forward``, ``same_id_twice``, ``fixed_point``,
        ``hit_behind_own_miss`` and ``nummad_latency``
    * - ``+test=ahb``
-     - registers, reset values, read after write, counters, unmapped addresses
+     - registers, reset values, read after write, counters, unmapped
+       addresses, and the error count clear: cases ``clear_reads`` (reads from
+       the data phase until the cleared count shows, within its bound),
+       ``clear_same_edge`` (an error beat counted at the clear edge, and one
+       edge either side), ``clear_back_to_back`` (a second write at every
+       ``hclk`` offset up to the end of the first hold, with error beats
+       between the clear edges), ``clear_core_reset`` (a clear crossing when
+       ``rst_n`` falls, a write during the reset and in the first cycle after
+       release), ``clear_fabric_reset`` (``hresetn`` at every offset of a
+       clear, a write during the reset and in the first cycle after release)
+       and ``clear_pass_change`` (a write during a drain)
    * - ``+test=random +seed=1``
      - random tiles, IDs, latencies, backpressure and pass changes
    * - ``+test=random +seed=2``
diff --git a/rtl/pfu.sv b/rtl/pfu.sv
index 1a34ee4..54417a9 100644
--- a/rtl/pfu.sv
+++ b/rtl/pfu.sv
@@ -391,6 +391,9 @@ module pfu #(
 
   // FABRIC REGISTERS AND CROSSINGS
   logic         cfg_write;
+  logic         clear_write;
+  logic         clear_hold;
+  logic         clear_armed;
   logic [2:0]   fabric_epoch;
   logic [25:0]  fabric_record_base;
   logic         cfg_busy;
@@ -413,6 +416,9 @@ module pfu #(
     .ahb_hrdata     (ahb_hrdata),
     .ahb_hresp      (ahb_hresp),
     .cfg_write      (cfg_write),
+    .clear_write    (clear_write),
+    .clear_hold     (clear_hold),
+    .clear_armed    (clear_armed),
     .epoch          (fabric_epoch),
     .record_base    (fabric_record_base),
     .cfg_busy       (cfg_busy),
@@ -428,6 +434,9 @@ module pfu #(
     .clk             (clk),
     .rst_core_n      (rst_core_n),
     .cfg_write       (cfg_write),
+    .clear_write     (clear_write),
+    .clear_hold      (clear_hold),
+    .clear_armed     (clear_armed),
     .epoch           (fabric_epoch),
     .record_base     (fabric_record_base),
     .cfg_busy        (cfg_busy),
diff --git a/rtl/pfu_ahb_regs.sv b/rtl/pfu_ahb_regs.sv
index 484519a..a88289d 100644
--- a/rtl/pfu_ahb_regs.sv
+++ b/rtl/pfu_ahb_regs.sv
@@ -21,6 +21,9 @@ module pfu_ahb_regs
 
   // CONFIGURATION
   output logic               cfg_write,
+  output logic               clear_write,    // ERROR_COUNT written
+  input  logic               clear_hold,
+  input  logic               clear_armed,
   output logic [EPOCH_W-1:0] epoch,
   output logic [25:0]        record_base,
   input  logic               cfg_busy,
@@ -36,6 +39,7 @@ module pfu_ahb_regs
   logic [5:0]         word;
   logic               write_epoch;
   logic               write_base;
+  logic               write_clear;
   logic               epoch_strobe;
   logic               base_strobe;
   logic [EPOCH_W-1:0] epoch_next;
@@ -45,6 +49,7 @@ module pfu_ahb_regs
   logic [31:0]        hit_count;
   logic [31:0]        miss_count;
   logic [31:0]        error_count;
+  logic [31:0]        error_next;
 
   // RESPONSE
   assign ahb_hreadyout = 1'b1;
@@ -58,9 +63,11 @@ module pfu_ahb_regs
     if (!hresetn) begin
       write_epoch <= 1'b0;
       write_base <= 1'b0;
+      write_clear <= 1'b0;
     end else if (ahb_hready) begin
       write_epoch <= access & ahb_hwrite & (word == REG_EPOCH[7:2]);
       write_base <= access & ahb_hwrite & (word == REG_RECORD_BASE[7:2]);
+      write_clear <= access & ahb_hwrite & (word == REG_ERROR_COUNT[7:2]);
     end
   end
 
@@ -68,6 +75,7 @@ module pfu_ahb_regs
   assign epoch_strobe = write_epoch & ahb_hready;
   assign base_strobe = write_base & ahb_hready;
   assign cfg_write = epoch_strobe | base_strobe;
+  assign clear_write = write_clear & ahb_hready;
 
   always_ff @(posedge hclk) begin
     if (!hresetn) begin
@@ -86,30 +94,40 @@ module pfu_ahb_regs
     if (!hresetn) begin
       hit_count <= '0;
       miss_count <= '0;
-      error_count <= '0;
     end else if (count_load) begin
       hit_count <= hit_snapshot;
       miss_count <= miss_snapshot;
-      error_count <= error_snapshot;
     end
   end
 
+  // A clear empties the error count copy, which then takes no snapshot until one sampled
+  // after the core's clear arrives.
+  always_ff @(posedge hclk) begin
+    if (!hresetn)
+      error_count <= '0;
+    else if (clear_write)
+      error_count <= '0;
+    else if (count_load & (!clear_hold | clear_armed))
+      error_count <= error_snapshot;
+  end
+
   // READ DATA
   // A read whose address phase meets a write's data phase returns the written value, and
   // PENDING reads 1 from that write on.
   assign epoch_next = epoch_strobe ? ahb_hwdata[EPOCH_W-1:0] : epoch;
   assign base_next = base_strobe ? ahb_hwdata[31:6] : record_base;
   assign pending_next = cfg_busy | cfg_write;
+  assign error_next = clear_write ? '0 : error_count;
 
   always_comb begin
     read_data = '0;
     case (word)
       REG_EPOCH[7:2]:       read_data[EPOCH_W-1:0] = epoch_next;
       REG_RECORD_BASE[7:2]: read_data[31:6] = base_next;
-      REG_STATUS[7:2]:      read_data[1:0] = {error_count != '0, pending_next};
+      REG_STATUS[7:2]:      read_data[1:0] = {error_next != '0, pending_next};
       REG_HIT_COUNT[7:2]:   read_data = hit_count;
       REG_MISS_COUNT[7:2]:  read_data = miss_count;
-      REG_ERROR_COUNT[7:2]: read_data = error_count;
+      REG_ERROR_COUNT[7:2]: read_data = error_next;
       default:              read_data = '0;
     endcase
   end
diff --git a/rtl/pfu_cdc.sv b/rtl/pfu_cdc.sv
index e0d9a9f..8eb24c3 100644
--- a/rtl/pfu_cdc.sv
+++ b/rtl/pfu_cdc.sv
@@ -12,6 +12,9 @@ module pfu_cdc
 
   // FABRIC REGISTERS
   input  logic               cfg_write,
+  input  logic               clear_write,
+  output logic               clear_hold,
+  output logic               clear_armed,
   input  logic [EPOCH_W-1:0] epoch,
   input  logic [25:0]        record_base,
   output logic               cfg_busy,       // STATUS.PENDING
@@ -46,6 +49,11 @@ module pfu_cdc
   logic               count_req;
   logic               count_ack_fabric;
   logic               count_start;
+  logic               clear_pending;
+  logic               clear_req;
+  logic               clear_ack_fabric;
+  logic               clear_start;
+  logic               clear_finish;
 
   // CORE SIDE
   logic               cfg_req_core;
@@ -56,6 +64,9 @@ module pfu_cdc
   logic               count_req_core;
   logic               count_ack;
   logic               count_capture;
+  logic               clear_req_core;
+  logic               clear_ack;
+  logic               clear_take;
   logic [31:0]        hit_count;
   logic [31:0]        miss_count;
   logic [31:0]        error_count;
@@ -79,6 +90,12 @@ module pfu_cdc
     .sync_out (count_ack_fabric)
   );
 
+  pfu_sync u_clear_ack_sync (
+    .clk      (hclk),
+    .async_in (clear_ack),
+    .sync_out (clear_ack_fabric)
+  );
+
   // SYNCHRONIZERS INTO CLK
   pfu_sync u_cfg_req_sync (
     .clk      (clk),
@@ -92,6 +109,12 @@ module pfu_cdc
     .sync_out (count_req_core)
   );
 
+  pfu_sync u_clear_req_sync (
+    .clk      (clk),
+    .async_in (clear_req),
+    .sync_out (clear_req_core)
+  );
+
   // FABRIC SETTLING
   // No request starts for eight hclk edges after a fabric reset, so that a request the reset
   // cut short has left the core's synchronizer before the payload changes.
@@ -158,6 +181,44 @@ module pfu_cdc
       count_req <= 1'b0;
   end
 
+  // ERROR COUNT CLEAR REQUEST
+  assign clear_start = settled & !clear_req & !clear_ack_fabric & clear_pending;
+  assign clear_finish = clear_req & clear_ack_fabric;
+
+  always_ff @(posedge hclk) begin
+    if (!hresetn) begin
+      clear_req <= 1'b0;
+      clear_pending <= 1'b0;
+    end else begin
+      if (clear_start)
+        clear_req <= 1'b1;
+      else if (clear_finish)
+        clear_req <= 1'b0;
+
+      if (clear_write)
+        clear_pending <= 1'b1;
+      else if (clear_start)
+        clear_pending <= 1'b0;
+    end
+  end
+
+  // The snapshot whose request starts with the hold on and no clear pending or requested was
+  // sampled after the core's clear, so its load ends the hold. A new write disarms it.
+  always_ff @(posedge hclk) begin
+    if (!hresetn) begin
+      clear_hold <= 1'b0;
+      clear_armed <= 1'b0;
+    end else if (clear_write) begin
+      clear_hold <= 1'b1;
+      clear_armed <= 1'b0;
+    end else if (count_load & clear_armed) begin
+      clear_hold <= 1'b0;
+      clear_armed <= 1'b0;
+    end else if (count_start & clear_hold & !clear_pending & !clear_req) begin
+      clear_armed <= 1'b1;
+    end
+  end
+
   // CONFIGURATION TAKE
   assign cfg_take = rst_core_n & cfg_req_core & !cfg_ack & !cfg_pending;
   assign cfg_adopted = rst_core_n & cfg_pending & cfg_done & cfg_req_core;
@@ -189,7 +250,16 @@ module pfu_cdc
     cfg_ack <= (cfg_ack & cfg_req_core) | cfg_adopted;
   end
 
+  // ERROR COUNT CLEAR ACKNOWLEDGE
+  // No reset, as for the counter acknowledge.
+  assign clear_take = clear_req_core & !clear_ack;
+
+  always_ff @(posedge clk) begin
+    clear_ack <= clear_req_core;
+  end
+
   // EVENT COUNTERS
+  // An error beat in the cycle of a clear counts after it.
   always_ff @(posedge clk) begin
     if (!rst_core_n) begin
       hit_count <= '0;
@@ -200,7 +270,9 @@ module pfu_cdc
         hit_count <= hit_count + 32'd1;
       if (event_miss)
         miss_count <= miss_count + 32'd1;
-      if (event_rerr)
+      if (clear_take)
+        error_count <= {31'd0, event_rerr};
+      else if (event_rerr)
         error_count <= error_count + 32'd1;
     end
   end
diff --git a/tests/xcheck/pfu_xcheck_tb.sv b/tests/xcheck/pfu_xcheck_tb.sv
index f1624ce..09ec33b 100644
--- a/tests/xcheck/pfu_xcheck_tb.sv
+++ b/tests/xcheck/pfu_xcheck_tb.sv
@@ -10,6 +10,8 @@ module pfu_xcheck_tb;
   localparam int READ_LIMIT = 100;
   localparam int HOLD_CYCLES = 20;
   localparam int REPORT_LIMIT = 10;
+  localparam int CLEAR_READS = 30;
+  localparam int SNAPSHOT_WAIT = 60;
   localparam logic [63:0] TILE_COMMAND = {18'd1, 30'h0000_0040, 8'd3, 8'd5};
 
   // CLOCKS
@@ -41,10 +43,13 @@ module pfu_xcheck_tb;
   logic         tc_valid = 1'b0;
   logic [63:0]  tc_data;
   logic         m_axi_arready = 1'b0;
+  logic         m_axi_rvalid = 1'b0;
   logic [255:0] m_axi_rdata;
   logic [5:0]   m_axi_rid;
   logic [1:0]   m_axi_rresp;
   logic         m_axi_rlast;
+  logic         ahb_hsel = 1'b0;
+  logic [1:0]   ahb_htrans = 2'd0;
   logic [7:0]   ahb_haddr;
   logic         ahb_hwrite;
   logic [2:0]   ahb_hsize;
@@ -96,7 +101,7 @@ module pfu_xcheck_tb;
     .m_axi_araddr  (m_axi_araddr),
     .m_axi_arid    (m_axi_arid),
     .m_axi_arlen   (m_axi_arlen),
-    .m_axi_rvalid  (1'b0),
+    .m_axi_rvalid  (m_axi_rvalid),
     .m_axi_rready  (m_axi_rready),
     .m_axi_rdata   (m_axi_rdata),
     .m_axi_rid     (m_axi_rid),
@@ -105,9 +110,9 @@ module pfu_xcheck_tb;
     .rs_valid      (rs_valid),
     .rs_ready      (1'b1),
     .rs_data       (rs_data),
-    .ahb_hsel      (1'b0),
+    .ahb_hsel      (ahb_hsel),
     .ahb_haddr     (ahb_haddr),
-    .ahb_htrans    (2'd0),
+    .ahb_htrans    (ahb_htrans),
     .ahb_hwrite    (ahb_hwrite),
     .ahb_hsize     (ahb_hsize),
     .ahb_hwdata    (ahb_hwdata),
@@ -181,6 +186,95 @@ module pfu_xcheck_tb;
   // reset then falls alone between clock edges, with that read offered, and the fabric reset
   // follows alone.
   int waited;
+  int register_reads = 0;
+
+  task automatic ahb_idle();
+    ahb_hsel <= 1'b0;
+    ahb_htrans <= 2'd0;
+    ahb_haddr <= {8{idle_bit}};
+    ahb_hwrite <= idle_bit;
+    ahb_hsize <= {3{idle_bit}};
+  endtask
+
+  task automatic ahb_write(logic [7:0] address);
+    @(posedge hclk);
+    ahb_hsel <= 1'b1;
+    ahb_htrans <= 2'b10;
+    ahb_haddr <= address;
+    ahb_hwrite <= 1'b1;
+    ahb_hsize <= 3'd2;
+    @(posedge hclk);
+    ahb_idle();
+    ahb_hwdata <= 32'd0;
+    @(posedge hclk);
+    ahb_hwdata <= {32{idle_bit}};
+  endtask
+
+  // ERROR_COUNT must read the count given, and STATUS.RERR whether it is 0.
+  task automatic ahb_read(logic [7:0] address, int count, string name);
+    @(posedge hclk);
+    ahb_hsel <= 1'b1;
+    ahb_htrans <= 2'b10;
+    ahb_haddr <= address;
+    ahb_hwrite <= 1'b0;
+    ahb_hsize <= 3'd2;
+    @(posedge hclk);
+    ahb_idle();
+    @(negedge hclk);
+    register_reads++;
+    if ($isunknown(ahb_hrdata))
+      fail($sformatf("%s reads %h", name, ahb_hrdata));
+    else if (address == 8'h14 && ahb_hrdata !== count)
+      fail($sformatf("%s reads %0d, not %0d", name, ahb_hrdata, count));
+    else if (address == 8'h08 && ahb_hrdata[1] !== (count != 0))
+      fail($sformatf("%s reads RERR %b with a count of %0d", name, ahb_hrdata[1], count));
+  endtask
+
+  // One tile command, whose list read is answered with two SLVERR beats
+  task automatic error_beats();
+    logic [5:0] read_id;
+    tc_valid <= 1'b1;
+    tc_data <= TILE_COMMAND;
+    waited = 0;
+    @(posedge clk);
+    while (tc_ready !== 1'b1 && waited < READY_LIMIT) begin
+      @(posedge clk);
+      waited++;
+    end
+    tc_valid <= 1'b0;
+    tc_data <= {64{idle_bit}};
+    waited = 0;
+    while (m_axi_arvalid !== 1'b1 && waited < READ_LIMIT) begin
+      @(posedge clk);
+      waited++;
+    end
+    if (m_axi_arvalid !== 1'b1) begin
+      fail("no list read for the error beats");
+      return;
+    end
+    read_id = m_axi_arid;
+    m_axi_arready <= 1'b1;
+    @(posedge clk);
+    m_axi_arready <= 1'b0;
+    for (int beat = 0; beat < 2; beat++) begin
+      m_axi_rvalid <= 1'b1;
+      m_axi_rid <= read_id;
+      m_axi_rresp <= 2'b10;
+      m_axi_rlast <= beat == 1;
+      m_axi_rdata <= '0;
+      waited = 0;
+      @(posedge clk);
+      while (m_axi_rready !== 1'b1 && waited < READ_LIMIT) begin
+        @(posedge clk);
+        waited++;
+      end
+    end
+    m_axi_rvalid <= 1'b0;
+    m_axi_rid <= {6{idle_bit}};
+    m_axi_rresp <= {2{idle_bit}};
+    m_axi_rlast <= idle_bit;
+    m_axi_rdata <= {256{idle_bit}};
+  endtask
 
   task automatic wait_ready();
     waited = 0;
@@ -242,8 +336,26 @@ module pfu_xcheck_tb;
     repeat (IDLE_CYCLES) @(posedge clk);
     wait_ready();
 
+    // ERROR COUNT CLEAR
+    // The clear's registers show only through ERROR_COUNT and STATUS. The next list read is
+    // answered with two error beats, so that the count differs from the fabric copy, and both
+    // registers must then read known values, before the clear and until its hold has ended.
+    ahb_read(8'h14, 0, "ERROR_COUNT after the resets");
+    ahb_read(8'h08, 0, "STATUS after the resets");
+    error_beats();
+    repeat (SNAPSHOT_WAIT) @(posedge hclk);
+    ahb_read(8'h14, 2, "ERROR_COUNT after two error beats");
+    ahb_read(8'h08, 2, "STATUS after two error beats");
+    ahb_write(8'h14);
+    for (int read = 0; read < CLEAR_READS; read++) begin
+      ahb_read(8'h14, 0, "ERROR_COUNT after a clear");
+      ahb_read(8'h08, 0, "STATUS after a clear");
+    end
+
     // RESULT
     @(negedge clk);
+    if (register_reads == 0)
+      fail("no register was read");
     if (address_samples == 0)
       fail("the address channel was never sampled");
     $display("samples: %0d core, %0d fabric, %0d with m_axi_arvalid not low", core_samples, fabric_samples,
