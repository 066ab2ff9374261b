// AXI4 read slave with a memory image, programmable latency, reordering, interleaving and errors.
`timescale 1ns/1ps
module pfu_axi_memory (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         arvalid,
  output logic         arready,
  input  logic [31:0]  araddr,
  input  logic [5:0]   arid,
  input  logic [7:0]   arlen,
  output logic         rvalid,
  input  logic         rready,
  output logic [255:0] rdata,
  output logic [5:0]   rid,
  output logic [1:0]   rresp,
  output logic         rlast
);

  import pfu_tb_pkg::*;

  typedef struct {
    logic [5:0] id;
    logic [31:0] address;
    logic [511:0] data;
    longint due;
    int sent;
    bit list;
    bit held;                             // waits for release_records
    longint number;                       // order of its AR handshake
  } read_t;

  // SETTINGS
  // Latency runs from the AR handshake to the handshake of the first beat when rready is high.
  int list_latency_min = 10;
  int list_latency_max = 10;
  int list_latency_step = 0;             // added per list read already outstanding
  int record_latency_min = 10;
  int record_latency_max = 10;
  int arready_gap_percent = 0;
  int rvalid_gap_percent = 0;
  int error_percent = 0;
  bit interleave = 0;
  bit reorder = 0;                       // any due read may go first, not only the oldest
  bit hold_records = 0;                  // record reads taken now wait for release_records
  bit hold_lists = 0;                    // list reads go one at a time, as described below
  int list_hold_min = 30;
  int list_hold_max = 200;
  logic [31:0] beat1_hold_address = '1;  // beat 1 of this block waits beat1_hold_cycles
  int beat1_hold_cycles = 0;

  // STATE
  read_t reads [$];
  bit outstanding [64];
  bit ar_waiting;
  logic [31:0] ar_address;
  logic [5:0] ar_id;
  logic [7:0] ar_length;
  bit started = 0;
  longint read_number = 0;
  longint beat1_due [64];

  // HELD LIST READS
  // With hold_lists only the oldest list read is served. It waits list_hold_min cycles after
  // becoming the oldest, then until 8 cycles after another read's beat 0, or list_hold_max cycles
  // in all. The walker waits on its block meanwhile while another entry's beat 0 is written.
  longint list_current = -1;
  longint list_since = 0;
  longint list_other_beat0 = -1;
  bit list_held_arids [64];

  // STATISTICS
  int interleaved = 0;                   // beats sent between the two beats of another read
  int reordered = 0;                     // reads completed before an older one started
  int error_beats_sent = 0;
  int lists_held = 0;                    // held list reads released after another beat 0
  int beat1_holds = 0;
  int list_peak = 0;                     // most list reads outstanding at once

  function automatic bit idle();
    return reads.size() == 0 && !rvalid;
  endfunction

  function automatic int held_list_entries();
    int count = 0;
    foreach (list_held_arids[i])
      count += list_held_arids[i];
    return count;
  endfunction

  function automatic void release_records(int count);
    foreach (reads[i])
      if (reads[i].held && count > 0) begin
        reads[i].held = 0;
        reads[i].due = cycle;
        count--;
      end
  endfunction

  function automatic int held_records();
    int count = 0;
    foreach (reads[i])
      count += reads[i].held;
    return count;
  endfunction

  function automatic int oldest_list();
    foreach (reads[i])
      if (reads[i].list)
        return i;
    return -1;
  endfunction

  function automatic bit list_free(int index);
    if (!hold_lists || !reads[index].list)
      return 1;
    if (reads[index].number != list_current)
      return 0;
    if (cycle < list_since + list_hold_min)
      return 0;
    return (list_other_beat0 >= 0 && cycle >= list_other_beat0 + 8) || cycle >= list_since + list_hold_max;
  endfunction

  function automatic int find(logic [5:0] id);
    foreach (reads[i])
      if (reads[i].id == id)
        return i;
    return -1;
  endfunction

  initial begin
    arready = 0;
    rvalid = 0;
    rdata = '0;
    rid = '0;
    rresp = '0;
    rlast = 0;
    ar_waiting = 0;
    ar_address = '0;
    ar_id = '0;
    ar_length = '0;
    foreach (outstanding[i])
      outstanding[i] = 0;
  end

  // A netlist from a random start may need a clock edge for its reset to act.
  initial begin
    @(negedge rst_n);
    repeat (2)
      @(posedge clk);
    started = 1;
  end

  // READ CHANNELS
  // Reset drops every outstanding read, as the interconnect port resets with rst_n.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arready <= 0;
      rvalid <= 0;
      rlast <= 0;
      reads.delete();
      foreach (outstanding[i])
        outstanding[i] = 0;
      ar_waiting = 0;
    end
    else if (started) begin
      handle_address();
      handle_beat();
      choose_beat();
      arready <= !random.chance(arready_gap_percent);
    end
  end

  // AR HANDSHAKE AND ITS CHECKS
  task automatic handle_address();
    read_t read;
    int list_count;

    if (ar_waiting && (!arvalid || araddr != ar_address || arid != ar_id || arlen != ar_length))
      fail($sformatf("AR changed before arready: valid %b address %08h id %0d", arvalid, araddr, arid));
    ar_waiting = arvalid && !arready;
    ar_address = araddr;
    ar_id = arid;
    ar_length = arlen;

    if (arvalid && arready) begin
      if (arlen != 8'd1)
        fail($sformatf("arlen %0d, expected 1", arlen));
      if (araddr[5:0] != 6'd0)
        fail($sformatf("araddr %08h is not 64-byte aligned", araddr));
      if (outstanding[arid])
        fail($sformatf("ARID %0d reused while outstanding", arid));

      read.id = arid;
      read.address = {araddr[31:6], 6'd0};
      read.data = memory.read_block(read.address);
      read.sent = 0;
      read.list = is_list_address(read.address);
      read.held = !read.list && hold_records;
      read.number = read_number++;
      if (read.list) begin
        list_count = 0;
        foreach (reads[i])
          if (reads[i].list)
            list_count++;
        read.due = cycle - 1 + random.range(list_latency_min, list_latency_max) + list_count * list_latency_step;
        if (list_count + 1 > list_peak)
          list_peak = list_count + 1;
        if (list_count + 1 > pfu_pkg::LIST_ENTRY_LIMIT)
          fail($sformatf("%0d list reads outstanding, more than the list share of the fill buffer",
                         list_count + 1));
        scoreboard.list_read(read.address, arid);
      end
      else begin
        read.due = cycle - 1 + random.range(record_latency_min, record_latency_max);
        scoreboard.record_read(read.address);
      end
      outstanding[arid] = 1;
      reads.push_back(read);
    end
  endtask

  // R HANDSHAKE
  task automatic handle_beat();
    int index;
    if (rvalid && rready) begin
      index = find(rid);
      if (!rlast && hold_lists && reads[index].number != list_current && cycle >= list_since + list_hold_min &&
          list_other_beat0 < 0)
        list_other_beat0 = cycle;
      if (!rlast)
        beat1_due[rid] = reads[index].address == beat1_hold_address ? cycle + beat1_hold_cycles : cycle;
      if (!rlast && reads[index].address == beat1_hold_address)
        beat1_holds++;
      if (rresp != 2'b00) begin
        scoreboard.error_beats++;
        error_beats_sent++;
      end
      if (rlast) begin
        for (int i = 0; i < index; i++)
          if (reads[i].sent == 0) begin
            reordered++;
            break;
          end
        if (reads[index].list)
          scoreboard.list_arrived(rid);
        else
          scoreboard.record_arrived();
        if (reads[index].number == list_current && list_other_beat0 >= 0) begin
          lists_held++;
          list_held_arids[rid] = 1;
        end
        outstanding[rid] = 0;
        reads.delete(index);
      end
    end
    index = oldest_list();
    if (index >= 0 && reads[index].number != list_current) begin
      list_current = reads[index].number;
      list_since = cycle;
      list_other_beat0 = -1;
    end
  endtask

  // NEXT BEAT
  // Without interleaving a burst that has started finishes first. Reads are taken oldest first
  // unless reordering is on.
  task automatic choose_beat();
    int candidates[$];
    int pick;
    int partial;

    if (rvalid && !rready)
      return;

    partial = -1;
    foreach (reads[i])
      if (reads[i].sent == 1)
        partial = i;
    foreach (reads[i])
      if (reads[i].due <= cycle && reads[i].sent < 2 && (interleave || partial < 0 || partial == i) &&
          !reads[i].held && list_free(i) && (reads[i].sent == 0 || beat1_due[reads[i].id] <= cycle))
        candidates.push_back(i);

    if (candidates.size() == 0 || random.chance(rvalid_gap_percent)) begin
      rvalid <= 0;
      rlast <= 0;
      rdata <= {8{random.next()}};
      return;
    end

    pick = reorder ? candidates[random.range(0, candidates.size() - 1)] : candidates[0];
    if (partial >= 0 && partial != pick)
      interleaved++;
    rvalid <= 1;
    rid <= reads[pick].id;
    rdata <= reads[pick].sent == 0 ? reads[pick].data[255:0] : reads[pick].data[511:256];
    rlast <= reads[pick].sent == 1;
    rresp <= random.chance(error_percent) ? (random.chance(50) ? 2'b10 : 2'b11) : 2'b00;
    reads[pick].sent++;
  endtask

  // PORT CHECKS
  always @(posedge clk) begin
    if (started) begin
      if ($isunknown(arvalid) || $isunknown(rready))
        fail("arvalid or rready is unknown");
      if (arvalid && ($isunknown(araddr) || $isunknown(arid) || $isunknown(arlen)))
        fail("AR payload is unknown while arvalid is high");
      if (!rst_n && (arvalid || rready))
        fail("arvalid or rready high while rst_n is low");
    end
  end

endmodule
