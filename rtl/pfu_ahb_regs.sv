// AHB-Lite register slave on the fabric clock.
module pfu_ahb_regs
  import pfu_pkg::*;
(
  input  logic               hclk,
  input  logic               hresetn,

  // AHB-LITE SLAVE
  input  logic               ahb_hsel,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]         ahb_haddr,      // byte lanes ignored
  input  logic [1:0]         ahb_htrans,     // SEQ taken as NONSEQ
  input  logic               ahb_hwrite,
  input  logic [2:0]         ahb_hsize,      // every access is a word
  input  logic [31:0]        ahb_hwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic               ahb_hready,
  output logic               ahb_hreadyout,
  output logic [31:0]        ahb_hrdata,
  output logic               ahb_hresp,

  // CONFIGURATION
  output logic               cfg_write,
  output logic [EPOCH_W-1:0] epoch,
  output logic [25:0]        record_base,
  input  logic               cfg_busy,

  // COUNTER SNAPSHOTS
  input  logic               count_load,
  input  logic [31:0]        hit_snapshot,
  input  logic [31:0]        miss_snapshot,
  input  logic [31:0]        error_snapshot
);

  logic               access;
  logic [5:0]         word;
  logic               write_epoch;
  logic               write_base;
  logic               epoch_strobe;
  logic               base_strobe;
  logic [EPOCH_W-1:0] epoch_next;
  logic [25:0]        base_next;
  logic               pending_next;
  logic [31:0]        read_data;
  logic [31:0]        hit_count;
  logic [31:0]        miss_count;
  logic [31:0]        error_count;

  // RESPONSE
  assign ahb_hreadyout = 1'b1;
  assign ahb_hresp = 1'b0;

  // ADDRESS PHASE
  assign access = ahb_hsel & ahb_htrans[1] & ahb_hready;
  assign word = ahb_haddr[7:2];

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      write_epoch <= 1'b0;
      write_base <= 1'b0;
    end else if (ahb_hready) begin
      write_epoch <= access & ahb_hwrite & (word == REG_EPOCH[7:2]);
      write_base <= access & ahb_hwrite & (word == REG_RECORD_BASE[7:2]);
    end
  end

  // DATA PHASE WRITES
  assign epoch_strobe = write_epoch & ahb_hready;
  assign base_strobe = write_base & ahb_hready;
  assign cfg_write = epoch_strobe | base_strobe;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      epoch <= '0;
      record_base <= '0;
    end else begin
      if (epoch_strobe)
        epoch <= ahb_hwdata[EPOCH_W-1:0];
      if (base_strobe)
        record_base <= ahb_hwdata[31:6];
    end
  end

  // COUNTER COPIES
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      hit_count <= '0;
      miss_count <= '0;
      error_count <= '0;
    end else if (count_load) begin
      hit_count <= hit_snapshot;
      miss_count <= miss_snapshot;
      error_count <= error_snapshot;
    end
  end

  // READ DATA
  // A read whose address phase meets a write's data phase returns the written value, and
  // PENDING reads 1 from that write on.
  assign epoch_next = epoch_strobe ? ahb_hwdata[EPOCH_W-1:0] : epoch;
  assign base_next = base_strobe ? ahb_hwdata[31:6] : record_base;
  assign pending_next = cfg_busy | cfg_write;

  always_comb begin
    read_data = '0;
    case (word)
      REG_EPOCH[7:2]:       read_data[EPOCH_W-1:0] = epoch_next;
      REG_RECORD_BASE[7:2]: read_data[31:6] = base_next;
      REG_STATUS[7:2]:      read_data[1:0] = {error_count != '0, pending_next};
      REG_HIT_COUNT[7:2]:   read_data = hit_count;
      REG_MISS_COUNT[7:2]:  read_data = miss_count;
      REG_ERROR_COUNT[7:2]: read_data = error_count;
      default:              read_data = '0;
    endcase
  end

  always_ff @(posedge hclk) begin
    if (!hresetn)
      ahb_hrdata <= '0;
    else if (access & !ahb_hwrite)
      ahb_hrdata <= read_data;
  end

endmodule
