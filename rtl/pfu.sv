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

  localparam int SETUP_CYCLES = (NUM_MAD >= 10) ? 1 : 2;

  // CORE RESET
  logic rst_core_n;

  pfu_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (rst_core_n)
  );

  // Chains are stitched in the layout flow
  assign scan_out = '0;

  // CONTROL TO DATAPATH
  logic                     issue_valid;
  logic                     issue_miss;
  logic [7:0]               issue_index;
  logic [7:0]               issue_tile_x;
  logic [7:0]               issue_tile_y;
  logic                     issue_last;
  logic [511:0]             fill_rdata;
  logic                     issue_ready;

  // CONTROL TO CROSSING
  logic                     event_hit;
  logic                     event_miss;
  logic                     event_rerr;
  logic                     cfg_pending;
  logic [2:0]               cfg_epoch;
  logic [25:0]              cfg_record_base;
  logic                     cfg_done;

  // WALKER
  logic                     tile_hold;
  logic                     walker_idle;
  logic                     list_request;
  logic [25:0]              list_block;
  logic                     list_grant;
  logic                     list_read;
  logic [5:0]               list_read_entry;
  logic                     list_read_half;
  logic                     list_read_grant;
  logic                     list_free;
  logic                     id_valid;
  logic [23:0]              id_value;
  logic [2:0]               id_tile;
  logic                     id_last;
  logic [63:0]              tile_x_table;
  logic [63:0]              tile_y_table;
  logic                     tile_done;
  logic [2:0]               tile_done_slot;

  // TAG LOOKUP
  logic                     lookup_start;
  logic                     result_valid;
  logic                     result_miss;
  logic [7:0]               result_index;
  logic [2:0]               result_tile;
  logic                     result_last;
  logic [25:0]              result_block;
  logic                     miss_alloc;

  // FILL BUFFER
  logic                     beat_write;
  logic                     beat_last;
  logic [5:0]               beat_entry;
  logic [255:0]             beat_data;
  logic                     beat_grant;
  logic                     retire_read;
  logic [5:0]               retire_entry;
  logic [5:0]               list_entry;
  logic [5:0]               miss_entry;
  logic                     entry_room;
  logic                     fill_idle;
  logic [63:0]              beat0_arrived;
  logic [63:0]              beat1_arrived;

  // AXI AND RETIRE
  logic                     miss_room;
  logic                     retire_room;
  logic                     retire_idle;

  assign miss_alloc = result_valid && result_miss;

  pfu_list_walker #(
    .SETUP_CYCLES (SETUP_CYCLES)
  ) u_list_walker (
    .clk             (clk),
    .rst_core_n      (rst_core_n),
    .tc_valid        (tc_valid),
    .tc_ready        (tc_ready),
    .tc_data         (tc_data),
    .tile_hold       (tile_hold),
    .walker_idle     (walker_idle),
    .list_request    (list_request),
    .list_block      (list_block),
    .list_grant      (list_grant),
    .list_entry      (list_entry),
    .entry_room      (entry_room),
    .beat0_arrived   (beat0_arrived),
    .beat1_arrived   (beat1_arrived),
    .list_read       (list_read),
    .list_read_entry (list_read_entry),
    .list_read_half  (list_read_half),
    .list_read_grant (list_read_grant),
    .list_free       (list_free),
    .fill_rdata      (fill_rdata),
    .id_valid        (id_valid),
    .id_value        (id_value),
    .id_tile         (id_tile),
    .id_last         (id_last),
    .lookup_start    (lookup_start),
    .tile_x_table    (tile_x_table),
    .tile_y_table    (tile_y_table),
    .tile_done       (tile_done),
    .tile_done_slot  (tile_done_slot)
  );

  pfu_axi_read u_axi_read (
    .clk             (clk),
    .rst_core_n      (rst_core_n),
    .m_axi_arvalid   (m_axi_arvalid),
    .m_axi_arready   (m_axi_arready),
    .m_axi_araddr    (m_axi_araddr),
    .m_axi_arid      (m_axi_arid),
    .m_axi_arlen     (m_axi_arlen),
    .m_axi_rvalid    (m_axi_rvalid),
    .m_axi_rready    (m_axi_rready),
    .m_axi_rdata     (m_axi_rdata),
    .m_axi_rid       (m_axi_rid),
    .m_axi_rresp     (m_axi_rresp),
    .m_axi_rlast     (m_axi_rlast),
    .list_request    (list_request),
    .list_block      (list_block),
    .list_entry      (list_entry),
    .list_grant      (list_grant),
    .miss_push       (miss_alloc),
    .miss_block      (result_block),
    .miss_entry      (miss_entry),
    .miss_room       (miss_room),
    .beat_write      (beat_write),
    .beat_last       (beat_last),
    .beat_entry      (beat_entry),
    .beat_data       (beat_data),
    .beat_grant      (beat_grant),
    .event_rerr      (event_rerr)
  );

  pfu_tag_lookup u_tag_lookup (
    .clk             (clk),
    .rst_core_n      (rst_core_n),
    .scan_en         (scan_en),
    .id_valid        (id_valid),
    .id_value        (id_value),
    .id_tile         (id_tile),
    .id_last         (id_last),
    .lookup_start    (lookup_start),
    .retire_room     (retire_room),
    .entry_room      (entry_room),
    .miss_room       (miss_room),
    .result_valid    (result_valid),
    .result_miss     (result_miss),
    .result_index    (result_index),
    .result_tile     (result_tile),
    .result_last     (result_last),
    .result_block    (result_block),
    .cfg_pending     (cfg_pending),
    .cfg_epoch       (cfg_epoch),
    .cfg_record_base (cfg_record_base),
    .cfg_done        (cfg_done),
    .walker_idle     (walker_idle),
    .retire_idle     (retire_idle),
    .fill_idle       (fill_idle),
    .tile_hold       (tile_hold),
    .event_hit       (event_hit),
    .event_miss      (event_miss)
  );

  pfu_fill_buffer u_fill_buffer (
    .clk             (clk),
    .rst_core_n      (rst_core_n),
    .scan_en         (scan_en),
    .beat_write      (beat_write),
    .beat_last       (beat_last),
    .beat_entry      (beat_entry),
    .beat_data       (beat_data),
    .beat_grant      (beat_grant),
    .retire_read     (retire_read),
    .retire_entry    (retire_entry),
    .list_read       (list_read),
    .list_read_entry (list_read_entry),
    .list_read_half  (list_read_half),
    .list_read_grant (list_read_grant),
    .list_free       (list_free),
    .list_alloc      (list_grant),
    .miss_alloc      (miss_alloc),
    .list_entry      (list_entry),
    .miss_entry      (miss_entry),
    .entry_room      (entry_room),
    .fill_idle       (fill_idle),
    .beat0_arrived   (beat0_arrived),
    .beat1_arrived   (beat1_arrived),
    .fill_rdata      (fill_rdata)
  );

  pfu_retire u_retire (
    .clk             (clk),
    .rst_core_n      (rst_core_n),
    .lookup_start    (lookup_start),
    .result_valid    (result_valid),
    .result_miss     (result_miss),
    .result_index    (result_index),
    .result_tile     (result_tile),
    .result_last     (result_last),
    .miss_entry      (miss_entry),
    .retire_room     (retire_room),
    .retire_idle     (retire_idle),
    .beat0_arrived   (beat0_arrived),
    .beat1_arrived   (beat1_arrived),
    .retire_read     (retire_read),
    .retire_entry    (retire_entry),
    .tile_x_table    (tile_x_table),
    .tile_y_table    (tile_y_table),
    .tile_done       (tile_done),
    .tile_done_slot  (tile_done_slot),
    .issue_ready     (issue_ready),
    .issue_valid     (issue_valid),
    .issue_miss      (issue_miss),
    .issue_index     (issue_index),
    .issue_tile_x    (issue_tile_x),
    .issue_tile_y    (issue_tile_y),
    .issue_last      (issue_last)
  );

  // DATAPATH
  logic                                    advance;
  logic                                    data_valid;
  logic [pfu_pkg::REC_STATE_LSB+pfu_pkg::STATE_W-1:0] data_record;
  logic [7:0]                              data_tile_x;
  logic [7:0]                              data_tile_y;
  logic                                    data_last;
  logic                                    decode_valid;
  logic [71:0]                             edge_a;
  logic [71:0]                             edge_b;
  logic [119:0]                            edge_c;
  logic [63:0]                             plane_a;
  logic [63:0]                             plane_b;
  logic [87:0]                             plane_c;
  logic [6:0]                              state;
  logic [39:0]                             tile_x;
  logic [39:0]                             tile_y;
  logic                                    last;
  logic                                    setup_valid;
  logic [543:0]                            setup;

  pfu_data_store u_data_store (
    .clk          (clk),
    .rst_core_n   (rst_core_n),
    .scan_en      (scan_en),
    .advance      (advance),
    .issue_valid  (issue_valid),
    .issue_miss   (issue_miss),
    .issue_index  (issue_index),
    .issue_tile_x (issue_tile_x),
    .issue_tile_y (issue_tile_y),
    .issue_last   (issue_last),
    .fill_rdata   (fill_rdata),
    .data_valid   (data_valid),
    .data_record  (data_record),
    .data_tile_x  (data_tile_x),
    .data_tile_y  (data_tile_y),
    .data_last    (data_last)
  );

  pfu_decode u_decode (
    .clk          (clk),
    .rst_core_n   (rst_core_n),
    .scan_en      (scan_en),
    .advance      (advance),
    .data_valid   (data_valid),
    .data_record  (data_record),
    .data_tile_x  (data_tile_x),
    .data_tile_y  (data_tile_y),
    .data_last    (data_last),
    .decode_valid (decode_valid),
    .edge_a       (edge_a),
    .edge_b       (edge_b),
    .edge_c       (edge_c),
    .plane_a      (plane_a),
    .plane_b      (plane_b),
    .plane_c      (plane_c),
    .state        (state),
    .tile_x       (tile_x),
    .tile_y       (tile_y),
    .last         (last)
  );

  pfu_rebase #(
    .NUM_MAD (NUM_MAD)
  ) u_rebase (
    .clk          (clk),
    .rst_core_n   (rst_core_n),
    .scan_en      (scan_en),
    .advance      (advance),
    .decode_valid (decode_valid),
    .edge_a       (edge_a),
    .edge_b       (edge_b),
    .edge_c       (edge_c),
    .plane_a      (plane_a),
    .plane_b      (plane_b),
    .plane_c      (plane_c),
    .state        (state),
    .tile_x       (tile_x),
    .tile_y       (tile_y),
    .last         (last),
    .setup_valid  (setup_valid),
    .setup        (setup)
  );

  pfu_out_port #(
    .SETUP_CYCLES (SETUP_CYCLES)
  ) u_out_port (
    .clk          (clk),
    .rst_core_n   (rst_core_n),
    .scan_en      (scan_en),
    .setup_valid  (setup_valid),
    .setup        (setup),
    .issue_valid  (issue_valid),
    .advance      (advance),
    .issue_ready  (issue_ready),
    .rs_valid     (rs_valid),
    .rs_ready     (rs_ready),
    .rs_data      (rs_data)
  );

  // FABRIC REGISTERS AND CROSSINGS
  logic         cfg_write;
  logic [2:0]   fabric_epoch;
  logic [25:0]  fabric_record_base;
  logic         cfg_busy;
  logic         count_load;
  logic [31:0]  hit_snapshot;
  logic [31:0]  miss_snapshot;
  logic [31:0]  error_snapshot;

  pfu_ahb_regs u_ahb_regs (
    .hclk           (hclk),
    .hresetn        (hresetn),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hresp      (ahb_hresp),
    .cfg_write      (cfg_write),
    .epoch          (fabric_epoch),
    .record_base    (fabric_record_base),
    .cfg_busy       (cfg_busy),
    .count_load     (count_load),
    .hit_snapshot   (hit_snapshot),
    .miss_snapshot  (miss_snapshot),
    .error_snapshot (error_snapshot)
  );

  pfu_cdc u_cdc (
    .hclk            (hclk),
    .hresetn         (hresetn),
    .clk             (clk),
    .rst_core_n      (rst_core_n),
    .cfg_write       (cfg_write),
    .epoch           (fabric_epoch),
    .record_base     (fabric_record_base),
    .cfg_busy        (cfg_busy),
    .count_load      (count_load),
    .hit_snapshot    (hit_snapshot),
    .miss_snapshot   (miss_snapshot),
    .error_snapshot  (error_snapshot),
    .cfg_pending     (cfg_pending),
    .cfg_epoch       (cfg_epoch),
    .cfg_record_base (cfg_record_base),
    .cfg_done        (cfg_done),
    .event_hit       (event_hit),
    .event_miss      (event_miss),
    .event_rerr      (event_rerr)
  );

endmodule
