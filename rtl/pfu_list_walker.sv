// List walker: tile queue, list block reads and primitive ID extraction.
module pfu_list_walker
  import pfu_pkg::*;
#(
  parameter int SETUP_CYCLES = 1
) (
  input  logic                     clk,
  input  logic                     rst_core_n,

  // TILE COMMAND
  input  logic                     tc_valid,
  output logic                     tc_ready,
  input  logic [63:0]              tc_data,
  input  logic                     tile_hold,
  output logic                     walker_idle,

  // LIST BLOCK REQUESTS
  output logic                     list_request,
  output logic [AXI_ADDR_W-7:0]    list_block,
  input  logic                     list_grant,
  input  logic [FILL_W-1:0]        list_entry,
  input  logic                     entry_room,

  // LIST BLOCK READS
  input  logic [FILL_ENTRIES-1:0]  beat0_arrived,
  input  logic [FILL_ENTRIES-1:0]  beat1_arrived,
  output logic                     list_read,
  output logic [FILL_W-1:0]        list_read_entry,
  output logic                     list_read_half,
  input  logic                     list_read_grant,
  output logic                     list_free,
  input  logic [2*AXI_DATA_W-1:0]  fill_rdata,

  // IDS TO THE TAG LOOKUP
  output logic                     id_valid,
  output logic [ID_W-1:0]          id_value,
  output logic [2:0]               id_tile,
  output logic                     id_last,
  input  logic                     lookup_start,

  // TILE TAGS
  output logic [8*TILE_W-1:0]      tile_x_table,
  output logic [8*TILE_W-1:0]      tile_y_table,
  input  logic                     tile_done,
  input  logic [2:0]               tile_done_slot
);

  localparam int TILES = 8;
  localparam int BLOCK_W = AXI_ADDR_W - 6;
  localparam int BLOCKS_W = COUNT_W - 3;      // blocks of one list, less one
  localparam int WORDS = AXI_DATA_W / 32;      // list words in one beat

  // TILE QUEUE
  // Pointers carry a wrap bit. A tile keeps its place until its last ID has
  // issued, because the retire queue takes the tile tags from here.
  logic [TILE_W-1:0]       tile_x [TILES];
  logic [TILE_W-1:0]       tile_y [TILES];
  logic [LIST_ADDR_W-1:0]  tile_address [TILES];
  logic [COUNT_W-1:0]      tile_count [TILES];
  logic [TILES-1:0]        tile_finished;
  logic [TILES-1:0]        finished_set;
  logic [TILES-1:0]        finished_clear;
  logic [3:0]              tail;
  logic [3:0]              head;
  logic [3:0]              fetch_pointer;
  logic [3:0]              read_pointer;
  logic                    accept;
  logic                    release_tile;
  logic [3:0]              occupancy_next;
  logic                    read_skip;

  assign accept = tc_valid && tc_ready;
  assign release_tile = tail != head && tile_finished[head[2:0]];
  assign occupancy_next = (tail + {3'd0, accept}) - (head + {3'd0, release_tile});

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      tc_ready <= 1'b0;
    end else begin
      tc_ready <= !tile_hold && occupancy_next != 4'd8;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      tile_x[tail[2:0]] <= tc_data[TC_X_LSB +: TILE_W];
      tile_y[tail[2:0]] <= tc_data[TC_Y_LSB +: TILE_W];
      tile_address[tail[2:0]] <= tc_data[TC_ADDR_LSB +: LIST_ADDR_W];
      tile_count[tail[2:0]] <= tc_data[TC_COUNT_LSB +: COUNT_W];
    end
  end

  always_comb begin
    finished_set = '0;
    finished_clear = '0;
    if (tile_done) begin
      finished_set[tile_done_slot] = 1'b1;
    end
    if (read_skip) begin
      finished_set[read_pointer[2:0]] = 1'b1;
    end
    if (release_tile) begin
      finished_clear[head[2:0]] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      tail <= '0;
      head <= '0;
      tile_finished <= '0;
    end else begin
      if (accept) begin
        tail <= tail + 4'd1;
      end
      if (release_tile) begin
        head <= head + 4'd1;
      end
      tile_finished <= (tile_finished & ~finished_clear) | finished_set;
    end
  end

  for (genvar i = 0; i < TILES; i++) begin : gen_tags
    assign tile_x_table[i*TILE_W +: TILE_W] = tile_x[i];
    assign tile_y_table[i*TILE_W +: TILE_W] = tile_y[i];
  end

  // Only an empty queue behind a closed port lets a pass change go ahead
  assign walker_idle = tail == head && !tc_ready;

  // BLOCK FETCH
  logic                    fetch_active;
  logic [BLOCK_W-1:0]      fetch_block;
  logic [BLOCKS_W-1:0]     fetch_left;
  logic                    fetch_load;
  logic [COUNT_W-1:0]      fetch_count;
  logic [LIST_ADDR_W-1:0]  fetch_address;
  logic [COUNT_W:0]        fetch_span;
  logic [5:0]              list_count;

  assign fetch_load = !fetch_active && fetch_pointer != tail;
  assign fetch_count = tile_count[fetch_pointer[2:0]];
  assign fetch_address = tile_address[fetch_pointer[2:0]];
  assign fetch_span = {1'b0, fetch_count} + {{COUNT_W-3{1'b0}}, fetch_address[3:0]} - 1'b1;

  assign list_request = fetch_active && entry_room && list_count != LIST_ENTRY_LIMIT[5:0];
  assign list_block = fetch_block;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      fetch_pointer <= '0;
      fetch_active <= 1'b0;
      fetch_block <= '0;
      fetch_left <= '0;
    end else if (fetch_load) begin
      fetch_pointer <= fetch_pointer + 4'd1;
      fetch_active <= fetch_count != '0;
      fetch_block <= fetch_address[LIST_ADDR_W-1:4];
      fetch_left <= fetch_span[COUNT_W:4];
    end else if (list_grant) begin
      fetch_block <= fetch_block + 1'b1;
      fetch_left <= fetch_left - 1'b1;
      if (fetch_left == '0) begin
        fetch_active <= 1'b0;
      end
    end
  end

  // BLOCK ORDER
  logic [FILL_W-1:0] block_entry [LIST_ENTRY_LIMIT];
  logic [4:0]        block_write;
  logic [4:0]        block_read;
  logic [FILL_W-1:0] head_entry;
  logic              block_end;

  assign head_entry = block_entry[block_read];

  always_ff @(posedge clk) begin
    if (list_grant) begin
      block_entry[block_write] <= list_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      block_write <= '0;
      block_read <= '0;
      list_count <= '0;
    end else begin
      if (list_grant) begin
        block_write <= block_write + 5'd1;
      end
      if (list_free) begin
        block_read <= block_read + 5'd1;
      end
      list_count <= list_count + {5'd0, list_grant} - {5'd0, list_free};
    end
  end

  // SEGMENT READS
  // A segment is the used part of one beat. The last segment of a block
  // waits for beat 1 as well, so the entry is never freed with a beat due.
  logic                    read_active;
  logic [COUNT_W-1:0]      read_left;
  logic [3:0]              read_word;
  logic [2:0]              read_tile;
  logic                    read_load;
  logic [3:0]              half_room;
  logic                    tile_end;
  logic [3:0]              segment_size;
  logic                    beat_ready;
  logic                    write_select;
  logic [1:0]              segment_loading;
  logic [1:0]              segment_loaded;

  assign read_load = !read_active && read_pointer != tail;
  assign read_skip = read_load && tile_count[read_pointer[2:0]] == '0;
  assign half_room = 4'd8 - {1'b0, read_word[2:0]};
  assign tile_end = read_left <= {{COUNT_W-4{1'b0}}, half_room};
  assign segment_size = tile_end ? read_left[3:0] : half_room;
  assign block_end = read_word[3] || tile_end;
  assign beat_ready = block_end ? beat1_arrived[head_entry] : beat0_arrived[head_entry];

  assign list_read = read_active && list_count != '0 && beat_ready && !segment_loading[write_select] && !segment_loaded[write_select];
  assign list_read_entry = head_entry;
  assign list_read_half = read_word[3];
  assign list_free = list_read_grant && block_end;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      read_pointer <= '0;
      read_active <= 1'b0;
      read_left <= '0;
      read_word <= '0;
      read_tile <= '0;
    end else if (read_load) begin
      read_pointer <= read_pointer + 4'd1;
      read_active <= !read_skip;
      read_left <= tile_count[read_pointer[2:0]];
      read_word <= tile_address[read_pointer[2:0]][3:0];
      read_tile <= read_pointer[2:0];
    end else if (list_read_grant) begin
      read_left <= read_left - {{COUNT_W-4{1'b0}}, segment_size};
      read_word <= read_word + segment_size;
      if (tile_end) begin
        read_active <= 1'b0;
      end
    end
  end

  // SEGMENTS
  logic              segment_half [2];
  logic [2:0]        segment_low [2];
  logic [2:0]        segment_high [2];
  logic [2:0]        segment_tile [2];
  logic              segment_last [2];
  logic [ID_W-1:0]   segment_word [2][WORDS];
  logic [ID_W-1:0]   arrival_word [WORDS];
  logic              arrival_half;
  logic              consume_select;
  logic              consume_ready;
  logic [ID_W-1:0]   consume_word;
  logic              consume_end;
  logic              id_held;
  logic              id_open;
  logic              extract;

  // Only one segment loads at a time, from the beat its read selected
  assign arrival_half = segment_loading[1] ? segment_half[1] : segment_half[0];

  for (genvar w = 0; w < WORDS; w++) begin : gen_words
    assign arrival_word[w] = arrival_half ? fill_rdata[AXI_DATA_W + 32*w +: ID_W] : fill_rdata[32*w +: ID_W];
  end

  // A segment is consumed straight from the SRAM in the cycle it arrives
  assign consume_ready = segment_loading[consume_select] || segment_loaded[consume_select];
  assign consume_word = segment_loading[consume_select] ? arrival_word[segment_low[consume_select]] : segment_word[consume_select][segment_low[consume_select]];
  assign consume_end = segment_low[consume_select] == segment_high[consume_select];
  assign id_open = !id_held || lookup_start;
  assign extract = consume_ready && id_open;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      write_select <= 1'b0;
      consume_select <= 1'b0;
    end else begin
      if (list_read_grant) begin
        write_select <= !write_select;
      end
      if (extract && consume_end) begin
        consume_select <= !consume_select;
      end
    end
  end

  for (genvar s = 0; s < 2; s++) begin : gen_segments
    logic granted;
    logic consumed;
    logic finished;

    assign granted = list_read_grant && write_select == s[0];
    assign consumed = extract && consume_select == s[0];
    assign finished = consumed && consume_end;

    always_ff @(posedge clk) begin
      if (!rst_core_n) begin
        segment_loading[s] <= 1'b0;
        segment_loaded[s] <= 1'b0;
      end else begin
        segment_loading[s] <= granted;
        if (finished) begin
          segment_loaded[s] <= 1'b0;
        end else if (segment_loading[s]) begin
          segment_loaded[s] <= 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (granted) begin
        segment_half[s] <= read_word[3];
        segment_low[s] <= read_word[2:0];
        segment_high[s] <= read_word[2:0] + segment_size[2:0] - 3'd1;
        segment_tile[s] <= read_tile;
        segment_last[s] <= tile_end;
      end else if (consumed) begin
        segment_low[s] <= segment_low[s] + 3'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (segment_loading[s]) begin
        segment_word[s] <= arrival_word;
      end
    end
  end

  // ID REGISTER
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      id_held <= 1'b0;
      id_value <= '0;
      id_tile <= '0;
      id_last <= 1'b0;
    end else if (extract) begin
      id_held <= 1'b1;
      id_value <= consume_word;
      id_tile <= segment_tile[consume_select];
      id_last <= segment_last[consume_select] && consume_end;
    end else if (lookup_start) begin
      id_held <= 1'b0;
    end
  end

  // With two cycles per setup a lookup may start only every second cycle
  if (SETUP_CYCLES > 1) begin : gen_pace
    logic resting;

    always_ff @(posedge clk) begin
      if (!rst_core_n) begin
        resting <= 1'b0;
      end else begin
        resting <= lookup_start;
      end
    end

    assign id_valid = id_held && !resting;
  end else begin : gen_full_rate
    assign id_valid = id_held;
  end

  // INVARIANTS
  list_limit: assert property (@(posedge clk) disable iff (!rst_core_n)
    list_count <= LIST_ENTRY_LIMIT[5:0]);
  one_loading: assert property (@(posedge clk) disable iff (!rst_core_n)
    !(segment_loading[0] && segment_loading[1]));
  start_held: assert property (@(posedge clk) disable iff (!rst_core_n)
    !lookup_start || id_valid);

endmodule
