// Tiling engine stand-in that offers tile commands and checks the tile command port.
`timescale 1ns/1ps
module pfu_tile_driver (
  input  logic        clk,
  input  logic        rst_n,
  output logic        tc_valid,
  input  logic        tc_ready,
  output logic [63:0] tc_data
);

  import pfu_tb_pkg::*;

  logic [63:0] queue [$];
  int gap_percent = 0;                   // chance of an idle cycle before a command
  longint hold_until = 0;                // no new command offered before this cycle
  bit started = 0;                       // first reset has been applied

  task automatic send(logic [63:0] command);
    queue.push_back(command);
  endtask

  function automatic bit idle();
    return queue.size() == 0 && !tc_valid;
  endfunction

  initial begin
    tc_valid = 0;
    tc_data = '0;
  end

  // A netlist from a random start may need a clock edge for its reset to act.
  initial begin
    @(negedge rst_n);
    repeat (2)
      @(posedge clk);
    started = 1;
  end

  // OFFER AND HANDSHAKE
  // Commands stay offered through a core reset, so a command in the cycle of assertion and in
  // the first cycle after release is tested. With hold_until ahead, an offer is withdrawn in reset
  // as the tiling engine resets with rst_n.
  always @(posedge clk) begin
    if (started) begin
      if (tc_valid && tc_ready) begin
        if (!rst_n)
          fail("tile command accepted while rst_n is low");
        scoreboard.add_tile(tc_data);
        void'(queue.pop_front());
      end

      if (tc_valid && !tc_ready && (rst_n || cycle >= hold_until)) begin
        tc_valid <= 1;
        tc_data <= queue[0];
      end
      else if (queue.size() > 0 && cycle >= hold_until && !random.chance(gap_percent)) begin
        tc_valid <= 1;
        tc_data <= queue[0];
      end
      else begin
        tc_valid <= 0;
        tc_data <= {random.next(), random.next()};
      end
    end
  end

  // PORT CHECKS
  always @(posedge clk) begin
    if (started) begin
      if ($isunknown(tc_ready))
        fail("tc_ready is unknown");
      if (!rst_n && tc_ready)
        fail("tc_ready high while rst_n is low");
    end
  end

endmodule
