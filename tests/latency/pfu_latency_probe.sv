// Hit latency probe: edges from the tag read of a lookup to the load of its setup into the output register.
`timescale 1ns/1ps
module pfu_latency_probe;

  localparam int DEPTH = 256;             // lookups in flight, far above the retire queue and pipeline
  localparam int FILL_ENTRIES = 64;
  localparam int WALKER_WINDOW = 8;

  // DESIGN SIGNALS
  wire       clk = pfu_tb.dut.clk;
  wire       rst_core_n = pfu_tb.dut.rst_core_n;
  wire       lookup_start = pfu_tb.dut.lookup_start;
  wire       result_valid = pfu_tb.dut.result_valid;
  wire       result_miss = pfu_tb.dut.result_miss;
  wire       rs_valid = pfu_tb.dut.rs_valid;
  wire       rs_ready = pfu_tb.dut.rs_ready;
  wire       list_grant = pfu_tb.dut.list_grant;
  wire [5:0] list_entry = pfu_tb.dut.list_entry;
  wire       miss_alloc = pfu_tb.dut.miss_alloc;
  wire [5:0] miss_entry = pfu_tb.dut.miss_entry;
  wire       r_take = pfu_tb.dut.m_axi_rvalid && pfu_tb.dut.m_axi_rready;
  wire [5:0] r_id = pfu_tb.dut.m_axi_rid;
  wire       r_last = pfu_tb.dut.m_axi_rlast;
  wire       id_valid = pfu_tb.dut.id_valid;
  wire       list_read_grant = pfu_tb.dut.list_read_grant;
  wire [5:0] list_read_entry = pfu_tb.dut.list_read_entry;

  int bound = 9;

  initial begin
    void'($value$plusargs("hit_bound=%d", bound));
  end

  // LOOKUPS IN FLIGHT
  // Lookups leave in list order, one setup each, so the n-th setup loaded belongs to the n-th
  // lookup since the last core reset.
  longint edge_number = 0;
  longint started = 0;
  longint resulted = 0;
  longint loaded = 0;
  longint start_edge [DEPTH];
  longint load_edge [DEPTH];
  bit     miss [DEPTH];
  longint last_stall = -1;
  bit     was_open = 1;

  // RESULTS
  int     histogram [int];
  int     hits = 0;
  int     misses = 0;
  int     over = 0;
  int     worst = -1;
  int     best = 1000;
  int     unmatched = 0;
  int     overflow = 0;

  // WALKER LATENCY
  // Counted from the rlast handshake of a list block to the first lookup after it, where the
  // walker had neither read the fill SRAMs nor started a lookup for some edges before the
  // handshake, read that block's entry after it and saw no other beat.
  bit     list_entry_flag [FILL_ENTRIES];
  longint last_lookup = -1000;
  longint last_list_read = -1000;
  bit     armed = 0;
  bit     armed_read = 0;
  int     armed_entry = 0;
  longint armed_edge = 0;
  int     walker_samples = 0;
  int     walker_min = 1000;
  int     walker_max = -1;

  function automatic void setup_loaded(longint at);
    longint item;
    longint oldest;
    int latency;
    bit clean;

    if (loaded >= started) begin
      unmatched++;
      return;
    end
    item = loaded;
    load_edge[item % DEPTH] = at;
    loaded++;
    if (miss[item % DEPTH]) begin
      misses++;
      return;
    end

    // A miss still in flight at the lookup, or backpressure since the oldest lookup then in
    // flight started, excludes the hit.
    clean = 1;
    oldest = item;
    for (longint j = item - 1; j >= 0 && j > item - DEPTH; j--) begin
      if (load_edge[j % DEPTH] < start_edge[item % DEPTH])
        break;
      oldest = j;
      if (miss[j % DEPTH])
        clean = 0;
    end
    if (last_stall >= start_edge[oldest % DEPTH])
      clean = 0;
    if (!clean)
      return;

    latency = int'(at - start_edge[item % DEPTH]);
    hits++;
    if (!histogram.exists(latency))
      histogram[latency] = 0;
    histogram[latency]++;
    if (latency > worst)
      worst = latency;
    if (latency < best)
      best = latency;
    if (latency > bound) begin
      if (over < 5)
        $display("LATENCY OVER: lookup at edge %0d loaded at edge %0d, %0d cycles, bound %0d",
                 start_edge[item % DEPTH], at, latency, bound);
      over++;
    end
  endfunction

  // EDGES
  // Every value is sampled before the edge. A setup was loaded at the previous edge when the
  // output register was free then and rs_valid is high now.
  always @(posedge clk) begin
    edge_number++;
    if (!rst_core_n) begin
      resulted = started;
      loaded = started;
      was_open = 1;
      last_lookup = -1000;
      last_list_read = -1000;
      armed = 0;
      for (int k = 0; k < FILL_ENTRIES; k++)
        list_entry_flag[k] = 0;
    end else begin
      if (was_open && rs_valid)
        setup_loaded(edge_number - 1);
      was_open = !rs_valid || rs_ready;
      if (rs_valid && !rs_ready)
        last_stall = edge_number;

      if (result_valid) begin
        miss[resulted % DEPTH] = result_miss;
        resulted++;
      end

      if (armed && edge_number - armed_edge > WALKER_WINDOW)
        armed = 0;
      if (armed && list_read_grant && list_read_entry == 6'(armed_entry))
        armed_read = 1;
      if (list_read_grant)
        last_list_read = edge_number;

      if (lookup_start) begin
        if (armed && armed_read) begin
          walker_samples++;
          if (edge_number - armed_edge < walker_min)
            walker_min = int'(edge_number - armed_edge);
          if (edge_number - armed_edge > walker_max)
            walker_max = int'(edge_number - armed_edge);
        end
        armed = 0;
        last_lookup = edge_number;
        if (started - loaded >= DEPTH - 1)
          overflow++;
        start_edge[started % DEPTH] = edge_number;
        miss[started % DEPTH] = 0;
        started++;
      end

      if (r_take) begin
        armed = 0;
        if (r_last && list_entry_flag[r_id] && !id_valid && edge_number - last_lookup > WALKER_WINDOW &&
            edge_number - last_list_read > WALKER_WINDOW) begin
          armed = 1;
          armed_read = 0;
          armed_entry = int'(r_id);
          armed_edge = edge_number;
        end
      end
      if (miss_alloc)
        list_entry_flag[miss_entry] = 0;
      if (list_grant)
        list_entry_flag[list_entry] = 1;
    end
  end

  // SUMMARY
  final begin
    string counts;
    int typical;
    int typical_count;
    counts = "";
    typical = -1;
    typical_count = 0;
    foreach (histogram[latency]) begin
      counts = {counts, $sformatf(" %0d:%0d", latency, histogram[latency])};
      if (histogram[latency] > typical_count) begin
        typical = latency;
        typical_count = histogram[latency];
      end
    end
    $display("LATENCY hits %0d typical %0d worst %0d best %0d bound %0d over %0d misses %0d unmatched %0d overflow %0d",
             hits, typical, worst, best, bound, over, misses, unmatched, overflow);
    $display("LATENCY histogram%s", counts);
    $display("LATENCY walker %0d min %0d max %0d", walker_samples, walker_min, walker_max);
  end

endmodule

bind pfu_tb pfu_latency_probe latency_probe ();
