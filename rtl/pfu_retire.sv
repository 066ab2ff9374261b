// Retire queue: issues lookups to the datapath in list order.
module pfu_retire
  import pfu_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_core_n,

  // LOOKUP RESULTS
  input  logic                     lookup_start,
  input  logic                     result_valid,
  input  logic                     result_miss,
  input  logic [SET_W+WAY_W-1:0]   result_index,
  input  logic [2:0]               result_tile,
  input  logic                     result_last,
  input  logic [FILL_W-1:0]        miss_entry,
  output logic                     retire_room,
  output logic                     retire_idle,

  // FILL BUFFER
  input  logic [FILL_ENTRIES-1:0]  beat0_arrived,
  input  logic [FILL_ENTRIES-1:0]  beat1_arrived,
  output logic                     retire_read,
  output logic [FILL_W-1:0]        retire_entry,

  // TILE TAGS
  input  logic [8*TILE_W-1:0]      tile_x_table,
  input  logic [8*TILE_W-1:0]      tile_y_table,
  output logic                     tile_done,
  output logic [2:0]               tile_done_slot,

  // ISSUE
  input  logic                     issue_ready,
  output logic                     issue_valid,
  output logic                     issue_miss,
  output logic [SET_W+WAY_W-1:0]   issue_index,
  output logic [TILE_W-1:0]        issue_tile_x,
  output logic [TILE_W-1:0]        issue_tile_y,
  output logic                     issue_last
);

  localparam int QUEUE = 64;
  localparam int QUEUE_W = 6;
  localparam int CAPACITY = QUEUE + 1;   // queue and head register

  typedef struct packed {
    logic                   miss;
    logic [SET_W+WAY_W-1:0] index;
    logic [FILL_W-1:0]      entry;
    logic [2:0]             tile;
    logic                   last;
  } retire_t;

  retire_t              queue [QUEUE];
  logic [QUEUE_W-1:0]   queue_read;
  logic [QUEUE_W-1:0]   queue_write;
  logic [QUEUE_W:0]     queue_count;
  logic                 head_valid;
  retire_t              head;
  retire_t              incoming;
  retire_t              candidate;
  logic [QUEUE_W:0]     commit_count;

  assign incoming.miss = result_miss;
  assign incoming.index = result_index;
  assign incoming.entry = miss_entry;
  assign incoming.tile = result_tile;
  assign incoming.last = result_last;

  // Every lookup in flight holds a place from its start, so results never stall
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      commit_count <= '0;
    end else begin
      commit_count <= commit_count + {{QUEUE_W{1'b0}}, lookup_start} - {{QUEUE_W{1'b0}}, issue_valid};
    end
  end

  assign retire_room = commit_count < CAPACITY[QUEUE_W:0];
  assign retire_idle = commit_count == '0;

  // HAZARDS
  logic                   miss_issued;
  logic                   miss_installing;
  logic [SET_W+WAY_W-1:0] miss_index;
  logic                   head_complete;
  logic                   install_slot;
  logic                   same_index;

  // The install write of a miss takes the data SRAMs two edges after its
  // issue, and a hit to its way must wait past the edge after the issue.
  assign install_slot = miss_installing;
  assign same_index = miss_issued && candidate.index == miss_index;
  assign head_complete = beat0_arrived[head.entry] && beat1_arrived[head.entry];

  // ISSUE
  assign candidate = head_valid ? head : incoming;

  always_comb begin
    issue_valid = 1'b0;
    if (issue_ready && !install_slot) begin
      if (head_valid) begin
        issue_valid = head.miss ? head_complete : !same_index;
      end else begin
        issue_valid = result_valid && !result_miss && !same_index;
      end
    end
  end

  assign issue_miss = candidate.miss;
  assign issue_index = candidate.index;
  assign issue_last = candidate.last;
  assign issue_tile_x = tile_x_table[candidate.tile*TILE_W +: TILE_W];
  assign issue_tile_y = tile_y_table[candidate.tile*TILE_W +: TILE_W];

  assign retire_read = issue_valid && head_valid && head.miss;
  assign retire_entry = head.entry;
  assign tile_done = issue_valid && candidate.last;
  assign tile_done_slot = candidate.tile;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      miss_issued <= 1'b0;
      miss_installing <= 1'b0;
      miss_index <= '0;
    end else begin
      miss_issued <= issue_valid && candidate.miss;
      miss_installing <= miss_issued;
      if (issue_valid && candidate.miss) begin
        miss_index <= candidate.index;
      end
    end
  end

  // QUEUE
  logic head_open;
  logic head_from_queue;
  logic head_from_result;
  logic push;

  assign head_open = !head_valid || issue_valid;
  assign head_from_queue = head_open && queue_count != '0;
  assign head_from_result = head_open && queue_count == '0 && result_valid && head_valid;
  assign push = result_valid && !(head_open && queue_count == '0);

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      head_valid <= 1'b0;
      head <= '0;
    end else if (head_from_queue) begin
      head_valid <= 1'b1;
      head <= queue[queue_read];
    end else if (head_from_result) begin
      head_valid <= 1'b1;
      head <= incoming;
    end else if (head_open) begin
      head_valid <= result_valid && !issue_valid;
      head <= incoming;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      queue[queue_write] <= incoming;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      queue_read <= '0;
      queue_write <= '0;
      queue_count <= '0;
    end else begin
      if (head_from_queue) begin
        queue_read <= queue_read + 1'b1;
      end
      if (push) begin
        queue_write <= queue_write + 1'b1;
      end
      queue_count <= queue_count + {{QUEUE_W{1'b0}}, push} - {{QUEUE_W{1'b0}}, head_from_queue};
    end
  end

  // INVARIANTS
  head_first: assert property (@(posedge clk) disable iff (!rst_core_n)
    queue_count == '0 || head_valid);
  queue_bound: assert property (@(posedge clk) disable iff (!rst_core_n)
    !push || queue_count != QUEUE[QUEUE_W:0] || head_from_queue);
  commit_bound: assert property (@(posedge clk) disable iff (!rst_core_n)
    commit_count <= CAPACITY[QUEUE_W:0]);
  no_install_issue: assert property (@(posedge clk) disable iff (!rst_core_n)
    !(miss_installing && issue_valid));
  ready_issue: assert property (@(posedge clk) disable iff (!rst_core_n)
    !issue_valid || issue_ready);

endmodule
