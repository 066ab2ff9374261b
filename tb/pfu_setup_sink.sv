// Rasterizer stand-in that takes setups with programmable backpressure and checks the setup port.
`timescale 1ns/1ps
module pfu_setup_sink (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rs_valid,
  output logic         rs_ready,
  input  logic [543:0] rs_data
);

  import pfu_tb_pkg::*;

  // SETTINGS
  int gap_percent = 0;                   // chance of rs_ready low in a cycle
  int period = 0;                        // ready one cycle in period when non-zero
  int stall_from = -1;                   // ready low for stall_length cycles from this cycle
  int stall_length = 0;
  int drop_offset = -1;                  // ready low after the last list or record block arrives
  int drop_length = 0;
  bit drop_after_record = 0;

  // STATE
  bit holding;
  logic [543:0] held_data;
  longint visible;
  bit started = 0;

  initial begin
    rs_ready = 1;
    holding = 0;
    held_data = '0;
    visible = -1;
  end

  // A netlist from a random start may need a clock edge for its reset to act.
  initial begin
    @(negedge rst_n);
    repeat (2)
      @(posedge clk);
    started = 1;
  end

  function automatic bit ready_next();
    longint next;
    longint trigger;
    next = cycle + 1;
    if (stall_from >= 0 && next >= stall_from && next < stall_from + stall_length)
      return 0;
    if (drop_offset >= 0) begin
      trigger = drop_after_record ? scoreboard.last_record_arrival : scoreboard.last_list_arrival;
      if (trigger >= 0 && next > trigger + drop_offset && next <= trigger + drop_offset + drop_length)
        return 0;
    end
    if (period > 0 && next % period != 0)
      return 0;
    return !random.chance(gap_percent);
  endfunction

  // HANDSHAKE AND HOLD RULE
  // The rasterizer side resets with rst_n, so a setup held at reset may be withdrawn.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      holding <= 0;
      visible <= -1;
    end
    else if (started) begin
      if (holding && (!rs_valid || rs_data !== held_data))
        fail("rs_valid dropped or rs_data changed before rs_ready");
      if (rs_valid && visible < 0)
        visible = cycle;
      if (!rs_ready)
        scoreboard.ready_low = cycle;
      if (rs_valid && rs_ready) begin
        if ($isunknown(rs_data))
          fail("rs_data is unknown in a transfer");
        scoreboard.check_setup(rs_data, visible);
        visible = -1;
      end
      holding <= rs_valid && !rs_ready;
      held_data <= rs_data;
      rs_ready <= ready_next();
    end
  end

  // PORT CHECKS
  always @(posedge clk) begin
    if (started) begin
      if ($isunknown(rs_valid))
        fail("rs_valid is unknown");
      if (!rst_n && rs_valid)
        fail("rs_valid high while rst_n is low");
    end
  end

endmodule
