// Fill buffer: two beat SRAMs indexed by AXI ID, entry state and free list.
module pfu_fill_buffer
  import pfu_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_core_n,
  input  logic                     scan_en,

  // BEAT WRITES
  input  logic                     beat_write,
  input  logic                     beat_last,
  input  logic [FILL_W-1:0]        beat_entry,
  input  logic [AXI_DATA_W-1:0]    beat_data,
  output logic                     beat_grant,

  // RETIRE READS
  input  logic                     retire_read,
  input  logic [FILL_W-1:0]        retire_entry,

  // LIST READS
  input  logic                     list_read,
  input  logic [FILL_W-1:0]        list_read_entry,
  input  logic                     list_read_half,
  output logic                     list_read_grant,
  input  logic                     list_free,

  // ALLOCATION
  input  logic                     list_alloc,
  input  logic                     miss_alloc,
  output logic [FILL_W-1:0]        list_entry,
  output logic [FILL_W-1:0]        miss_entry,
  output logic                     entry_room,
  output logic                     fill_idle,

  // ENTRY STATE AND DATA
  output logic [FILL_ENTRIES-1:0]  beat0_arrived,
  output logic [FILL_ENTRIES-1:0]  beat1_arrived,
  output logic [2*AXI_DATA_W-1:0]  fill_rdata
);

  // Lookups and list reads keep this many entries in hand, so a lookup in
  // flight always finds an entry when it misses.
  localparam int ROOM = 4;

  logic [FILL_ENTRIES-1:0] entry_free;
  logic [FILL_W:0]         free_count;
  logic [FILL_ENTRIES-1:0] free_set;
  logic [FILL_ENTRIES-1:0] free_clear;
  logic [FILL_W:0]         count_up;
  logic [FILL_W:0]         count_down;

  // FREE LIST
  always_comb begin
    miss_entry = '0;
    for (int i = FILL_ENTRIES - 1; i >= 0; i--) begin
      if (entry_free[i]) begin
        miss_entry = i[FILL_W-1:0];
      end
    end
  end

  always_comb begin
    list_entry = '0;
    for (int i = 0; i < FILL_ENTRIES; i++) begin
      if (entry_free[i]) begin
        list_entry = i[FILL_W-1:0];
      end
    end
  end

  always_comb begin
    free_set = '0;
    free_clear = '0;
    if (list_free) begin
      free_set[list_read_entry] = 1'b1;
    end
    if (retire_read) begin
      free_set[retire_entry] = 1'b1;
    end
    if (list_alloc) begin
      free_clear[list_entry] = 1'b1;
    end
    if (miss_alloc) begin
      free_clear[miss_entry] = 1'b1;
    end
  end

  assign count_up = {{FILL_W{1'b0}}, list_free} + {{FILL_W{1'b0}}, retire_read};
  assign count_down = {{FILL_W{1'b0}}, list_alloc} + {{FILL_W{1'b0}}, miss_alloc};

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      entry_free <= '1;
      free_count <= FILL_ENTRIES[FILL_W:0];
    end else begin
      entry_free <= (entry_free & ~free_clear) | free_set;
      free_count <= free_count + count_up - count_down;
    end
  end

  assign entry_room = free_count >= ROOM[FILL_W:0];
  assign fill_idle = free_count == FILL_ENTRIES[FILL_W:0];

  // PORT ARBITRATION
  logic                  fill0_ce;
  logic                  fill1_ce;
  logic                  fill0_we;
  logic                  fill1_we;
  logic [FILL_W-1:0]     fill0_address;
  logic [FILL_W-1:0]     fill1_address;
  logic                  list0_grant;
  logic                  list1_grant;

  // A retire read takes both SRAMs, a list read one, and a beat waits in
  // the R buffer while its SRAM is read.
  assign list_read_grant = list_read & ~retire_read;
  assign list0_grant = list_read_grant & ~list_read_half;
  assign list1_grant = list_read_grant & list_read_half;
  assign beat_grant = beat_write & ~retire_read & ~(beat_last ? list1_grant : list0_grant);

  assign fill0_we = beat_grant & ~beat_last;
  assign fill1_we = beat_grant & beat_last;
  assign fill0_ce = retire_read | list0_grant | fill0_we;
  assign fill1_ce = retire_read | list1_grant | fill1_we;

  always_comb begin
    fill0_address = beat_entry;
    if (retire_read) begin
      fill0_address = retire_entry;
    end else if (list0_grant) begin
      fill0_address = list_read_entry;
    end
  end

  always_comb begin
    fill1_address = beat_entry;
    if (retire_read) begin
      fill1_address = retire_entry;
    end else if (list1_grant) begin
      fill1_address = list_read_entry;
    end
  end

  // BEAT ARRIVAL
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      beat0_arrived <= '0;
      beat1_arrived <= '0;
    end else begin
      for (int i = 0; i < FILL_ENTRIES; i++) begin
        if (free_set[i]) begin
          beat0_arrived[i] <= 1'b0;
          beat1_arrived[i] <= 1'b0;
        end else if (beat_grant && beat_entry == i[FILL_W-1:0]) begin
          if (beat_last) begin
            beat1_arrived[i] <= 1'b1;
          end else begin
            beat0_arrived[i] <= 1'b1;
          end
        end
      end
    end
  end

  // FILL SRAMS
  pfu_sram_64x256 u_fill0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (fill0_ce),
    .we      (fill0_we),
    .addr    (fill0_address),
    .wdata   (beat_data),
    .rdata   (fill_rdata[AXI_DATA_W-1:0])
  );

  pfu_sram_64x256 u_fill1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (fill1_ce),
    .we      (fill1_we),
    .addr    (fill1_address),
    .wdata   (beat_data),
    .rdata   (fill_rdata[2*AXI_DATA_W-1:AXI_DATA_W])
  );

  // INVARIANTS
  miss_entry_free: assert property (@(posedge clk) disable iff (!rst_core_n)
    !miss_alloc || entry_free[miss_entry]);
  list_entry_free: assert property (@(posedge clk) disable iff (!rst_core_n)
    !list_alloc || (entry_free[list_entry] && !(miss_alloc && miss_entry == list_entry)));
  beat_owned: assert property (@(posedge clk) disable iff (!rst_core_n)
    !beat_grant || !entry_free[beat_entry]);
  beat_once: assert property (@(posedge clk) disable iff (!rst_core_n)
    !beat_grant || !(beat_last ? beat1_arrived[beat_entry] : beat0_arrived[beat_entry]));
  retire_complete: assert property (@(posedge clk) disable iff (!rst_core_n)
    !retire_read || (beat0_arrived[retire_entry] && beat1_arrived[retire_entry]));

endmodule
