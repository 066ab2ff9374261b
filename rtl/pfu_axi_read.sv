// AXI4 read master: address arbitration and the R input buffer.
module pfu_axi_read
  import pfu_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_core_n,

  // AXI4 READ MASTER
  output logic                    m_axi_arvalid,
  input  logic                    m_axi_arready,
  output logic [AXI_ADDR_W-1:0]   m_axi_araddr,
  output logic [AXI_ID_W-1:0]     m_axi_arid,
  output logic [7:0]              m_axi_arlen,
  input  logic                    m_axi_rvalid,
  output logic                    m_axi_rready,
  input  logic [AXI_DATA_W-1:0]   m_axi_rdata,
  input  logic [AXI_ID_W-1:0]     m_axi_rid,
  input  logic [1:0]              m_axi_rresp,
  input  logic                    m_axi_rlast,

  // LIST BLOCK REQUESTS
  input  logic                    list_request,
  input  logic [AXI_ADDR_W-7:0]   list_block,
  input  logic [FILL_W-1:0]       list_entry,
  output logic                    list_grant,

  // RECORD FILLS
  input  logic                    miss_push,
  input  logic [AXI_ADDR_W-7:0]   miss_block,
  input  logic [FILL_W-1:0]       miss_entry,
  output logic                    miss_room,

  // BEAT WRITES
  output logic                    beat_write,
  output logic                    beat_last,
  output logic [FILL_W-1:0]       beat_entry,
  output logic [AXI_DATA_W-1:0]   beat_data,
  input  logic                    beat_grant,

  output logic                    event_rerr
);

  localparam int BLOCK_W = AXI_ADDR_W - 6;
  localparam int FILL_QUEUE = 4;

  // Every read is one 64-byte block in two beats
  assign m_axi_arlen = 8'd1;

  // FILL QUEUE
  logic [BLOCK_W-1:0] fill_block [FILL_QUEUE];
  logic [FILL_W-1:0]  fill_entry [FILL_QUEUE];
  logic [1:0]         fill_write;
  logic [1:0]         fill_read;
  logic [2:0]         fill_count;
  logic               fill_pop;

  // Lookups start only while the queue holds at most one fill, which
  // leaves a place for every lookup still on its way to allocation.
  assign miss_room = fill_count < 3'd2;

  always_ff @(posedge clk) begin
    if (miss_push) begin
      fill_block[fill_write] <= miss_block;
      fill_entry[fill_write] <= miss_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      fill_write <= '0;
      fill_read <= '0;
      fill_count <= '0;
    end else begin
      if (miss_push) begin
        fill_write <= fill_write + 2'd1;
      end
      if (fill_pop) begin
        fill_read <= fill_read + 2'd1;
      end
      fill_count <= fill_count + {2'd0, miss_push} - {2'd0, fill_pop};
    end
  end

  // ADDRESS ARBITRATION
  logic [BLOCK_W-1:0] address_block;
  logic               skid_valid;
  logic [BLOCK_W-1:0] skid_block;
  logic [FILL_W-1:0]  skid_entry;
  logic               push;
  logic [BLOCK_W-1:0] push_block;
  logic [FILL_W-1:0]  push_entry;
  logic               output_free;

  // Record fills go ahead of list blocks
  assign push = !skid_valid && (fill_count != 3'd0 || list_request);
  assign fill_pop = push && fill_count != 3'd0;
  assign list_grant = push && fill_count == 3'd0;
  assign push_block = fill_pop ? fill_block[fill_read] : list_block;
  assign push_entry = fill_pop ? fill_entry[fill_read] : list_entry;
  assign output_free = !m_axi_arvalid || m_axi_arready;

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      m_axi_arvalid <= 1'b0;
    end else if (output_free) begin
      m_axi_arvalid <= skid_valid || push;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      address_block <= '0;
      m_axi_arid <= '0;
      skid_valid <= 1'b0;
    end else if (output_free) begin
      skid_valid <= 1'b0;
      if (skid_valid) begin
        address_block <= skid_block;
        m_axi_arid <= skid_entry;
      end else if (push) begin
        address_block <= push_block;
        m_axi_arid <= push_entry;
      end
    end else if (push) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (push && !output_free) begin
      skid_block <= push_block;
      skid_entry <= push_entry;
    end
  end

  assign m_axi_araddr = {address_block, 6'd0};

  // R INPUT BUFFER
  logic [AXI_DATA_W-1:0] buffer_data [2];
  logic [FILL_W-1:0]     buffer_entry [2];
  logic [1:0]            buffer_last;
  logic                  buffer_write;
  logic                  buffer_read;
  logic [1:0]            buffer_count;
  logic [1:0]            buffer_count_next;
  logic                  take;

  assign take = m_axi_rvalid && m_axi_rready;
  assign buffer_count_next = buffer_count + {1'b0, take} - {1'b0, beat_grant};

  always_ff @(posedge clk) begin
    if (take) begin
      buffer_data[buffer_write] <= m_axi_rdata;
      buffer_entry[buffer_write] <= m_axi_rid;
      buffer_last[buffer_write] <= m_axi_rlast;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      buffer_write <= 1'b0;
      buffer_read <= 1'b0;
      buffer_count <= '0;
      event_rerr <= 1'b0;
    end else begin
      if (take) begin
        buffer_write <= !buffer_write;
      end
      if (beat_grant) begin
        buffer_read <= !buffer_read;
      end
      buffer_count <= buffer_count_next;
      event_rerr <= take && m_axi_rresp != 2'b00;
    end
  end

  // Ready falls only once a read has held the head beat back
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      m_axi_rready <= 1'b0;
    end else begin
      m_axi_rready <= buffer_count_next != 2'd2;
    end
  end

  assign beat_write = buffer_count != 2'd0;
  assign beat_last = buffer_last[buffer_read];
  assign beat_entry = buffer_entry[buffer_read];
  assign beat_data = buffer_data[buffer_read];

  // INVARIANTS
  fill_queue_bound: assert property (@(posedge clk) disable iff (!rst_core_n)
    !miss_push || fill_count != FILL_QUEUE[2:0] || fill_pop);
  buffer_bound: assert property (@(posedge clk) disable iff (!rst_core_n)
    !take || buffer_count != 2'd2);

endmodule
