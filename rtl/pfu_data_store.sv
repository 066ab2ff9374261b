// Data SRAMs of the setup cache and the data registers that take each issued record.
module pfu_data_store
  import pfu_pkg::*;
(
  input  logic                clk,
  input  logic                rst_core_n,
  input  logic                scan_en,
  input  logic                advance,

  // ISSUE FROM CONTROL
  input  logic                issue_valid,
  input  logic                issue_miss,
  input  logic [7:0]          issue_index,
  input  logic [TILE_W-1:0]   issue_tile_x,
  input  logic [TILE_W-1:0]   issue_tile_y,
  input  logic                issue_last,
  input  logic [RECORD_W-1:0] fill_rdata,

  // DATA STAGE
  output logic                data_valid,
  output logic [REC_STATE_LSB+STATE_W-1:0] data_record,   // reserved bits only go back to the SRAMs
  output logic [TILE_W-1:0]   data_tile_x,
  output logic [TILE_W-1:0]   data_tile_y,
  output logic                data_last
);

  localparam int QUARTER_W = RECORD_W / 4;

  logic                read_valid_q;
  logic [3:0]          read_miss_q;     // one copy per quarter
  logic [7:0]          read_index_q;
  logic [TILE_W-1:0]   read_tile_x_q;
  logic [TILE_W-1:0]   read_tile_y_q;
  logic                read_last_q;

  logic                install_q;
  logic [7:0]          install_index_q;

  logic                sram_ce;
  logic                sram_we;
  logic [7:0]          sram_address;
  logic [RECORD_W-1:0] sram_rdata;

  logic                data_clk;
  logic [RECORD_W-1:0] data_next;
  logic [RECORD_W-1:0] data_q;
  logic [TILE_W-1:0]   data_tile_x_q;
  logic [TILE_W-1:0]   data_tile_y_q;
  logic                data_last_q;
  logic                data_valid_q;

  // READ STAGE
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      read_valid_q <= 1'b0;
    end else begin
      read_valid_q <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_valid) begin
      read_miss_q <= {4{issue_miss}};
      read_index_q <= issue_index;
      read_tile_x_q <= issue_tile_x;
      read_tile_y_q <= issue_tile_y;
      read_last_q <= issue_last;
    end
  end

  // INSTALL WRITE
  // A miss's record is written back from the data registers one cycle after
  // they take it. Control leaves that SRAM slot free of issues.
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      install_q <= 1'b0;
    end else begin
      install_q <= read_valid_q & read_miss_q[0];
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid_q) begin
      install_index_q <= read_index_q;
    end
  end

  // DATA SRAMS
  assign sram_ce = (issue_valid & ~issue_miss) | install_q;
  assign sram_we = install_q;
  assign sram_address = install_q ? install_index_q : issue_index;

  pfu_sram_256x128 u_data0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (sram_ce),
    .we      (sram_we),
    .addr    (sram_address),
    .wdata   (data_q[0*QUARTER_W +: QUARTER_W]),
    .rdata   (sram_rdata[0*QUARTER_W +: QUARTER_W])
  );

  pfu_sram_256x128 u_data1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (sram_ce),
    .we      (sram_we),
    .addr    (sram_address),
    .wdata   (data_q[1*QUARTER_W +: QUARTER_W]),
    .rdata   (sram_rdata[1*QUARTER_W +: QUARTER_W])
  );

  pfu_sram_256x128 u_data2 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (sram_ce),
    .we      (sram_we),
    .addr    (sram_address),
    .wdata   (data_q[2*QUARTER_W +: QUARTER_W]),
    .rdata   (sram_rdata[2*QUARTER_W +: QUARTER_W])
  );

  pfu_sram_256x128 u_data3 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (sram_ce),
    .we      (sram_we),
    .addr    (sram_address),
    .wdata   (data_q[3*QUARTER_W +: QUARTER_W]),
    .rdata   (sram_rdata[3*QUARTER_W +: QUARTER_W])
  );

  // DATA REGISTERS
  // Read data is valid only in the cycle after the read, so the registers
  // take it at the next edge. The issue rule guarantees that advance is high.
  for (genvar q = 0; q < 4; q++) begin : g_quarter
    assign data_next[q*QUARTER_W +: QUARTER_W] = read_miss_q[q] ? fill_rdata[q*QUARTER_W +: QUARTER_W] : sram_rdata[q*QUARTER_W +: QUARTER_W];
  end

  pfu_clock_gate u_data_gate (
    .clk     (clk),
    .enable  (advance & read_valid_q),
    .scan_en (scan_en),
    .gclk    (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_q <= data_next;
    data_tile_x_q <= read_tile_x_q;
    data_tile_y_q <= read_tile_y_q;
    data_last_q <= read_last_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      data_valid_q <= 1'b0;
    end else if (advance) begin
      data_valid_q <= read_valid_q;
    end
  end

  assign data_valid = data_valid_q;
  assign data_record = data_q[REC_STATE_LSB+STATE_W-1:0];
  assign data_tile_x = data_tile_x_q;
  assign data_tile_y = data_tile_y_q;
  assign data_last = data_last_q;

  // CHECKS
  read_captured: assert property (@(posedge clk) disable iff (!rst_core_n) read_valid_q |-> advance);
  install_slot_free: assert property (@(posedge clk) disable iff (!rst_core_n) install_q |-> !issue_valid);
  hit_after_install: assert property (@(posedge clk) disable iff (!rst_core_n) (read_valid_q && read_miss_q[0] && issue_valid && !issue_miss) |-> issue_index != read_index_q);

endmodule
