// Rebases every edge and plane constant to the tile origin with NUM_MAD multiply-add units.
module pfu_rebase
  import pfu_pkg::*;
#(
  parameter int NUM_MAD = 10
) (
  input  logic                          clk,
  input  logic                          rst_core_n,
  input  logic                          scan_en,
  input  logic                          advance,

  // OPERANDS
  input  logic                          decode_valid,
  input  logic [3*EDGE_AB_W-1:0]        edge_a,
  input  logic [3*EDGE_AB_W-1:0]        edge_b,
  input  logic [3*EDGE_C_W-1:0]         edge_c,
  input  logic [2*PLANE_AB_W-1:0]       plane_a,
  input  logic [2*PLANE_AB_W-1:0]       plane_b,
  input  logic [2*PLANE_C_W-1:0]        plane_c,
  input  logic [STATE_W-1:0]            state,
  input  logic [5*TILE_W-1:0]           tile_x,    // one copy per edge or plane
  input  logic [5*TILE_W-1:0]           tile_y,
  input  logic                          last,

  // REBASED SETUP
  output logic                          setup_valid,
  output logic [SETUP_W-1:0]            setup
);

  localparam int PAIRS = 5;             // three edges, then depth and 1/w
  localparam int SETUP_CYCLES = (NUM_MAD >= 10) ? 1 : 2;
  localparam int DUAL_PAIRS = (NUM_MAD >= 10) ? PAIRS : NUM_MAD - PAIRS;

  // An origin of 16 x tile pixels, scaled to the constant's 16 fraction bits
  localparam int EDGE_SHIFT = 12;       // coefficients with 8 fraction bits
  localparam int PLANE_SHIFT = 4;       // coefficients with 16 fraction bits

  logic                          stage1_clk;
  logic                          stage1_valid_q;
  logic [3*EDGE_AB_W-1:0]        stage1_edge_a_q;
  logic [3*EDGE_AB_W-1:0]        stage1_edge_b_q;
  logic [3*EDGE_SHIFT-1:0]       stage1_edge_c_low_q;
  logic [2*PLANE_AB_W-1:0]       stage1_plane_a_q;
  logic [2*PLANE_AB_W-1:0]       stage1_plane_b_q;
  logic [2*PLANE_SHIFT-1:0]      stage1_plane_c_low_q;
  logic [STATE_W-1:0]            stage1_state_q;
  logic [TILE_W-1:0]             stage1_tile_x_q;
  logic [TILE_W-1:0]             stage1_tile_y_q;
  logic                          stage1_last_q;

  logic                          stage2_clk;
  logic                          setup_valid_q;
  logic [SETUP_W-1:0]            setup_next;
  logic [SETUP_W-1:0]            setup_q;

  // STAGE CLOCKS
  pfu_clock_gate u_stage1_gate (
    .clk     (clk),
    .enable  (advance & decode_valid),
    .scan_en (scan_en),
    .gclk    (stage1_clk)
  );

  pfu_clock_gate u_stage2_gate (
    .clk     (clk),
    .enable  (advance & stage1_valid_q),
    .scan_en (scan_en),
    .gclk    (stage2_clk)
  );

  // VALID BITS
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      stage1_valid_q <= 1'b0;
      setup_valid_q <= 1'b0;
    end else if (advance) begin
      stage1_valid_q <= decode_valid;
      setup_valid_q <= stage1_valid_q;
    end
  end

  // STAGE 1 PASS-THROUGH
  always_ff @(posedge stage1_clk) begin
    stage1_edge_a_q <= edge_a;
    stage1_edge_b_q <= edge_b;
    for (int k = 0; k < 3; k++) begin
      stage1_edge_c_low_q[k*EDGE_SHIFT +: EDGE_SHIFT] <= edge_c[k*EDGE_C_W +: EDGE_SHIFT];
    end
    stage1_plane_a_q <= plane_a;
    stage1_plane_b_q <= plane_b;
    for (int k = 0; k < 2; k++) begin
      stage1_plane_c_low_q[k*PLANE_SHIFT +: PLANE_SHIFT] <= plane_c[k*PLANE_C_W +: PLANE_SHIFT];
    end
    stage1_state_q <= state;
    stage1_tile_x_q <= tile_x[TILE_W-1:0];
    stage1_tile_y_q <= tile_y[TILE_W-1:0];
    stage1_last_q <= last;
  end

  // EDGES AND PLANES
  for (genvar j = 0; j < PAIRS; j++) begin : g_pair
    localparam bit IS_PLANE = j >= 3;
    localparam int INDEX = IS_PLANE ? j - 3 : j;
    localparam int COEF_W = IS_PLANE ? PLANE_AB_W : EDGE_AB_W;
    localparam int C_W = IS_PLANE ? PLANE_C_W : EDGE_C_W;
    localparam int SHIFT = IS_PLANE ? PLANE_SHIFT : EDGE_SHIFT;
    localparam int C_HIGH_W = C_W - SHIFT;
    localparam int REBASED_HIGH_W = (IS_PLANE ? PLANE_CR_W : EDGE_CR_W) - SHIFT;
    localparam int OUT_LSB = IS_PLANE ? OUT_PLANE_LSB + INDEX*OUT_PLANE_STRIDE : OUT_EDGE_LSB + INDEX*OUT_EDGE_STRIDE;
    localparam int PRODUCT_W = COEF_W + TILE_W;
    localparam int PARTIAL_W = PRODUCT_W + 1;    // C_HIGH_W never exceeds PRODUCT_W
    localparam int SUM_W = PRODUCT_W + 2;

    logic [COEF_W-1:0]   a;
    logic [COEF_W-1:0]   b;
    logic [C_HIGH_W-1:0] c_high;
    logic [COEF_W-1:0]   stage1_a;
    logic [COEF_W-1:0]   stage1_b;
    logic [SHIFT-1:0]    stage1_c_low;
    logic [TILE_W-1:0]   x;
    logic [TILE_W-1:0]   y;
    logic [SUM_W-1:0]    sum;

    // operand fields
    if (IS_PLANE) begin : g_plane
      assign a = plane_a[INDEX*PLANE_AB_W +: PLANE_AB_W];
      assign b = plane_b[INDEX*PLANE_AB_W +: PLANE_AB_W];
      assign c_high = plane_c[INDEX*PLANE_C_W + SHIFT +: C_HIGH_W];
      assign stage1_a = stage1_plane_a_q[INDEX*PLANE_AB_W +: PLANE_AB_W];
      assign stage1_b = stage1_plane_b_q[INDEX*PLANE_AB_W +: PLANE_AB_W];
      assign stage1_c_low = stage1_plane_c_low_q[INDEX*SHIFT +: SHIFT];
    end else begin : g_edge
      assign a = edge_a[INDEX*EDGE_AB_W +: EDGE_AB_W];
      assign b = edge_b[INDEX*EDGE_AB_W +: EDGE_AB_W];
      assign c_high = edge_c[INDEX*EDGE_C_W + SHIFT +: C_HIGH_W];
      assign stage1_a = stage1_edge_a_q[INDEX*EDGE_AB_W +: EDGE_AB_W];
      assign stage1_b = stage1_edge_b_q[INDEX*EDGE_AB_W +: EDGE_AB_W];
      assign stage1_c_low = stage1_edge_c_low_q[INDEX*SHIFT +: SHIFT];
    end

    assign x = tile_x[j*TILE_W +: TILE_W];
    assign y = tile_y[j*TILE_W +: TILE_W];

    if (j < DUAL_PAIRS) begin : g_dual
      // A*x + C and B*y in stage 1, summed in stage 2
      logic [PARTIAL_W-1:0] partial_next;
      logic [PARTIAL_W-1:0] partial_q;
      logic [PRODUCT_W-1:0] product_next;
      logic [PRODUCT_W-1:0] product_q;

      pfu_mad #(
        .MULTIPLICAND_W (COEF_W),
        .ADDEND_W       (C_HIGH_W),
        .RESULT_W       (PARTIAL_W)
      ) u_mad_a (
        .multiplicand (a),
        .multiplier   (x),
        .addend       (c_high),
        .result       (partial_next)
      );

      pfu_mad #(
        .MULTIPLICAND_W (COEF_W),
        .ADDEND_W       (1),
        .RESULT_W       (PRODUCT_W)
      ) u_mad_b (
        .multiplicand (b),
        .multiplier   (y),
        .addend       (1'b0),
        .result       (product_next)
      );

      always_ff @(posedge stage1_clk) begin
        partial_q <= partial_next;
        product_q <= product_next;
      end

      assign sum = SUM_W'(signed'(partial_q)) + SUM_W'(signed'(product_q));
    end else begin : g_single
      // One unit takes A*x + C while the setup is in the decode stage and
      // B*y + that partial sum while it is in stage 1. Issues are two
      // cycles apart, so the decode registers still hold B and y then.
      logic                 phase_q;        // setup in stage 1
      logic [COEF_W-1:0]    multiplicand;
      logic [TILE_W-1:0]    multiplier;
      logic [PARTIAL_W-1:0] addend;
      logic [SUM_W-1:0]     result;
      logic [PARTIAL_W-1:0] partial_q;

      always_ff @(posedge clk) begin
        if (!rst_core_n) begin
          phase_q <= 1'b0;
        end else if (advance) begin
          phase_q <= decode_valid;
        end
      end

      assign multiplicand = phase_q ? b : a;
      assign multiplier = phase_q ? y : x;
      assign addend = phase_q ? partial_q : PARTIAL_W'(signed'(c_high));

      pfu_mad #(
        .MULTIPLICAND_W (COEF_W),
        .ADDEND_W       (PARTIAL_W),
        .RESULT_W       (SUM_W)
      ) u_mad (
        .multiplicand (multiplicand),
        .multiplier   (multiplier),
        .addend       (addend),
        .result       (result)
      );

      always_ff @(posedge stage1_clk) begin
        partial_q <= result[PARTIAL_W-1:0];
      end

      assign sum = result;
    end

    // rebased fields in setup order
    assign setup_next[OUT_LSB +: COEF_W] = stage1_a;
    assign setup_next[OUT_LSB + COEF_W +: COEF_W] = stage1_b;
    assign setup_next[OUT_LSB + 2*COEF_W +: SHIFT] = stage1_c_low;
    assign setup_next[OUT_LSB + 2*COEF_W + SHIFT +: REBASED_HIGH_W] = REBASED_HIGH_W'(signed'(sum));
  end

  // STAGE 2
  assign setup_next[OUT_TILE_X_LSB +: TILE_W] = stage1_tile_x_q;
  assign setup_next[OUT_TILE_Y_LSB +: TILE_W] = stage1_tile_y_q;
  assign setup_next[OUT_LAST_BIT] = stage1_last_q;
  assign setup_next[OUT_STATE_LSB +: STATE_W] = stage1_state_q;

  always_ff @(posedge stage2_clk) begin
    setup_q <= setup_next;
  end

  assign setup_valid = setup_valid_q;
  assign setup = setup_q;

  // CHECKS
  mad_count: assert property (@(posedge clk) NUM_MAD >= 5 && NUM_MAD <= 10);
  if (SETUP_CYCLES == 2) begin : g_spacing
    setup_spacing: assert property (@(posedge clk) disable iff (!rst_core_n) !(decode_valid && stage1_valid_q));
  end

endmodule
