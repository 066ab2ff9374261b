diff --git a/doc/interface.rst b/doc/interface.rst
index b197aec..5d40a16 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -23,7 +23,7 @@ Ports
      - in
      - 1
      -
-     - core clock, 1.0 GHz (1.1 GHz in release 1.2)
+     - core clock, 1.0 GHz (1.1 GHz in releases 1.2 and 1.3)
    * - ``rst_n``
      - in
      - 1
@@ -338,7 +338,7 @@ whole register from ``ahb_hwdata[31:0]``. The register is chosen by
      - RO, write clears
      - 0
      - R beats with a response other than OKAY since the last clear or core
-       reset, wrapping. A write of any value clears it.
+       reset, holding at 0xFFFF_FFFF. A write of any value clears it.
    * - 0x18 to 0xFC
      - none
      - 31:0
@@ -401,8 +401,8 @@ below. The edges are those of zero-delay simulation.
    * - third ``clk`` edge after that
      - the core clears its count (the clear edge, the fourth edge at most in
        silicon). An error beat counted at
-       that edge counts after the clear, so the count becomes 1. Beats counted
-       at earlier edges are cleared.
+       that edge counts after the clear, so the count becomes 1 at any value,
+       0xFFFF_FFFF included. Beats counted at earlier edges are cleared.
    * - within 40 ``hclk`` cycles of W
      - the cleared count shows: reads return the error beats counted from the
        clear edge on, and RERR is 1 if there are any
@@ -417,6 +417,46 @@ their usual lag.
 A clear has no effect on the pass, the cache, the ports or PENDING. The core
 counts an error beat in the cycle after the beat is taken on R.
 
+Saturation
+~~~~~~~~~~
+
+The core's error count holds at 0xFFFF_FFFF and never returns to 0 but by a
+clear or a core reset. Reads see it through the snapshot, with the lag given
+above, so once an error beat has shown in a read, ERROR_COUNT and RERR read
+other than 0 until a clear or a reset acts. After a clear they read 0 as the
+Error count clear table gives. After a fabric reset they read 0 until the first
+snapshot arrives, and during a core reset they keep the last snapshot's value.
+HIT_COUNT and MISS_COUNT wrap. At the core edge where the core counts an error
+beat or takes a clear, the count becomes:
+
+.. list-table::
+   :header-rows: 1
+   :widths: 28 24 24 24
+
+   * - count before the edge
+     - error beat
+     - clear
+     - clear and error beat
+   * - 0 to 0xFFFF_FFFD
+     - count + 1
+     - 0
+     - 1
+   * - 0xFFFF_FFFE
+     - 0xFFFF_FFFF
+     - 0
+     - 1
+   * - 0xFFFF_FFFF
+     - 0xFFFF_FFFF
+     - 0
+     - 1
+
+A read of 0xFFFF_FFFF means that at least that many error beats arrived since
+the last clear. Software that tracks the number of errors reads ERROR_COUNT and
+then clears it, and adds what it read to a total of its own. The read returns a
+snapshot, so the error beats that the core counted from that snapshot's sample
+to the clear edge are lost to that total, as in release 1.1. At one beat per
+core cycle that is about 15 beats plus the time from the read to the write.
+
 
 Where requests meet
 -------------------
@@ -477,8 +517,9 @@ Memory port and fill SRAMs
    * - R beats of several reads
      - any interleaving and order accepted
    * - R beat with an error response
-     - data used as returned, ERROR_COUNT increases by 1, STATUS.RERR reads 1
-       after the next snapshot, unless a clear holds the count at 0
+     - data used as returned, ERROR_COUNT increases by 1 up to 0xFFFF_FFFF,
+       STATUS.RERR reads 1 after the next snapshot, unless a clear holds the
+       count at 0
 
 Configuration
 ~~~~~~~~~~~~~
