// Reference model of the setups that the parameter fetch unit sends, and of their order.
`timescale 1ns/1ps
package pfu_model_pkg;

  import pfu_pkg::*;

  typedef logic [RECORD_W-1:0] record_t;
  typedef logic [SETUP_W-1:0] setup_t;
  typedef logic [63:0] command_t;

  // EXPECTED SETUP
  typedef struct {
    setup_t data;
    logic [ID_W-1:0] id;
    logic [31:0] record_address;
    int tile;                             // tile number in acceptance order
    int index;                            // position in the tile's list
  } expected_t;

  // TILE COMMAND
  function automatic command_t tile_command(int unsigned x, int unsigned y, logic [31:0] byte_address,
                                            int unsigned count);
    command_t command;
    command = '0;
    command[TC_X_LSB +: TILE_W] = x[TILE_W-1:0];
    command[TC_Y_LSB +: TILE_W] = y[TILE_W-1:0];
    command[TC_ADDR_LSB +: LIST_ADDR_W] = byte_address[31:2];
    command[TC_COUNT_LSB +: COUNT_W] = count[COUNT_W-1:0];
    return command;
  endfunction

  function automatic logic [TILE_W-1:0] tile_x(command_t command);
    return command[TC_X_LSB +: TILE_W];
  endfunction

  function automatic logic [TILE_W-1:0] tile_y(command_t command);
    return command[TC_Y_LSB +: TILE_W];
  endfunction

  function automatic logic [31:0] list_address(command_t command);
    return {command[TC_ADDR_LSB +: LIST_ADDR_W], 2'b00};
  endfunction

  function automatic int unsigned tile_count(command_t command);
    return int'(command[TC_COUNT_LSB +: COUNT_W]);
  endfunction

  // RECORD FIELDS
  function automatic longint edge_a(record_t record, int k);
    return longint'($signed(record[REC_EDGE_STRIDE*k +: EDGE_AB_W]));
  endfunction

  function automatic longint edge_b(record_t record, int k);
    return longint'($signed(record[REC_EDGE_STRIDE*k + EDGE_AB_W +: EDGE_AB_W]));
  endfunction

  function automatic longint edge_c(record_t record, int k);
    return longint'($signed(record[REC_EDGE_STRIDE*k + 2*EDGE_AB_W +: EDGE_C_W]));
  endfunction

  function automatic longint plane_a(record_t record, int k);
    return longint'($signed(record[REC_PLANE_LSB + REC_PLANE_STRIDE*k +: PLANE_AB_W]));
  endfunction

  function automatic longint plane_b(record_t record, int k);
    return longint'($signed(record[REC_PLANE_LSB + REC_PLANE_STRIDE*k + PLANE_AB_W +: PLANE_AB_W]));
  endfunction

  function automatic longint plane_c(record_t record, int k);
    return longint'($signed(record[REC_PLANE_LSB + REC_PLANE_STRIDE*k + 2*PLANE_AB_W +: PLANE_C_W]));
  endfunction

  function automatic logic [STATE_W-1:0] record_state(record_t record);
    return record[REC_STATE_LSB +: STATE_W];
  endfunction

  // RECORD BUILDING
  function automatic record_t set_edge(record_t record, int k, longint a, longint b, longint c);
    record[REC_EDGE_STRIDE*k +: EDGE_AB_W] = a[EDGE_AB_W-1:0];
    record[REC_EDGE_STRIDE*k + EDGE_AB_W +: EDGE_AB_W] = b[EDGE_AB_W-1:0];
    record[REC_EDGE_STRIDE*k + 2*EDGE_AB_W +: EDGE_C_W] = c[EDGE_C_W-1:0];
    return record;
  endfunction

  function automatic record_t set_plane(record_t record, int k, longint a, longint b, longint c);
    record[REC_PLANE_LSB + REC_PLANE_STRIDE*k +: PLANE_AB_W] = a[PLANE_AB_W-1:0];
    record[REC_PLANE_LSB + REC_PLANE_STRIDE*k + PLANE_AB_W +: PLANE_AB_W] = b[PLANE_AB_W-1:0];
    record[REC_PLANE_LSB + REC_PLANE_STRIDE*k + 2*PLANE_AB_W +: PLANE_C_W] = c[PLANE_C_W-1:0];
    return record;
  endfunction

  // REBASE
  // Tile origin is 16 pixels per tile step. Edge C has 8 more fraction bits than A and B, plane C
  // has the same number, so the products are shifted by 12 and by 4. Every sum is exact in 64 bits.
  function automatic longint rebase_edge(longint a, longint b, longint c, int unsigned x, int unsigned y);
    longint sum;
    sum = a * longint'(x) + b * longint'(y);
    return c + (sum <<< 12);
  endfunction

  function automatic longint rebase_plane(longint a, longint b, longint c, int unsigned x, int unsigned y);
    longint sum;
    sum = a * longint'(x) + b * longint'(y);
    return c + (sum <<< 4);
  endfunction

  // SETUP PACKING
  function automatic setup_t setup(record_t record, logic [TILE_W-1:0] x, logic [TILE_W-1:0] y, logic last);
    setup_t result;
    longint a;
    longint b;
    longint c;
    int base;

    result = '0;
    for (int k = 0; k < 3; k++) begin
      a = edge_a(record, k);
      b = edge_b(record, k);
      c = rebase_edge(a, b, edge_c(record, k), x, y);
      base = OUT_EDGE_LSB + OUT_EDGE_STRIDE*k;
      result[base +: EDGE_AB_W] = a[EDGE_AB_W-1:0];
      result[base + EDGE_AB_W +: EDGE_AB_W] = b[EDGE_AB_W-1:0];
      result[base + 2*EDGE_AB_W +: EDGE_CR_W] = c[EDGE_CR_W-1:0];
    end

    for (int k = 0; k < 2; k++) begin
      a = plane_a(record, k);
      b = plane_b(record, k);
      c = rebase_plane(a, b, plane_c(record, k), x, y);
      base = OUT_PLANE_LSB + OUT_PLANE_STRIDE*k;
      result[base +: PLANE_AB_W] = a[PLANE_AB_W-1:0];
      result[base + PLANE_AB_W +: PLANE_AB_W] = b[PLANE_AB_W-1:0];
      result[base + 2*PLANE_AB_W +: PLANE_CR_W] = c[PLANE_CR_W-1:0];
    end

    result[OUT_TILE_X_LSB +: TILE_W] = x;
    result[OUT_TILE_Y_LSB +: TILE_W] = y;
    result[OUT_LAST_BIT] = last;
    result[OUT_STATE_LSB +: STATE_W] = record_state(record);
    return result;
  endfunction

  // SETUP FIELDS
  function automatic longint setup_edge_c(setup_t data, int k);
    return longint'($signed(data[OUT_EDGE_LSB + OUT_EDGE_STRIDE*k + 2*EDGE_AB_W +: EDGE_CR_W]));
  endfunction

  function automatic longint setup_plane_c(setup_t data, int k);
    return longint'($signed(data[OUT_PLANE_LSB + OUT_PLANE_STRIDE*k + 2*PLANE_AB_W +: PLANE_CR_W]));
  endfunction

  // MEMORY IMAGE
  // Words that were never written read as a hash of their address, so every record has content.
  class pfu_memory;

    logic [31:0] words [logic [29:0]];

    function automatic logic [31:0] fill_word(logic [31:0] byte_address);
      logic [63:0] z;
      z = 64'h9E3779B97F4A7C15 * {32'd0, byte_address[31:2], 2'b00} + 64'hD1B54A32D192ED03;
      z = (z ^ (z >> 30)) * 64'hBF58476D1CE4E5B9;
      z = (z ^ (z >> 27)) * 64'h94D049BB133111EB;
      z = z ^ (z >> 31);
      return z[31:0];
    endfunction

    function automatic logic [31:0] read_word(logic [31:0] byte_address);
      if (words.exists(byte_address[31:2]))
        return words[byte_address[31:2]];
      return fill_word(byte_address);
    endfunction

    function automatic void write_word(logic [31:0] byte_address, logic [31:0] data);
      words[byte_address[31:2]] = data;
    endfunction

    function automatic logic [511:0] read_block(logic [31:0] byte_address);
      logic [511:0] block;
      for (int i = 0; i < 16; i++)
        block[32*i +: 32] = read_word(byte_address + 32'(4*i));
      return block;
    endfunction

    function automatic void write_block(logic [31:0] byte_address, logic [511:0] block);
      for (int i = 0; i < 16; i++)
        write_word(byte_address + 32'(4*i), block[32*i +: 32]);
    endfunction

  endclass

  // SEQUENTIAL CACHE
  // The design behaves as if lookups ran one at a time in list order, so this model says which
  // lookups miss and read a record. Victim: lowest invalid way, else the tree pseudo-LRU way.
  class pfu_cache;

    bit valid [64][WAYS];
    logic [TAG_W-1:0] tag [64][WAYS];
    logic [EPOCH_W-1:0] epoch [64][WAYS];
    logic [2:0] plru [64];

    function new();
      reset();
    endfunction

    function automatic void reset();
      for (int set = 0; set < 64; set++) begin
        plru[set] = '0;
        for (int way = 0; way < WAYS; way++) begin
          valid[set][way] = 0;
          tag[set][way] = '0;
          epoch[set][way] = '0;
        end
      end
    endfunction

    function automatic void touch(int set, logic [1:0] way);
      plru[set][0] = ~way[1];
      plru[set][1 + way[1]] = ~way[0];
    endfunction

    function automatic bit lookup(logic [ID_W-1:0] id, logic [EPOCH_W-1:0] current);
      int set;
      logic [1:0] victim;
      bit found;
      set = int'(id[SET_W-1:0]);
      for (int way = 0; way < WAYS; way++)
        if (valid[set][way] && tag[set][way] == id[ID_W-1:SET_W] && epoch[set][way] == current) begin
          touch(set, 2'(way));
          return 1;
        end

      found = 0;
      for (int way = WAYS - 1; way >= 0; way--)
        if (!valid[set][way]) begin
          victim = 2'(way);
          found = 1;
        end
      if (!found)
        victim = {plru[set][0], plru[set][0] ? plru[set][2] : plru[set][1]};
      valid[set][victim] = 1;
      tag[set][victim] = id[ID_W-1:SET_W];
      epoch[set][victim] = current;
      touch(set, victim);
      return 0;
    endfunction

    function automatic void sweep(logic [EPOCH_W-1:0] value);
      for (int set = 0; set < 64; set++)
        for (int way = 0; way < WAYS; way++)
          if (epoch[set][way] == value)
            valid[set][way] = 0;
    endfunction

    function automatic bit holds(logic [EPOCH_W-1:0] value);
      for (int set = 0; set < 64; set++)
        for (int way = 0; way < WAYS; way++)
          if (valid[set][way] && epoch[set][way] == value)
            return 1;
      return 0;
    endfunction

  endclass

  // ORDER OF SETUPS
  // Tiles leave in acceptance order, and IDs in list order within a tile.
  class pfu_model;

    pfu_memory memory;
    int tiles;

    function new(pfu_memory memory);
      this.memory = memory;
      tiles = 0;
    endfunction

    function automatic logic [31:0] record_address(logic [31:0] record_base, logic [ID_W-1:0] id);
      return record_base + {2'b00, id, 6'b000000};
    endfunction

    function automatic logic [ID_W-1:0] list_id(command_t command, int index);
      logic [31:0] word;
      word = memory.read_word(list_address(command) + 32'(4*index));
      return word[ID_W-1:0];
    endfunction

    // 64-byte blocks that hold the list, in list order
    function automatic void list_blocks(command_t command, ref logic [31:0] blocks[$]);
      logic [31:0] first;
      logic [31:0] last;
      int count;
      blocks.delete();
      count = tile_count(command);
      if (count == 0)
        return;
      first = list_address(command) & 32'hFFFF_FFC0;
      last = (list_address(command) + 32'(4*(count - 1))) & 32'hFFFF_FFC0;
      blocks.push_back(first);
      while (blocks[$] != last)
        blocks.push_back(blocks[$] + 32'd64);
    endfunction

    function automatic void expand(command_t command, logic [31:0] record_base, ref expected_t order[$]);
      int count;
      expected_t entry;
      count = tile_count(command);
      for (int i = 0; i < count; i++) begin
        entry.id = list_id(command, i);
        entry.record_address = record_address(record_base, entry.id);
        entry.data = setup(memory.read_block(entry.record_address), tile_x(command), tile_y(command),
                           i == count - 1);
        entry.tile = tiles;
        entry.index = i;
        order.push_back(entry);
      end
      tiles++;
    endfunction

  endclass

endpackage
