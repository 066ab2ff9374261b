// Unit testbench of the list walker's tile queue, with tc_ready checked in every cycle.
`timescale 1ns/1ps
module pfu_walker_ready_tb;

  import pfu_pkg::*;

  localparam int TILES = 8;
  localparam int PHASES = 12;
  localparam int PHASE_CYCLES = 1000;
  localparam int RESET_PHASE = 6;
  localparam int RESET_CYCLES = 4;
  localparam int HOLD_AFTER_RESET = 20;
  localparam int MAX_COUNT = 40;
  localparam int STALL_LIMIT = 1000;
  localparam int FULL_RELEASE_MINIMUM = 100;
  localparam int REPORT_LIMIT = 10;

  // CLOCK AND RESET
  logic clk = 0;
  logic rst_core_n;

  initial begin
    forever begin
      #0.5 clk = ~clk;
    end
  end

  // DESIGN
  logic                     tc_valid = 1'b0;
  logic                     tc_ready;
  logic [63:0]              tc_data = '0;
  logic                     tile_hold = 1'b1;
  logic                     walker_idle;
  logic                     list_request;
  logic [AXI_ADDR_W-7:0]    list_block;
  logic                     list_grant;
  logic [FILL_W-1:0]        list_entry = '0;
  logic                     list_read;
  logic [FILL_W-1:0]        list_read_entry;
  logic                     list_read_half;
  logic                     list_read_grant;
  logic                     list_free;
  logic                     id_valid;
  logic [ID_W-1:0]          id_value;
  logic [2:0]               id_tile;
  logic                     id_last;
  logic                     lookup_start;
  logic [8*TILE_W-1:0]      tile_x_table;
  logic [8*TILE_W-1:0]      tile_y_table;
  logic                     tile_done = 1'b0;
  logic [2:0]               tile_done_slot = '0;

  pfu_list_walker dut (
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
    .entry_room      (1'b1),
    .beat0_arrived   ({FILL_ENTRIES{1'b1}}),
    .beat1_arrived   ({FILL_ENTRIES{1'b1}}),
    .list_read       (list_read),
    .list_read_entry (list_read_entry),
    .list_read_half  (list_read_half),
    .list_read_grant (list_read_grant),
    .list_free       (list_free),
    .fill_rdata      ({2*AXI_DATA_W{1'b0}}),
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

  // DOWNSTREAM
  // Every list entry has both beats in place, so only the grants pace the list side. A tile is
  // done some cycles after its last ID starts its lookup, as the retire queue would report it.
  int  valid_percent = 90;
  int  lookup_percent = 75;
  int  done_delay = 40;
  int  cycle = 0;
  int  hold_left = 0;
  logic grant_enable = 1'b0;
  logic read_enable = 1'b0;
  logic lookup_enable = 1'b0;
  int  done_due [$];
  logic [2:0] done_tile [$];

  assign list_grant = list_request && grant_enable;
  assign list_read_grant = list_read && read_enable;
  assign lookup_start = id_valid && lookup_enable;

  function automatic logic [63:0] tile_command();
    logic [COUNT_W-1:0] count;
    logic [LIST_ADDR_W-1:0] address;
    count = $urandom_range(3) == 0 ? '0 : COUNT_W'($urandom_range(MAX_COUNT, 1));
    address = LIST_ADDR_W'($urandom);
    return {count, address, 8'($urandom), 8'($urandom)};
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    grant_enable <= $urandom_range(99) < 70;
    read_enable <= $urandom_range(99) < 80;
    lookup_enable <= $urandom_range(99) < lookup_percent;

    // TILE COMMANDS
    if (!tc_valid || tc_ready) begin
      tc_valid <= $urandom_range(99) < valid_percent;
      tc_data <= tile_command();
    end

    // PASS CHANGE HOLDS
    if (!rst_core_n) begin
      hold_left <= HOLD_AFTER_RESET;
      tile_hold <= 1'b1;
    end else if (hold_left != 0) begin
      hold_left <= hold_left - 1;
      tile_hold <= 1'b1;
    end else if ($urandom_range(199) == 0) begin
      hold_left <= $urandom_range(16);
      tile_hold <= 1'b1;
    end else begin
      tile_hold <= 1'b0;
    end

    // LIST ENTRIES AND TILE DONE
    if (!rst_core_n) begin
      done_due.delete();
      done_tile.delete();
      tile_done <= 1'b0;
    end else begin
      if (list_grant) begin
        list_entry <= list_entry + 1'b1;
      end
      if (lookup_start && id_last) begin
        done_due.push_back(cycle + $urandom_range(done_delay));
        done_tile.push_back(id_tile);
      end
      tile_done <= 1'b0;
      if (done_due.size() != 0 && done_due[0] <= cycle) begin
        tile_done <= 1'b1;
        tile_done_slot <= done_tile[0];
        void'(done_due.pop_front());
        void'(done_tile.pop_front());
      end
    end
  end

  // REFERENCE TILE QUEUE
  // A tile is held from the edge that accepts it on tc_ until the edge at which the walker's
  // release_tile frees its slot. Each release must be of the oldest tile and follow its
  // tile_done, or be of a tile of count 0, which the walker finishes itself. tc_ready is
  // registered, so in each cycle it must equal the value formed at the last edge: high when
  // tile_hold was low and fewer than 8 tiles are held after that edge's accept and release.
  int   errors = 0;
  int   held = 0;
  int   held_next;
  int   stall = 0;
  int   reference_head = 0;
  int   reference_tail = 0;
  logic ready_expected = 1'b0;
  logic accepted;
  logic released;
  logic [2:0] done_offset;
  logic tile_empty [TILES];
  logic tile_finished [TILES];

  int accepts = 0;
  int releases = 0;
  int empty_releases = 0;
  int full_cycles = 0;
  int full_releases = 0;
  int drains = 0;
  int hold_cycles = 0;

  function automatic void fail(string message);
    if (errors < REPORT_LIMIT)
      $display("%s at %0.2f ns", message, $realtime);
    errors++;
  endfunction

  always @(posedge clk) begin
    if (!rst_core_n) begin
      if (tc_ready !== 1'b0)
        fail($sformatf("tc_ready %b in reset", tc_ready));
      held = 0;
      stall = 0;
      reference_head = 0;
      reference_tail = 0;
      ready_expected = 1'b0;
    end else begin
      accepted = tc_valid && tc_ready;
      released = dut.release_tile;

      // READY
      if (tc_ready !== ready_expected)
        fail($sformatf("tc_ready %b, expected %b with %0d tiles held in cycle %0d", tc_ready, ready_expected,
                       held, cycle));

      // RELEASE
      if (released) begin
        if (held == 0)
          fail($sformatf("release with no tile held in cycle %0d", cycle));
        else if (!tile_finished[reference_head % TILES] && !tile_empty[reference_head % TILES])
          fail($sformatf("slot %0d released before its tile_done in cycle %0d", reference_head % TILES, cycle));
        releases++;
        if (tile_empty[reference_head % TILES])
          empty_releases++;
        if (held == TILES && !accepted)
          full_releases++;
        tile_finished[reference_head % TILES] = 1'b0;
        reference_head++;
      end else if (held != 0 && tile_finished[reference_head % TILES]) begin
        fail($sformatf("slot %0d not released in the cycle after its tile_done, cycle %0d", reference_head % TILES,
                       cycle));
      end

      // TILE DONE
      if (tile_done) begin
        done_offset = tile_done_slot - reference_head[2:0];
        if (done_offset >= reference_tail - reference_head)
          fail($sformatf("tile_done for slot %0d, which holds no tile, in cycle %0d", tile_done_slot, cycle));
        else if (tile_finished[tile_done_slot] || tile_empty[tile_done_slot])
          fail($sformatf("tile_done for slot %0d, whose tile has finished, in cycle %0d", tile_done_slot, cycle));
        tile_finished[tile_done_slot] = 1'b1;
      end

      // ACCEPT
      if (accepted) begin
        if (held == TILES)
          fail($sformatf("tile accepted with %0d tiles held in cycle %0d", held, cycle));
        tile_empty[reference_tail % TILES] = tc_data[TC_COUNT_LSB +: COUNT_W] == '0;
        tile_finished[reference_tail % TILES] = 1'b0;
        reference_tail++;
        accepts++;
      end

      // PROGRESS
      stall = released || held == 0 ? 0 : stall + 1;
      if (stall == STALL_LIMIT)
        fail($sformatf("no tile released in %0d cycles with %0d held", STALL_LIMIT, held));

      // COVERAGE
      held_next = reference_tail - reference_head;
      if (held == TILES)
        full_cycles++;
      if (held != 0 && held_next == 0)
        drains++;
      if (tile_hold)
        hold_cycles++;

      ready_expected = !tile_hold && held_next < TILES;
      held = held_next;
    end
  end

  // SEQUENCE
  // Phases alternate between a fast sender with a slow downstream, which fills the queue, and
  // a slow sender with a fast downstream, which drains it. The core reset falls between edges
  // in mid-traffic at the start of RESET_PHASE.
  initial begin
    #0.2;
    rst_core_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    rst_core_n <= 1'b1;

    for (int phase = 0; phase < PHASES; phase++) begin
      if (phase == RESET_PHASE) begin
        #0.23;
        rst_core_n = 1'b0;
        #0.01;
        if (tc_ready !== 1'b0)
          fail($sformatf("tc_ready %b right after rst_core_n fell", tc_ready));
        repeat (RESET_CYCLES) @(posedge clk);
        rst_core_n <= 1'b1;
      end
      valid_percent <= phase % 2 == 0 ? 90 : 2;
      lookup_percent <= phase % 2 == 0 ? 75 : 100;
      done_delay <= phase % 2 == 0 ? 40 : 3;
      repeat (PHASE_CYCLES) @(posedge clk);
    end

    // RESULT
    @(negedge clk);
    $display("tiles: %0d accepted, %0d released, %0d of count 0", accepts, releases, empty_releases);
    $display("queue: %0d cycles full, %0d releases from full, %0d drains, %0d cycles held", full_cycles,
             full_releases, drains, hold_cycles);
    if (full_releases < FULL_RELEASE_MINIMUM)
      fail($sformatf("only %0d releases from a full queue, below %0d", full_releases, FULL_RELEASE_MINIMUM));
    if (drains == 0 || empty_releases == 0 || hold_cycles == 0)
      fail("the queue never drained, released a tile of count 0 or saw tile_hold");
    if (errors == 0) begin
      $display("WALKER READY PASS");
    end else begin
      $error("WALKER READY FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