@@ -629,11 +670,13 @@ facing this block must also reset with ``rst_n``, because the block clears
 ``tc_ready`` and ``rs_valid`` asynchronously.
 
 
-Changes from release 1.0
-------------------------
+Changes from earlier releases
+-----------------------------
 
-This is the interface of release 1.1. In release 1.0 ERROR_COUNT was read-only
-and a write to it was ignored. The error count and STATUS.RERR were cleared
-only by a core reset, so once an error response had arrived RERR stayed 1 until
-``rst_n`` was asserted. Everything else is the same in both releases: ports,
-pins, the other registers, timing and the reset rules.
+This is the interface of release 1.3. In releases 1.1 and 1.2 the error count
+wrapped, so after 2^32 error beats with no clear ERROR_COUNT and RERR read 0.
+In release 1.0 ERROR_COUNT was read-only and a write to it was ignored. The
+error count and STATUS.RERR were cleared only by a core reset, so once an error
+response had arrived RERR stayed 1 until ``rst_n`` was asserted. Everything
+else is the same in all releases: ports, pins, the other registers and the reset
+rules. Releases 1.2 and 1.3 run the core clock at 1.1 GHz.
diff --git a/doc/spec.rst b/doc/spec.rst
index eaf2d28..93e2fc9 100644
--- a/doc/spec.rst
+++ b/doc/spec.rst
@@ -12,7 +12,8 @@ same AXI4 read master into a 64-entry fill buffer and retire in list order.
 
 The GPU has four instances, one per raster pipe. The block is hardened flat on
 ASAP7 at 1.0 GHz with ten SRAM macros and about 40,000 placed cells. Release
-1.2 is the same function hardened at 1.1 GHz (see Release 1.2). Its ports,
+1.2 is the same function hardened at 1.1 GHz (see Release 1.2), and release
+1.3 is release 1.2 with a saturating error count (see Release 1.3). Its ports,
 AHB registers and the outcome wherever requests meet are given in
 doc/interface.rst, and the rules for the GPU top in doc/integration.rst.
 
@@ -1396,3 +1397,16 @@ these differences, whose reasons and measured costs are in doc/speed_1g1.rst:
   and between the bit-slice columns.
 
 The 1.2 RTL is frozen as of the commit that declares it in its message.
+
+
+Release 1.3
+-----------
+
+Release 1.3 (level ``pfu_1g1_eco2``) is release 1.2 with a saturating error
+count. The core's error count holds at 0xFFFF_FFFF, and a clear returns it to
+0 or, with an error beat at the clear edge, to 1, at any value. HIT_COUNT and
+MISS_COUNT keep wrapping. The change is a metal-only ECO of the routed 1.2
+database that uses ten of its spare gates; doc/eco2.rst gives the plan and the
+results. Everything else, the ports, pins, timing targets, throughput, latency
+and scan chains, is as in release 1.2. The 1.3 RTL is frozen as of the commit
+that declares it in its message.
diff --git a/flow/check_spares.tcl b/flow/check_spares.tcl
index d23d017..0e1f6b6 100644
--- a/flow/check_spares.tcl
+++ b/flow/check_spares.tcl
@@ -55,6 +55,40 @@ if {$entries eq ""} {
   exit 1
 }
 
