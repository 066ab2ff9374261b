// Scan shift testbench for every chain of the placed netlist.
`timescale 1ns/1ps
module pfu_scan_tb;

  localparam int CHAINS = 12;
  localparam int MARGIN = 16;
  localparam int WALK_FIELD = 16;

  // CHAIN EXPECTATIONS
  // Lengths and inversion counts come from the netlist trace as +length<N>= and +inversions<N>=.
  int length [CHAINS];
  int inversions [CHAINS];
  int longest;
  int errors = 0;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("inversions%0d=%%d", chain), inversions[chain])) begin
        $error("chain %0d: no expected length or inversion count given", chain);
        $finish;
      end
      if (length[chain] > longest)
        longest = length[chain];
    end
  end

  // CLOCKS
  // Both clocks run at 100 MHz. +hclk_offset_ns= moves hclk against clk, to exercise the lockup latch.
  logic clk = 0;
  logic hclk = 0;
  real hclk_offset = 0.0;

  initial begin
    forever begin
      #5 clk = ~clk;
    end
  end

  initial begin
    void'($value$plusargs("hclk_offset_ns=%f", hclk_offset));
    #(5.0 + hclk_offset);
    forever begin
      hclk = ~hclk;
      #5;
    end
  end

  // DESIGN
  logic [11:0] scan_in = '0;
  logic [11:0] scan_out;

  pfu dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .hclk          (hclk),
    .hresetn       (1'b1),
    .scan_en       (1'b1),
    .scan_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .tc_valid      (1'b0),
    .tc_ready      (),
    .tc_data       (64'd0),
    .m_axi_arvalid (),
    .m_axi_arready (1'b0),
    .m_axi_araddr  (),
    .m_axi_arid    (),
    .m_axi_arlen   (),
    .m_axi_rvalid  (1'b0),
    .m_axi_rready  (),
    .m_axi_rdata   (256'd0),
    .m_axi_rid     (6'd0),
    .m_axi_rresp   (2'd0),
    .m_axi_rlast   (1'b0),
    .rs_valid      (),
    .rs_ready      (1'b0),
    .rs_data       (),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (8'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (),
    .ahb_hrdata    (),
    .ahb_hresp     ()
  );

  // STIMULUS
  // Cycle n drives stimulus(n) at the falling edge of clk and samples scan_out just before it, so a
  // chain of L flops returns stimulus(n - L) at cycle n. The flush of zeros comes first, then the
  // walking one across the chains, then an alternating pattern whose phase differs between
  // neighbouring chains, then zeros again until every bit is out.
  int flush_cycles;
  int pattern_cycles;
  int total_cycles;

  function automatic logic stimulus(int chain, int cycle);
    int offset = cycle - flush_cycles;
    if (offset < 0 || offset >= pattern_cycles)
      return 1'b0;
    if (offset < WALK_FIELD)
      return logic'(offset == chain);
    return logic'((offset + chain) % 2);
  endfunction

  // CHECK
  logic flush_value [CHAINS];
  int first_change [CHAINS];
  int mismatches [CHAINS];

  initial begin
    #1;
    flush_cycles = longest + MARGIN;
    pattern_cycles = longest + MARGIN;
    total_cycles = flush_cycles + pattern_cycles + longest + MARGIN;
    for (int chain = 0; chain < CHAINS; chain++) begin
      first_change[chain] = -1;
      mismatches[chain] = 0;
    end

    for (int cycle = 0; cycle < total_cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic expected;
        if (cycle == flush_cycles - 1)
          flush_value[chain] = scan_out[chain];
        if (cycle >= flush_cycles) begin
          expected = stimulus(chain, cycle - length[chain]) ^ logic'(inversions[chain] % 2);
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] < 4)
              $display("chain %0d: cycle %0d scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
            mismatches[chain]++;
          end
          if (first_change[chain] < 0 && scan_out[chain] !== flush_value[chain])
            first_change[chain] = cycle;
        end
      end
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = stimulus(chain, cycle);
    end

    // RESULTS
    // The walking one gives the measured length, and the flushed value the measured inversion.
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int measured = first_change[chain] < 0 ? -1 : first_change[chain] - flush_cycles - chain;
      automatic logic pass = mismatches[chain] == 0 && measured == length[chain] &&
                   flush_value[chain] === logic'(inversions[chain] % 2);
      $display("chain %2d: length %0d (expected %0d), flushed zeros read %b (expected %0d inversions), %0d mismatches: %s",
               chain, measured, length[chain], flush_value[chain], inversions[chain], mismatches[chain],
               pass ? "pass" : "FAIL");
      if (!pass)
        errors++;
    end
    if (errors == 0) begin
      $display("SCAN PASS: %0d chains, %0d cycles", CHAINS, total_cycles);
    end else begin
      $error("SCAN FAIL: %0d of %0d chains", errors, CHAINS);
    end
    $finish;
  end

endmodule
