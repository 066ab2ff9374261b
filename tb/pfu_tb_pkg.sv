// Shared state of the testbench: memory image, scoreboard, random numbers and error count.
`timescale 1ns/1ps
package pfu_tb_pkg;

  import pfu_pkg::*;
  import pfu_model_pkg::*;

  // ADDRESS MAP
  // Lists live in their own region so that every read can be told apart by address. Record
  // addresses are kept out of it by the choice of record_base and IDs.
  localparam logic [31:0] LIST_REGION = 32'h1000_0000;
  localparam logic [31:0] LIST_REGION_END = 32'h2000_0000;

  function automatic bit is_list_address(logic [31:0] address);
    return address >= LIST_REGION && address < LIST_REGION_END;
  endfunction

  // RUN STATE
  longint cycle = 0;
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  function automatic void note(string message);
    $display("cycle %0d: %s", cycle, message);
  endfunction

  // RANDOM NUMBERS
  // Own generator, so that a run repeats exactly whatever the simulator does with $urandom.
  class pfu_random;

    logic [63:0] state;

    function new();
      state = 64'h2545F4914F6CDD1D;
    endfunction

    function automatic void seed(longint value);
      state = 64'h2545F4914F6CDD1D ^ (64'(value) * 64'h9E3779B97F4A7C15);
      if (state == 0)
        state = 64'h2545F4914F6CDD1D;
    endfunction

    function automatic logic [31:0] next();
      logic [63:0] product;
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      product = state * 64'h2545F4914F6CDD1D;
      return product[63:32];
    endfunction

    function automatic int range(int low, int high);
      if (high <= low)
        return low;
      return low + int'(next() % 32'(high - low + 1));
    endfunction

    function automatic bit chance(int percent);
      return range(0, 99) < percent;
    endfunction

  endclass

  // PENDING SETUP
  typedef struct {
    expected_t setup;
    bit known;                            // hit or miss predicted by the sequential cache
    bit hit;
    longint arrival;                      // rlast handshake of its list block, -1 before
    int position;                         // place in its list block
    int phase;
  } pending_t;

  // LIST BLOCK OF AN ACCEPTED TILE
  typedef struct {
    logic [31:0] address;
    longint first;                        // sequence number of its first ID
    int count;                            // IDs of the tile in the block
  } block_t;

  // SCOREBOARD
  // Setups are checked in order against the model. List reads must follow list order, and record
  // reads the misses of the sequential cache in their order. A hit whose list block arrives at an
  // idle pipeline and sees no backpressure is held to the latency bound.
  class pfu_scoreboard;

    pfu_model model;
    pfu_cache cache;
    pending_t pending[$];
    longint popped;                       // sequence number of pending[0]
    block_t blocks[$];
    longint claim_first[FILL_ENTRIES];
    int claim_count[FILL_ENTRIES];
    bit claim_valid[FILL_ENTRIES];
    int record_wanted[logic [31:0]];      // records of pending IDs
    logic [31:0] fills[$];                // records of predicted misses, in miss order

    // configuration in force for new tiles
    logic [31:0] record_base;
    logic [2:0] epoch;
    bit exact;                            // sequential cache state is certain
    int phase;
    int walker_latency;
    int setup_cycles;

    // counts since the last core reset
    int setups;
    int record_reads;
    int list_reads;
    int error_beats;
    int predicted_hits;
    int predicted_misses;

    // totals and timing
    int setups_total;
    int latency_checks;
    int latency_worst;
    longint last_visible;
    longint block_arrival;
    bit block_clean;
    longint ready_low;                    // last edge with rs_ready low
    longint last_list_arrival;
    longint last_record_arrival;
    longint window_first [int];
    longint window_last [int];
    int window_count [int];
    longint tile_start [int];             // handshake of each tile's first setup

    function new(pfu_memory memory);
      model = new(memory);
      cache = new();
      popped = 0;
      record_base = '0;
      epoch = '0;
      phase = 0;
      walker_latency = 0;
      setup_cycles = 1;
      setups_total = 0;
      latency_checks = 0;
      latency_worst = -1000;
      last_visible = -1;
      block_arrival = -1;
      block_clean = 0;
      ready_low = -1;
      last_list_arrival = -1;
      last_record_arrival = -1;
      clear();
    endfunction

    // CORE RESET
    function automatic void clear();
      popped += pending.size();
      pending.delete();
      blocks.delete();
      record_wanted.delete();
      fills.delete();
      for (int i = 0; i < FILL_ENTRIES; i++) begin
        claim_valid[i] = 0;
        claim_first[i] = 0;
        claim_count[i] = 0;
      end
      cache.reset();
      exact = 1;
      setups = 0;
      record_reads = 0;
      list_reads = 0;
      error_beats = 0;
      predicted_hits = 0;
      predicted_misses = 0;
    endfunction

    function automatic bit idle();
      return pending.size() == 0 && blocks.size() == 0;
    endfunction

    // PASS CHANGE ADOPTED
    // A change that the design may or may not make on the way (an intermediate epoch, the reset
    // payload) leaves the cache state uncertain if it would sweep anything.
    function automatic void pass_change(logic [2:0] value, logic [31:0] base);
      cache.sweep(value);
      epoch = value;
      record_base = base;
    endfunction

    function automatic void pass_change_maybe(logic [2:0] value);
      if (cache.holds(value)) begin
        exact = 0;
        note($sformatf("epoch %0d may or may not be swept, hit and miss prediction off until a core reset", value));
      end
    endfunction

    // TILE ACCEPTED
    function automatic void add_tile(command_t command);
      expected_t order[$];
      logic [31:0] addresses[$];
      pending_t entry;
      longint first;
      block_t block;
      int index;

      first = popped + pending.size();
      model.expand(command, record_base, order);
      foreach (order[i]) begin
        if (is_list_address(order[i].record_address))
          fail($sformatf("test error: record of ID %0h lies in the list region", order[i].id));
        entry.setup = order[i];
        entry.known = exact;
        entry.hit = cache.lookup(order[i].id, epoch);
        entry.arrival = -1;
        entry.position = 0;
        entry.phase = phase;
        pending.push_back(entry);
        if (entry.hit)
          predicted_hits++;
        else begin
          predicted_misses++;
          fills.push_back(order[i].record_address);
        end
        if (record_wanted.exists(order[i].record_address))
          record_wanted[order[i].record_address]++;
        else
          record_wanted[order[i].record_address] = 1;
      end

      model.list_blocks(command, addresses);
      index = 0;
      foreach (addresses[b]) begin
        block.address = addresses[b];
        block.first = first + index;
        block.count = 0;
        while (index < order.size() &&
               ((list_address(command) + 32'(4*index)) & 32'hFFFF_FFC0) == addresses[b]) begin
          block.count++;
          index++;
        end
        blocks.push_back(block);
      end
    endfunction

    // LIST READ ISSUED
    function automatic void list_read(logic [31:0] address, int id);
      list_reads++;
      if (blocks.size() == 0 || blocks[0].address != address) begin
        fail($sformatf("list read of block %08h, expected %s", address,
                       blocks.size() == 0 ? "none" : $sformatf("%08h", blocks[0].address)));
        return;
      end
      claim_valid[id] = 1;
      claim_first[id] = blocks[0].first;
      claim_count[id] = blocks[0].count;
      void'(blocks.pop_front());
    endfunction

    // RECORD READ ISSUED
    function automatic void record_read(logic [31:0] address);
      record_reads++;
      if (exact) begin
        if (fills.size() == 0 || fills[0] != address)
          fail($sformatf("record read at %08h, the next miss of the sequential cache is %s", address,
                         fills.size() == 0 ? "none" : $sformatf("%08h", fills[0])));
        else
          void'(fills.pop_front());
      end
      else if (!record_wanted.exists(address) || record_wanted[address] == 0)
        fail($sformatf("record read at %08h for no pending ID", address));
    endfunction

    // LIST BLOCK COMPLETE
    function automatic void list_arrived(int id);
      longint number;
      last_list_arrival = cycle;
      if (!claim_valid[id])
        return;
      for (int k = 0; k < claim_count[id]; k++) begin
        number = claim_first[id] + k;
        if (number >= popped && number < popped + pending.size()) begin
          pending[number - popped].arrival = cycle;
          pending[number - popped].position = k;
        end
      end
      claim_valid[id] = 0;
    endfunction

    function automatic void record_arrived();
      last_record_arrival = cycle;
    endfunction

    // SETUP RECEIVED
    // visible is the first edge at which the setup was seen valid, so its output register was
    // loaded one edge earlier.
    function automatic void check_setup(setup_t data, longint visible);
      pending_t entry;
      int latency;
      int bound;

      if (pending.size() == 0) begin
        fail($sformatf("setup with no tile pending: %h", data));
        return;
      end
      entry = pending.pop_front();
      popped++;
      setups++;
      setups_total++;

      if (data !== entry.setup.data)
        report_mismatch(entry, data);

      if (record_wanted.exists(entry.setup.record_address)) begin
        record_wanted[entry.setup.record_address]--;
        if (record_wanted[entry.setup.record_address] == 0)
          record_wanted.delete(entry.setup.record_address);
      end

      // latency of hits into an idle pipeline
      if (entry.arrival >= 0 && entry.position == 0) begin
        block_arrival = entry.arrival;
        block_clean = last_visible - 1 <= entry.arrival;
      end
      else if (entry.arrival < 0 || entry.arrival != block_arrival)
        block_clean = 0;
      block_clean = block_clean && entry.known && entry.hit && ready_low < entry.arrival;
      if (block_clean) begin
        latency = int'(visible - 1 - entry.arrival);
        bound = walker_latency + 9 + entry.position * setup_cycles;
        latency_checks++;
        if (latency - entry.position * setup_cycles > latency_worst)
          latency_worst = latency - entry.position * setup_cycles;
        if (latency > bound)
          fail($sformatf("hit on ID %06h (tile %0d, item %0d of its block) in the output register %0d cycles after its list block, bound %0d",
                         entry.setup.id, entry.setup.tile, entry.position, latency, bound));
      end
      last_visible = visible;

      // throughput windows
      if (entry.setup.index == 0)
        tile_start[entry.setup.tile] = cycle;
      if (!window_count.exists(entry.phase)) begin
        window_count[entry.phase] = 0;
        window_first[entry.phase] = cycle;
      end
      window_count[entry.phase]++;
      window_last[entry.phase] = cycle;
    endfunction

    function automatic void report_mismatch(pending_t entry, setup_t data);
      setup_t expected;
      expected = entry.setup.data;
      fail($sformatf("setup mismatch for ID %06h, tile %0d, item %0d", entry.setup.id, entry.setup.tile,
                     entry.setup.index));
      for (int k = 0; k < 3; k++)
        if (data[OUT_EDGE_STRIDE*k +: OUT_EDGE_STRIDE] !== expected[OUT_EDGE_STRIDE*k +: OUT_EDGE_STRIDE])
          $display("  edge %0d: got %h, expected %h", k, data[OUT_EDGE_STRIDE*k +: OUT_EDGE_STRIDE],
                   expected[OUT_EDGE_STRIDE*k +: OUT_EDGE_STRIDE]);
      for (int k = 0; k < 2; k++)
        if (data[OUT_PLANE_LSB + OUT_PLANE_STRIDE*k +: OUT_PLANE_STRIDE] !==
            expected[OUT_PLANE_LSB + OUT_PLANE_STRIDE*k +: OUT_PLANE_STRIDE])
          $display("  plane %0d: got %h, expected %h", k, data[OUT_PLANE_LSB + OUT_PLANE_STRIDE*k +: OUT_PLANE_STRIDE],
                   expected[OUT_PLANE_LSB + OUT_PLANE_STRIDE*k +: OUT_PLANE_STRIDE]);
      if (data[SETUP_W-1:OUT_TILE_X_LSB] !== expected[SETUP_W-1:OUT_TILE_X_LSB])
        $display("  x, y, last, state: got %h, expected %h", data[SETUP_W-1:OUT_TILE_X_LSB],
                 expected[SETUP_W-1:OUT_TILE_X_LSB]);
    endfunction

  endclass

  // SHARED OBJECTS
  pfu_random random = new();
  pfu_memory memory = new();
  pfu_scoreboard scoreboard = new(memory);

endpackage
