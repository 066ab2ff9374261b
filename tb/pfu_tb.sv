// Self-checking top-level testbench of the parameter fetch unit.
`timescale 1ns/1ps
module pfu_tb;

  import pfu_pkg::*;
  import pfu_model_pkg::*;
  import pfu_tb_pkg::*;

  // BENCH SETTINGS
  // W counts the edges from the rlast handshake of a list block to the tag read of its first ID.
  // D is the walker's own part of a list round trip, as the specification bounds it.
  localparam int WALKER_LATENCY = 3;
  localparam int WALKER_ROUND_TRIP = 24;
  localparam int TILE_QUEUE = 8;
  localparam longint WATCHDOG_CYCLES = 150000;
  localparam int ERROR_LIMIT = 20;
  localparam real HCLK_PERIOD = 2.5;

  // CLOCKS
  // Every delay is a constant. A delay that depends on +period_ns would make the simulator
  // schedule zero delays, which changes the order of events at gated clocks. The half period
  // is therefore waited for in constant binary steps of 1 ps to 32.768 ns.
  real clk_period = 1.0;
  int half_ps = 500;
  logic clk = 0;
  logic hclk = 0;

  initial begin
    if ($value$plusargs("period_ns=%f", clk_period))
      $display("clk period %0.3f ns", clk_period);
    half_ps = int'(clk_period * 500.0);
    if (half_ps < 1 || half_ps > 65535) begin
      fail($sformatf("clk period %0.3f ns out of range", clk_period));
      finish_run();
    end
    forever begin
      if (half_ps[15])
        #32768ps;
      if (half_ps[14])
        #16384ps;
      if (half_ps[13])
        #8192ps;
      if (half_ps[12])
        #4096ps;
      if (half_ps[11])
        #2048ps;
      if (half_ps[10])
        #1024ps;
      if (half_ps[9])
        #512ps;
      if (half_ps[8])
        #256ps;
      if (half_ps[7])
        #128ps;
      if (half_ps[6])
        #64ps;
      if (half_ps[5])
        #32ps;
      if (half_ps[4])
        #16ps;
      if (half_ps[3])
        #8ps;
      if (half_ps[2])
        #4ps;
      if (half_ps[1])
        #2ps;
      if (half_ps[0])
        #1ps;
      clk = ~clk;
    end
  end

  // The fabric clock starts at an odd offset, so its edges drift against clk.
  initial begin
    #0.37;
    forever begin
      #(HCLK_PERIOD / 2.0);
      hclk = ~hclk;
    end
  end

  always @(negedge clk)
    cycle++;

  // RESETS AND SCAN
  logic rst_n = 1;
  logic hresetn = 1;
  logic scan_en = 0;
  logic scan_mode = 0;
  logic [11:0] scan_in = '0;
  logic [11:0] scan_out;

  // PORTS
  logic tc_valid;
  logic tc_ready;
  logic [63:0] tc_data;
  logic m_axi_arvalid;
  logic m_axi_arready;
  logic [31:0] m_axi_araddr;
  logic [5:0] m_axi_arid;
  logic [7:0] m_axi_arlen;
  logic m_axi_rvalid;
  logic m_axi_rready;
  logic [255:0] m_axi_rdata;
  logic [5:0] m_axi_rid;
  logic [1:0] m_axi_rresp;
  logic m_axi_rlast;
  logic rs_valid;
  logic rs_ready;
  logic [543:0] rs_data;
  logic ahb_hsel;
  logic [7:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic ahb_hresp;

  // DESIGN
  pfu dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .tc_valid(tc_valid),
    .tc_ready(tc_ready),
    .tc_data(tc_data),
    .m_axi_arvalid(m_axi_arvalid),
    .m_axi_arready(m_axi_arready),
    .m_axi_araddr(m_axi_araddr),
    .m_axi_arid(m_axi_arid),
    .m_axi_arlen(m_axi_arlen),
    .m_axi_rvalid(m_axi_rvalid),
    .m_axi_rready(m_axi_rready),
    .m_axi_rdata(m_axi_rdata),
    .m_axi_rid(m_axi_rid),
    .m_axi_rresp(m_axi_rresp),
    .m_axi_rlast(m_axi_rlast),
    .rs_valid(rs_valid),
    .rs_ready(rs_ready),
    .rs_data(rs_data),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp)
  );

  // PORT AGENTS
  pfu_tile_driver u_tile (
    .clk(clk),
    .rst_n(rst_n),
    .tc_valid(tc_valid),
    .tc_ready(tc_ready),
    .tc_data(tc_data)
  );

  pfu_axi_memory u_memory (
    .clk(clk),
    .rst_n(rst_n),
    .arvalid(m_axi_arvalid),
    .arready(m_axi_arready),
    .araddr(m_axi_araddr),
    .arid(m_axi_arid),
    .arlen(m_axi_arlen),
    .rvalid(m_axi_rvalid),
    .rready(m_axi_rready),
    .rdata(m_axi_rdata),
    .rid(m_axi_rid),
    .rresp(m_axi_rresp),
    .rlast(m_axi_rlast)
  );

  pfu_setup_sink u_sink (
    .clk(clk),
    .rst_n(rst_n),
    .rs_valid(rs_valid),
    .rs_ready(rs_ready),
    .rs_data(rs_data)
  );

  pfu_ahb_master u_ahb (
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(ahb_hsel),
    .haddr(ahb_haddr),
    .htrans(ahb_htrans),
    .hwrite(ahb_hwrite),
    .hsize(ahb_hsize),
    .hwdata(ahb_hwdata),
    .hready(ahb_hready),
    .hreadyout(ahb_hreadyout),
    .hrdata(ahb_hrdata),
    .hresp(ahb_hresp)
  );

  // RUN STATE
  string test = "hits";
  int seed = 1;
  int setup_cycles = 1;
  int current_epoch = 0;
  logic [31:0] list_next = LIST_REGION;

  // SMALL HELPERS
  task automatic cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic hcycles(int count);
    repeat (count) @(posedge hclk);
  endtask

  function automatic logic [ID_W-1:0] make_id(int set, int tag);
    logic [ID_W-1:0] id;
    id = {18'(tag), 6'(set)};
    return id;
  endfunction

  function automatic void add_set_ids(ref logic [ID_W-1:0] ids[$], input int ways, int tag_base);
    for (int way = 0; way < ways; way++)
      for (int set = 0; set < 64; set++)
        ids.push_back(make_id(set, tag_base + way));
  endfunction

  function automatic logic [ID_W-1:0] pick(ref logic [ID_W-1:0] ids[$]);
    return ids[random.range(0, ids.size() - 1)];
  endfunction

  // LISTS AND TILES
  // Every list starts in a fresh 64-byte block, so no two tiles share a list block. Bits 31:24 of
  // each list word carry noise that the design must ignore.
  function automatic command_t list_tile(logic [ID_W-1:0] ids[$], int offset, int x, int y);
    logic [31:0] start;
    logic [31:0] noise;
    if (ids.size() == 0)
      return tile_command(x, y, LIST_REGION + {random.next() & 32'h0FFF_FFFC}, 0);
    start = ((list_next + 32'd63) & 32'hFFFF_FFC0) + 32'(4 * offset);
    foreach (ids[i]) begin
      noise = random.next();
      memory.write_word(start + 32'(4 * i), {noise[7:0], ids[i]});
    end
    list_next = start + 32'(4 * ids.size());
    return tile_command(x, y, start, ids.size());
  endfunction

  task automatic send(logic [ID_W-1:0] ids[$], int offset = -1, int x = -1, int y = -1);
    if (offset < 0)
      offset = random.range(0, 15);
    if (x < 0)
      x = random.chance(10) ? (random.chance(50) ? 0 : 255) : random.range(0, 255);
    if (y < 0)
      y = random.chance(10) ? (random.chance(50) ? 0 : 255) : random.range(0, 255);
    u_tile.send(list_tile(ids, offset, x, y));
  endtask

  task automatic send_random(ref logic [ID_W-1:0] pool[$], input int count, int offset = -1);
    logic [ID_W-1:0] ids[$];
    for (int i = 0; i < count; i++)
      ids.push_back(pick(pool));
    send(ids, offset);
  endtask

  task automatic send_all(ref logic [ID_W-1:0] pool[$], input int per_tile);
    logic [ID_W-1:0] ids[$];
    foreach (pool[i]) begin
      ids.push_back(pool[i]);
      if (ids.size() == per_tile || i == pool.size() - 1) begin
        send(ids);
        ids.delete();
      end
    end
  endtask

  // PORT SETTINGS
  task automatic quiet_ports();
    u_tile.gap_percent = 0;
    u_memory.list_latency_min = 10;
    u_memory.list_latency_max = 10;
    u_memory.list_latency_step = 0;
    u_memory.record_latency_min = 10;
    u_memory.record_latency_max = 10;
    u_memory.arready_gap_percent = 0;
    u_memory.rvalid_gap_percent = 0;
    u_memory.error_percent = 0;
    u_memory.interleave = 0;
    u_memory.reorder = 0;
    u_memory.hold_records = 0;
    u_memory.hold_lists = 0;
    u_memory.beat1_hold_address = '1;
    u_sink.gap_percent = 0;
    u_sink.period = 0;
    u_sink.stall_from = -1;
    u_sink.drop_offset = -1;
  endtask

  task automatic busy_ports(int percent);
    u_tile.gap_percent = percent;
    u_memory.list_latency_min = 1;
    u_memory.list_latency_max = 120;
    u_memory.record_latency_min = 1;
    u_memory.record_latency_max = 160;
    u_memory.arready_gap_percent = percent;
    u_memory.rvalid_gap_percent = percent;
    u_memory.interleave = 1;
    u_memory.reorder = 1;
    u_sink.gap_percent = percent;
  endtask

  // WAITS
  task automatic wait_core_ready(string where);
    int waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (!tc_ready && waited < 5000);
    if (!tc_ready)
      fail($sformatf("%s: tc_ready did not rise", where));
  endtask

  task automatic wait_tiles_taken(string where);
    int waited = 0;
    while (!u_tile.idle() && waited < 50000) begin
      @(posedge clk);
      waited++;
    end
    if (!u_tile.idle())
      fail($sformatf("%s: tile commands not taken", where));
  endtask

  // A design that does not drain is stuck, so the run ends there.
  task automatic drain(string where, int limit = 20000);
    int waited = 0;
    while (!(u_tile.idle() && scoreboard.idle() && u_memory.idle()) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!(u_tile.idle() && scoreboard.idle() && u_memory.idle())) begin
      fail($sformatf("%s: no drain after %0d cycles: %0d commands queued, %0d setups and %0d blocks pending, %0d reads outstanding",
                     where, limit, u_tile.queue.size(), scoreboard.pending.size(), scoreboard.blocks.size(),
                     u_memory.reads.size()));
      finish_run();
    end
    cycles(4);
  endtask

  // REGISTERS
  task automatic read_register(logic [7:0] address, output logic [31:0] data);
    u_ahb.read(address, data);
  endtask

  task automatic expect_register(string where, logic [7:0] address, logic [31:0] expected);
    logic [31:0] data;
    u_ahb.read(address, data);
    if (data !== expected)
      fail($sformatf("%s: register %02h reads %08h, expected %08h", where, address, data, expected));
  endtask

  task automatic expect_pending(string where, bit expected);
    logic [31:0] status;
    u_ahb.read(REG_STATUS, status);
    if (status[0] !== expected)
      fail($sformatf("%s: STATUS.PENDING reads %b, expected %b", where, status[0], expected));
  endtask

  // Software rule: after EPOCH or RECORD_BASE, STATUS.PENDING is polled until 0 before new tiles.
  task automatic wait_pending(string where);
    logic [31:0] status;
    int polls = 0;
    do begin
      u_ahb.read(REG_STATUS, status);
      polls++;
    end while (status[0] && polls < 4000);
    if (status[0]) begin
      fail($sformatf("%s: STATUS.PENDING stuck", where));
      finish_run();
    end
  endtask

  // Called once PENDING reads 0, so every tile accepted before the change was looked up under
  // the old values and every later one will be under the new.
  task automatic adopted(int epoch, logic [31:0] base);
    scoreboard.pass_change(3'(epoch), base);
    current_epoch = epoch;
  endtask

  task automatic configure(int epoch, logic [31:0] base, string where = "configure");
    u_ahb.write(REG_EPOCH, 32'(epoch));
    u_ahb.write(REG_RECORD_BASE, base);
    wait_pending(where);
    adopted(epoch, base);
  endtask

  // COUNTERS
  // At rest the counters must match the traffic since the last core reset: one lookup per setup,
  // one record read per miss and one error per error beat.
  task automatic counters(output int hits, output int misses, output int errors_read);
    logic [31:0] value;
    hcycles(40);
    u_ahb.read(REG_HIT_COUNT, value);
    hits = int'(value);
    u_ahb.read(REG_MISS_COUNT, value);
    misses = int'(value);
    u_ahb.read(REG_ERROR_COUNT, value);
    errors_read = int'(value);
  endtask

  task automatic check_counters(string where);
    int hits;
    int misses;
    int errors_read;
    logic [31:0] status;
    counters(hits, misses, errors_read);
    u_ahb.read(REG_STATUS, status);
    if (misses != scoreboard.record_reads)
      fail($sformatf("%s: MISS_COUNT %0d, record reads %0d", where, misses, scoreboard.record_reads));
    if (hits + misses != scoreboard.setups)
      fail($sformatf("%s: HIT_COUNT %0d + MISS_COUNT %0d, setups %0d", where, hits, misses, scoreboard.setups));
    if (errors_read != scoreboard.error_beats)
      fail($sformatf("%s: ERROR_COUNT %0d, error beats %0d", where, errors_read, scoreboard.error_beats));
    if (status[1] != (errors_read != 0))
      fail($sformatf("%s: STATUS.RERR %b with %0d errors", where, status[1], errors_read));
    if (status[0])
      fail($sformatf("%s: STATUS.PENDING set at rest", where));
    if (scoreboard.exact) begin
      if (hits != scoreboard.predicted_hits || misses != scoreboard.predicted_misses)
        fail($sformatf("%s: %0d hits and %0d misses, the sequential cache gives %0d and %0d", where, hits, misses,
                       scoreboard.predicted_hits, scoreboard.predicted_misses));
      if (scoreboard.fills.size() != 0)
        fail($sformatf("%s: %0d predicted misses read no record", where, scoreboard.fills.size()));
    end
    note($sformatf("%s: %0d hits, %0d misses, %0d error beats", where, hits, misses, errors_read));
  endtask

  // RESETS
  // A reset is asserted between clock edges and released on an edge of its own clock.
  int offered_at_assertion = 0;
  int offered_after_release = 0;

  task automatic core_reset_assert();
    @(negedge clk);
    rst_n = 0;
    scoreboard.clear();
    if (tc_valid)
      offered_at_assertion++;
  endtask

  task automatic core_reset_release();
    @(posedge clk);
    rst_n <= 1;
    @(posedge clk);
    if (tc_valid)
      offered_after_release++;
  endtask

  task automatic fabric_reset_assert();
    @(posedge hclk);
    #(HCLK_PERIOD * 0.4);
    hresetn = 0;
  endtask

  task automatic power_on();
    #0.2;
    rst_n = 0;
    hresetn = 0;
    cycles(10);
    @(posedge hclk);
    hresetn <= 1;
    core_reset_release();
    wait_core_ready("power-on");
    wait_pending("power-on");
  endtask

  // RUN END
  task automatic finish_run();
    $display("FIGURE cycles %0d", cycle);
    $display("%0d setups checked, %0d latency checks, %0d errors", scoreboard.setups_total,
             scoreboard.latency_checks, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // WATCHDOG
  initial begin
    wait (cycle >= WATCHDOG_CYCLES);
    fail("watchdog: run did not finish");
    finish_run();
  end

  always @(posedge clk)
    if (errors >= ERROR_LIMIT) begin
      $display("stopping after %0d errors", errors);
      finish_run();
    end

  // TEST: HITS
  task automatic test_hits();
    logic [ID_W-1:0] pool[$];
    int counts[$] = '{0, 1, 2, 3, 5, 8, 15, 16, 17, 31, 33, 40};
    int checks;

    quiet_ports();
    configure(1, 32'h4000_0000);
    add_set_ids(pool, 1, 18'h3FFC0);
    add_set_ids(pool, 1, 18'h00015);
    send_all(pool, 16);
    drain("hits warm-up");
    check_counters("hits warm-up");

    for (int t = 0; t < 60; t++)
      send_random(pool, counts[random.range(0, counts.size() - 1)]);
    drain("hits stream");

    // one tile at a time, each into an idle pipeline
    checks = scoreboard.latency_checks;
    for (int t = 0; t < 24; t++) begin
      int count;
      count = random.range(1, 16);
      send_random(pool, count, random.range(0, 16 - count));
      drain("hits isolated");
    end
    if (scoreboard.latency_checks - checks < 24)
      fail("hits: isolated tiles gave too few latency checks");

    // long lists leave one setup per cycle
    for (int t = 0; t < 2; t++) begin
      scoreboard.phase = 20 + t;
      send_random(pool, 200, t * 7);
      drain("hits long list");
      if (scoreboard.window_last[20 + t] - scoreboard.window_first[20 + t] + 1 > 200 * setup_cycles)
        fail($sformatf("hits: 200 hits took %0d cycles", scoreboard.window_last[20 + t] - scoreboard.window_first[20 + t] + 1));
    end
    scoreboard.phase = 0;
    if (scoreboard.record_reads != pool.size())
      fail($sformatf("hits: %0d record reads for %0d distinct IDs", scoreboard.record_reads, pool.size()));
    check_counters("hits");
  endtask

  // TEST: MISSES
  task automatic test_misses();
    logic [ID_W-1:0] pool[$];
    logic [ID_W-1:0] crowded[$];
    logic [ID_W-1:0] ids[$];

    quiet_ports();
    configure(2, 32'h5000_0000);
    u_memory.list_latency_min = 5;
    u_memory.list_latency_max = 80;
    u_memory.record_latency_min = 5;
    u_memory.record_latency_max = 150;
    u_memory.interleave = 1;
    u_memory.reorder = 1;
    u_memory.error_percent = 15;
    u_memory.rvalid_gap_percent = 20;
    u_memory.arready_gap_percent = 20;

    for (int i = 0; i < 12; i++)
      crowded.push_back(make_id(7, 18'h100 + i));
    for (int t = 0; t < 40; t++) begin
      ids.delete();
      for (int i = random.range(1, 24); i > 0; i--) begin
        if (pool.size() > 0 && random.chance(20))
          ids.push_back(pick(pool));
        else if (random.chance(20))
          ids.push_back(pick(crowded));
        else begin
          ids.push_back(24'(random.next()));
          pool.push_back(ids[$]);
        end
      end
      send(ids);
    end
    drain("misses mixed");

    // fill buffer full
    u_memory.record_latency_min = 300;
    u_memory.record_latency_max = 340;
    ids.delete();
    for (int i = 0; i < 70; i++)
      ids.push_back(make_id(i % 64, 18'h2000 + i / 64));
    send(ids, 0);
    send(ids, 3);
    drain("misses full buffer");

    misses_release_early();
    misses_no_list_cap();
    misses_held_list_block();

    if (u_memory.interleaved == 0 || u_memory.reordered == 0 || u_memory.error_beats_sent == 0)
      fail($sformatf("misses: %0d interleaved beats, %0d reordered reads, %0d error beats", u_memory.interleaved,
                     u_memory.reordered, u_memory.error_beats_sent));
    note($sformatf("misses: %0d interleaved beats, %0d reordered reads, %0d error beats", u_memory.interleaved,
                   u_memory.reordered, u_memory.error_beats_sent));
    check_counters("misses");
  endtask

  // Fresh IDs for misses, spread over the sets
  int fresh_tag = 18'h20000;
  int fresh_set = 0;

  function automatic logic [ID_W-1:0] fresh_id();
    fresh_set = (fresh_set + 1) % 64;
    if (fresh_set == 0)
      fresh_tag++;
    return make_id(fresh_set, fresh_tag);
  endfunction

  task automatic wait_held_records(string where, int held, int limit = 4000);
    int waited = 0;
    while (u_memory.held_records() != held && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (u_memory.held_records() != held)
      fail($sformatf("%s: %0d record reads held, expected %0d", where, u_memory.held_records(), held));
  endtask

  // A list block used only in its beat 0 keeps its fill entry until beat 1 arrives. Its beat 1
  // is held back while the lists of eight more tiles are read, and the memory flags any ARID
  // reused while outstanding.
  task automatic misses_release_early();
    logic [ID_W-1:0] pool[$];
    logic [ID_W-1:0] ids[$];
    $display("CASE release_early");
    quiet_ports();
    add_set_ids(pool, 1, 18'h03100);
    send_all(pool, 16);
    drain("release_early warm-up");

    u_memory.interleave = 1;
    u_memory.reorder = 1;
    u_memory.beat1_hold_cycles = 300;
    for (int round = 0; round < 4; round++) begin
      ids.delete();
      for (int i = 0; i < 1 + 2 * round; i++)
        ids.push_back(pick(pool));
      u_memory.beat1_hold_address = (list_next + 32'd63) & 32'hFFFF_FFC0;
      send(ids, 0);
      for (int t = 0; t < 8; t++) begin
        ids.delete();
        for (int i = random.range(1, 20); i > 0; i--)
          ids.push_back(random.chance(80) ? pick(pool) : fresh_id());
        send(ids);
      end
      drain("release_early");
    end
    if (u_memory.beat1_holds != 4)
      fail($sformatf("release_early: beat 1 held back %0d times, expected 4", u_memory.beat1_holds));
    quiet_ports();
  endtask

  // Every ID misses while eight tiles of unaligned 34-ID lists keep the list share of the fill
  // buffer full. The block must drain.
  task automatic misses_no_list_cap();
    logic [ID_W-1:0] ids[$];
    $display("CASE no_list_cap");
    quiet_ports();
    u_memory.list_latency_min = 100;
    u_memory.list_latency_max = 200;
    u_memory.record_latency_min = 100;
    u_memory.record_latency_max = 300;
    u_memory.interleave = 1;
    u_memory.reorder = 1;
    u_memory.list_peak = 0;
    for (int t = 0; t < 16; t++) begin
      ids.delete();
      for (int i = 0; i < 34; i++)
        ids.push_back(fresh_id());
      send(ids, 15);
    end
    drain("no_list_cap");
    note($sformatf("no_list_cap: at most %0d list reads outstanding", u_memory.list_peak));
    if (u_memory.list_peak < LIST_ENTRY_LIMIT)
      fail("no_list_cap: the list reads never filled the list share of the fill buffer");
    quiet_ports();
  endtask

  // List blocks are held back one at a time while the walker waits on each and another read's
  // beat 0 is written. With low > 0, low misses and then band misses are held in the fill buffer
  // and the low ones released, so that the list blocks land below the band.
  task automatic held_list_round(ref logic [ID_W-1:0] pool[$], input int low, int band, int blocks);
    logic [ID_W-1:0] ids[$];
    int last_reads;
    int quiet;

    quiet_ports();
    u_memory.record_latency_min = 10;
    u_memory.record_latency_max = 40;
    if (low > 0) begin
      u_memory.hold_records = 1;
      for (int i = 0; i < low; i++)
        ids.push_back(fresh_id());
      send(ids, 0);
      wait_held_records("held_list_block low", low);
      ids.delete();
      for (int i = 0; i < band; i++)
        ids.push_back(fresh_id());
      send(ids, 0);
      wait_held_records("held_list_block band", low + band);
      u_memory.hold_records = 0;
      u_memory.release_records(low);
      wait_held_records("held_list_block low retire", band);
      for (int waited = 0; waited < 4000 && scoreboard.pending.size() > band; waited++)
        @(posedge clk);
      if (scoreboard.pending.size() != band)
        fail($sformatf("held_list_block: %0d setups pending, expected %0d", scoreboard.pending.size(), band));
    end

    // a miss late in every block, whose record arrives while the walker waits on the next one
    u_memory.hold_lists = 1;
    u_memory.list_hold_min = 24;
    ids.delete();
    for (int i = 0; i < 16 * blocks; i++)
      ids.push_back(i % 16 == 12 ? fresh_id() : pick(pool));
    send(ids, 0);
    if (low > 0) begin
      last_reads = -1;
      quiet = 0;
      while (quiet < 30) begin
        @(posedge clk);
        quiet = u_memory.reads.size() == last_reads ? quiet + 1 : 0;
        last_reads = u_memory.reads.size();
      end
      u_memory.release_records(band);
    end
    drain("held_list_block", 40000);
    quiet_ports();
  endtask

  task automatic misses_held_list_block();
    logic [ID_W-1:0] pool[$];
    $display("CASE held_list_block");
    quiet_ports();
    add_set_ids(pool, 2, 18'h03300);
    send_all(pool, 32);
    drain("held_list_block warm-up");
    // upper half of the fill buffer, then below bands of held misses
    held_list_round(pool, 0, 0, 40);
    held_list_round(pool, 32, 26, 36);
    held_list_round(pool, 8, 50, 36);
    note($sformatf("held_list_block: %0d list blocks held with the walker waiting, in %0d fill entries",
                   u_memory.lists_held, u_memory.held_list_entries()));
    if (u_memory.lists_held < 60)
      fail("held_list_block: too few list blocks held while another beat 0 arrived");
  endtask

  // TEST: BACKPRESSURE
  task automatic test_backpressure();
    logic [ID_W-1:0] pool[$];
    logic [ID_W-1:0] ids[$];
    int tag;

    quiet_ports();
    configure(3, 32'h6000_0000);
    add_set_ids(pool, 1, 18'h00040);
    send_all(pool, 32);
    drain("backpressure warm-up");

    // gaps on every port
    busy_ports(40);
    u_sink.gap_percent = 50;
    for (int t = 0; t < 30; t++) begin
      ids.delete();
      for (int i = random.range(0, 20); i > 0; i--)
        ids.push_back(random.chance(70) ? pick(pool) : make_id(random.range(0, 63), random.range(18'h800, 18'h8FF)));
      send(ids);
    end
    drain("backpressure gaps");

    // patterns and a long stall with every queue full
    quiet_ports();
    for (int period = 2; period <= 3; period++) begin
      u_sink.period = period;
      for (int t = 0; t < 6; t++)
        send_random(pool, 12);
      drain("backpressure period");
    end
    u_sink.period = 0;
    u_sink.stall_from = int'(cycle) + 20;
    u_sink.stall_length = 400;
    for (int t = 0; t < 30; t++)
      send_random(pool, random.range(1, 30));
    drain("backpressure stall");
    u_sink.stall_from = -1;

    // rs_ready low at each offset after a hit's list block, so it falls in the cycle after its read
    for (int offset = 0; offset <= WALKER_LATENCY + 12; offset++)
      for (int length = 1; length <= 3; length++) begin
        u_sink.drop_after_record = 0;
        u_sink.drop_offset = offset;
        u_sink.drop_length = length;
        ids.delete();
        ids.push_back(pick(pool));
        send(ids, 0);
        drain("backpressure after hit");
        ids.delete();
        for (int i = 0; i < 4; i++)
          ids.push_back(pick(pool));
        send(ids, 0);
        drain("backpressure after hits");
      end

    // the same after a miss's record arrives
    tag = 18'h1000;
    for (int offset = 0; offset <= 20; offset++)
      for (int length = 1; length <= 3; length++) begin
        u_sink.drop_after_record = 1;
        u_sink.drop_offset = offset;
        u_sink.drop_length = length;
        ids.delete();
        ids.push_back(make_id(offset, tag));
        tag++;
        if (length == 2) begin
          ids.push_back(pick(pool));
          ids.push_back(pick(pool));
        end
        send(ids, 0);
        drain("backpressure after miss");
      end
    u_sink.drop_offset = -1;
    check_counters("backpressure");
  endtask

  // TEST: EPOCH
  task automatic test_epoch();
    logic [ID_W-1:0] low[$];
    logic [ID_W-1:0] high[$];
    logic [ID_W-1:0] all[$];
    logic [ID_W-1:0] ids[$];
    int epoch;
    bit seen_low;

    quiet_ports();
    for (int set = 0; set < 32; set++)
      low.push_back(make_id(set, 18'h00321));
    for (int set = 32; set < 64; set++)
      high.push_back(make_id(set, 18'h00321));
    all = {low, high};

    // write with tiles queued and list reads outstanding
    configure(1, 32'h4000_0000);
    send_all(all, 16);
    drain("epoch warm-up");
    u_memory.list_latency_min = 300;
    u_memory.list_latency_max = 300;
    for (int t = 0; t < 6; t++)
      send_random(all, 10);
    wait_tiles_taken("epoch queued");
    cycles(20);
    if (u_memory.reads.size() == 0)
      fail("epoch: no list read outstanding at the write");
    u_ahb.write(REG_EPOCH, 2);
    u_ahb.write(REG_RECORD_BASE, 32'h4800_0000);
    expect_pending("epoch queued", 1);
    wait_pending("epoch queued");
    adopted(2, 32'h4800_0000);
    u_memory.list_latency_min = 10;
    u_memory.list_latency_max = 10;
    send_all(all, 20);
    drain("epoch queued");

    // two writes in a row during a drain: epoch 5 entries cached with the old base must be swept
    configure(5, 32'h5000_0000);
    send_all(all, 16);
    drain("epoch pass 5");
    configure(6, 32'h5000_0000);
    send_all(high, 16);
    drain("epoch pass 6");
    u_memory.list_latency_min = 200;
    u_memory.list_latency_max = 200;
    for (int t = 0; t < 4; t++)
      send_random(high, 12);
    wait_tiles_taken("epoch double");
    u_ahb.write(REG_EPOCH, 7);
    u_ahb.write(REG_EPOCH, 5);
    u_ahb.write(REG_RECORD_BASE, 32'h5800_0000);
    wait_pending("epoch double");
    expect_register("epoch double", REG_EPOCH, 5);
    expect_register("epoch double", REG_RECORD_BASE, 32'h5800_0000);
    scoreboard.pass_change_maybe(7);
    adopted(5, 32'h5800_0000);
    u_memory.list_latency_min = 10;
    u_memory.list_latency_max = 10;
    send_all(all, 16);
    drain("epoch double");

    // record_base written at each hclk offset after the epoch, which passes the take cycle
    epoch = 5;
    for (int offset = 0; offset < 16; offset++) begin
      logic [31:0] base;
      u_memory.list_latency_min = 60;
      u_memory.list_latency_max = 60;
      for (int t = 0; t < 3; t++)
        send_random(all, 8);
      wait_tiles_taken("epoch take");
      epoch = (epoch + 1) % 8;
      base = 32'h4000_0000 + 32'(offset) * 32'h0100_0000;
      u_ahb.write(REG_EPOCH, 32'(epoch));
      hcycles(offset);
      u_ahb.write(REG_RECORD_BASE, base);
      wait_pending("epoch take");
      adopted(epoch, base);
      u_memory.list_latency_min = 10;
      u_memory.list_latency_max = 10;
      send_random(all, 24);
      send_random(all, 24);
      drain("epoch take");
    end

    // record_base written at the cycle in which tc_ready falls
    for (int t = 0; t < 3; t++)
      send_random(all, 8);
    wait_tiles_taken("epoch ready edge");
    fork
      u_ahb.write(REG_EPOCH, 32'((current_epoch + 1) % 8));
      begin
        seen_low = 0;
        for (int i = 0; i < 200 && !seen_low; i++) begin
          @(posedge clk);
          seen_low = !tc_ready;
        end
      end
    join
    u_ahb.write(REG_RECORD_BASE, 32'h7000_0000);
    wait_pending("epoch ready edge");
    adopted((current_epoch + 1) % 8, 32'h7000_0000);
    send_all(all, 32);
    drain("epoch ready edge");

    // record_base alone sweeps the current epoch
    u_ahb.write(REG_RECORD_BASE, 32'h7400_0000);
    wait_pending("epoch base only");
    adopted(current_epoch, 32'h7400_0000);
    send_all(all, 32);
    drain("epoch base only");

    // wraparound: the low sets keep epoch 0 entries through seven passes
    configure(0, 32'h4000_0000);
    send_all(low, 16);
    drain("epoch wrap start");
    for (int pass = 1; pass < 8; pass++) begin
      configure(pass, 32'h4000_0000 + 32'(pass) * 32'h0200_0000);
      send_all(high, 16);
      drain("epoch wrap pass");
    end
    configure(0, 32'h6000_0000);
    send_all(low, 16);
    drain("epoch wrap end");
    check_counters("epoch");
  endtask

  // TEST: CORE RESET
  task automatic test_core_reset();
    logic [ID_W-1:0] pool[$];
    logic [ID_W-1:0] fresh[$];
    int hits;
    int misses;
    int errors_read;
    int waited;
    int epoch;
    logic [31:0] base;

    quiet_ports();
    configure(3, 32'h6000_0000);
    add_set_ids(pool, 2, 18'h00500);
    send_all(pool, 32);
    drain("core reset warm-up");

    for (int iteration = 0; iteration < 6; iteration++) begin
      busy_ports(15);
      u_tile.gap_percent = 0;
      u_memory.error_percent = 10;
      for (int t = 0; t < 14; t++)
        send_random(pool, random.range(1, 24));
      waited = 0;
      while ((u_memory.reads.size() == 0 || scoreboard.setups < 10 || !tc_valid) && waited < 20000) begin
        @(posedge clk);
        waited++;
      end

      // assertion with a command offered and traffic in flight
      core_reset_assert();
      cycles(random.range(2, 8));
      if (iteration == 2 || iteration == 4) begin
        // a new pass written during the reset: commands wait until PENDING clears
        u_tile.hold_until = 64'h7FFF_FFFF;
        epoch = (current_epoch + 3) % 8;
        base = scoreboard.record_base + 32'h0400_0000;
        u_ahb.write(REG_EPOCH, 32'(epoch));
        u_ahb.write(REG_RECORD_BASE, base);
        core_reset_release();
        wait_core_ready("core reset");
        wait_pending("core reset");
        adopted(epoch, base);
        u_tile.hold_until = 0;
      end
      else begin
        // the registers keep their values, and PENDING shows the core reloading them
        expect_register("core reset", REG_EPOCH, 32'(current_epoch));
        expect_register("core reset", REG_RECORD_BASE, scoreboard.record_base);
        repeat (4)
          @(posedge hclk);
        expect_pending("core reset", 1);
        core_reset_release();
        wait_core_ready("core reset");
        adopted(current_epoch, scoreboard.record_base);
        wait_pending("core reset");
      end
      drain("core reset");
      check_counters("core reset");
    end

    // command raised in the first cycle after release
    quiet_ports();
    core_reset_assert();
    cycles(4);
    u_tile.hold_until = 64'h7FFF_FFFF;
    send_random(pool, 5);
    @(posedge clk);
    u_tile.hold_until = cycle + 1;
    @(posedge clk);
    rst_n <= 1;
    @(posedge clk);
    if (!tc_valid)
      fail("core reset: tc_valid not high in the first cycle after release");
    u_tile.hold_until = 0;
    wait_core_ready("core reset first cycle");
    adopted(current_epoch, scoreboard.record_base);
    drain("core reset first cycle");

    // reset during a pass change
    u_memory.list_latency_min = 150;
    u_memory.list_latency_max = 150;
    for (int t = 0; t < 5; t++)
      send_random(pool, 10);
    wait_tiles_taken("core reset in drain");
    epoch = (current_epoch + 1) % 8;
    u_ahb.write(REG_EPOCH, 32'(epoch));
    u_ahb.write(REG_RECORD_BASE, 32'h7800_0000);
    cycles(20);
    core_reset_assert();
    cycles(3);
    core_reset_release();
    wait_core_ready("core reset in drain");
    wait_pending("core reset in drain");
    adopted(epoch, 32'h7800_0000);
    quiet_ports();

    if (offered_at_assertion < 4 || offered_after_release < 4)
      fail($sformatf("core reset: commands offered at %0d assertions and after %0d releases", offered_at_assertion,
                     offered_after_release));

    // the cache starts empty and the counters from zero
    for (int set = 0; set < 64; set++)
      fresh.push_back(make_id(set, 18'h00777));
    send_all(fresh, 16);
    send_all(fresh, 16);
    drain("core reset cold");
    counters(hits, misses, errors_read);
    if (misses != 64 || hits != 64 || errors_read != 0)
      fail($sformatf("core reset: after reset %0d hits, %0d misses, %0d errors, expected 64, 64, 0", hits, misses,
                     errors_read));
    check_counters("core reset");

    core_reset_stale_ways();
    core_reset_at_adoption();
  endtask

  // A core reset empties the cache, and the pass change after it sweeps only the adopted epoch.
  // Every set is filled in an older pass first, so a way left valid by the reset changes the
  // victims. After misses on X1 to X6 an emptied set still holds X2, and a set of four stale ways
  // with cleared pseudo-LRU bits has evicted it.
  task automatic core_reset_stale_ways();
    logic [ID_W-1:0] ids[$];
    int steps[$] = '{1, 2, 3, 4, 5, 6, 2};
    int old_epoch;
    int new_epoch;
    $display("CASE stale_ways");
    quiet_ports();
    old_epoch = (current_epoch + 1) % 8;
    new_epoch = (current_epoch + 2) % 8;
    configure(old_epoch, 32'h6400_0000);
    for (int round = 0; round < 8; round++) begin
      ids.delete();
      for (int set = 0; set < 64; set++)
        ids.push_back(make_id(set, 18'h00A00 + round));
      send_all(ids, 32);
    end
    drain("stale_ways fill");
    configure(new_epoch, 32'h6800_0000);
    for (int set = 0; set < 64; set++)
      for (int way = 0; way < WAYS; way++)
        if (!scoreboard.cache.valid[set][way] || scoreboard.cache.epoch[set][way] != 3'(old_epoch))
          fail($sformatf("stale_ways: test error, set %0d way %0d not filled in the old pass", set, way));

    core_reset_assert();
    cycles(5);
    core_reset_release();
    wait_core_ready("stale_ways");
    adopted(current_epoch, scoreboard.record_base);
    wait_pending("stale_ways");

    foreach (steps[k]) begin
      ids.delete();
      for (int set = 0; set < 64; set++)
        ids.push_back(make_id(set, 18'h00B00 + steps[k]));
      send_all(ids, 32);
    end
    drain("stale_ways");
    check_counters("stale_ways");
  endtask

  // rst_n falls at each cycle around the adoption that ends a pass change. tc_ready falls at the
  // edge after the core takes the request and rises in the cycle after the adoption, so the
  // offsets are counted from its fall. Afterwards the core must hold the values software reads
  // back, and PENDING must read 1 until they are adopted.
  task automatic core_reset_at_adoption();
    logic [ID_W-1:0] pool[$];
    longint fall;
    int span;
    int epoch;
    logic [31:0] base;
    $display("CASE reset_at_adoption");
    quiet_ports();
    add_set_ids(pool, 1, 18'h00C40);
    span = -1;
    for (int offset = -8; offset <= 3; offset++) begin
      epoch = current_epoch;
      base = scoreboard.record_base;
      if (offset % 2 == 0) begin
        epoch = (current_epoch + 1) % 8;
        u_ahb.write(REG_EPOCH, 32'(epoch));
      end
      else begin
        base = 32'h4000_0000 + 32'(offset + 8) * 32'h0100_0000;
        u_ahb.write(REG_RECORD_BASE, base);
      end
      for (int waited = 0; waited < 200 && tc_ready; waited++)
        @(posedge clk);
      if (tc_ready)
        fail("reset_at_adoption: tc_ready did not fall");
      fall = cycle;

      if (span < 0) begin
        // first pass measures the change without a reset
        for (int waited = 0; waited < 400 && !tc_ready; waited++)
          @(posedge clk);
        span = int'(cycle - fall);
        note($sformatf("reset_at_adoption: tc_ready high %0d cycles after it fell", span));
        wait_pending("reset_at_adoption");
      end
      else begin
        while (cycle < fall + span + offset)
          @(posedge clk);
        core_reset_assert();
        hcycles(4);
        expect_pending("reset_at_adoption", 1);
        core_reset_release();
        wait_core_ready("reset_at_adoption");
        wait_pending("reset_at_adoption");
        if (!tc_ready)
          fail("reset_at_adoption: tc_ready low with PENDING clear");
      end
      expect_register("reset_at_adoption", REG_EPOCH, 32'(epoch));
      expect_register("reset_at_adoption", REG_RECORD_BASE, base);
      adopted(epoch, base);
      send_all(pool, 32);
      drain("reset_at_adoption");
      check_counters("reset_at_adoption");
    end
  endtask

  // TEST: FABRIC RESET
  // After each release the fabric side sends the reset payload, which the core may adopt on the
  // way to the values written next, so epoch 0 may or may not be swept.
  task automatic test_fabric_reset();
    logic [ID_W-1:0] pool[$];
    logic [31:0] data;
    int epoch;
    logic [31:0] base;

    quiet_ports();
    configure(2, 32'h4000_0000);
    add_set_ids(pool, 2, 18'h00600);
    send_all(pool, 32);
    drain("fabric reset warm-up");

    // mid-traffic, with a write in the cycle of assertion and a read during the reset
    u_memory.list_latency_min = 150;
    u_memory.list_latency_max = 150;
    u_memory.error_percent = 10;
    for (int t = 0; t < 10; t++)
      send_random(pool, random.range(4, 24));
    wait_tiles_taken("fabric reset");
    @(posedge hclk);
    u_ahb.address_phase(1, REG_RECORD_BASE, 2'b10, 1, 3'd2);
    #(HCLK_PERIOD * 0.4);
    hresetn = 0;
    @(posedge hclk);
    u_ahb.idle_phase();
    u_ahb.hwdata <= 32'h7700_0000;
    hcycles(2);
    u_ahb.read(REG_EPOCH, data);
    if (data != 0)
      fail($sformatf("fabric reset: read during the reset returned %08h", data));
    hcycles(3);
    @(posedge hclk);
    hresetn <= 1;
    u_ahb.write(REG_EPOCH, 4, 1);
    expect_register("fabric reset first cycle", REG_EPOCH, 4);
    expect_register("fabric reset", REG_RECORD_BASE, 0);
    u_ahb.write(REG_RECORD_BASE, 32'h4400_0000);
    wait_pending("fabric reset");
    scoreboard.pass_change_maybe(0);
    adopted(4, 32'h4400_0000);
    drain("fabric reset in flight");
    u_memory.list_latency_min = 10;
    u_memory.list_latency_max = 10;
    send_all(pool, 32);
    drain("fabric reset");
    check_counters("fabric reset");

    // during a drain
    u_memory.list_latency_min = 200;
    u_memory.list_latency_max = 200;
    for (int t = 0; t < 6; t++)
      send_random(pool, 12);
    wait_tiles_taken("fabric reset in drain");
    u_ahb.write(REG_EPOCH, 6);
    u_ahb.write(REG_RECORD_BASE, 32'h4C00_0000);
    hcycles(10);
    expect_pending("fabric reset in drain", 1);
    fabric_reset_assert();
    hcycles(4);
    @(posedge hclk);
    hresetn <= 1;
    u_ahb.write(REG_EPOCH, 1, 1);
    u_ahb.write(REG_RECORD_BASE, 32'h4800_0000);
    wait_pending("fabric reset in drain");
    expect_register("fabric reset in drain", REG_EPOCH, 1);
    expect_register("fabric reset in drain", REG_RECORD_BASE, 32'h4800_0000);
    scoreboard.pass_change_maybe(6);
    scoreboard.pass_change_maybe(0);
    adopted(1, 32'h4800_0000);
    u_memory.list_latency_min = 10;
    u_memory.list_latency_max = 10;
    send_all(pool, 32);
    drain("fabric reset in drain");

    // repeated at random points of the traffic, the first access a write or a read
    for (int iteration = 0; iteration < 4; iteration++) begin
      busy_ports(15);
      for (int t = 0; t < 8; t++)
        send_random(pool, random.range(1, 20));
      wait_tiles_taken("fabric reset repeated");
      hcycles(random.range(0, 60));
      fabric_reset_assert();
      hcycles(random.range(1, 6));
      @(posedge hclk);
      hresetn <= 1;
      epoch = random.range(1, 7);
      base = 32'h4000_0000 + 32'(random.range(0, 63)) * 32'h0100_0000;
      if (iteration % 2 == 0)
        u_ahb.write(REG_EPOCH, 32'(epoch), 1);
      else begin
        u_ahb.read(REG_STATUS, data, 1);
        if (data[0] !== 1)
          fail("fabric reset: first read after release shows no PENDING");
        expect_register("fabric reset first read", REG_EPOCH, 0);
        u_ahb.write(REG_EPOCH, 32'(epoch));
      end
      u_ahb.write(REG_RECORD_BASE, base);
      wait_pending("fabric reset repeated");
      scoreboard.pass_change_maybe(0);
      adopted(epoch, base);
      for (int t = 0; t < 4; t++)
        send_random(pool, random.range(1, 20));
      drain("fabric reset repeated");
    end
    quiet_ports();
    check_counters("fabric reset");
  endtask

  // TEST: WORKLOAD
  // Warm the cache with all 256 entries, then stream hits from lists of 32 to 48 IDs at 200 cycles
  // of list latency. The rate is taken from the first to the last setup of the hit phase.
  task automatic test_workload();
    logic [ID_W-1:0] pool[$];
    int hits_before;
    int misses_before;
    int hits;
    int misses;
    int errors_read;
    longint count;
    longint span;
    longint rate;
    bit polling;

    quiet_ports();
    configure(1, 32'h8000_0000);
    u_memory.list_latency_min = 200;
    u_memory.list_latency_max = 200;
    u_memory.record_latency_min = 100;
    u_memory.record_latency_max = 180;
    u_memory.interleave = 1;
    add_set_ids(pool, 4, 18'h01230);
    scoreboard.phase = 1;
    send_all(pool, 32);
    drain("workload warm-up");
    counters(hits_before, misses_before, errors_read);
    if (misses_before != 256)
      fail($sformatf("workload: warm-up gave %0d misses, expected 256", misses_before));

    scoreboard.phase = 2;
    for (int t = 0; t < 140; t++) begin
      if (t % 4 == 1)
        send_random(pool, 34, 15);
      else if (t % 4 == 3)
        send_random(pool, 34);
      else
        send_random(pool, random.range(32, 48));
    end
    // counters polled while counting never go backwards
    fork
      begin
        drain("workload hits");
        polling = 0;
      end
      begin
        logic [31:0] value;
        logic [31:0] previous;
        previous = 0;
        polling = 1;
        while (polling) begin
          u_ahb.read(REG_HIT_COUNT, value);
          if (value < previous)
            fail($sformatf("workload: HIT_COUNT went back from %0d to %0d", previous, value));
          previous = value;
          hcycles(20);
        end
      end
    join
    scoreboard.phase = 0;

    counters(hits, misses, errors_read);
    if (misses != misses_before)
      fail($sformatf("workload: %0d misses in the hit phase", misses - misses_before));
    count = scoreboard.window_count[2];
    span = scoreboard.window_last[2] - scoreboard.window_first[2] + 1;
    rate = 1000 * count / span;
    $display("FIGURE hit_setups_per_kcycle %0d", rate);
    $display("FIGURE hit_window_start_ns %0d", longint'(real'(scoreboard.window_first[2]) * clk_period));
    $display("FIGURE hit_window_end_ns %0d", longint'(real'(scoreboard.window_last[2]) * clk_period));
    note($sformatf("workload: %0d hit setups in %0d cycles", count, span));
    if (rate < 1000 / setup_cycles)
      fail($sformatf("workload: %0d setups per 1000 cycles on hits, expected %0d", rate, 1000 / setup_cycles));
    check_counters("workload");
  endtask

  // TEST: SHORT TILES
  // Tile i + 8 can start only a list round trip after tile i finishes, so tiles of N IDs run at
  // no less than 8 N / (L + D + N) setups per cycle. The rate is measured over whole round trips,
  // from the first setup of tile 0 to the first setup of tile 8 k.
  task automatic test_short_tiles();
    logic [ID_W-1:0] pool[$];
    int sizes[4] = '{1, 2, 4, 8};
    int first;
    longint span;
    longint rate;
    longint bound;
    localparam int LATENCY = 200;
    localparam int ROUNDS = 5;

    quiet_ports();
    configure(2, 32'h9000_0000);
    add_set_ids(pool, 1, 18'h00999);
    send_all(pool, 32);
    drain("short tiles warm-up");
    u_memory.list_latency_min = LATENCY;
    u_memory.list_latency_max = LATENCY;

    foreach (sizes[s]) begin
      first = scoreboard.model.tiles;
      for (int t = 0; t < TILE_QUEUE * ROUNDS + 4; t++)
        send_random(pool, sizes[s], random.range(0, 16 - sizes[s]));
      drain("short tiles");
      span = scoreboard.tile_start[first + TILE_QUEUE * ROUNDS] - scoreboard.tile_start[first];
      rate = 1000 * TILE_QUEUE * ROUNDS * sizes[s] / span;
      bound = 1000 * TILE_QUEUE * sizes[s] / (LATENCY + WALKER_ROUND_TRIP + setup_cycles * sizes[s]);
      if (bound > 1000 / setup_cycles)
        bound = 1000 / setup_cycles;
      $display("FIGURE short_tile_%0d_setups_per_kcycle %0d", sizes[s], rate);
      note($sformatf("short tiles of %0d: %0d setups per 1000 cycles, at least %0d stated", sizes[s], rate, bound));
      if (rate < bound)
        fail($sformatf("short tiles of %0d: %0d setups per 1000 cycles, stated at least %0d", sizes[s], rate, bound));
    end
    check_counters("short tiles");
  endtask

  // TEST: REVIEW CASES
  task automatic review_evict_forward();
    logic [ID_W-1:0] crowd[$];
    logic [ID_W-1:0] ids[$];
    $display("CASE evict_forward");
    configure((current_epoch + 1) % 8, 32'h4000_0000);

    // ID 133 evicts the way of ID 69, which is next in the list
    ids = '{5, 69, 197, 261};
    send(ids, 0);
    drain("evict_forward fill");
    for (int round = 0; round < 4; round++) begin
      ids = '{24'(133 + 256 * round), 69, 24'(389 + 256 * round), 5, 24'(453 + 256 * round), 197,
              24'(517 + 256 * round), 261};
      send(ids, 0);
      drain("evict_forward");
    end

    // a miss followed by every resident ID of its set, in one tile and in one-ID tiles
    for (int i = 0; i < 12; i++)
      crowd.push_back(make_id(9, 18'h00440 + i));
    for (int t = 0; t < 60; t++) begin
      ids.delete();
      for (int i = random.range(1, 6); i > 0; i--)
        ids.push_back(pick(crowd));
      if (random.chance(50))
        send(ids);
      else
        foreach (ids[i]) begin
          logic [ID_W-1:0] one[$];
          one.push_back(ids[i]);
          send(one);
        end
    end
    drain("evict_forward crowd");
  endtask

  task automatic review_same_id_twice();
    logic [ID_W-1:0] ids[$];
    int hits_before;
    int misses_before;
    int hits;
    int misses;
    int errors_read;
    $display("CASE same_id_twice");
    configure((current_epoch + 1) % 8, 32'h4400_0000);
    counters(hits_before, misses_before, errors_read);

    // X in two one-ID tiles in a row, then twice in one tile
    ids = '{24'h0ABC01};
    send(ids, 0);
    send(ids, 5);
    ids = '{24'h0ABC02, 24'h0ABC02};
    send(ids, 0);
    drain("same_id_twice");
    counters(hits, misses, errors_read);
    if (misses - misses_before != 2 || hits - hits_before != 2)
      fail($sformatf("same_id_twice: %0d misses and %0d hits, expected 2 and 2", misses - misses_before,
                     hits - hits_before));
  endtask

  task automatic review_fixed_point();
    record_t record;
    logic [ID_W-1:0] ids[$];
    logic [31:0] base;
    setup_t expected;
    $display("CASE fixed_point");
    base = 32'h4800_0000;
    configure((current_epoch + 1) % 8, base);

    // A = 1.0, B = 0, C = 0 at tile X = 1 gives C' = 16.0
    record = '0;
    record = set_edge(record, 0, 256, 0, 0);
    record = set_edge(record, 1, 0, 256, 0);
    record = set_edge(record, 2, -256, 0, 64'sd65536);
    record = set_plane(record, 0, 65536, 0, 0);
    record = set_plane(record, 1, 0, -65536, 0);
    memory.write_block(base + 32'h1000 * 64, record);
    expected = setup(record, 1, 1, 1);
    if (setup_edge_c(expected, 0) != 1048576 || setup_edge_c(expected, 1) != 1048576 ||
        setup_edge_c(expected, 2) != -1048576 + 65536 || setup_plane_c(expected, 0) != 1048576 ||
        setup_plane_c(expected, 1) != -1048576)
      fail("fixed_point: model does not give 16.0 for A = 1.0 at tile 1");

    // most negative operands at the far corner
    record = '1;
    record = set_edge(record, 0, -(64'sd1 <<< 23), -(64'sd1 <<< 23), -(64'sd1 <<< 39));
    record = set_edge(record, 1, (64'sd1 <<< 23) - 1, (64'sd1 <<< 23) - 1, (64'sd1 <<< 39) - 1);
    record = set_edge(record, 2, -(64'sd1 <<< 23), (64'sd1 <<< 23) - 1, 0);
    record = set_plane(record, 0, -(64'sd1 <<< 31), -(64'sd1 <<< 31), -(64'sd1 <<< 43));
    record = set_plane(record, 1, (64'sd1 <<< 31) - 1, (64'sd1 <<< 31) - 1, (64'sd1 <<< 43) - 1);
    memory.write_block(base + 32'h1001 * 64, record);
    expected = setup(record, 255, 255, 1);
    if (setup_edge_c(expected, 0) != -64'sd18073222381568 || setup_edge_c(expected, 1) != 64'sd18073220292607 ||
        setup_plane_c(expected, 0) != -64'sd26319559589888 || setup_plane_c(expected, 1) != 64'sd26319559581727)
      fail("fixed_point: model sums at the range limits are wrong");

    ids = '{24'h1000};
    send(ids, 0, 1, 1);
    send(ids, 0, 1, 0);
    send(ids, 0, 0, 1);
    ids = '{24'h1001};
    send(ids, 0, 255, 255);
    send(ids, 0, 0, 0);
    send(ids, 0, 255, 0);
    ids = '{24'h1000, 24'h1001, 24'h1000};
    send(ids, 0, 128, 77);
    drain("fixed_point");
  endtask

  task automatic review_hit_behind_own_miss();
    logic [ID_W-1:0] ids[$];
    $display("CASE hit_behind_own_miss");
    configure((current_epoch + 1) % 8, 32'h4C00_0000);
    for (int set = 20; set < 30; set++) begin
      // a full set first, so the miss replaces a valid record
      if (set % 2 == 0) begin
        ids = '{make_id(set, 1), make_id(set, 2), make_id(set, 3), make_id(set, 4)};
        send(ids, 0);
      end
      ids = '{make_id(set, 9), make_id(set, 9)};
      send(ids, 0);
      ids = '{make_id(set, 10), make_id(set, 10), make_id(set, 10)};
      send(ids, 0);
      ids = '{make_id(set, 11), make_id(set, 12), make_id(set, 11), make_id(set, 12)};
      send(ids, 0);
      drain("hit_behind_own_miss");
    end
  endtask

  task automatic review_nummad_latency();
    logic [ID_W-1:0] pool[$];
    logic [ID_W-1:0] ids[$];
    int checks;
    $display("CASE nummad_latency");
    configure((current_epoch + 1) % 8, 32'h5000_0000);
    add_set_ids(pool, 2, 18'h00AA0);
    send_all(pool, 32);
    drain("nummad_latency warm-up");

    checks = scoreboard.latency_checks;
    for (int count = 1; count <= 16; count++) begin
      send_random(pool, count, 16 - count);
      drain("nummad_latency");
    end

    // blocks of one tile arriving far apart, so that each first ID starts an idle pipeline
    u_memory.list_latency_step = 80;
    for (int t = 0; t < 6; t++) begin
      send_random(pool, random.range(17, 50), random.range(0, 15));
      drain("nummad_latency blocks");
    end
    u_memory.list_latency_step = 0;
    note($sformatf("nummad_latency: %0d checks, worst latency %0d after the list block, bound %0d",
                   scoreboard.latency_checks - checks, scoreboard.latency_worst, WALKER_LATENCY + 9));
    if (scoreboard.latency_checks - checks < 136)
      fail("nummad_latency: too few latency checks");
  endtask

  task automatic test_review();
    quiet_ports();
    configure(0, 32'h4000_0000);
    review_evict_forward();
    review_same_id_twice();
    review_fixed_point();
    review_hit_behind_own_miss();
    review_nummad_latency();
    check_counters("review");
  endtask

  // TEST: REGISTERS
  task automatic test_ahb();
    logic [ID_W-1:0] pool[$];
    logic [31:0] data;
    logic [7:0] unmapped[$] = '{8'h18, 8'h1C, 8'h20, 8'h40, 8'h80, 8'hC4, 8'hFC};
    int hits;
    int misses;
    int errors_read;

    quiet_ports();

    // reset values
    expect_register("ahb reset", REG_EPOCH, 0);
    expect_register("ahb reset", REG_RECORD_BASE, 0);
    expect_register("ahb reset", REG_STATUS, 0);
    expect_register("ahb reset", REG_HIT_COUNT, 0);
    expect_register("ahb reset", REG_MISS_COUNT, 0);
    expect_register("ahb reset", REG_ERROR_COUNT, 0);

    // field widths, and PENDING from the write on
    u_ahb.write(REG_EPOCH, 32'hFFFF_FFFF);
    expect_register("ahb epoch", REG_STATUS, 32'h1);
    wait_pending("ahb epoch");
    expect_register("ahb epoch", REG_EPOCH, 32'h7);
    u_ahb.write(REG_RECORD_BASE, 32'hFFFF_FFFF);
    expect_register("ahb base", REG_STATUS, 32'h1);
    wait_pending("ahb base");
    expect_register("ahb base", REG_RECORD_BASE, 32'hFFFF_FFC0);

    // read-only and unmapped addresses
    u_ahb.write(REG_STATUS, 32'hFFFF_FFFF);
    u_ahb.write(REG_HIT_COUNT, 32'h1234_5678);
    u_ahb.write(REG_MISS_COUNT, 32'h1234_5678);
    u_ahb.write(REG_ERROR_COUNT, 32'h1234_5678);
    foreach (unmapped[i])
      u_ahb.write(unmapped[i], 32'hA5A5_A5A5);
    foreach (unmapped[i])
      expect_register("ahb unmapped", unmapped[i], 0);
    expect_register("ahb read-only", REG_STATUS, 0);
    expect_register("ahb read-only", REG_HIT_COUNT, 0);
    expect_register("ahb read-only", REG_MISS_COUNT, 0);
    expect_register("ahb read-only", REG_ERROR_COUNT, 0);
    expect_register("ahb unmapped", REG_EPOCH, 32'h7);
    expect_register("ahb unmapped", REG_RECORD_BASE, 32'hFFFF_FFC0);

    // address bits 1:0 are ignored
    expect_register("ahb address", 8'h01, 32'h7);
    expect_register("ahb address", 8'h07, 32'hFFFF_FFC0);
    expect_register("ahb address", 8'h0A, 0);

    // read right after a write returns the written value, and STATUS shows PENDING at once
    u_ahb.write_read(REG_EPOCH, 32'h4, REG_EPOCH, data);
    if (data !== 32'h4)
      fail($sformatf("ahb read after write: EPOCH reads %08h", data));
    u_ahb.write_read(REG_RECORD_BASE, 32'h89AB_CDEF, REG_RECORD_BASE, data);
    if (data !== 32'h89AB_CDC0)
      fail($sformatf("ahb read after write: RECORD_BASE reads %08h", data));
    wait_pending("ahb read after write");
    u_ahb.write_read(REG_EPOCH, 32'h6, REG_STATUS, data);
    if (data[0] !== 1)
      fail("ahb read after write: STATUS.PENDING not set at once");
    wait_pending("ahb read after write");
    u_ahb.write_read(REG_RECORD_BASE, 32'hFFFF_FFFF, REG_STATUS, data);
    if (data[0] !== 1)
      fail("ahb read after write: STATUS.PENDING not set at once");
    wait_pending("ahb read after write");

    // byte and halfword sizes act as word accesses, SEQ is a transfer
    u_ahb.write(REG_EPOCH, 32'h0000_0005, 0, 3'd0);
    wait_pending("ahb byte");
    expect_register("ahb byte", REG_EPOCH, 5);
    u_ahb.write(REG_RECORD_BASE, 32'h1234_5678, 0, 3'd1);
    wait_pending("ahb halfword");
    expect_register("ahb halfword", REG_RECORD_BASE, 32'h1234_5640);
    u_ahb.write(REG_EPOCH, 32'h0000_0003, 0, 3'd2, 2'b11);
    wait_pending("ahb seq");
    expect_register("ahb seq", REG_EPOCH, 3);

    // transfers that must be ignored: no select, IDLE, BUSY
    u_ahb.ignored(0, REG_EPOCH, 2'b10, 32'h6);
    u_ahb.ignored(1, REG_EPOCH, 2'b00, 32'h6);
    u_ahb.ignored(1, REG_EPOCH, 2'b01, 32'h6);
    hcycles(2);
    expect_register("ahb ignored", REG_STATUS, 0);
    expect_register("ahb ignored", REG_EPOCH, 3);

    // address phase held by another slave's wait state, then taken once
    @(posedge hclk);
    u_ahb.hold_low <= 1;
    u_ahb.address_phase(1, REG_EPOCH, 2'b10, 1, 3'd2);
    hcycles(2);
    u_ahb.hold_low <= 0;
    @(posedge hclk);
    u_ahb.idle_phase();
    u_ahb.hwdata <= 32'h2;
    @(posedge hclk);
    wait_pending("ahb wait state");
    expect_register("ahb wait state", REG_EPOCH, 2);

    // counters against known traffic
    configure(2, 32'h4000_0000);
    add_set_ids(pool, 2, 18'h00CC0);
    send_all(pool, 32);
    send_all(pool, 32);
    drain("ahb counters");
    counters(hits, misses, errors_read);
    if (hits != 128 || misses != 128 || errors_read != 0)
      fail($sformatf("ahb counters: %0d hits, %0d misses, %0d errors, expected 128, 128, 0", hits, misses,
                     errors_read));
    expect_register("ahb counters", REG_STATUS, 0);
    u_memory.error_percent = 30;
    configure(3, 32'h4000_0000);
    send_all(pool, 32);
    drain("ahb errors");
    check_counters("ahb errors");
    if (scoreboard.error_beats == 0)
      fail("ahb errors: no error beat sent");
    expect_register("ahb errors", REG_STATUS, 32'h2);

    // a core reset clears the counters and RERR, the registers keep their values
    core_reset_assert();
    expect_register("ahb core reset", REG_EPOCH, 3);
    cycles(4);
    core_reset_release();
    wait_core_ready("ahb core reset");
    hcycles(40);
    expect_register("ahb core reset", REG_STATUS, 0);
    expect_register("ahb core reset", REG_ERROR_COUNT, 0);
    expect_register("ahb core reset", REG_HIT_COUNT, 0);
    expect_register("ahb core reset", REG_MISS_COUNT, 0);
    expect_register("ahb core reset", REG_RECORD_BASE, 32'h4000_0000);
    u_memory.error_percent = 0;
    send_all(pool, 32);
    drain("ahb after core reset");
    check_counters("ahb after core reset");
  endtask

  // TEST: RANDOM
  task automatic test_random();
    logic [ID_W-1:0] pool[$];
    logic [ID_W-1:0] ids[$];
    logic [31:0] bases[6] = '{32'h4000_0000, 32'h5000_0000, 32'h6000_0000, 32'h8000_0000, 32'hA000_0000,
                              32'hFFFF_0000};
    int action;
    int epoch;
    logic [31:0] base;

    random.seed(seed);
    quiet_ports();
    configure(random.range(1, 7), bases[random.range(0, 5)]);
    for (int i = 0; i < 120; i++)
      pool.push_back(24'(random.range(0, 32'h3FFFF)));
    for (int i = 0; i < 40; i++)
      pool.push_back(24'(random.range(32'hC00000, 32'hFFFFFF)));
    for (int i = 0; i < 40; i++)
      pool.push_back(make_id(random.range(0, 3), random.range(0, 15)));

    for (int phase = 0; phase < 30; phase++) begin
      // port behaviour for this phase
      u_tile.gap_percent = random.chance(50) ? 0 : random.range(0, 40);
      u_memory.list_latency_min = random.range(1, 60);
      u_memory.list_latency_max = u_memory.list_latency_min + random.range(0, 200);
      u_memory.record_latency_min = random.range(1, 60);
      u_memory.record_latency_max = u_memory.record_latency_min + random.range(0, 200);
      u_memory.interleave = random.chance(50);
      u_memory.reorder = random.chance(50);
      u_memory.error_percent = random.chance(50) ? 0 : random.range(1, 25);
      u_memory.arready_gap_percent = random.chance(50) ? 0 : random.range(1, 50);
      u_memory.rvalid_gap_percent = random.chance(50) ? 0 : random.range(1, 50);
      u_sink.gap_percent = random.chance(40) ? 0 : random.range(1, 60);
      u_sink.period = random.chance(15) ? random.range(2, 4) : 0;

      for (int t = random.range(8, 24); t > 0; t--) begin
        ids.delete();
        if (!random.chance(8))
          for (int i = random.range(1, 40); i > 0; i--)
            ids.push_back(random.chance(85) ? pick(pool) : 24'(random.range(0, 32'h3FFFF)));
        send(ids);
      end

      action = random.range(0, 99);
      if (action < 20) begin
        // configuration change behind the tiles in flight
        wait_tiles_taken("random configuration");
        epoch = current_epoch;
        if (random.chance(60)) begin
          epoch = random.range(1, 7);
          u_ahb.write(REG_EPOCH, 32'(epoch));
        end
        if (random.chance(30))
          hcycles(random.range(0, 20));
        base = bases[random.range(0, 5)];
        u_ahb.write(REG_RECORD_BASE, base);
        wait_pending("random configuration");
        adopted(epoch, base);
      end
      else if (action < 32) begin
        cycles(random.range(20, 400));
        core_reset_assert();
        cycles(random.range(1, 10));
        core_reset_release();
        wait_core_ready("random core reset");
        adopted(current_epoch, scoreboard.record_base);
      end
      else if (action < 44) begin
        wait_tiles_taken("random fabric reset");
        hcycles(random.range(0, 100));
        fabric_reset_assert();
        hcycles(random.range(1, 5));
        @(posedge hclk);
        hresetn <= 1;
        epoch = random.range(1, 7);
        u_ahb.write(REG_EPOCH, 32'(epoch), 1);
        base = bases[random.range(0, 5)];
        u_ahb.write(REG_RECORD_BASE, base);
        wait_pending("random fabric reset");
        scoreboard.pass_change_maybe(0);
        adopted(epoch, base);
      end
      drain("random phase");
    end
    quiet_ports();
    check_counters("random");
  endtask

  // SEQUENCE
  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("setup_cycles=%d", setup_cycles));
    random.seed(seed);
    scoreboard.walker_latency = WALKER_LATENCY;
    scoreboard.setup_cycles = setup_cycles;
    $display("test %s, seed %0d, %0d cycles per setup", test, seed, setup_cycles);

    power_on();
    case (test)
      "hits": test_hits();
      "misses": test_misses();
      "backpressure": test_backpressure();
      "epoch": test_epoch();
      "core_reset": test_core_reset();
      "fabric_reset": test_fabric_reset();
      "workload": test_workload();
      "short_tiles": test_short_tiles();
      "review": test_review();
      "ahb": test_ahb();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test));
    endcase
    drain("end of run");
    finish_run();
  end

endmodule
