// Tag lookup: four-way compare, allocation, epoch sweep and pass changes.
module pfu_tag_lookup
  import pfu_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_core_n,
  input  logic                     scan_en,

  // IDS FROM THE WALKER
  input  logic                     id_valid,
  input  logic [ID_W-1:0]          id_value,
  input  logic [2:0]               id_tile,
  input  logic                     id_last,
  output logic                     lookup_start,

  // ROOM DOWNSTREAM
  input  logic                     retire_room,
  input  logic                     entry_room,
  input  logic                     miss_room,

  // RESULTS AT THE ISSUE STAGE
  output logic                     result_valid,
  output logic                     result_miss,
  output logic [SET_W+WAY_W-1:0]   result_index,
  output logic [2:0]               result_tile,
  output logic                     result_last,
  output logic [AXI_ADDR_W-7:0]    result_block,

  // CONFIGURATION
  input  logic                     cfg_pending,
  input  logic [EPOCH_W-1:0]       cfg_epoch,
  input  logic [AXI_ADDR_W-7:0]    cfg_record_base,
  output logic                     cfg_done,
  input  logic                     walker_idle,
  input  logic                     retire_idle,
  input  logic                     fill_idle,
  output logic                     tile_hold,

  // EVENTS
  output logic                     event_hit,
  output logic                     event_miss
);

  localparam int SETS = 1 << SET_W;
  localparam int BLOCK_W = AXI_ADDR_W - 6;

  typedef enum logic [1:0] {
    MODE_RUN,
    MODE_DRAIN,
    MODE_SWEEP
  } mode_t;

  // PASS CHANGE
  mode_t               mode;
  logic                configured;
  logic                request_taken;
  logic [EPOCH_W-1:0]  epoch;
  logic [EPOCH_W-1:0]  next_epoch;
  logic [BLOCK_W-1:0]  record_base;
  logic [BLOCK_W-1:0]  next_record_base;
  logic [SET_W:0]      sweep_count;
  logic                sweep_read;
  logic                sweep_check;
  logic [SET_W-1:0]    sweep_set;
  logic                write_valid;
  logic                l1_valid;
  logic                drained;

  assign sweep_read = mode == MODE_SWEEP && !sweep_count[SET_W];
  assign drained = walker_idle && retire_idle && fill_idle && !l1_valid && !result_valid && !write_valid;
  assign tile_hold = !configured || mode != MODE_RUN;

  // The payload is copied once, when the request is first seen, and the
  // request is not taken again until the crossing has lowered it.
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      mode <= MODE_RUN;
      configured <= 1'b0;
      request_taken <= 1'b0;
      epoch <= '0;
      next_epoch <= '0;
      record_base <= '0;
      next_record_base <= '0;
      sweep_count <= '0;
      sweep_check <= 1'b0;
      sweep_set <= '0;
      cfg_done <= 1'b0;
    end else begin
      cfg_done <= 1'b0;
      sweep_check <= sweep_read;
      sweep_set <= sweep_count[SET_W-1:0];
      case (mode)
        MODE_RUN: begin
          if (!cfg_pending) begin
            request_taken <= 1'b0;
          end else if (!request_taken) begin
            request_taken <= 1'b1;
            next_epoch <= cfg_epoch;
            next_record_base <= cfg_record_base;
            mode <= MODE_DRAIN;
          end
        end
        MODE_DRAIN: begin
          sweep_count <= '0;
          if (drained) begin
            mode <= MODE_SWEEP;
          end
        end
        default: begin
          if (sweep_read) begin
            sweep_count <= sweep_count + 1'b1;
          end
          if (sweep_check && sweep_set == '1) begin
            epoch <= next_epoch;
            record_base <= next_record_base;
            configured <= 1'b1;
            cfg_done <= 1'b1;
            mode <= MODE_RUN;
          end
        end
      endcase
    end
  end

  // LOOKUP START
  // The cycle after a miss belongs to its tag write.
  assign lookup_start = id_valid && !write_valid && retire_room && entry_room && miss_room && mode != MODE_SWEEP;

  // TAG SRAMS
  logic [SET_W-1:0]       write_set;
  logic [WAY_W-1:0]       write_way;
  logic [TAG_W-1:0]       write_tag;
  logic [SET_W-1:0]       tag_address;
  logic [WAYS-1:0]        tag_ce;
  logic [WAYS-1:0]        tag_we;
  logic [TAG_ENTRY_W-1:0] tag_rdata [WAYS];

  always_comb begin
    tag_address = id_value[SET_W-1:0];
    if (write_valid) begin
      tag_address = write_set;
    end else if (sweep_read) begin
      tag_address = sweep_count[SET_W-1:0];
    end
  end

  always_comb begin
    for (int k = 0; k < WAYS; k++) begin
      tag_we[k] = write_valid && write_way == k[WAY_W-1:0];
      tag_ce[k] = lookup_start || sweep_read || tag_we[k];
    end
  end

  pfu_sram_64x21 u_tag0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (tag_ce[0]),
    .we      (tag_we[0]),
    .addr    (tag_address),
    .wdata   ({epoch, write_tag}),
    .rdata   (tag_rdata[0])
  );

  pfu_sram_64x21 u_tag1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (tag_ce[1]),
    .we      (tag_we[1]),
    .addr    (tag_address),
    .wdata   ({epoch, write_tag}),
    .rdata   (tag_rdata[1])
  );

  pfu_sram_64x21 u_tag2 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (tag_ce[2]),
    .we      (tag_we[2]),
    .addr    (tag_address),
    .wdata   ({epoch, write_tag}),
    .rdata   (tag_rdata[2])
  );

  pfu_sram_64x21 u_tag3 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (tag_ce[3]),
    .we      (tag_we[3]),
    .addr    (tag_address),
    .wdata   ({epoch, write_tag}),
    .rdata   (tag_rdata[3])
  );

  // EDGE 0
  logic [ID_W-1:0] l1_id;
  logic [2:0]      l1_tile;
  logic            l1_last;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      l1_valid <= 1'b0;
    end else begin
      l1_valid <= lookup_start;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_start) begin
      l1_id <= id_value;
      l1_tile <= id_tile;
      l1_last <= id_last;
    end
  end

  // COMPARE
  logic [WAYS-1:0]  way_valid [SETS];
  logic [2:0]       plru [SETS];
  logic [SET_W-1:0] l1_set;
  logic [TAG_W-1:0] l1_tag;
  logic [WAYS-1:0]  set_valid;
  logic [2:0]       set_plru;
  logic [WAYS-1:0]  way_match;
  logic             forward;
  logic             hit;
  logic [WAY_W-1:0] hit_way;
  logic [WAY_W-1:0] victim;
  logic [WAY_W-1:0] chosen;

  // Pseudo-LRU tree: bit 0 picks the pair, bits 1 and 2 the way within it
  function automatic logic [2:0] plru_touch(input logic [2:0] state, input logic [WAY_W-1:0] way);
    plru_touch = state;
    plru_touch[0] = ~way[1];
    if (way[1]) begin
      plru_touch[2] = ~way[0];
    end else begin
      plru_touch[1] = ~way[0];
    end
  endfunction

  assign l1_set = l1_id[SET_W-1:0];
  assign l1_tag = l1_id[ID_W-1:SET_W];
  assign set_valid = way_valid[l1_set];
  assign set_plru = plru[l1_set];

  // The previous lookup's tag write lands after this lookup read the tags,
  // so its way compares against the allocation in place of the SRAM.
  assign forward = write_valid && write_set == l1_set;

  always_comb begin
    for (int k = 0; k < WAYS; k++) begin
      if (forward && write_way == k[WAY_W-1:0]) begin
        way_match[k] = write_tag == l1_tag;
      end else begin
        way_match[k] = set_valid[k] && tag_rdata[k] == {epoch, l1_tag};
      end
    end
  end

  assign hit = |way_match;

  always_comb begin
    hit_way = '0;
    for (int k = WAYS - 1; k >= 0; k--) begin
      if (way_match[k]) begin
        hit_way = k[WAY_W-1:0];
      end
    end
  end

  // Invalid ways first, lowest number first, then the pseudo-LRU way
  always_comb begin
    victim = {set_plru[0], set_plru[0] ? set_plru[2] : set_plru[1]};
    for (int k = WAYS - 1; k >= 0; k--) begin
      if (!set_valid[k]) begin
        victim = k[WAY_W-1:0];
      end
    end
  end

  assign chosen = hit ? hit_way : victim;

  // EDGE 1
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      for (int s = 0; s < SETS; s++) begin
        way_valid[s] <= '0;
        plru[s] <= '0;
      end
    end else begin
      if (l1_valid) begin
        plru[l1_set] <= plru_touch(set_plru, chosen);
      end
      if (l1_valid && !hit) begin
        way_valid[l1_set][chosen] <= 1'b1;
      end
      if (sweep_check) begin
        for (int k = 0; k < WAYS; k++) begin
          if (tag_rdata[k][TAG_ENTRY_W-1:TAG_W] == next_epoch) begin
            way_valid[sweep_set][k] <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      write_valid <= 1'b0;
      write_set <= '0;
      write_way <= '0;
      write_tag <= '0;
      result_valid <= 1'b0;
      result_miss <= 1'b0;
      result_index <= '0;
      result_tile <= '0;
      result_last <= 1'b0;
      result_block <= '0;
      event_hit <= 1'b0;
      event_miss <= 1'b0;
    end else begin
      write_valid <= l1_valid && !hit;
      if (l1_valid && !hit) begin
        write_set <= l1_set;
        write_way <= chosen;
        write_tag <= l1_tag;
      end
      result_valid <= l1_valid;
      if (l1_valid) begin
        result_miss <= !hit;
        result_index <= {l1_set, chosen};
        result_tile <= l1_tile;
        result_last <= l1_last;
        result_block <= record_base + {{BLOCK_W-ID_W{1'b0}}, l1_id};
      end
      event_hit <= l1_valid && hit;
      event_miss <= l1_valid && !hit;
    end
  end

  // INVARIANTS
  single_hit: assert property (@(posedge clk) disable iff (!rst_core_n)
    !l1_valid || (way_match & (way_match - 1'b1)) == '0);
  write_slot: assert property (@(posedge clk) disable iff (!rst_core_n)
    !(write_valid && (lookup_start || sweep_read)));
  sweep_alone: assert property (@(posedge clk) disable iff (!rst_core_n)
    !(sweep_read && (l1_valid || result_valid)));

endmodule
