// Unit testbench of the tag lookup's pseudo-LRU bits against a reference reset with the core.
`timescale 1ns/1ps
module pfu_plru_tb;

  import pfu_pkg::*;

  localparam int SETS = 1 << SET_W;
  localparam int FOCUS_SETS = 4;
  localparam int FOCUS_TAGS = 6;
  localparam int STRAY_PERCENT = 10;
  localparam int PASS_CHANCE = 600;       // one pass change in about this many cycles
  localparam int RESETS = 8;
  localparam int RESET_GAP = 12000;
  localparam int MINIMUM_VICTIMS = 200;   // PLRU victims in each focus set
  localparam int REPORT_LIMIT = 24;

  // CLOCK AND RESET
  logic clk = 0;
  logic rst_core_n = 1'b1;

  initial begin
    forever begin
      #0.5 clk = ~clk;
    end
  end

  // DESIGN
  logic                     id_valid = 1'b0;
  logic [ID_W-1:0]          id_value = '0;
  logic                     lookup_start;
  logic                     retire_room = 1'b1;
  logic                     entry_room = 1'b1;
  logic                     miss_room = 1'b1;
  logic                     result_valid;
  logic                     result_miss;
  logic [SET_W+WAY_W-1:0]   result_index;
  logic [2:0]               result_tile;
  logic                     result_last;
  logic [AXI_ADDR_W-7:0]    result_block;
  logic                     cfg_pending = 1'b0;
  logic [EPOCH_W-1:0]       cfg_epoch = '0;
  logic [AXI_ADDR_W-7:0]    cfg_record_base = '0;
  logic                     cfg_done;
  logic                     walker_idle;
  logic                     retire_idle = 1'b1;
  logic                     fill_idle = 1'b1;
  logic                     tile_hold;
  logic                     event_hit;
  logic                     event_miss;

  pfu_tag_lookup dut (
    .clk             (clk),
    .rst_core_n      (rst_core_n),
    .scan_en         (1'b0),
    .id_valid        (id_valid),
    .id_value        (id_value),
    .id_tile         (3'd0),
    .id_last         (1'b0),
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

  // ID STREAM
  // Most IDs fall on four sets with six tags each, so these sets fill and evict all the time. A
  // burst of IDs stands for a tile and starts only while tile_hold is low.
  logic [SET_W-1:0] focus_set [FOCUS_SETS] = '{6'd0, 6'd1, 6'd42, 6'd63};
  logic [TAG_W-1:0] focus_tag [FOCUS_TAGS] = '{18'h00000, 18'h00001, 18'h2aaaa, 18'h15555, 18'h3ffff,
                                               18'h0f0f0};
  int burst_left = 0;

  function automatic logic [ID_W-1:0] next_id();
    if ($urandom_range(99) < STRAY_PERCENT)
      return ID_W'($urandom);
    return {focus_tag[$urandom_range(FOCUS_TAGS - 1)], focus_set[$urandom_range(FOCUS_SETS - 1)]};
  endfunction

  assign walker_idle = burst_left == 0 && !id_valid;

  always @(posedge clk) begin
    retire_room <= $urandom_range(99) < 85;
    entry_room <= $urandom_range(99) < 90;
    miss_room <= $urandom_range(99) < 85;
    retire_idle <= $urandom_range(3) != 0;
    fill_idle <= $urandom_range(3) != 0;

    if (!rst_core_n) begin
      burst_left <= 0;
      id_valid <= 1'b0;
    end else if (!id_valid || lookup_start) begin
      if (burst_left != 0 && $urandom_range(99) < 80) begin
        id_valid <= 1'b1;
        id_value <= next_id();
        burst_left <= burst_left - 1;
      end else begin
        id_valid <= 1'b0;
        if (burst_left == 0 && !tile_hold && $urandom_range(99) < 30)
          burst_left <= $urandom_range(40, 1);
      end
    end
  end

  // PASS CHANGES
  // A request is raised after every core reset and at random, and lowered after its cfg_done.
  // A request that meets a core reset stays raised and is taken again.
  logic need_config = 1'b1;

  always @(posedge clk) begin
    if (!rst_core_n)
      need_config <= 1'b1;
    if (cfg_pending) begin
      if (cfg_done)
        cfg_pending <= 1'b0;
    end else if (rst_core_n && (need_config || $urandom_range(PASS_CHANCE - 1) == 0)) begin
      cfg_pending <= 1'b1;
      cfg_epoch <= EPOCH_W'($urandom);
      cfg_record_base <= (AXI_ADDR_W - 6)'($urandom);
      need_config <= 1'b0;
    end
  end

  // REFERENCE
  // The reference holds the valid bits, tags, epochs and PLRU bits of every set, all cleared at
  // the core reset, and takes each lookup whole at the edge where the design compares it.
  logic [WAYS-1:0]    ref_valid [SETS];
  logic [TAG_W-1:0]   ref_tag [SETS][WAYS];
  logic [EPOCH_W-1:0] ref_tag_epoch [SETS][WAYS];
  logic [2:0]         ref_plru [SETS];
  logic [EPOCH_W-1:0] ref_epoch;
  logic               ref_l1_valid;
  logic [ID_W-1:0]    ref_l1_id;
  logic               expect_valid;
  logic               expect_miss;
  logic [SET_W+WAY_W-1:0] expect_index;

  // A bit is written when a touch sets it from the touched way alone: bit 0 on every touch,
  // bit 1 on a touch of way 0 or 1 and bit 2 on a touch of way 2 or 3.
  logic [2:0]         written [SETS];
  logic               stale [SETS];       // bits not all 0 when the last reset came
  logic               started = 1'b0;

  function automatic logic [2:0] touch(input logic [2:0] state, input logic [WAY_W-1:0] way);
    touch = state;
    touch[0] = ~way[1];
    touch[way[1] ? 2 : 1] = ~way[0];
  endfunction

  function automatic logic [WAY_W-1:0] plru_way(input logic [2:0] state);
    return {state[0], state[0] ? state[2] : state[1]};
  endfunction

  // COUNTS
  int errors = 0;
  int cycle = 0;
  int lookups = 0;
  int hits = 0;
  int misses = 0;
  int victims = 0;
  int stale_victims = 0;
  int set_victims [SETS];
  int resets = 0;
  int resets_in_pass_change = 0;
  int pass_changes = 0;
  int swept_ways = 0;
  int state_compares = 0;
  int state_mismatches = 0;
  int invariant_checks = 0;
  int since_reset = 0;
  int state_reset_reported = -1;
  int differing;
  logic shown_unknown;
  logic shown_known;
  int unwritten_victims = 0;
  int victim_mismatches = 0;
  int unwritten_ways = 0;
  int victim_sets;

  function automatic void fail(string message);
    if (errors < REPORT_LIMIT)
      $display("ERROR %s in cycle %0d", message, cycle);
    errors++;
  endfunction

  always @(posedge clk) begin
    logic [SET_W-1:0] set;
    logic [TAG_W-1:0] tag;
    logic [WAY_W-1:0] way;
    logic             hit;
    logic             design_victim;
    logic             reference_victim;

    cycle++;
    if (!rst_core_n) begin
      for (int s = 0; s < SETS; s++) begin
        stale[s] = started && ref_plru[s] != 3'b000;
        ref_valid[s] = '0;
        ref_plru[s] = 3'b000;
        written[s] = 3'b000;
      end
      ref_epoch = '0;
      ref_l1_valid = 1'b0;
      expect_valid = 1'b0;
      since_reset = 0;
      started = 1'b1;
    end else if (started) begin
      since_reset++;

      // PLRU STATE
      // Every set's bits must equal the reference in every cycle after a reset, so bits that
      // the reset left alone show up here even where no victim is taken from them. The first
      // cycle with a difference after each reset is reported with its first unknown and its
      // first known difference.
      differing = 0;
      shown_unknown = 1'b0;
      shown_known = 1'b0;
      for (int s = 0; s < SETS; s++) begin
        state_compares++;
        if (dut.plru[s] !== ref_plru[s]) begin
          state_mismatches++;
          errors++;
          differing++;
          if (state_reset_reported != resets && !(($isunknown(dut.plru[s]) ? shown_unknown : shown_known))) begin
            $display("ERROR plru of set %0d is %b, expected %b, %0d cycles after reset %0d", s, dut.plru[s],
                     ref_plru[s], since_reset, resets);
            if ($isunknown(dut.plru[s]))
              shown_unknown = 1'b1;
            else
              shown_known = 1'b1;
          end
        end
      end
      if (differing != 0 && state_reset_reported != resets) begin
        $display("ERROR %0d sets differ from the reference %0d cycles after reset %0d", differing, since_reset,
                 resets);
        state_reset_reported = resets;
      end

      // WRITTEN BEFORE VALID
      // A valid way implies that bit 0 and the bit of its pair were written since the reset.
      for (int s = 0; s < SETS; s++) begin
        for (int k = 0; k < WAYS; k++) begin
          if (dut.way_valid[s][k] === 1'b1) begin
            invariant_checks++;
            if (!written[s][0] || !written[s][k / 2 + 1]) begin
              unwritten_ways++;
              fail($sformatf("way %0d of set %0d valid with written bits %b", k, s, written[s]));
            end
          end
        end
      end

      // RESULT AT THE PORTS
      if (result_valid !== expect_valid) begin
        fail($sformatf("result_valid %b, expected %b", result_valid, expect_valid));
      end else if (expect_valid && (result_miss !== expect_miss || result_index !== expect_index)) begin
        fail($sformatf("result miss %b index %h, expected miss %b index %h", result_miss, result_index,
                       expect_miss, expect_index));
      end

      // SWEEP
      // No lookup is in flight during a sweep, so the reference clears the ways whose epoch is
      // the new one when cfg_done shows that the design has finished.
      if (cfg_done === 1'b1) begin
        pass_changes++;
        for (int s = 0; s < SETS; s++) begin
          for (int k = 0; k < WAYS; k++) begin
            if (ref_valid[s][k] && ref_tag_epoch[s][k] == cfg_epoch) begin
              ref_valid[s][k] = 1'b0;
              swept_ways++;
            end
          end
        end
        ref_epoch = cfg_epoch;
      end

      // PLRU WRITES OF THE DESIGN
      design_victim = dut.l1_valid === 1'b1 && dut.hit === 1'b0 && dut.set_valid === '1;
      if (design_victim) begin
        set = dut.l1_set;
        victims++;
        set_victims[set]++;
        if (stale[set])
          stale_victims++;
        if (written[set] !== 3'b111) begin
          if (unwritten_victims < 4)
            $display("ERROR PLRU victim in set %0d with written bits %b, %0d cycles after reset %0d", set,
                     written[set], since_reset, resets);
          unwritten_victims++;
          errors++;
        end
        if (dut.chosen !== plru_way(ref_plru[set])) begin
          victim_mismatches++;
          fail($sformatf("PLRU victim way %0d in set %0d, the reference gives %0d from %b", dut.chosen, set,
                         plru_way(ref_plru[set]), ref_plru[set]));
        end
      end
      if (dut.l1_valid === 1'b1) begin
        written[dut.l1_set][0] = 1'b1;
        written[dut.l1_set][dut.chosen[1] ? 2 : 1] = 1'b1;
      end

      // REFERENCE LOOKUP
      expect_valid = ref_l1_valid;
      reference_victim = 1'b0;
      if (ref_l1_valid) begin
        set = ref_l1_id[SET_W-1:0];
        tag = ref_l1_id[ID_W-1:SET_W];
        hit = 1'b0;
        way = '0;
        for (int k = WAYS - 1; k >= 0; k--) begin
          if (ref_valid[set][k] && ref_tag[set][k] == tag && ref_tag_epoch[set][k] == ref_epoch) begin
            hit = 1'b1;
            way = k[WAY_W-1:0];
          end
        end
        if (!hit) begin
          reference_victim = ref_valid[set] == '1;
          way = plru_way(ref_plru[set]);
          for (int k = WAYS - 1; k >= 0; k--) begin
            if (!ref_valid[set][k])
              way = k[WAY_W-1:0];
          end
          ref_valid[set][way] = 1'b1;
          ref_tag[set][way] = tag;
          ref_tag_epoch[set][way] = ref_epoch;
        end
        ref_plru[set] = touch(ref_plru[set], way);
        expect_miss = !hit;
        expect_index = {set, way};
        lookups++;
        if (hit)
          hits++;
        else
          misses++;
      end
      if (reference_victim != design_victim)
        fail($sformatf("PLRU victim in the design %b, in the reference %b", design_victim, reference_victim));

      ref_l1_valid = lookup_start === 1'b1;
      ref_l1_id = id_value;
    end
  end

  // SEQUENCE
  // The core reset falls between edges in mid-traffic, every second reset during a pass change
  // (drain or sweep), and lasts one to four cycles.
  int run_cycles = 120000;

  initial begin
    void'($value$plusargs("cycles=%d", run_cycles));
    #0.2;
    rst_core_n = 1'b0;
    repeat (4) @(posedge clk);
    rst_core_n <= 1'b1;

    for (int r = 1; r < RESETS; r++) begin
      repeat ($urandom_range(RESET_GAP, RESET_GAP / 2)) @(posedge clk);
      if (r % 2 == 1) begin
        while (!(cfg_pending && tile_hold))
          @(posedge clk);
        repeat ($urandom_range(80)) @(posedge clk);
        if (cfg_pending && tile_hold)
          resets_in_pass_change++;
      end
      #0.23;
      rst_core_n = 1'b0;
      resets++;
      repeat ($urandom_range(4, 1)) @(posedge clk);
      rst_core_n <= 1'b1;
    end
    repeat (run_cycles - cycle) @(posedge clk);

    // RESULT
    @(negedge clk);
    $display("lookups: %0d, %0d hits, %0d misses", lookups, hits, misses);
    $display("resets: %0d in traffic, %0d of them during a pass change", resets, resets_in_pass_change);
    $display("pass changes: %0d, %0d valid ways cleared by sweeps", pass_changes, swept_ways);
    $display("plru state: %0d set compares, %0d mismatches", state_compares, state_mismatches);
    $display("valid ways checked for written bits: %0d, %0d not written", invariant_checks, unwritten_ways);
    for (int f = 0; f < FOCUS_SETS; f++)
      $display("set %0d: %0d PLRU victims", focus_set[f], set_victims[focus_set[f]]);
    $display("PLRU victims checked: %0d, %0d of them in a set whose bits were not 0 at the last reset", victims,
             stale_victims);
    $display("PLRU victims with bits not written since the reset: %0d, off the reference: %0d", unwritten_victims,
             victim_mismatches);
    if (victims == 0)
      fail("no PLRU victim was checked");
    victim_sets = 0;
    for (int s = 0; s < SETS; s++)
      if (set_victims[s] != 0)
        victim_sets++;
    $display("sets with PLRU victims: %0d of %0d", victim_sets, SETS);
    if (victim_sets != SETS)
      fail("a set saw no PLRU victim");
    for (int f = 0; f < FOCUS_SETS; f++)
      if (set_victims[focus_set[f]] < MINIMUM_VICTIMS)
        fail($sformatf("set %0d saw %0d PLRU victims, below %0d", focus_set[f], set_victims[focus_set[f]],
                       MINIMUM_VICTIMS));
    if (hits == 0 || resets < RESETS - 1 || resets_in_pass_change == 0 || swept_ways == 0 || stale_victims == 0)
      fail("no hit, too few resets, no reset in a pass change, no way swept or no victim after a reset");
    if (errors == 0) begin
      $display("PLRU PASS");
    end else begin
      $error("PLRU FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
