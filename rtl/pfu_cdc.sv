// Configuration and counter handshakes between the fabric and core clocks.
module pfu_cdc
  import pfu_pkg::*;
(
  // FABRIC CLOCK AND RESET
  input  logic               hclk,
  input  logic               hresetn,

  // CORE CLOCK AND RESET
  input  logic               clk,
  input  logic               rst_core_n,

  // FABRIC REGISTERS
  input  logic               cfg_write,
  input  logic [EPOCH_W-1:0] epoch,
  input  logic [25:0]        record_base,
  output logic               cfg_busy,       // STATUS.PENDING
  output logic               count_load,
  output logic [31:0]        hit_snapshot,
  output logic [31:0]        miss_snapshot,
  output logic [31:0]        error_snapshot,

  // CORE CONTROL
  output logic               cfg_pending,
  output logic [EPOCH_W-1:0] cfg_epoch,
  output logic [25:0]        cfg_record_base,
  input  logic               cfg_done,
  input  logic               event_hit,
  input  logic               event_miss,
  input  logic               event_rerr
);

  // FABRIC SIDE
  logic [2:0]         settle_count;
  logic               settled;
  logic               cfg_req;
  logic [EPOCH_W-1:0] payload_epoch;
  logic [25:0]        payload_record_base;
  logic               shadow_pending;
  logic               retry;
  logic               cfg_ack_fabric;
  logic               cfg_pull_fabric;
  logic               cfg_start;
  logic               cfg_finish;
  logic               echo_match;
  logic               count_req;
  logic               count_ack_fabric;
  logic               count_start;

  // CORE SIDE
  logic               cfg_req_core;
  logic               cfg_ack;
  logic               cfg_pull;
  logic               cfg_take;
  logic               cfg_adopted;
  logic               count_req_core;
  logic               count_ack;
  logic               count_capture;
  logic [31:0]        hit_count;
  logic [31:0]        miss_count;
  logic [31:0]        error_count;

  // SYNCHRONIZERS INTO HCLK
  pfu_sync u_cfg_ack_sync (
    .clk      (hclk),
    .async_in (cfg_ack),
    .sync_out (cfg_ack_fabric)
  );

  pfu_sync u_cfg_pull_sync (
    .clk      (hclk),
    .async_in (cfg_pull),
    .sync_out (cfg_pull_fabric)
  );

  pfu_sync u_count_ack_sync (
    .clk      (hclk),
    .async_in (count_ack),
    .sync_out (count_ack_fabric)
  );

  // SYNCHRONIZERS INTO CLK
  pfu_sync u_cfg_req_sync (
    .clk      (clk),
    .async_in (cfg_req),
    .sync_out (cfg_req_core)
  );

  pfu_sync u_count_req_sync (
    .clk      (clk),
    .async_in (count_req),
    .sync_out (count_req_core)
  );

  // FABRIC SETTLING
  // No request starts for eight hclk edges after a fabric reset, so that a request the reset
  // cut short has left the core's synchronizer before the payload changes.
  assign settled = &settle_count;

  always_ff @(posedge hclk) begin
    if (!hresetn)
      settle_count <= '0;
    else if (!settled)
      settle_count <= settle_count + 3'd1;
  end

  // CONFIGURATION REQUEST
  assign cfg_start = settled & !cfg_req & !cfg_ack_fabric
                   & (shadow_pending | retry | cfg_pull_fabric);
  assign cfg_finish = cfg_req & cfg_ack_fabric;
  assign echo_match = (cfg_epoch == payload_epoch) & (cfg_record_base == payload_record_base);
  assign cfg_busy = shadow_pending | retry | cfg_req | cfg_pull_fabric;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      cfg_req <= 1'b0;
      shadow_pending <= 1'b1;
      retry <= 1'b0;
    end else begin
      if (cfg_start)
        cfg_req <= 1'b1;
      else if (cfg_finish)
        cfg_req <= 1'b0;

      if (cfg_write)
        shadow_pending <= 1'b1;
      else if (cfg_start)
        shadow_pending <= 1'b0;

      // A mismatched echo acknowledges a request that a fabric reset cut short, so the current
      // values are sent again.
      if (cfg_finish)
        retry <= !echo_match;
      else if (cfg_start)
        retry <= 1'b0;
    end
  end

  // No reset, so that a fabric reset leaves the payload in place while the core may still be
  // copying it.
  always_ff @(posedge hclk) begin
    if (cfg_start) begin
      payload_epoch <= epoch;
      payload_record_base <= record_base;
    end
  end

  // COUNTER REQUEST
  assign count_start = settled & !count_req & !count_ack_fabric;
  assign count_load = count_req & count_ack_fabric;

  always_ff @(posedge hclk) begin
    if (!hresetn)
      count_req <= 1'b0;
    else if (count_start)
      count_req <= 1'b1;
    else if (count_load)
      count_req <= 1'b0;
  end

  // CONFIGURATION TAKE
  assign cfg_take = rst_core_n & cfg_req_core & !cfg_ack & !cfg_pending;
  assign cfg_adopted = rst_core_n & cfg_pending & cfg_done & cfg_req_core;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      cfg_pending <= 1'b0;
      cfg_pull <= 1'b1;
    end else if (cfg_take) begin
      cfg_pending <= 1'b1;
      cfg_pull <= 1'b0;
    end else if (cfg_done) begin
      cfg_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_take) begin
      cfg_epoch <= payload_epoch;
      cfg_record_base <= payload_record_base;
    end
  end

  // CONFIGURATION ACKNOWLEDGE
  // No reset, because a core reset must not drop an acknowledge before the core has seen the
  // request fall. An adoption whose request a fabric reset withdrew is not acknowledged, since
  // the short pulse could reach the fabric after its next request.
  always_ff @(posedge clk) begin
    cfg_ack <= (cfg_ack & cfg_req_core) | cfg_adopted;
  end

  // EVENT COUNTERS
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      hit_count <= '0;
      miss_count <= '0;
      error_count <= '0;
    end else begin
      if (event_hit)
        hit_count <= hit_count + 32'd1;
      if (event_miss)
        miss_count <= miss_count + 32'd1;
      if (event_rerr)
        error_count <= error_count + 32'd1;
    end
  end

  // COUNTER SNAPSHOT
  // The acknowledge follows the request with no reset, as the configuration acknowledge does.
  assign count_capture = count_req_core & !count_ack;

  always_ff @(posedge clk) begin
    count_ack <= count_req_core;
  end

  always_ff @(posedge clk) begin
    if (count_capture) begin
      hit_snapshot <= hit_count;
      miss_snapshot <= miss_count;
      error_snapshot <= error_count;
    end
  end

endmodule