+# USED SPARES
+# The spares that a metal-only ECO used keep their names, masters and places, and are checked
+# against their group's box from the table of the spares left. Only the columns instance,
+# master and group are read, so a comma may stand only in a later column.
+set used {}
+if {[info exists ::env(USED_SPARES)]} {
+  set table [open $::env(USED_SPARES)]
+  set used_lines [lsearch -all -inline -not -glob [split [string trim [read $table]] \n] #*]
+  close $table
+  set header [lmap field [split [lindex $used_lines 0] ,] {string trim $field " \""}]
+  set columns [lmap column {instance master group} {lsearch -exact $header $column}]
+  if {-1 in $columns} {
+    puts "used spare table $::env(USED_SPARES): header [lindex $used_lines 0]"
+    exit 1
+  }
+  foreach line [lrange $used_lines 1 end] {
+    set fields [lmap field [split $line ,] {string trim $field " \""}]
+    lassign [lmap column $columns {lindex $fields $column}] name master group
+    set place {}
+    foreach other $entries {
+      if {[lindex $entry($other) 1] eq $group && $other ni $used} {
+        set place [lrange $entry($other) 2 3]
+      }
+    }
+    if {![string match spare_${group}_* $name] || [info exists entry($name)] || $place eq ""} {
+      puts "used spare table $::env(USED_SPARES): line not understood, repeated, also in the spare table or of a group that it lacks: $line"
+      exit 1
+    }
+    set entry($name) [list $master $group {*}$place]
+    lappend entries $name
+    lappend used $name
+  }
+}
+
 # CLOSED AREAS
 # The corridor is closed from the keep-out to the die edge; macros are closed with the halos
 # that the rows leave around them, so a spare must also stand on a row.
@@ -162,6 +196,40 @@ foreach name $entries {
     fault $name [format "at %.3f %.3f um, more than %.1f um from group %s" {*}[lrange $cell_box 0 1] $group_reach $group]
   }
 
+  # A used spare must drive a pin that is not an unused spare, and take an input that no unused
+  # spare tie drives. Its clock may come from either clock.
+  if {$name in $used} {
+    set loads 0
+    set design_inputs 0
+    foreach iterm [$inst getITerms] {
+      set net [$iterm getNet]
+      if {$net eq "NULL" || [$iterm isClocked]} {
+        continue
+      }
+      if {[$iterm isOutputSignal]} {
+        incr loads [llength [$net getBTerms]]
+        foreach load [$net getITerms] {
+          set load_name [[$load getInst] getName]
+          if {$load ne $iterm && (![info exists entry($load_name)] || $load_name in $used)} {
+            incr loads
+          }
+        }
+      } elseif {[$iterm isInputSignal]} {
+        set driver [net_driver $net]
+        if {$driver eq "" || ![info exists entry([[$driver getInst] getName])] || [[$driver getInst] getName] in $used} {
+          incr design_inputs
+        }
+      }
+    }
+    if {$loads == 0} {
+      fault $name "used, but its output drives no pin"
+    }
+    if {$design_inputs == 0 && ![string match TIE* $master]} {
+      fault $name "used, but every input is still tied"
+    }
+    continue
+  }
+
   # Pins
   set flop [[$inst getMaster] isSequential]
   foreach iterm [$inst getITerms] {
@@ -217,5 +285,5 @@ foreach inst [$block getInsts] {
   }
 }
 
-puts "spares listed [llength $entries] in [llength $groups] groups, found $checked, faults $faults"
+puts "spares listed [llength $entries] in [llength $groups] groups, used [llength $used], found $checked, faults $faults"
 exit [expr {$faults > 0}]
diff --git a/flow/flow.mk b/flow/flow.mk
index d3aab62..6668079 100644
--- a/flow/flow.mk
+++ b/flow/flow.mk
@@ -189,3 +189,20 @@ check-spares-bad: $(SPARE_DB)
 	@if DESIGN_DB=$< SPARE_TABLE=$(PD_DIR)/spares_bad.csv $(PNR) flow/check_spares.tcl > $(PD_DIR)/check_spares_table_bad.log 2>&1; then \
 	  echo "spare check passed a table with a spare in the keep-out"; exit 1; fi
 	grep -E '^spare spare_g21_nor2_0: the table puts group g21 in the keep-out$$' $(PD_DIR)/check_spares_table_bad.log
+
+# Used spares of a metal-only ECO
+# check-spares takes USED_SPARES (and SPARE_TABLE) from the command line. The bad case adds to
+# the used table one spare that the ECO left tied and one that is not in the database, and
+# leaves both out of the spare table.
+USED_SPARES ?= eco/eco2_spares.csv
+
+.PHONY: check-spares-used-bad
+check-spares-used-bad: $(SPARE_DB) $(USED_SPARES)
+	{ cat $(USED_SPARES); tail -n +2 tests/cases/spares_used_bad.csv; } > $(PD_DIR)/spares_used_bad.csv
+	awk -F, 'NR == FNR {if ($$1 != "instance") used[$$1]; next} !($$1 in used)' $(PD_DIR)/spares_used_bad.csv flow/spares.csv > $(PD_DIR)/spares_left_bad.csv
+	@if DESIGN_DB=$< SPARE_TABLE=$(PD_DIR)/spares_left_bad.csv USED_SPARES=$(PD_DIR)/spares_used_bad.csv \
+	  $(PNR) flow/check_spares.tcl > $(PD_DIR)/check_spares_used_bad.log 2>&1; then \
+	  echo "spare check passed a used table with a tied and a missing spare"; exit 1; fi
+	@for fault in 'spare_g11_nor2_0: used, but every input is still tied' 'spare_g12_nand2_2: missing'; do \
+	  grep -q "^spare $$fault" $(PD_DIR)/check_spares_used_bad.log || { echo "not reported: $$fault"; exit 1; }; done
+	grep -E '^spare' $(PD_DIR)/check_spares_used_bad.log
diff --git a/flow/spares.csv b/flow/spares.csv
index 6949a43..d7a36c8 100644
--- a/flow/spares.csv
+++ b/flow/spares.csv
@@ -1,4 +1,5 @@
 # generated by flow/spare_table.py from build/pd/1_floorplan.def, build/pd/reports/bitslice.txt and flow/frozen.tcl; rerun: python3 flow/spare_table.py build/pd/1_floorplan.def build/pd/reports/bitslice.txt > flow/spares.csv
+# ECO 2 took the spares of eco/eco2_spares.csv out of this table; they stay in the layout, checked as used
 instance,master,group,x_um,y_um
 spare_g00_sdfh_0,SDFHx1_ASAP7_75t_R,g00,11.502,17.280
 spare_g00_sdfh_1,SDFHx1_ASAP7_75t_R,g00,11.502,17.280
@@ -185,19 +186,9 @@ spare_g10_sdfh_1,SDFHx1_ASAP7_75t_R,g10,11.502,83.970
 spare_g10_tielo,TIELOx1_ASAP7_75t_R,g10,11.502,83.970
 spare_g10_tiehi,TIEHIx1_ASAP7_75t_R,g10,11.502,83.970
 spare_g10_inv_0,INVx1_ASAP7_75t_R,g10,11.502,83.970
-spare_g10_inv_1,INVx2_ASAP7_75t_R,g10,11.502,83.970
 spare_g10_buf_0,BUFx2_ASAP7_75t_R,g10,11.502,83.970
 spare_g10_buf_1,BUFx2_ASAP7_75t_R,g10,11.502,83.970
-spare_g10_nand2_0,NAND2x1_ASAP7_75t_R,g10,11.502,83.970
-spare_g10_nand2_1,NAND2x2_ASAP7_75t_R,g10,11.502,83.970
-spare_g10_nor2_0,NOR2x1_ASAP7_75t_R,g10,11.502,83.970
-spare_g10_nor2_1,NOR2x2_ASAP7_75t_R,g10,11.502,83.970
-spare_g10_aoi21_0,AOI21x1_ASAP7_75t_R,g10,11.502,83.970
-spare_g10_aoi21_1,AOI21x1_ASAP7_75t_R,g10,11.502,83.970
-spare_g10_oai21_0,OAI21x1_ASAP7_75t_R,g10,11.502,83.970
-spare_g10_oai21_1,OAI21x1_ASAP7_75t_R,g10,11.502,83.970
 spare_g10_ao22_0,AO22x1_ASAP7_75t_R,g10,11.502,83.970
-spare_g10_ao22_1,AO22x2_ASAP7_75t_R,g10,11.502,83.970
 spare_g11_sdfh_0,SDFHx1_ASAP7_75t_R,g11,46.224,83.970
 spare_g11_sdfh_1,SDFHx1_ASAP7_75t_R,g11,46.224,83.970
 spare_g11_tielo,TIELOx1_ASAP7_75t_R,g11,46.224,83.970
diff --git a/rtl/pfu_cdc.sv b/rtl/pfu_cdc.sv
index 8eb24c3..d9cad5a 100644
--- a/rtl/pfu_cdc.sv
+++ b/rtl/pfu_cdc.sv
@@ -259,7 +259,8 @@ module pfu_cdc
   end
 
   // EVENT COUNTERS
-  // An error beat in the cycle of a clear counts after it.
+  // An error beat in the cycle of a clear counts after it. The error count holds at all ones,
+  // so that a count that has seen errors never reads 0 before a clear.
   always_ff @(posedge clk) begin
     if (!rst_core_n) begin
       hit_count <= '0;
@@ -272,7 +273,7 @@ module pfu_cdc
         miss_count <= miss_count + 32'd1;
       if (clear_take)
         error_count <= {31'd0, event_rerr};
-      else if (event_rerr)
+      else if (event_rerr && error_count != 32'hFFFF_FFFF)
         error_count <= error_count + 32'd1;
     end
   end
diff --git a/tb/pfu_axi_memory.sv b/tb/pfu_axi_memory.sv
index eee028b..037a2ff 100644
--- a/tb/pfu_axi_memory.sv
+++ b/tb/pfu_axi_memory.sv
@@ -257,7 +257,7 @@ module pfu_axi_memory (
         fail($sformatf("test error: beat 0 of a timed read taken at edge %0d, not %0d", cycle,
                        reads[index].timed_edge));
       if (rresp != 2'b00) begin
-        scoreboard.error_beats++;
+        scoreboard.error_beat();
         error_beats_sent++;
         error_edges.push_back(cycle);
       end
diff --git a/tb/pfu_count_preload.sv b/tb/pfu_count_preload.sv
new file mode 100644
index 0000000..88f75a1
--- /dev/null
+++ b/tb/pfu_count_preload.sv
@@ -0,0 +1,23 @@
+// Counter preload of the saturation bench, by a force on the core's counters.
+module pfu_count_preload;
+
+  import pfu_tb_pkg::*;
+
+  // The force spans one clk edge, at which the counter's own logic keeps the forced value.
+  always @(negedge pfu_tb.clk)
+    if (preload_served != preload_requests) begin
+      case (preload_counter)
+        HIT_COUNTER: force pfu_tb.dut.u_cdc.hit_count = preload_value;
+        MISS_COUNTER: force pfu_tb.dut.u_cdc.miss_count = preload_value;
+        ERROR_COUNTER: force pfu_tb.dut.u_cdc.error_count = preload_value;
+      endcase
+      @(negedge pfu_tb.clk);
+      release pfu_tb.dut.u_cdc.hit_count;
+      release pfu_tb.dut.u_cdc.miss_count;
+      release pfu_tb.dut.u_cdc.error_count;
+      preload_served++;
+    end
+
+endmodule
+
+bind pfu_tb pfu_count_preload u_count_preload ();
diff --git a/tb/pfu_tb.sv b/tb/pfu_tb.sv
index 39258ba..975f828 100644
--- a/tb/pfu_tb.sv
+++ b/tb/pfu_tb.sv
@@ -526,6 +526,8 @@ module pfu_tb;
   // RUN END
   task automatic finish_run();
     $display("FIGURE cycles %0d", cycle);
+    if (scoreboard.latency_checks > 0)
+      $display("FIGURE hit_latency_cycles %0d", scoreboard.latency_worst - WALKER_LATENCY);
     $display("%0d setups checked, %0d latency checks, %0d errors", scoreboard.setups_total,
              scoreboard.latency_checks, errors);
     if (errors == 0)
@@ -2465,6 +2467,156 @@ module pfu_tb;
     end
   endtask
 
+  // TEST: COUNTER LIMITS
+  // A count near 2^32 is loaded into the core's counter at rest, and the reference counts on
+  // from the same value. The counter's own increment and hold run from there.
+  task automatic preload(counter_t counter, logic [31:0] value);
+    int hits;
+    hits = scoreboard.setups - scoreboard.record_reads;
+    preload_counter = counter;
+    preload_value = value;
+    preload_requests++;
+    cycles(4);
+    if (preload_served != preload_requests) begin
+      fail("counter preload not served, the bench was built without the preload module");
+      finish_run();
+    end
+    case (counter)
+      HIT_COUNTER: begin
+        scoreboard.setups += int'(value) - hits;
+        scoreboard.predicted_hits += int'(value) - hits;
+      end
+      MISS_COUNTER: begin
+        scoreboard.setups += int'(value) - scoreboard.record_reads;
+        scoreboard.predicted_misses += int'(value) - scoreboard.record_reads;
+        scoreboard.record_reads = int'(value);
+      end
+      ERROR_COUNTER:
+        scoreboard.error_beats = int'(value);
+    endcase
+    hcycles(20);
+  endtask
+
+  // Error beats across bit 31 and from three below all ones, one at a time and then during a
+  // stream of reads. The count stops at all ones and RERR stays 1.
+  task automatic saturation_hold();
+    transfer_t list[$];
+    logic [31:0] results[$];
+    realtime start;
+    string where = "saturation_hold";
+    $display("CASE saturation_hold");
+    hold_reads(where, 15);
+    preload(ERROR_COUNTER, 32'h7FFF_FFFE);
+    expect_register(where, REG_ERROR_COUNT, 32'h7FFF_FFFE);
+    error_beats(where, 3);
+
+    // Bits 31:24 all ones over a count that carries into them, and the carry out of bits 23:0
+    preload(ERROR_COUNTER, 32'hFF7F_FFFF);
+    error_beats(where, 1);
+    expect_register(where, REG_ERROR_COUNT, 32'hFF80_0000);
+    preload(ERROR_COUNTER, 32'hFEFF_FFFF);
+    error_beats(where, 1);
+    expect_register(where, REG_ERROR_COUNT, 32'hFF00_0000);
+
+    preload(ERROR_COUNTER, 32'hFFFF_FFFC);
+    expect_register(where, REG_ERROR_COUNT, 32'hFFFF_FFFC);
+    for (int k = 0; k < 6; k++) begin
+      error_beats(where, 1);
+      expect_register(where, REG_STATUS, 32'h2);
+    end
+
+    add_reads(list, 48);
+    next_start(start);
+    for (int k = 0; k < 4; k++)
+      error_at(clk_edge_at(start) + 4 + 8 * k);
+    hcycles(2);
+    u_ahb.transfers(list, results);
+    foreach (results[i])
+      if (results[i] !== (list[i].address == REG_ERROR_COUNT ? 32'hFFFF_FFFF : 32'h2))
+        fail($sformatf("%s: register %02h reads %08h in cycle %0d", where, list[i].address, results[i], i));
+    finish_clear(where, int'(32'hFFFF_FFFF));
+  endtask
+
+  // A clear from all ones, with error beats after the clear edge
+  task automatic saturation_clear();
+    transfer_t list[$];
+    logic [31:0] results[$];
+    realtime start;
+    longint clear;
+    int shown;
+    string where = "saturation_clear";
+    $display("CASE saturation_clear");
+    hold_reads(where, 2);
+    expect_register(where, REG_ERROR_COUNT, 32'hFFFF_FFFF);
+    add_write(list, REG_ERROR_COUNT, 0);
+    add_reads(list, 56);
+    next_start(start);
+    clear = clear_edge(start, 0);
+    error_at(clear + 3);
+    error_at(clear + 9);
+    hcycles(2);
+    u_ahb.transfers(list, results);
+    check_reads(where, list, results, start, 1, -1, clear, 41, 0, shown);
+    finish_clear(where, 2);
+  endtask
+
+  // A clear and an error beat at the same clk edge leave 1, from any count
+  task automatic saturation_same_edge();
+    transfer_t list[$];
+    logic [31:0] results[$];
+    logic [31:0] values[3] = '{32'hFFFF_FFFE, 32'hFFFF_FFFF, 32'd5};
+    realtime start;
+    longint clear;
+    int shown;
+    string where;
+    $display("CASE saturation_same_edge");
+    foreach (values[v]) begin
+      where = $sformatf("saturation_same_edge %08h", values[v]);
+      hold_reads(where, 1);
+      preload(ERROR_COUNTER, values[v]);
+      expect_register(where, REG_ERROR_COUNT, values[v]);
+      expect_register(where, REG_STATUS, 32'h2);
+      list.delete();
+      add_write(list, REG_ERROR_COUNT, 0);
+      add_reads(list, 56);
+      next_start(start);
+      clear = clear_edge(start, 0);
+      error_at(clear);
+      hcycles(2);
+      u_ahb.transfers(list, results);
+      check_reads(where, list, results, start, 1, -1, clear, 41, 0, shown);
+      finish_clear(where, 1);
+    end
+  endtask
+
+  // HIT_COUNT and MISS_COUNT wrap past all ones
+  task automatic counters_wrap();
+    logic [ID_W-1:0] ids[$];
+    string where = "counters_wrap";
+    $display("CASE counters_wrap");
+    preload(HIT_COUNTER, 32'hFFFF_FFF0);
+    preload(MISS_COUNTER, 32'hFFFF_FFF8);
+    expect_register(where, REG_HIT_COUNT, 32'hFFFF_FFF0);
+    expect_register(where, REG_MISS_COUNT, 32'hFFFF_FFF8);
+    for (int i = 0; i < 16; i++)
+      ids.push_back(fresh_id());
+    for (int t = 0; t < 3; t++)
+      send(ids);
+    drain(where);
+    check_counters(where);
+    expect_register(where, REG_HIT_COUNT, 32'h0000_0010);
+    expect_register(where, REG_MISS_COUNT, 32'h0000_0008);
+  endtask
+
+  task automatic test_saturation();
+    quiet_ports();
+    configure(1, 32'h4000_0000);
+    saturation_hold();
+    saturation_clear();
+    saturation_same_edge();
+    counters_wrap();
+  endtask
+
   // TEST: RANDOM
   task automatic test_random();
     logic [ID_W-1:0] pool[$];
@@ -2576,6 +2728,7 @@ module pfu_tb;
       "review": test_review();
       "ahb": test_ahb();
       "random": test_random();
+      "saturation": test_saturation();
       default: fail($sformatf("unknown test %s", test));
     endcase
     drain("end of run");
diff --git a/tb/pfu_tb_pkg.sv b/tb/pfu_tb_pkg.sv
index a3a57ea..2c01c47 100644
--- a/tb/pfu_tb_pkg.sv
+++ b/tb/pfu_tb_pkg.sv
@@ -184,6 +184,12 @@ package pfu_tb_pkg;
       return pending.size() == 0 && blocks.size() == 0;
     endfunction
 
+    // The error count holds at all ones.
+    function automatic void error_beat();
+      if (error_beats != '1)
+        error_beats++;
+    endfunction
+
     // PASS CHANGE ADOPTED
     // A change that the design may or may not make on the way (an intermediate epoch, the reset
     // payload) leaves the cache state uncertain if it would sweep anything.
@@ -374,6 +380,15 @@ package pfu_tb_pkg;
 
   endclass
 
+  // COUNTER PRELOAD
+  // A request is served only where the bench is built with the preload module.
+  typedef enum int {HIT_COUNTER, MISS_COUNTER, ERROR_COUNTER} counter_t;
+
+  counter_t preload_counter;
+  logic [31:0] preload_value;
+  int preload_requests = 0;
+  int preload_served = 0;
+
   // SHARED OBJECTS
   pfu_random random = new();
   pfu_memory memory = new();
diff --git a/tb/tb.mk b/tb/tb.mk
index da423da..704391e 100644
--- a/tb/tb.mk
+++ b/tb/tb.mk
@@ -80,3 +80,32 @@ bench-fault:
 	$(call bench_build,$(FAULT_DIR),$(RTL_FILES) $(SIM_MODELS) $(FAULT_DIR)/model/pfu_model.sv $(filter-out model/%,$(BENCH_FILES)))
 	$(call bench_runs,$(FAULT_DIR),,FAIL,test=hits test=review)
 	@echo "the scoreboard rejected the wrong model in every run"
+
+# COUNTER LIMITS
+# The saturation run loads the core's counters near 2^32 by a force inside the design, which the
+# sign-off command's bench may not do and its mutant netlist has no name for. It is built here with
+# the preload module bound into the bench, and must fail on an error count that wraps.
+SATURATION_DIR := $(BUILD)/bench_saturation
+SATURATION_BAD_DIR := $(BUILD)/bench_saturation_bad
+SATURATION_FILES := $(BENCH_FILES) tb/pfu_count_preload.sv
+
+.PHONY: bench-saturation bench-saturation-bad
+
+bench-saturation:
+	$(call bench_build,$(SATURATION_DIR),$(RTL_FILES) $(SIM_MODELS) $(SATURATION_FILES))
+	$(call bench_runs,$(SATURATION_DIR),,PASS,test=saturation)
+
+bench-saturation-bad:
+	rm -rf $(SATURATION_BAD_DIR)
+	mkdir -p $(SATURATION_BAD_DIR)
+	sed -f tests/cases/error_count_wrap.sed rtl/pfu_cdc.sv > $(SATURATION_BAD_DIR)/pfu_cdc.sv
+	@test "$$(diff rtl/pfu_cdc.sv $(SATURATION_BAD_DIR)/pfu_cdc.sv | grep -c '^>')" -eq 1 || \
+	  { echo "the edit does not apply to exactly one line"; exit 1; }
+	$(call bench_build,$(SATURATION_BAD_DIR),$(filter-out rtl/pfu_cdc.sv,$(RTL_FILES)) $(SATURATION_BAD_DIR)/pfu_cdc.sv \
+	  $(SIM_MODELS) $(SATURATION_FILES))
+	@$(SATURATION_BAD_DIR)/obj/$(BENCH_TOP) +test=saturation +period_ns=$(BENCH_PERIOD_NS) > $(SATURATION_BAD_DIR)/test-saturation.log 2>&1; \
+	  if ! grep -q '^BENCH FAIL' $(SATURATION_BAD_DIR)/test-saturation.log; then \
+	    echo "the saturation run passed an error count that wraps"; exit 1; fi
+	grep '^ERROR' $(SATURATION_BAD_DIR)/test-saturation.log | head -n 4
+	@grep -q 'saturation_hold: register 14 reads 00000000, expected ffffffff' $(SATURATION_BAD_DIR)/test-saturation.log
+	@echo "the saturation run rejected the error count that wraps"
diff --git a/tests/cases/error_count_wrap.sed b/tests/cases/error_count_wrap.sed
new file mode 100644
index 0000000..60b99dd
--- /dev/null
+++ b/tests/cases/error_count_wrap.sed
@@ -0,0 +1 @@
+s/else if (event_rerr && error_count != 32'hFFFF_FFFF)$/else if (event_rerr)/
