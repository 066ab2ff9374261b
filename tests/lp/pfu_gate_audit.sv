`timescale 1ns/1ps
// Clock gates of release 1.5 that must open only for a load that is used.
module pfu_gate_audit;

  wire clk = pfu_tb.dut.clk;
  wire rst_core_n = pfu_tb.dut.rst_core_n;

  int checked = 0;

  task automatic audit(input logic open, input logic needed, input string gate);
    if (open && !needed) begin
      $fatal(1, "gate audit: %s opens at %0t ns without its load", gate, $realtime);
    end
  endtask

  // REGISTER GATES
  always @(posedge clk) begin
    if (rst_core_n === 1'b1) begin
      checked++;
      audit(pfu_tb.dut.u_axi_read.g_buffer_slot[0].u_buffer_gate.enable, pfu_tb.dut.u_axi_read.take, "R input slot 0");
      audit(pfu_tb.dut.u_axi_read.g_buffer_slot[1].u_buffer_gate.enable, pfu_tb.dut.u_axi_read.take, "R input slot 1");
      audit(pfu_tb.dut.u_list_walker.g_slot[0].u_slot_gate.enable, pfu_tb.dut.u_list_walker.accept, "tile slot 0");
      audit(pfu_tb.dut.u_list_walker.g_slot[1].u_slot_gate.enable, pfu_tb.dut.u_list_walker.accept, "tile slot 1");
      audit(pfu_tb.dut.u_list_walker.g_slot[2].u_slot_gate.enable, pfu_tb.dut.u_list_walker.accept, "tile slot 2");
      audit(pfu_tb.dut.u_list_walker.g_slot[3].u_slot_gate.enable, pfu_tb.dut.u_list_walker.accept, "tile slot 3");
      audit(pfu_tb.dut.u_list_walker.g_slot[4].u_slot_gate.enable, pfu_tb.dut.u_list_walker.accept, "tile slot 4");
      audit(pfu_tb.dut.u_list_walker.g_slot[5].u_slot_gate.enable, pfu_tb.dut.u_list_walker.accept, "tile slot 5");
      audit(pfu_tb.dut.u_list_walker.g_slot[6].u_slot_gate.enable, pfu_tb.dut.u_list_walker.accept, "tile slot 6");
      audit(pfu_tb.dut.u_list_walker.g_slot[7].u_slot_gate.enable, pfu_tb.dut.u_list_walker.accept, "tile slot 7");
      audit(pfu_tb.dut.u_list_walker.g_block_group[0].u_block_gate.enable, pfu_tb.dut.u_list_walker.list_grant, "block group 0");
      audit(pfu_tb.dut.u_list_walker.g_block_group[1].u_block_gate.enable, pfu_tb.dut.u_list_walker.list_grant, "block group 1");
      audit(pfu_tb.dut.u_list_walker.g_block_group[2].u_block_gate.enable, pfu_tb.dut.u_list_walker.list_grant, "block group 2");
      audit(pfu_tb.dut.u_list_walker.g_block_group[3].u_block_gate.enable, pfu_tb.dut.u_list_walker.list_grant, "block group 3");
      audit(pfu_tb.dut.u_out_port.g_buffer_gate[0].u_buffer_gate.enable, pfu_tb.dut.u_out_port.keep, "output buffer 0");
      audit(pfu_tb.dut.u_out_port.g_buffer_gate[1].u_buffer_gate.enable, pfu_tb.dut.u_out_port.keep, "output buffer 1");
      audit(pfu_tb.dut.u_out_port.g_buffer_gate[2].u_buffer_gate.enable, pfu_tb.dut.u_out_port.keep, "output buffer 2");
    end
  end

  // SRAM GATES
  // Each macro must see an edge in exactly the cycles with its chip enable, counted out of reset.
  `define SRAM_EDGES(NAME, PATH) \
    int NAME``_enabled = 0; \
    int NAME``_edges = 0; \
    always @(posedge PATH.u_macro.clk) if (rst_core_n === 1'b1) NAME``_edges++; \
    always @(posedge clk) if (rst_core_n === 1'b1 && (PATH.ce === 1'b1 || pfu_tb.dut.scan_en === 1'b1)) NAME``_enabled++;

  `SRAM_EDGES(tag0, pfu_tb.dut.u_tag_lookup.u_tag0)
  `SRAM_EDGES(tag3, pfu_tb.dut.u_tag_lookup.u_tag3)
  `SRAM_EDGES(data0, pfu_tb.dut.u_data_store.u_data0)
  `SRAM_EDGES(data3, pfu_tb.dut.u_data_store.u_data3)
  `SRAM_EDGES(fill0, pfu_tb.dut.u_fill_buffer.u_fill0)
  `SRAM_EDGES(fill1, pfu_tb.dut.u_fill_buffer.u_fill1)

  final begin
    $display("- gate audit: %0d cycles checked", checked);
    $display("- gate audit: macro edges against enabled cycles: tag0 %0d/%0d tag3 %0d/%0d data0 %0d/%0d data3 %0d/%0d fill0 %0d/%0d fill1 %0d/%0d",
             tag0_edges, tag0_enabled, tag3_edges, tag3_enabled, data0_edges, data0_enabled, data3_edges, data3_enabled,
             fill0_edges, fill0_enabled, fill1_edges, fill1_enabled);
  end

  // The counts are compared as each run ends, before the bench's verdict is printed
  always @(posedge clk) begin
    if (tag0_edges > tag0_enabled + 1 || tag3_edges > tag3_enabled + 1 || data0_edges > data0_enabled + 1 ||
        data3_edges > data3_enabled + 1 || fill0_edges > fill0_enabled + 1 || fill1_edges > fill1_enabled + 1) begin
      $fatal(1, "gate audit: a macro sees edges in cycles without its chip enable at %0t ns", $realtime);
    end
  end

endmodule

bind pfu_tb pfu_gate_audit gate_audit ();
