// Unit test of the gated SRAM wrappers against an ungated reference memory.
module pfu_sram_gate_tb;

  localparam int CYCLES = 20000;

  logic clk = 1'b0;
  logic scan_en = 1'b0;
  int   errors = 0;

  always #0.5 clk = ~clk;

  // One wrapper of each kind, with its reference
  `define SRAM_CHECK(NAME, WRAPPER, WORDS, ADDR_W, BITS) \
    logic              NAME``_ce; \
    logic              NAME``_we; \
    logic [ADDR_W-1:0] NAME``_addr; \
    logic [BITS-1:0]   NAME``_wdata; \
    logic [BITS-1:0]   NAME``_rdata; \
    logic [BITS-1:0]   NAME``_memory [WORDS]; \
    logic [BITS-1:0]   NAME``_expected; \
    logic              NAME``_read_q = 1'b0; \
    int                NAME``_enabled = 0; \
    int                NAME``_edges = 0; \
    int                NAME``_reads = 0; \
    int                NAME``_writes = 0; \
    WRAPPER dut_``NAME ( \
      .clk     (clk), \
      .scan_en (scan_en), \
      .ce      (NAME``_ce), \
      .we      (NAME``_we), \
      .addr    (NAME``_addr), \
      .wdata   (NAME``_wdata), \
      .rdata   (NAME``_rdata) \
    ); \
    always @(posedge dut_``NAME.macro_clk) NAME``_edges++; \
    always @(posedge clk) begin \
      if (NAME``_read_q) begin \
        NAME``_reads++; \
        if (NAME``_rdata !== NAME``_expected) begin \
          errors++; \
          if (errors < 10) $display("ERROR %s read returned %h, expected %h", `"NAME`", NAME``_rdata, NAME``_expected); \
        end \
      end \
      NAME``_read_q <= NAME``_ce && !NAME``_we; \
      if (NAME``_ce) begin \
        NAME``_enabled++; \
        NAME``_expected <= NAME``_memory[NAME``_addr]; \
        if (NAME``_we) begin \
          NAME``_memory[NAME``_addr] <= NAME``_wdata; \
          NAME``_writes++; \
        end \
      end \
    end

  `SRAM_CHECK(tag, pfu_sram_64x21, 64, 6, 21)
  `SRAM_CHECK(data, pfu_sram_256x128, 256, 8, 128)
  `SRAM_CHECK(fill, pfu_sram_64x256, 64, 6, 256)

  // STIMULUS
  // Few addresses, so that reads find earlier writes, and long idle stretches as in the workload.
  task automatic drive(output logic ce, output logic we, output logic [7:0] addr, input int words);
    ce = ($urandom % 4) == 0;
    we = ($urandom % 3) == 0;
    addr = 8'($urandom % 8) * 8'(words / 8);
  endtask

  initial begin
    logic [7:0] addr;

    {tag_ce, data_ce, fill_ce} = '0;

    // Every word written once, so that no read returns an unknown
    for (int word = 0; word < 256; word++) begin
      @(negedge clk);
      tag_ce = word < 64;  tag_we = 1'b1;  tag_addr = 6'(word);  tag_wdata = 21'($urandom);
      fill_ce = word < 64; fill_we = 1'b1; fill_addr = 6'(word); fill_wdata = {8{$urandom}};
      data_ce = 1'b1;      data_we = 1'b1; data_addr = 8'(word); data_wdata = {4{$urandom}};
    end
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      drive(tag_ce, tag_we, addr, 64);
      tag_addr = addr[5:0];
      tag_wdata = 21'($urandom);
      drive(data_ce, data_we, addr, 256);
      data_addr = addr;
      data_wdata = {4{$urandom}};
      drive(fill_ce, fill_we, addr, 64);
      fill_addr = addr[5:0];
      fill_wdata = {8{$urandom}};
    end
    @(negedge clk);
    {tag_ce, data_ce, fill_ce} = '0;
    repeat (2) @(negedge clk);

    // Every enabled cycle must give the macro one edge, and no other cycle any
    $display("tag: %0d enabled cycles, %0d macro edges, %0d reads, %0d writes", tag_enabled, tag_edges, tag_reads, tag_writes);
    $display("data: %0d enabled cycles, %0d macro edges, %0d reads, %0d writes", data_enabled, data_edges, data_reads, data_writes);
    $display("fill: %0d enabled cycles, %0d macro edges, %0d reads, %0d writes", fill_enabled, fill_edges, fill_reads, fill_writes);
    if (tag_edges != tag_enabled || data_edges != data_enabled || fill_edges != fill_enabled) begin
      $display("ERROR macro edges differ from enabled cycles");
      errors++;
    end
    if (tag_reads < 1000 || data_reads < 1000 || fill_reads < 1000) begin
      $display("ERROR too few reads checked");
      errors++;
    end
    if (errors == 0)
      $display("SRAM GATE PASS");
    else
      $display("SRAM GATE FAIL, %0d errors", errors);
    $finish;
  end

endmodule
