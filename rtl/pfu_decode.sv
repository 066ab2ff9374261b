// Unpacks a record into the operand registers of the rebase.
module pfu_decode
  import pfu_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_core_n,
  input  logic                            scan_en,
  input  logic                            advance,

  // DATA STAGE
  input  logic                            data_valid,
  input  logic [REC_STATE_LSB+STATE_W-1:0] data_record,   // reserved bits stay behind
  input  logic [TILE_W-1:0]               data_tile_x,
  input  logic [TILE_W-1:0]               data_tile_y,
  input  logic                            data_last,

  // OPERANDS
  output logic                            decode_valid,
  output logic [3*EDGE_AB_W-1:0]          edge_a,
  output logic [3*EDGE_AB_W-1:0]          edge_b,
  output logic [3*EDGE_C_W-1:0]           edge_c,
  output logic [2*PLANE_AB_W-1:0]         plane_a,
  output logic [2*PLANE_AB_W-1:0]         plane_b,
  output logic [2*PLANE_C_W-1:0]          plane_c,
  output logic [STATE_W-1:0]              state,
  output logic [5*TILE_W-1:0]             tile_x,    // one copy per edge or plane
  output logic [5*TILE_W-1:0]             tile_y,
  output logic                            last
);

  logic                          decode_clk;
  logic                          valid_q;
  logic [3*EDGE_AB_W-1:0]        edge_a_q;
  logic [3*EDGE_AB_W-1:0]        edge_b_q;
  logic [3*EDGE_C_W-1:0]         edge_c_q;
  logic [2*PLANE_AB_W-1:0]       plane_a_q;
  logic [2*PLANE_AB_W-1:0]       plane_b_q;
  logic [2*PLANE_C_W-1:0]        plane_c_q;
  logic [STATE_W-1:0]            state_q;
  logic [5*TILE_W-1:0]           tile_x_q;
  logic [5*TILE_W-1:0]           tile_y_q;
  logic                          last_q;

  // OPERAND REGISTERS
  // Fields keep their record widths and signs are extended in the rebase,
  // so this stage is wiring only after the transport from the data registers.
  pfu_clock_gate u_decode_gate (
    .clk     (clk),
    .enable  (advance & data_valid),
    .scan_en (scan_en),
    .gclk    (decode_clk)
  );

  always_ff @(posedge decode_clk) begin
    for (int k = 0; k < 3; k++) begin
      edge_a_q[k*EDGE_AB_W +: EDGE_AB_W] <= data_record[REC_EDGE_LSB + k*REC_EDGE_STRIDE +: EDGE_AB_W];
      edge_b_q[k*EDGE_AB_W +: EDGE_AB_W] <= data_record[REC_EDGE_LSB + k*REC_EDGE_STRIDE + EDGE_AB_W +: EDGE_AB_W];
      edge_c_q[k*EDGE_C_W +: EDGE_C_W] <= data_record[REC_EDGE_LSB + k*REC_EDGE_STRIDE + 2*EDGE_AB_W +: EDGE_C_W];
    end
    for (int k = 0; k < 2; k++) begin
      plane_a_q[k*PLANE_AB_W +: PLANE_AB_W] <= data_record[REC_PLANE_LSB + k*REC_PLANE_STRIDE +: PLANE_AB_W];
      plane_b_q[k*PLANE_AB_W +: PLANE_AB_W] <= data_record[REC_PLANE_LSB + k*REC_PLANE_STRIDE + PLANE_AB_W +: PLANE_AB_W];
      plane_c_q[k*PLANE_C_W +: PLANE_C_W] <= data_record[REC_PLANE_LSB + k*REC_PLANE_STRIDE + 2*PLANE_AB_W +: PLANE_C_W];
    end
    state_q <= data_record[REC_STATE_LSB +: STATE_W];
    tile_x_q <= {5{data_tile_x}};
    tile_y_q <= {5{data_tile_y}};
    last_q <= data_last;
  end

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      valid_q <= 1'b0;
    end else if (advance) begin
      valid_q <= data_valid;
    end
  end

  assign decode_valid = valid_q;
  assign edge_a = edge_a_q;
  assign edge_b = edge_b_q;
  assign edge_c = edge_c_q;
  assign plane_a = plane_a_q;
  assign plane_b = plane_b_q;
  assign plane_c = plane_c_q;
  assign state = state_q;
  assign tile_x = tile_x_q;
  assign tile_y = tile_y_q;
  assign last = last_q;

endmodule
