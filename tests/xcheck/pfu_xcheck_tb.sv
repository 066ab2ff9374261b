// Four-state reset testbench for the RTL and the synthesized netlist.
`timescale 1ns/1ps
module pfu_xcheck_tb;

  localparam int CORE_RESET_CYCLES = 16;
  localparam int FABRIC_RESET_CYCLES = 8;
  localparam int SETTLE_CYCLES = 2;
  localparam int IDLE_CYCLES = 200;
  localparam int READY_LIMIT = 400;
  localparam int READ_LIMIT = 100;
  localparam int HOLD_CYCLES = 20;
  localparam int REPORT_LIMIT = 10;
  localparam logic [63:0] TILE_COMMAND = {18'd1, 30'h0000_0040, 8'd3, 8'd5};

  // CLOCKS
  logic clk = 0;
  logic hclk = 0;

  initial begin
    forever begin
      #0.5 clk = ~clk;
    end
  end

  // The fabric clock starts at an odd offset, so its edges drift against clk.
  initial begin
    #0.37;
    forever begin
      #1.25 hclk = ~hclk;
    end
  end

  // RESETS
  // Both resets are low from time 0. Each is released on an edge of its own clock.
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  // IDLE INPUTS
  // Data inputs are 0 while their valid or select is low, or unknown with +idle_data=x.
  logic         idle_bit = 1'b0;
  logic         tc_valid = 1'b0;
  logic [63:0]  tc_data;
  logic         m_axi_arready = 1'b0;
  logic [255:0] m_axi_rdata;
  logic [5:0]   m_axi_rid;
  logic [1:0]   m_axi_rresp;
  logic         m_axi_rlast;
  logic [7:0]   ahb_haddr;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;

  initial begin
    string idle_data;
    if ($value$plusargs("idle_data=%s", idle_data) && idle_data == "x")
      idle_bit = 1'bx;
    tc_data = {64{idle_bit}};
    m_axi_rdata = {256{idle_bit}};
    m_axi_rid = {6{idle_bit}};
    m_axi_rresp = {2{idle_bit}};
    m_axi_rlast = idle_bit;
    ahb_haddr = {8{idle_bit}};
    ahb_hwrite = idle_bit;
    ahb_hsize = {3{idle_bit}};
    ahb_hwdata = {32{idle_bit}};
  end

  // DESIGN
  logic         tc_ready;
  logic         m_axi_arvalid;
  logic [31:0]  m_axi_araddr;
  logic [5:0]   m_axi_arid;
  logic [7:0]   m_axi_arlen;
  logic         m_axi_rready;
  logic         rs_valid;
  logic [543:0] rs_data;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic [11:0]  scan_out;

  pfu dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (12'd0),
    .scan_out      (scan_out),
    .tc_valid      (tc_valid),
    .tc_ready      (tc_ready),
    .tc_data       (tc_data),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (m_axi_arready),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arid    (m_axi_arid),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_rvalid  (1'b0),
    .m_axi_rready  (m_axi_rready),
    .m_axi_rdata   (m_axi_rdata),
    .m_axi_rid     (m_axi_rid),
    .m_axi_rresp   (m_axi_rresp),
    .m_axi_rlast   (m_axi_rlast),
    .rs_valid      (rs_valid),
    .rs_ready      (1'b1),
    .rs_data       (rs_data),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp)
  );

  // CHECKS
  // Outputs are sampled at the falling edge of their clock, from SETTLE_CYCLES after the clock
  // starts with its reset low until the end of the run.
  int errors = 0;
  int core_samples = 0;
  int fabric_samples = 0;
  int address_samples = 0;
  int core_cycle = 0;
  int fabric_cycle = 0;

  function automatic void fail(string message);
    if (errors < REPORT_LIMIT)
      $display("%s at %0.2f ns", message, $realtime);
    errors++;
  endfunction

  function automatic void expect_known(string name, logic [63:0] value, int cycle);
    if ($isunknown(value))
      fail($sformatf("%s unknown in cycle %0d", name, cycle));
  endfunction

  always @(negedge clk) begin
    core_cycle++;
    if (core_cycle > SETTLE_CYCLES) begin
      expect_known("tc_ready", tc_ready, core_cycle);
      expect_known("m_axi_arvalid", m_axi_arvalid, core_cycle);
      expect_known("m_axi_rready", m_axi_rready, core_cycle);
      expect_known("rs_valid", rs_valid, core_cycle);
      core_samples++;
      if (m_axi_arvalid !== 1'b0) begin
        expect_known("m_axi_arid", m_axi_arid, core_cycle);
        expect_known("m_axi_araddr", m_axi_araddr, core_cycle);
        expect_known("m_axi_arlen", m_axi_arlen, core_cycle);
        address_samples++;
      end
      if (!rst_n && (tc_ready !== 1'b0 || m_axi_arvalid !== 1'b0 || rs_valid !== 1'b0))
        fail($sformatf("a core port is not idle in reset in cycle %0d", core_cycle));
    end
  end

  always @(negedge hclk) begin
    fabric_cycle++;
    if (fabric_cycle > SETTLE_CYCLES) begin
      expect_known("ahb_hreadyout", ahb_hreadyout, fabric_cycle);
      expect_known("ahb_hresp", ahb_hresp, fabric_cycle);
      fabric_samples++;
    end
  end

  // UNKNOWN START
  // Registers without a reset must still be unknown before the first clock edge, or the run
  // would not start from an unknown state.
  initial begin
    #0.1;
    if (!$isunknown({rs_data, ahb_hrdata, m_axi_araddr}))
      fail("the outputs of registers without a reset are known before the first clock edge");
  end

  // SEQUENCE
  // After both resets and an idle stretch, one tile command is sent and its list read is held
  // by m_axi_arready low, so the address channel is sampled while arvalid is high. The core
  // reset then falls alone between clock edges, with that read offered, and the fabric reset
  // follows alone.
  int waited;

  task automatic wait_ready();
    waited = 0;
    while (tc_ready !== 1'b1 && waited < READY_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    if (tc_ready !== 1'b1)
      fail($sformatf("tc_ready still %b %0d cycles after the reset", tc_ready, IDLE_CYCLES + READY_LIMIT));
  endtask

  initial begin
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        rst_n <= 1'b1;
      end
      begin
        repeat (FABRIC_RESET_CYCLES) @(posedge hclk);
        hresetn <= 1'b1;
      end
    join
    repeat (IDLE_CYCLES) @(posedge clk);
    wait_ready();

    // TILE COMMAND
    tc_valid <= 1'b1;
    tc_data <= TILE_COMMAND;
    waited = 0;
    @(posedge clk);
    while (tc_ready !== 1'b1 && waited < READY_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    tc_valid <= 1'b0;
    tc_data <= {64{idle_bit}};
    waited = 0;
    while (m_axi_arvalid !== 1'b1 && waited < READ_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    if (m_axi_arvalid !== 1'b1)
      fail($sformatf("no list read within %0d cycles of the tile command", READ_LIMIT));
    repeat (HOLD_CYCLES) @(posedge clk);

    // CORE RESET ALONE
    #0.23;
    rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    rst_n <= 1'b1;
    repeat (IDLE_CYCLES) @(posedge clk);
    wait_ready();

    // FABRIC RESET ALONE
    @(posedge hclk);
    hresetn <= 1'b0;
    repeat (FABRIC_RESET_CYCLES) @(posedge hclk);
    hresetn <= 1'b1;
    repeat (IDLE_CYCLES) @(posedge clk);
    wait_ready();

    // RESULT
    @(negedge clk);
    if (address_samples == 0)
      fail("the address channel was never sampled");
    $display("samples: %0d core, %0d fabric, %0d with m_axi_arvalid not low", core_samples, fabric_samples,
             address_samples);
    if (errors == 0) begin
      $display("XCHECK PASS");
    end else begin
      $error("XCHECK FAIL: %0d unknown or wrong samples", errors);
    end
    $finish;
  end

endmodule
