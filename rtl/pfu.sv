// Triangle parameter fetch unit with setup reuse cache, top level.
module pfu #(
  parameter int NUM_MAD = 10
) (
  // CORE CLOCK AND RESET
  input  logic         clk,
  input  logic         rst_n,

  // FABRIC CLOCK AND RESET
  input  logic         hclk,
  input  logic         hresetn,

  // SCAN
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [11:0]  scan_in,
  output logic [11:0]  scan_out,

  // TILE COMMAND
  input  logic         tc_valid,
  output logic         tc_ready,
  input  logic [63:0]  tc_data,

  // AXI4 READ MASTER
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  output logic [31:0]  m_axi_araddr,
  output logic [5:0]   m_axi_arid,
  output logic [7:0]   m_axi_arlen,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,
  input  logic [255:0] m_axi_rdata,
  input  logic [5:0]   m_axi_rid,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,

  // SETUP OUTPUT
  output logic         rs_valid,
  input  logic         rs_ready,
  output logic [543:0] rs_data,

  // AHB-LITE SLAVE
  input  logic         ahb_hsel,
  input  logic [7:0]   ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp
);

endmodule
