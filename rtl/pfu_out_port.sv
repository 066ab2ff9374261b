// Setup output register, its three-entry buffer and the datapath stage enable.
module pfu_out_port
  import pfu_pkg::*;
#(
  parameter int SETUP_CYCLES = 1
) (
  input  logic               clk,
  input  logic               rst_core_n,
  input  logic               scan_en,

  // PIPELINE
  input  logic               setup_valid,
  input  logic [SETUP_W-1:0] setup,
  input  logic               issue_valid,
  output logic               advance,
  output logic               issue_ready,

  // SETUP PORT
  output logic               rs_valid,
  input  logic               rs_ready,
  output logic [SETUP_W-1:0] rs_data
);

  logic [1:0]         buffer_count;      // setups held behind the output register
  logic [1:0]         read_pointer;
  logic [1:0]         write_pointer;
  logic [SETUP_W-1:0] buffer0_q;
  logic [SETUP_W-1:0] buffer1_q;
  logic [SETUP_W-1:0] buffer2_q;
  logic [SETUP_W-1:0] buffer_head;
  logic [2:0]         buffer_clk;

  logic               push;
  logic               buffer_empty;
  logic               output_load;
  logic               keep;
  logic               take;
  logic [1:0]         buffer_count_next;
  logic               rs_valid_next;
  logic [2:0]         occupancy_next;
  logic               issue_ready_next;
  logic               output_clk;

  // STAGE ENABLE
  // The pipeline moves unless the last rebase stage holds a setup that has
  // nowhere to go. It depends on registered state only, never on rs_ready.
  assign advance = (buffer_count != 2'd3) | ~setup_valid;
  assign push = advance & setup_valid;

  // BUFFER CONTROL
  assign buffer_empty = buffer_count == 2'd0;
  assign output_load = ~rs_valid | rs_ready;
  assign keep = push & (~output_load | ~buffer_empty);
  assign take = output_load & ~buffer_empty;
  assign buffer_count_next = buffer_count + {1'b0, keep} - {1'b0, take};
  assign rs_valid_next = ~output_load | push | ~buffer_empty;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      buffer_count <= 2'd0;
      read_pointer <= 2'd0;
      write_pointer <= 2'd0;
    end else begin
      buffer_count <= buffer_count_next;
      if (take) begin
        read_pointer <= (read_pointer == 2'd2) ? 2'd0 : read_pointer + 2'd1;
      end
      if (keep) begin
        write_pointer <= (write_pointer == 2'd2) ? 2'd0 : write_pointer + 2'd1;
      end
    end
  end

  // BUFFER ENTRIES
  // Every push writes the entry at the write pointer, which is always free.
  // The pointer moves only when the setup stays in the buffer.
  for (genvar i = 0; i < 3; i++) begin : g_buffer_gate
    pfu_clock_gate u_buffer_gate (
      .clk     (clk),
      .enable  (push & (write_pointer == 2'(i))),
      .scan_en (scan_en),
      .gclk    (buffer_clk[i])
    );
  end

  always_ff @(posedge buffer_clk[0]) begin
    buffer0_q <= setup;
  end

  always_ff @(posedge buffer_clk[1]) begin
    buffer1_q <= setup;
  end

  always_ff @(posedge buffer_clk[2]) begin
    buffer2_q <= setup;
  end

  always_comb begin
    case (read_pointer)
      2'd1: buffer_head = buffer1_q;
      2'd2: buffer_head = buffer2_q;
      default: buffer_head = buffer0_q;
    endcase
  end

  // OUTPUT REGISTER
  pfu_clock_gate u_output_gate (
    .clk     (clk),
    .enable  (output_load & (push | ~buffer_empty)),
    .scan_en (scan_en),
    .gclk    (output_clk)
  );

  always_ff @(posedge output_clk) begin
    rs_data <= buffer_empty ? setup : buffer_head;
  end

  // Cleared asynchronously so that no setup is offered from the cycle in which reset falls
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      rs_valid <= 1'b0;
    end else begin
      rs_valid <= rs_valid_next;
    end
  end

  // ISSUE READY
  // An issue made while issue_ready is high must find advance high at the
  // next two edges, whatever rs_ready does. The data registers take the read
  // at the second, and two-cycle setups need the first to keep their spacing.
  // The output register and the buffer have four places. They may hold at most
  // two setups when issue_ready rises, so one more push still leaves a place free.
  assign occupancy_next = {2'b00, rs_valid_next} + {1'b0, buffer_count_next};
  assign issue_ready_next = (occupancy_next <= 3'd2) & ~(SETUP_CYCLES == 2 && issue_valid);

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      issue_ready <= 1'b0;
    end else begin
      issue_ready <= issue_ready_next;
    end
  end

  // CHECKS
  issue_when_ready: assert property (@(posedge clk) disable iff (!rst_core_n) issue_valid |-> issue_ready);

endmodule
