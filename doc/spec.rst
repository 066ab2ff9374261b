Inishbofin-PFU specification
============================

The parameter fetch unit (PFU) sits between the tiling engine and the
rasterizer of one raster pipe. For each tile command it reads the tile's list
of primitive IDs from memory, looks each ID up in a 256-entry setup cache and
sends one setup per ID to the rasterizer, in list order. A setup is the
primitive's three edge functions and its depth and 1/w planes, with the
constants rebased exactly to the origin of the 16 x 16 pixel tile. On hits the
block delivers one setup per core cycle. Misses fetch 64-byte records over the
same AXI4 read master into a 64-entry fill buffer and retire in list order.

The GPU has four instances, one per raster pipe. The block is hardened flat on
ASAP7 at 1.0 GHz with ten SRAM macros and about 40,000 placed cells. Its ports,
AHB registers and the outcome wherever requests meet are given in
doc/interface.rst, and the rules for the GPU top in doc/integration.rst.


Function
--------

Normal operation runs as follows:

* The tiling engine sends a tile command (tile X and Y, list address, ID count)
  on ``tc_``. The list walker holds up to eight tiles, counting the one being
  walked, and reads each list in 64-byte blocks over ``m_axi_``. Each block
  lands in a fill buffer entry.
* The walker extracts one ID per cycle, tagged with its tile and a last-in-tile
  flag, and passes it to the tag lookup. It moves from block to block and from
  tile to tile without an idle cycle when the data is there.
* The lookup reads the four tag SRAMs at the set index and compares. A hit
  needs a set valid bit, an equal tag and a stored epoch equal to the current
  epoch.
* A hit reads its record from the four data SRAMs. A miss allocates a fill
  entry and a victim way, writes the new tag at once and reads the record from
  ``record_base + ID * 64`` over the same master.
* Each lookup enters the retire queue in list order. The queue is bypassed
  when it is empty. A miss leaves the queue once both beats of its record have
  arrived and it is at the head. It reads the fill SRAMs, and its record is
  written into the data SRAMs as it passes, so the data store always follows
  the retire order.
* The decoder unpacks the record. ``NUM_MAD`` multiply-add units rebase the
  five constants to the tile origin, and the setup leaves on ``rs_``.
* A 32-bit AHB-Lite slave on ``hclk`` holds the epoch, ``record_base``, a status
  register and the hit, miss and error counters.

A pass change (a write to EPOCH or RECORD_BASE) drains the block and sweeps
the cache before the new values take effect, as described under Pass changes.

Cache organisation
~~~~~~~~~~~~~~~~~~

The cache has 64 sets of four ways. The set index is ID bits 5:0 and the tag is
ID bits 23:6. Each tag SRAM word is ``{epoch[2:0], tag[17:0]}`` (epoch in bits
20:18). The 256 valid bits and the 64 x 3 pseudo-LRU bits are flops.

The victim of a miss is the lowest-numbered invalid way of the set, else the
pseudo-LRU way. A way that holds an entry of an earlier epoch counts as valid
for this choice, so it is not preferred. The pseudo-LRU state of a set is a
tree of three bits ``p``. ``p[0]`` selects the pair (0 for ways 0 and 1, 1 for
ways 2 and 3), ``p[1]`` the way within pair 0 and ``p[2]`` the way within pair
1, so the pseudo-LRU way is ``{p[0], p[0] ? p[2] : p[1]}``. A hit or an
allocation touches its way ``w``, which sets ``p[0]`` to ``~w[1]`` and the bit
of pair ``w[1]`` to ``~w[0]``. Valid and pseudo-LRU bits reset to 0 with the
core. Both are written at edge 1 of a lookup (see Pipeline) and are seen by the
next lookup's compare.

Units
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - unit
     - job
   * - ``pfu_list_walker``
     - tile queue (8 tiles), list block reads in at most 32 fill entries, ID
       extraction from two 8-word segment registers, tile and last-in-tile
       tags
   * - ``pfu_axi_read``
     - four-deep fill queue, AR arbitration (fills first) with a two-entry
       skid, two-entry R input buffer, beat writes into the fill SRAMs
   * - ``pfu_tag_lookup``
     - tag SRAMs, compare with forwarding and masking, valid and pseudo-LRU
       bits, miss allocation, tag write, epoch sweep, pass changes
   * - ``pfu_fill_buffer``
     - fill SRAMs, entry state, free list, fill SRAM port arbitration
   * - ``pfu_retire``
     - retire queue (64 entries and a head register) in list order, issue to
       the datapath
   * - ``pfu_data_store``
     - data SRAMs, the 512 data registers, install writes
   * - ``pfu_decode``
     - unpack, sign extension, operand registers
   * - ``pfu_rebase``, ``pfu_mad``
     - ``NUM_MAD`` multiply-add units in two stages
   * - ``pfu_out_port``
     - output register, three-entry output buffer, ``rs_`` handshake
   * - ``pfu_ahb_regs``, ``pfu_cdc``
     - AHB slave and registers, configuration and counter crossings, core-side
       counters

The first five rows are the control units, the next four the datapath and the
last the fabric side with the crossings. Control asserts ``issue_valid`` only
in a cycle where the datapath's registered ``issue_ready`` is high, and
``issue_ready`` high guarantees that the read data can be captured at the next
edge (see Pipeline).


Formats
-------

Tile command
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - field
     - ``tc_data`` bits
     - meaning
   * - tile X
     - 7:0
     - unsigned, tile column (pixel origin 16 X)
   * - tile Y
     - 15:8
     - unsigned, tile row (pixel origin 16 Y)
   * - list word address
     - 45:16
     - byte address bits 31:2 of the list's first word
   * - count
     - 63:46
     - number of IDs, 0 to 262,143

A count of 0 produces no read and no setup. The rasterizer does not see such a
tile.

List words
~~~~~~~~~~

A list is ``count`` consecutive 32-bit words from byte address
``word_address * 4``. It need not be 64-byte aligned. Each word carries an ID in
bits 23:0, and bits 31:24 are ignored. The walker reads each 64-byte block
that holds a word of the list, in ascending address order, including partly
used blocks. A list of N IDs at word offset o within its first block spans
``ceil((o + N) / 16)`` blocks. Addresses wrap at 2^32.

Word ``w`` of a block (0 to 15) is in beat ``w / 8`` (rounded down) at bits
``32 (w mod 8) + 31`` down to ``32 (w mod 8)``, the AXI little-endian order.

Record
~~~~~~

A record is 64 bytes at ``record_base + ID * 64``, with 32-bit wrap, in little
endian. AXI beat 0 (bytes 0 to 31) is record bits 255:0 and beat 1 is bits
511:256.

Setup
~~~~~

``rs_data`` is 544 bits. In the table, k is 0 to 2 for the edges and 0 (depth)
or 1 (1/w) for the planes.

.. list-table::
   :header-rows: 1
   :widths: 16 24 20 24 16

   * - field
     - record bits
     - record format
     - ``rs_data`` bits
     - setup format
   * - edge k A
     - 88k+23 : 88k
     - s24, 8 fraction bits
     - 96k+23 : 96k
     - unchanged
   * - edge k B
     - 88k+47 : 88k+24
     - s24, 8 fraction bits
     - 96k+47 : 96k+24
     - unchanged
   * - edge k C
     - 88k+87 : 88k+48
     - s40, 16 fraction bits
     - 96k+95 : 96k+48
     - s48 rebased
   * - plane k A
     - 264+108k+31 : 264+108k
     - s32, 16 fraction bits
     - 288+116k+31 : 288+116k
     - unchanged
   * - plane k B
     - 264+108k+63 : 264+108k+32
     - s32, 16 fraction bits
     - 288+116k+63 : 288+116k+32
     - unchanged
   * - plane k C
     - 264+108k+107 : 264+108k+64
     - s44, 16 fraction bits
     - 288+116k+115 : 288+116k+64
     - s52 rebased
   * - state
     - 486:480
     - 7 bits
     - 543:537
     - unchanged
   * - tile X
     -
     -
     - 527:520
     - from the command
   * - tile Y
     -
     -
     - 535:528
     - from the command
   * - last in tile
     -
     -
     - 536
     - 1 on the tile's last setup
   * - reserved
     - 511:487
     - ignored
     -
     -

As a check of the table, edge 2 C is record bits 263:224 and ``rs_data``
bits 287:240, and the 1/w plane's C is record bits 479:436 and ``rs_data``
bits 519:468.

Rebase arithmetic
~~~~~~~~~~~~~~~~~

The tile origin is ``x0 = 16 X`` and ``y0 = 16 Y`` pixels, and each constant
becomes ``C + A x0 + B y0``. In raw integers, with X and Y unsigned 8-bit:

* An edge gives ``C' = C + ((A X + B Y) << 12)``, because A has 8 fraction bits
  against the 16 of C and the origin is 16 X (2^8 x 2^4).
* A plane gives ``C' = C + ((A X + B Y) << 4)``, because A and C both have 16
  fraction bits.

The arithmetic is exact two's complement with no rounding or saturation. X and
Y are unsigned, so a signed multiplier must zero-extend them to 9 bits. The
widths follow from the extreme operands:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - term
     - edge
     - plane
   * - A X, with X from 0 to 255
     - 32 bits (24 + 8)
     - 40 bits (32 + 8)
   * - A X + B Y
     - 33 bits
     - 41 bits
   * - shifted sum
     - 45 bits
     - 45 bits
   * - C' = C + shifted sum
     - 46 bits
     - 46 bits
   * - output field
     - 48 bits
     - 52 bits
   * - most negative C'
     - -263 x 2^36
     - -383 x 2^36

The most negative results come from A = B = the most negative value, X = Y =
255 and the most negative C. They are -18,073,222,381,568 for an edge and
-26,319,559,589,888 for a plane, and both fit in 46 bits (-2^45 is
-35,184,372,088,832). The output fields are wider than needed and carry the
sign extension. The reference case is A = 256 (1.0), B = 0, X = 1, C = 0, which
gives an edge C' of 1,048,576 (16.0 with 16 fraction bits).


Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 18 18 34 30

   * - instances
     - macro
     - organisation
     - contents
   * - ``u_tag0`` to ``u_tag3``
     - fakeram7_64x21
     - one way each, address = set
     - ``{epoch, tag}``
   * - ``u_data0`` to ``u_data3``
     - fakeram_256x128
     - address ``{set, way}``, ``u_data`` q holds record bits 128q+127 : 128q
     - records of the 256 entries
   * - ``u_fill0``, ``u_fill1``
     - fakeram7_64x256
     - address = fill entry = ARID, beat 0 in ``u_fill0``, beat 1 in ``u_fill1``
     - record fills and list blocks

All ten sit behind the wrappers ``pfu_sram_64x21``, ``pfu_sram_256x128`` and
``pfu_sram_64x256``. Read data is valid only in the cycle after the read, and
the kit's models drive X on an edge without a chip enable and reload the output
on a write. The design therefore captures read data in the next cycle and never
relies on it being held. Every macro is single ported, so each does one
read or one write per edge.

The fill buffer has 64 entries. A read owns its entry from its allocation
until its data has been used, so R data never waits for space. The rules are:

* A miss takes the lowest free entry, at edge 2 of its lookup. A list block
  takes the highest, so the two never collide in one cycle.
* A lookup starts, and a list block read is requested, only while at least four
  entries are free. A lookup in flight therefore always finds an entry, and
  when few are free the misses get them and the list read waits.
* List blocks hold at most ``LIST_ENTRY_LIMIT`` = 32 entries at a time. There is
  no other split between the two users.
* A list block keeps its entry until both of its beats have arrived, even when
  the tile uses only beat 0, so an entry is never freed with a beat still due.
* A miss frees its entry at its issue edge, when it reads the fill SRAMs.

Deadlock freedom needs only one entry outside the list share, and the limit of
32 is a throughput choice (see List prefetch sizing).

The walker reads one beat of a list block (one fill SRAM) at a time into two
8-word segment registers. It may hand out IDs from beat 0 before beat 1 has
arrived, but only from its oldest block.


Pipeline
--------

We count edges from edge 0, at which the tag SRAMs capture the set index of a
lookup. For a hit with no backpressure and no earlier miss in the retire queue:

.. list-table::
   :header-rows: 1
   :widths: 8 14 78

   * - edge
     - stage
     - registered at the edge
   * - 0
     - lookup
     - tag SRAMs read the set. The ID is held in a register.
   * - 1
     - compare
     - hit and way, with the previous lookup's allocation forwarded. Valid and
       pseudo-LRU updates. For a miss the victim way and the tag write.
   * - 2
     - issue
     - retire queue bypassed when empty. Data SRAMs capture ``{set, way}``, or
       for a miss the fill SRAMs capture the entry.
   * - 3
     - data
     - SRAM outputs into the 512 data registers in the channels beside the data
       SRAMs (``fill_rdata`` for a miss).
   * - 4
     - decode
     - transport east past the keep-out. Fields unpacked, sign extended and
       registered.
   * - 5
     - rebase 1
     - products and first sums for the five constants
   * - 6
     - rebase 2
     - final sums into the setup register, already in ``rs_data`` order
   * - 7
     - output
     - output register at the east edge. ``rs_valid`` is high from this edge.

The rebase takes two stages, which is all that timing needs. The edges are the
same at every ``NUM_MAD``. At 5 each unit forms A X + C in the decode stage and
adds B Y in rebase stage 1.

Stages 3 to 7 advance under one enable, ``advance``, applied through clock
gates. ``advance`` is high while the three-entry output buffer is not full or
no setup is arriving from rebase stage 2, and it is formed from registered
state only, so ``rs_ready`` never reaches the pipeline directly.
``issue_ready`` is a register, set only when the output register and the
buffer will hold at most two setups of their four places. A read issued while
it is high therefore finds ``advance`` high at the next edge.

A lookup starts only when the retire queue has a place for it, which it
reserves at the start, when the fill entry rule of Memories allows it and when
the fill queue holds at most one fill. The compare and issue stages therefore
never stall, and the tag SRAM outputs never need to be held. The retire queue
has 64 entries and a head register. Each entry keeps a 3-bit tile slot, and the
tile's X and Y stay in the tile queue. A tile keeps its tile queue slot until
its last ID has issued, after which ``tc_ready`` can rise again.

A miss runs as follows, with t its issue edge:

* Edge 1 of its lookup registers the allocation, and the tag SRAM of the victim
  way is written at edge 2 in place of a lookup (see Hazards).
* At edge 2 the miss takes its fill entry and enters the four-deep fill queue
  towards the AR channel.
* The beats are written into ``u_fill0`` (beat 0) and ``u_fill1`` (beat 1,
  marked by ``rlast``) at the entry named by ``rid``.
* Once the miss is at the head of the retire queue and both beats are in, it
  issues at t and reads both fill SRAMs at its entry. The entry is free after
  that read.
* At t+1 the record enters the data registers and goes on like a hit.
* At t+2 the data registers write the record into the four data SRAMs at
  ``{set, way}``. Nothing issues at t+2.

A hit on a pending entry (a lookup that matches a tag whose fill has not yet
retired) waits in the retire queue behind its miss and reads the installed
record.


Hazards
-------

Four hazards are handled in control:

* Forwarding and masking. A miss writes its tag at edge 2, after the next
  lookup has read the tags at edge 1. The compare of that next lookup therefore
  takes the allocation (set, way, tag, epoch) of the previous lookup in place of
  the SRAM word of the way being written, so the old word is masked. A lookup
  whose tag equals the allocation hits the way being written, which is a hit
  behind its own miss, and a lookup of the evicted ID no longer matches its old
  way. Valid and pseudo-LRU bits are flops updated at edge 1, so they are
  current, and a miss never picks the way being written as its victim.
* Tag write slot. The lookup that would read the tags at the edge of a tag
  write starts one cycle later and reads the written word. No lookup is ever
  repeated, so each is counted once.
* Install slot. A miss issued at t writes the data SRAMs at t+2, so control
  does not assert ``issue_valid`` at t+2.
* Same index after a miss. A hit to the same ``{set, way}`` as a miss issued at
  t must not issue at t+1, because it would read the data SRAMs before the
  install write at t+2. Its earliest issue is t+3. Hits to other indices, and
  other misses, may issue at t+1.

With these rules the cache behaves as if lookups ran one at a time in list
order. A record read leaves for exactly the IDs that such a sequential model,
with the replacement rule above, finds missing. The plan repeated a lookup
that had matched the old word of a way being written. The masking above makes
that replay unnecessary, and the RTL has none (see Protocol models).

The fill SRAMs have three users. A retire read takes both of them for an edge,
and a walker list read or an R beat write takes one. The priorities are:

#. a retire read, which always goes first,
#. a walker list read, which retries in the next cycle when it loses,
#. an R beat write, which waits in the two-entry R input buffer.

Neither read user starves the other, because the walker reads a fill SRAM at
most once per eight IDs, and retire reads follow misses, which need IDs from
the walker. A beat held back costs ``m_axi_rready`` a cycle, as
doc/interface.rst states.


Throughput and latency
----------------------

On hits the block sends one setup per cycle at ``NUM_MAD`` = 10. Each stage
accepts a new item per cycle, and the tag SRAMs, data SRAMs and walker have no
other user on a pure hit stream. A miss costs one lookup slot (its tag write)
and one issue slot (its install), plus the wait for its fill when the fill is
at the head of the retire queue.

A hit with no backpressure and no earlier miss in the retire queue is in the
output register at edge 7, seven cycles after its lookup starts, against the
bound of 9. The count runs from the edge at which the tag SRAMs capture the
lookup's set index to the edge that loads its setup into the output register,
after which ``rs_valid`` is high. A probe bound into the testbench of each
release measures it (``make hit-latency``). Issue is in order at one per cycle,
so a backlog left by earlier misses persists while hits keep arriving, and such
hits take longer than 9 cycles. The requirement exempts hits behind an earlier
miss.

At the ports the walker latency W adds to this. W is counted from the
handshake of the ``rlast`` beat of a list block to edge 0 of the first lookup
from that block, and it is 4 cycles. With the handshake at t the beat enters
the R input buffer, it is written into ``u_fill1`` at t+1, the walker reads the
fill SRAM at t+2 and loads the ID register at t+3, and t+4 is edge 0.

When the block's first ID is in beat 0 and the list continues into beat 1, the
walker does not wait for ``rlast``, and W counts from the handshake of beat 0.
The first setup of an isolated block whose IDs all hit is therefore on
``rs_valid`` no later than W + 7 = 11 cycles after that beat handshake, against
the bound W + 9 = 13.

The testbench checks the bound at the ports. It counts from the ``rlast``
handshake of the list block and takes W as 3, so it holds every such hit to 12
cycles, one less than the bound. From ``rlast`` the walker takes 3 cycles only
when beat 1 follows beat 0 at once, so the worst count is 4 + 7 = 11. The
figure that the 1.3 testbench prints is that count less 3, which is 8, one
cycle above the hit latency. The 1.4 testbench subtracts 4 and prints 7.

``NUM_MAD`` is a top parameter from 5 to 10. ``SETUP_CYCLES`` is 1 at 10 and 2
below. With 2, each multiply-add unit computes two products in consecutive
cycles, the datapath drops ``issue_ready`` in the cycle after each issue, and
the walker extracts one ID every second cycle. Lookups then arrive at the rate
at which the datapath takes them, no hit waits in the retire queue, and each
hit is in the output register at edge 7 as at 10, with one setup every second
cycle. Values 6 to 9 give the rate of 5.

List prefetch sizing
~~~~~~~~~~~~~~~~~~~~

For one ID per cycle, the data of a tile must be back before the walker reaches
it. We write L for the list latency, counted from the AR handshake to the first
R beat. D is the walker's own part of a round trip. It runs from a queue slot
freeing to the AR handshake of the next tile's first block (tile command
handshake, queueing and AR arbitration), and adds the second beat and the
walker latency W (fill SRAM write, walker read and ID register). A tile enters the queue when
the tile eight ahead of it finishes, so the walker has seven tiles of N IDs to
work through while the new tile's list is fetched. Full rate needs

    7 N >= L + D

The design point is L = 200 cycles with tiles of 32 IDs or more. Then 7 x 32 =
224, so D must be at most 24 cycles.

In the RTL D is about 24 cycles, which just meets the design point. W = 4 of
it follows the block's last beat, the second beat takes one cycle, and the
earliest AR handshake comes three cycles after the command handshake (see
doc/interface.rst). The remainder covers the release of the finished tile's
slot after its last issue, the command handshake, and the wait of the new
tile's first block read behind the reads of the tiles ahead of it. We have
measured the remainder only as part of the whole:

* The control unit harness streams hits from tiles of 32 and 34 IDs, at least
  230 IDs in any seven tiles, so the formula allows L up to 230 - 24 = 206
  cycles. Full rate (1,000 setups per 1,000 cycles) holds to about 210 cycles
  of list latency, and the rate falls to 992 at 220 and 912 at 240.
* On 2-ID tiles at 200 cycles the harness gives 70 setups per 1,000 cycles,
  against 71 from the formula below with D = 24.

The fill entries bound the other side. A list of N IDs spans at most
``ceil((N + 15) / 16)`` blocks, which is 3 for 32 or 33 IDs and 4 for 34 to 49
IDs (an aligned 32-ID list takes 2). Eight 34-ID tiles at the worst offset
(the walked tile and seven ahead) need 8 x 4 = 32 entries, which is
``LIST_ENTRY_LIMIT``. The first sizing of 16 entries held only four such tiles,
136 IDs, against 200 cycles. For 50 IDs or more the entry limit binds before the
tile queue. A block then holds 10 IDs or more on average, and a block
requested when an entry frees is needed only after the 31 blocks before it,
which hold at least 300 IDs.

Shorter tiles are limited to eight tiles per round trip. Tile i + 8 can start
only ``L + D`` cycles after tile i finishes, so the rate for tiles of N IDs is

    min(1, 8 N / (L + D + N)) setups per cycle

With L = 200 and D = 24 this is 71 setups per 1,000 cycles for 2-ID tiles, 276
for 8 IDs, 533 for 16 IDs and 973 for 31 IDs. The short_tiles run checks the
measured rate against this formula with D = 24.

With ``SETUP_CYCLES`` = 2 the walker needs half the lookahead, and the same
sizing gives the full rate of one setup per two cycles for tiles of 16 IDs or
more (7 x 16 x 2 = 224).


Pass changes
------------

A write to EPOCH or RECORD_BASE starts a pass change. The fabric side sends the
payload ``{epoch, record_base}`` to the core by a four-phase request and
acknowledge handshake. The payload is frozen while the request is high. A
write that arrives meanwhile updates the register that software reads and sets
a resend bit, and the payload is sent again once the acknowledge has fallen.

The core copies the payload into its next-pass registers at the edge at which
it first sees the request (``cfg_pending``). It then:

#. lowers ``tc_ready`` at the following edge and takes no further tile
   command,
#. waits until the tile queue, the walker (no list read outstanding), the
   lookup stages and the retire queue are empty and no fill is outstanding,
#. sweeps the 64 sets in 64 cycles, reading all four ways at once, and clears
   the valid bit of each entry whose stored epoch equals the new epoch,
#. adopts the epoch and ``record_base`` together 65 cycles after the drain has
   completed, pulses ``cfg_done``, completes the handshake and accepts tiles
   again from the next edge.

Entries cleared by a sweep to a new epoch are eight or more passes old. The
sweep runs even when the epoch is unchanged, so a RECORD_BASE write alone
clears every entry of the current pass. The sweep clears only valid bits, and
the old tag words stay in the tag SRAMs. Two valid ways of a set can therefore
hold the same tag under different epochs, and only the same tag and epoch in
two valid ways is an error. doc/integration.rst gives the software rule for
pass changes.


Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - clock
     - frequency
     - domain
   * - ``clk``
     - 1.0 GHz
     - everything except the AHB slave and the fabric side of the crossings
   * - ``hclk``
     - 400 MHz
     - AHB slave, registers, fabric side of the crossings

The clocks are asynchronous. Three crossings join them, each with
``pfu_sync`` two-flop synchronizers on its control levels:

* The configuration crossing carries the 29-bit payload ``{epoch,
  record_base[31:6]}`` from the fabric to the core by request and acknowledge.
* The pull is a level from the core asking the fabric for the current payload.
* The counter snapshot carries the three 32-bit counters, sampled in the same
  core cycle, from the core to the fabric by request and acknowledge. It runs
  freely, and doc/interface.rst gives the lag that a counter read sees.

A payload is stable for the whole time its request is high, and it is captured
only after the request has passed the synchronizer. The constraints bound all
paths between the clocks, synchronizer inputs and payloads alike, to one period
of the receiving clock rather than cutting them.

When the acknowledge arrives, the fabric side compares the core's copy with
the payload it sent. A mismatch means that the acknowledge belongs to a request
cut short by a fabric reset, and the current values are sent again (the echo
retry). PENDING is the OR of four terms: the shadow pending bit set by a write,
the echo retry, the raised request and the synchronized pull.

Neither side's reset drops its own acknowledge. The fabric reset clears only
the fabric's request lines.

Core reset
~~~~~~~~~~

``rst_n`` is the core reset and also the ARESETn of the AXI interface. The GPU's
reset controller asserts it asynchronously and releases it on a ``clk`` edge.
``pfu_reset_sync`` makes ``rst_core_n``, which asserts with ``rst_n`` and
releases two ``clk`` edges after ``rst_n`` rises.

* ``rst_core_n`` clears ``tc_ready``, ``m_axi_arvalid``, ``m_axi_rready`` and
  ``rs_valid`` asynchronously, so no port takes a transfer from the cycle in
  which ``rst_n`` falls. These four flops and the synchronizer are off the scan
  chains, because no ASAP7 scan flop has an asynchronous reset.
* Every other core flop resets synchronously on ``rst_core_n``, or has no reset
  where a valid bit qualifies it. The tile queue, walker, retire queue, fill
  buffer, output buffer, valid and pseudo-LRU bits and the three counters are
  cleared. The core's copy of the epoch and ``record_base`` is lost.
* The interconnect port facing the block resets with ``rst_n``, so no read is
  outstanding after a core reset.
* The fabric side runs on. Its registers keep their values, and counter reads
  return the last snapshot until the core sends snapshots again.

``cfg_pull`` is 1 from the assertion of the core reset until the core next
copies a payload. The fabric side answers with a normal request carrying the
current register values, once no handshake is in progress. After release the
core drains (nothing is in flight), sweeps and adopts as in a pass change.
``tc_ready`` stays low until that first adoption, so the core resumes with the
values software reads back. A request that was high when the core reset is
served after release as well.

``tc_ready`` therefore rises once the core has pulled and adopted its
configuration, about 4 ``hclk`` cycles plus the 65-cycle sweep after the
release. The core_reset run checks that it rises but does not yet record the
time as a figure.

Fabric reset
~~~~~~~~~~~~

``hresetn`` is the fabric reset. The AHB registers reset synchronously on
``hresetn`` itself, with no synchronizer, so ``hclk`` must run while it is low
and the first transfer after release is accepted. While ``hresetn`` is low,
``ahb_hreadyout`` is high with OKAY responses.

* EPOCH and RECORD_BASE return to 0, and the fabric side of the crossings
  resets. The core is not reset and keeps working with the values it holds.
* For 8 ``hclk`` edges after release no new request starts. This settle delay
  lets a request that the reset cut short leave the core's synchronizer, so the
  core copies the old values whole or not at all.
* The fabric side then sends the reset payload (epoch 0, record base 0) as if
  it had been written. The core drains, sweeps and adopts, so it converges to
  what software reads back.
* When the reset falls during a held request, the core first adopts the old
  values and then the reset payload, with two drains and sweeps. Tiles
  accepted in between use the old values, whole.
* The counters keep counting in the core and are not cleared.

The settle delay is long enough for the clock ratios that doc/integration.rst
allows, with the constraints' bounds on the crossing paths.


Scan mode
---------

The block has two modes, ``func`` and ``shift``. In ``shift`` both clocks run
at 100 MHz and ``scan_mode`` is high. It holds the core reset synchronizer
released, and the fabric takes ``hresetn`` directly, so the tester holds it
high. ``scan_en`` enables the clock gates and holds the SRAM chip enables off
(the wrappers do it). Twelve chains of at most 800 flops run from
``scan_in[11:0]`` to ``scan_out[11:0]``. The fabric domain's flops lead one
chain, with a lockup latch where it enters the core domain. In the RTL
``scan_out`` is tied to 0 and ``scan_in`` is unused, because the chains are
stitched in the flow.


Floorplan
---------

Outline
~~~~~~~

The outline is frozen at the size that the first synthesis gave at 53%
utilization and an aspect ratio of 1.6:1. Utilization is (standard cells
without fill and decap + macros) / (core - keep-out - corridor), where the
corridor counts only with its part inside the core. The keep-out is a square
of H/5, so its area is H^2 / 25 before it is rounded to the grid.

The outline's proportions and the keep-out are taken on the core, the area
that holds rows. The die adds a ring of 1.08 um on each side, so the die is
1.59:1, and the top should read every coordinate below in die coordinates,
which are the LEF's.

The areas come from the floorplan report of run 06_first_signoff (commit
7db5d1f) on the netlist of run 01_trial_synthesis. Flops count at the size of
the scan twins that replace them, and taps at one per 40 um of every full row.
The floorplan script holds the resulting outline fixed and reports the
utilization of each new netlist in it.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - item
     - area (um^2)
   * - standard cells of the synthesized netlist
     - 4,990.3
   * - growth from the scan twins
     - 661.3
   * - taps (estimate)
     - 91.3
   * - macros, 4 x 1,404.5 + 2 x 1,556.1 + 4 x 61.7
     - 8,977.0
   * - total
     - 14,719.9

* The core less the keep-out must be 14,719.9 / 0.53 = 27,773 um^2.
* With W = 1.6 H that area is 1.6 H^2 - H^2 / 25 = 1.56 H^2, so
  H = sqrt(27,773 / 1.56) = 133.4 um.
* Rounded to whole rows of 0.27 um and sites of 0.054 um, the core is 494
  rows of 3,952 sites, 213.408 x 133.380 um.
* The die adds a margin of 1.08 um (four rows, twenty sites) on each side and
  is 215.568 x 135.540 um, or 29,218 um^2.
* The utilization at the floorplan is then 14,719.9 / (28,464.4 - 721.7) =
  53.06% without the corridor and 53.43% with it.

The core is lower than the 137 um that a fill SRAM above each data pair needs
(see Macros), so the split arrangement is used. ``u_fill0`` stands below the
keep-out between the two data pairs and ``u_fill1`` in the south-west corner
of the datapath region, east of ``u_data3``.

Utilization at the frozen outline moves only with the netlist and with what
the flow adds to it. The figures below are the cell areas of run
06_first_signoff over the core less the keep-out and the corridor
(27,552.1 um^2).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - stage
     - cells (um^2)
     - utilization
   * - floorplan (netlist, scan twins, estimated taps)
     - 5,742.9
     - 53.43%
   * - placement (placed taps, repair buffers)
     - 6,072.3
     - 54.62%
   * - clock tree (tree and hold buffers)
     - 6,285.0
     - 55.39%
   * - final (repair on global routes)
     - 6,320.9
     - 55.52%

The floorplan check therefore holds the placed and the routed design between
53.0% and 56.0%. No step after the floorplan removes area, so a figure below
the target means that the netlist lost cells. The routed design stands 2.5
points above the target: 0.06 from rounding the outline and the keep-out, 0.37
for the corridor and 2.09 from the flow. The remaining 0.5 points (about
135 um^2, some 900 cells at the routed design's mean of 0.15 um^2) cover
repair that varies between netlists and placements.

Macros take 8,977 of the 14,720 um^2, so the figure says little about the
density of the standard cells alone. The floorplan report also gives the
standard cells over the area of the rows that can be placed.

Keep-out
~~~~~~~~

The keep-out for the SoC's thermal sensor and process monitor is a square of
H/5 centred at 0.4 W and 0.55 H of the core, x 73.105 to 99.781 um and y
61.101 to 87.777 um in die coordinates. Each edge is rounded outward to the
next site or row, so the keep-out holds the exact square and spans x 73.062 to
99.792 um and y 61.020 to 88.020 um (26.730 x 27.000 um). The floorplan check
fails if the frozen box does not hold the exact square. It is a placement
blockage with routing blockages on M1 to M4. Rows are cut at its edges before
taps and the grid are built, and the rows that only touch it are cut as well,
so no tap, rail or via lands inside. The block uses M5 to M9 over it, signals
on M5 to M7 and the grid on M8 and M9.

Sensor corridor
~~~~~~~~~~~~~~~

The GPU top wires the sensor and monitor in its own M1 to M4, so a corridor
closed to the block's cells and M1 to M4 runs from the keep-out to the nearest
edge that the data flow leaves free. The west, south and east sides of the
keep-out are taken by ``u_data1``, ``u_fill0`` and ``u_data2``. The north edge
is 47.8 um above the keep-out, across the walker and lookup logic.

The corridor spans x 79.542 to 83.646 um and y 88.020 um (the top of the
keep-out) to 135.540 um (the die edge). It lies along the west side of the
west tag column (``u_tag1`` and ``u_tag0``), which has no pins, so it leaves
the compare logic in the channel between the tag columns whole and cuts no row
into a piece too short for a tap. No M9 strap pair lies over it, and the
tag SRAMs keep their places. The box is a fixed figure of the floorplan, not
derived from the macros, and the floorplan script stops if a macro would stand
in it.

The width is 4.104 um, or 76 sites and 114 M3 tracks. It assumes 32 signals
and one supply pair for the sensor and monitor, run along the corridor on M3
(vertical, 36 nm pitch, 18 nm minimum width, 378 nm widest). M2 and M4 serve
only to turn into the corridor at the north edge and into the keep-out.

.. list-table::
   :header-rows: 1
   :widths: 55 20 25

   * - wiring
     - M3 tracks
     - width (um)
   * - 32 signals at minimum width on every other track
     - 64
     - 2.304
   * - supply pair, two 0.378 um stripes per net, each stripe
       with its spacing on 11 tracks
     - 44
     - 1.584
   * - clearance to the block's shapes, three tracks on each side
     - 6
     - 0.216
   * - total
     - 114
     - 4.104

Each supply net then has about 41 ohm along the corridor (0.65 ohm per square
on M3), which drops 4 mV at 0.1 mA. A sensor and monitor that draw more need
more stripes and a wider corridor.

The corridor is closed like the keep-out. It is a placement blockage up to the
core edge, and its routing blockages on M1 to M4 reach the die edge. Rows are
cut four sites (0.216 um) short of its edges before taps and the grid are
built, so no tap, rail or via lands inside, and the grid has no M1 to M4 shape
there. The four sites keep cells from abutting the routing blockages, where
the router could not meet the spacing and end-of-line rules on M2 and M4. The
block's signals cross it on M6, the only horizontal signal layer above M4. Its
190.6 um^2 inside the core (4.104 x 46.440 um) are left out of the
utilization.

The LEF abstract leaves the keep-out and the corridor open on M1 to M4, and
its check fails on an obstruction in either. The top's own wires then run
inside the block's boundary, so the top checks its DRC against the block's
GDS, not against the abstract alone.

Macros
~~~~~~

The data SRAMs are 16.72 x 84 um and stand upright in two facing pairs. Each
pair has an 18 um channel between the macros for their 256 data registers, so
a pair is 16.72 + 18 + 16.72 = 51.4 um wide. At 84 um a pair cannot stand above
or below the keep-out, so ``u_data0`` and ``u_data1`` sit west of it and
``u_data2`` and ``u_data3`` east of it, on the south edge. The macros have
their pins on one long side, which faces west in R0, so ``u_data0`` and
``u_data2`` are mirrored (MY) to face the channel of their pair.

A fill SRAM (33.25 x 46.8 um) above each pair would need a core of 2 + 84 + 2
+ 46.8 + 2 = 136.8 um, and the frozen core is 133.38 um high. ``u_fill0``
therefore stands below the keep-out between the two pairs, in R0, with its
pins toward the pinless side of ``u_data1`` across a 2 um slot that has no
rows. ``u_fill1`` stands east of ``u_data3`` at the south-west corner of the
datapath region, mirrored, with its pins toward the datapath. The macros
obstruct only M1 to M4, so the wires of both leave on M5 to M7 over the
neighbouring macro. No fill path binds: in run 07_corridor the worst setup
slack into a fill SRAM is +65 ps and out of one +350 ps (slow corner), and the
worst hold slack into one +55 ps (fast corner).

The four tag SRAMs (5.51 x 11.2 um) stand in two columns of two above the
keep-out, the west column mirrored, with the compare logic in the channel
between them. The columns sit under M9 strap pairs. All macros keep their M4
pins on horizontal tracks and sit a few microns clear of the core edge. Row
segments shorter than 14 um, between macros or between a macro and the
keep-out, are removed, because they would get no tap.

Data flows west to east. The AHB slave and crossings sit on the west edge, the
AXI and walker logic in the north middle above the keep-out, the lookup and
retire around the tag columns, and the decode, multiply-adds and output
register in the east region. A script of the team's places every register from the data macros'
outputs to the output port in bit-ordered columns. It runs on each netlist and
fixes the registers (FIRM) before the logic is placed. No such register may be
off its site after routing. The script finds the registers by tracing the
netlist forward from the ``rd_out`` pins of ``u_data0`` to ``u_data3`` and
backward from ``rs_data`` and ``rs_valid``, through logic and registers but not
through clock, scan or tie pins. A register reached both ways is on those paths.
The other registers behind the same clock gates (the tile origin and the last
flag) complete the pipeline words and are placed with them.

.. list-table::
   :header-rows: 1
   :widths: 12 36 52

   * - column
     - registers
     - position
   * - data
     - data registers
     - beside each data SRAM in the channel it faces, at the height of the
       register's ``rd_out`` pin
   * - 3
     - decode operands
     - 3 um east of the data SRAMs
   * - 2
     - rebase stage 1
     - at even steps between columns 3 and 0
   * - 1
     - setup register and output buffer
     - at even steps between columns 3 and 0
   * - 0
     - output register
     - 0.54 um inside the east edge, filled westward

A register's column is the fewest registers after it on the way to the port.
Its height is that of the ``rs_data`` pin that its loads reach through the
fewest cells, not counting buffers and inverters. Where its loads reach several
bits it takes the median of their heights. A multiplicand or a broadcast
operand such as the tile origin therefore stands among the multiply-adds that
it feeds, and its buffer tree runs up and down the column from there. The one
pass-through register that it also feeds gets the long wire, on a path with
most of a cycle to spare. The decode stage keeps one copy of the tile origin
per edge or plane, so each copy spans only its own field. Beside ``u_fill1``
the macro covers the lines of columns 2 and 3, and there all columns share the
row from the macro's east side to the edge, the deeper ones to the west.

No register on these paths is left to the placer, whatever its fan-out, and no
class of register is excused. The trace finds no control register on them,
because the valid bits and ``advance`` reach the port but are not reached from
the data pins. The check traces the placed or routed database by itself. It
fails on any such register that is not FIRM or LOCKED, is missing from the
placement table or has moved from its recorded site, or stands outside these
limits:

* A data register lies within 0.6 um of its pin's height and in the half of
  the 18 um channel next to its macro. The pins are 0.288 um apart on 0.27 um
  rows, so now and then two share a row and one register takes the next.
* A column register lies within 9 um of its line, half the column pitch of
  about 18 um, or in the shared row beside ``u_fill1``.
* A column register lies within 2 um of its pin's height, because the four
  flops of a bit may move up to six rows when their row is full. Where its
  loads reach several bits, it may stand anywhere between the lowest and the
  highest, because timing repair remaps the logic behind it and so moves the
  median.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 50 12 26

   * - edge
     - ports
     - pins
     - length per pin
   * - north
     - ``m_axi_`` (315), ``tc_`` (66)
     - 381
     - 0.54 um
   * - east
     - ``rs_`` in ``rs_data`` bit order
     - 546
     - 0.192 um (pitch)
   * - west
     - ``ahb_`` (82), clocks and resets (4), scan (26)
     - 112
     - 1.17 um
   * - south
     - none
     - 0
     -

The length per pin is the edge less 2 um at each corner, and on the north
edge less the 5.104 um kept free at the corridor, over the number of pins.
The east pins stand on M4 at one fixed pitch of four M4 tracks (0.192 um),
centred on the edge, from y 15.468 um. ``rs_data`` runs in ascending bit order from ``rs_data[0]`` at the south
end, and ``rs_valid`` and then ``rs_ready`` sit above ``rs_data[543]`` at the
north end. The bit-slice columns take their heights from these pins.

The north edge carries every ``m_axi_`` and ``tc_`` port, on M5, and the west
edge the ``ahb_``, clock, reset and scan ports, on M4. No north pin lies in
x 79.042 to 84.146 um, the span of the sensor corridor and half a micron on
each side, so that the top's wires turn into the corridor clear of the pins'
own spacing. For release 1.0 the pin placer chose the order within these two
edges from the logic behind the pins. Those positions are now frozen: the
floorplan script places every signal pin, east pins included, from
flow/pins.csv, which flow/pin_table.py generated from release 1.0's pin
order file and routed layout, and the floorplan check fails on a pin that
differs from the table. A later netlist therefore cannot move a pin.

Power grid and layers
~~~~~~~~~~~~~~~~~~~~~

The grid runs on M8 and M9, with stacked vias down to the M1 and M2 rails.
One M9 VDD and VSS strap pair runs over each data register channel, so the
rails under the fixed registers are fed from both nets. Signals stay on M1 to
M7.


Sizes and margins
-----------------

Flops and scan
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - group
     - flops (estimate)
   * - datapath with the output buffer
     - 4,750
   * - retire queue
     - 830
   * - tile queue and extraction
     - 860
   * - cache state (256 valid, 192 pseudo-LRU)
     - 450
   * - R input buffer (2 x 266)
     - 540
   * - other control
     - 1,000
   * - total
     - 8,430

Twelve chains of at most 800 flops hold 9,600 flops. We keep the design below
9,000, which leaves 600 flops for growth, and at 8,500 the chains balance at
about 710 flops. Six flops stay off the chains (the four asynchronously cleared
port flops and the two of the core reset synchronizer). A full load at 100 MHz
takes 800 x 10 ns = 8 us. The measured count is recorded in runs/.

Timing
~~~~~~

The setup corner is SS (0.63 V, 100 C) with 5% OCV on data and on the clock
paths below the last common point. Hold is checked at FF as well, with 8 ps of
uncertainty. For a ``clk`` stage:

* period 1,000 ps, less 30 ps uncertainty and about 25 ps setup, leaves 945 ps,
* the derate stretches clock-to-output and logic by 5%, so 945 / 1.05 = 900 ps,
* the unshared clock paths, taken as about 140 ps on each side, are derated
  late at launch and early at capture, which costs 2 x 7 = 14 ps,
* so a register-to-register stage has 900 - 14 = 886 ps for clock-to-output
  and logic.

After an SRAM read the macro's clock-to-output of about 240 ps, with the 10%
derate that sign-off applies to typical-only views, replaces the register's.
That leaves (945 - 240) / 1.05 - 14 = 657 ps (estimate, typical-only SRAM
views). ASAP7 simple gates take roughly 20 to 35 ps at SS, so we keep each
stage to about 12 to 15 levels. The expected long paths are the 512-bit
transport from the data registers to the decode column, the rebase adders and
the AXI and rasterizer handshakes.

The port budgets are input and output delays within the clock period:

.. list-table::
   :header-rows: 1
   :widths: 20 12 16 16 36

   * - interface
     - clock
     - input / output delay
     - left inside
     - we use
   * - ``m_axi_``
     - ``clk``
     - 550 / 500 ps
     - 376 / 448 ps
     - at most 300 ps of logic after an input
   * - ``tc_``
     - ``clk``
     - 400 / 400 ps
     - 519 / 543 ps
     - at most 450 ps of logic after an input
   * - ``rs_``
     - ``clk``
     - 400 / 350 ps
     - 519 / 590 ps
     - at most 450 ps of logic after an input
   * - ``ahb_``
     - ``hclk``
     - 1,100 / 1,100 ps
     - 1,238 / 1,262 ps
     - registered at both ends

An input has (period - input delay - uncertainty - setup) / 1.05 and an output
(period - output delay - uncertainty) / 1.05, with 75 ps of uncertainty on
``hclk``. The figures assume ideal clocks at the port registers. The margin we
keep covers the port wire and the clock tree's insertion delay. Every output
is driven by a register and no combinational path runs from an input port to an
output port.

About 1,200 SRAM input pins (4 x 138 + 2 x 264 + 4 x 29 = 1,196) need about
50 ps of hold (estimate, typical-only SRAM views). The clock tree reaches the
SRAMs slightly ahead of their launching registers, which also helps the read
paths, rather than adding thousands of delay cells.

SLVT cells are used only where the slow corner needs them. Their share must
stay at or below 25% of cells by the project's own count, and LVT is free.
The block has about 40,000 placed cells at ``NUM_MAD`` = 10. The plan's
50,000 was an estimate made before synthesis. The first synthesis gave 33,051
cells (run 01_trial_synthesis), because the multiply-add products are narrow
(24 or 32 bits by 8) and most of the block is registers (9,078). Taps and
repair buffers brought the first placement to 39,663 cells (run
02_first_placement). Measured cell counts, slack and utilization are recorded
in runs/.

IR drop
~~~~~~~

The static drop must stay within 3% of the supply on each rail, VDD and VSS
separately, measured from the block's M9 straps. At the 0.7 V of the typical
corner that is 21 mV. The analysis takes 1.5 mW for each fakeram_256x128 and
fakeram7_64x256 and 0.3 mW for each fakeram7_64x21, so the macros add
4 x 1.5 + 2 x 1.5 + 4 x 0.3 = 10.2 mW to the standard cells' power from the
workload run. The measured drop is recorded in runs/.


Verification plan
-----------------

A bit-exact model computes each setup from the records, tile and fixed-point
formats above. The testbench ``tb/pfu_tb.sv`` (top ``pfu_tb``) is written from
this specification and doc/interface.rst, checks each setup and its order
against the model, and checks the port protocol rules. Its memory model follows
the AXI reset rule and can return reads late, out of order, interleaved and
with errors. Each run ends in ``BENCH PASS``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - run
     - covers
   * - ``+test=hits``
     - hit streams after warm-up, one setup per cycle, last-in-tile flags,
       tiles of count 0
   * - ``+test=misses``
     - misses with out-of-order, interleaved and error returns, error counter
       and STATUS.RERR, data used as returned, cases ``release_early`` (beat 1
       of a block used only in beat 0 held back) and ``no_list_cap`` (every ID
       a miss while list blocks fill their share) and ``held_list_block`` (a
       list block held back while another read's first beat arrives)
   * - ``+test=backpressure``
     - backpressure on every port, including ``rs_ready`` dropped in the cycle
       after a hit read and after a miss read
   * - ``+test=epoch``
     - epoch writes with tiles queued and list reads outstanding, two writes in
       a row during a drain, a RECORD_BASE write in the take cycle, new-pass
       tiles after PENDING clears
   * - ``+test=core_reset``
     - ``rst_n`` alone in mid-traffic, transfers offered in the cycle of
       assertion and in the first cycle after release, values kept across it,
       cases ``stale_ways`` (the cache is empty after a core reset) and
       ``reset_at_adoption``
   * - ``+test=fabric_reset``
     - ``hresetn`` alone in mid-traffic and during a drain, an AHB access in the
       first cycle after release
   * - ``+test=workload``
     - sustained hits at 200 cycles of list latency, tiles of 32 IDs or more
       with unaligned 34-ID lists, prints ``FIGURE hit_setups_per_kcycle N``
       (1,000 required) and gives the activity for power
   * - ``+test=short_tiles``
     - short tiles at 200 cycles of list latency against the lower rate above
   * - ``+test=review``
     - cases ``evict_forward``, ``same_id_twice``, ``fixed_point``,
       ``hit_behind_own_miss`` and ``nummad_latency``
   * - ``+test=ahb``
     - registers, reset values, read after write, counters, unmapped addresses
   * - ``+test=random +seed=1``
     - random tiles, IDs, latencies, backpressure and pass changes
   * - ``+test=random +seed=2``
     - as seed 1 with another stream

The hit latency bound is checked in all runs on hits that have no earlier miss
and no backpressure. The testbench also runs at ``NUM_MAD`` = 5 through the
Makefile (``make bench NUM_MAD=5``), and the backpressure run is repeated in
gate-level simulation.

Other checks:

* a scan shift simulation through all twelve chains,
* a short four-state simulation in which no control output is unknown after
  reset,
* two protocol models run by ``make model`` (see Protocol models),
* equivalence of each netlist to the RTL, and the sign-off checks.

Surviving mutants
~~~~~~~~~~~~~~~~~

The sign-off mutant check passes, and two drawn mutants survive every run. We
hold that neither can be seen at the ports. The first now has a unit test of
its own, the second rests on the argument and the bench case below.

* The reset of the pseudo-LRU bits (``u_tag_lookup.plru``) is lost. The bits
  choose a victim only when all four ways of a set are valid. A core reset
  clears the valid bits, and a way becomes valid again only through an
  allocation, which touches that way at the same edge. By the time all four
  ways are valid, one way of each pair has been touched, so all three bits have
  been rewritten since the reset. ``make plru-test`` runs the tag lookup alone
  against a reference whose valid and PLRU bits clear at the core reset, with
  random IDs on few sets, core resets in traffic and during pass changes, and
  epoch sweeps. Every victim taken from the PLRU bits must come from bits that
  lookups have written since the last reset and must equal the reference's
  choice. A run checks about 16,000 such victims over all 64 sets. The mutant
  passes these checks, which confirms the argument, and fails the comparison
  of each set's PLRU bits with the reference in the first cycle after a reset,
  which ``make plru-test-bad`` requires.
* ``u_cdc.cfg_adopted`` loses its ``rst_core_n`` and ``cfg_pending`` terms. An
  adoption whose ``cfg_done`` meets the assertion of the core reset is then
  acknowledged although the reset has discarded it. The pull raised by the
  reset makes the fabric side send the current values again and the core
  adopts them, as it would have by taking the held request again. PENDING
  stays 1 throughout, and the core ends with the values software reads back.
  The case ``reset_at_adoption`` of the core_reset run asserts ``rst_n`` at
  each offset around the adoption and shows no difference.

Protocol models
~~~~~~~~~~~~~~~

Two Murphi models check where requests meet on one resource, each at the
smallest size at which they collide. The message model covers the list and
fill reads on the AXI channel with their fill entries and the retire order.
The pipeline model covers the lookup pipeline cycle by cycle, with its tag
update ahead of the data install. model/murphi/README.rst gives their sizes,
state counts and run times, and ``make model-counterexamples`` runs the
variants that must fail.

.. list-table::
   :header-rows: 1
   :widths: 18 44 38

   * - variant
     - failure found
     - bench case
   * - ``no_forward``
     - without forwarding, one ID twice in a row leaves two valid ways with
       its tag
     - ``same_id_twice`` in the review run
   * - ``no_replay``
     - with forwarding but neither replay nor masking, a lookup right behind a
       miss matches the old word of the evicted way and reads another ID's
       record
     - ``evict_forward`` in the review run
   * - ``no_same_index``
     - a hit issued right after its own miss reads the data SRAMs before the
       install
     - ``hit_behind_own_miss`` in the review run
   * - ``release_early``
     - a list block freed once its IDs are out leaves its entry with beat 1
       still due, and a new read takes the ARID
     - ``release_early`` in the misses run
   * - ``no_list_cap``
     - with no list share, list blocks take every entry and a miss of the
       oldest block waits forever
     - ``no_list_cap`` in the misses run

Writing the models fixed these points, which the sections above state:

* a list block keeps its entry until its last beat, and IDs may leave from
  beat 0 early, but only from the oldest block,
* deadlock freedom needs one entry outside the list share, so the limit of 32
  is a throughput choice,
* a list read and a miss allocated in one cycle must get different entries,
  hence the lowest free entry for misses and the highest for list blocks,
* fills before list reads on the AR channel is a latency choice that no check
  depends on,
* a lookup starts only when a retire queue place and a fill entry are sure,
  so the compare never stalls,
* the sweep clears only valid bits, and a way of an old epoch counts as valid
  for the victim choice,
* the same-index rule holds back hits only.

The models left open whether a lookup that matches the old word of the way
being written is replayed or the old word is masked. The RTL masks it, and
the pipeline_masked run (``FORWARD`` = 2, ``REPLAY`` = 0) shows that scheme
correct. The pipeline, pipeline_deep and pipeline_two_sets runs check the
replay scheme, which the RTL does not use, so only pipeline_masked, at one set,
covers the design as built.

The models leave out the following:

* the message model treats the R input buffer, the fill SRAM port and
  ``rready`` as one atomic write per beat, and has no error responses and no
  core reset,
* the pipeline model has 2 ways with a one-bit pseudo-LRU, one or two sets and
  two epochs, runs the sweep as one step and has no counters,
* in the pipeline model fills complete and the walker offers IDs in any cycle,
  and the datapath appears only as ``issue_ready`` and the install delay,
* the message model allocates one fill entry at a time, so the separation of
  a miss and a list read in one cycle is not checked.


RTL freeze
----------

The RTL is frozen as of commit a428e45, the last commit that changed rtl/.
Every bench run passes on it, coverage from all runs together is 100 % of
lines and branches, 29 of 30 drawn mutants and 19 of 20 control mutants are
caught, and the first ``make signoff`` on it gave SIGNOFF PASS (runs/06).
Coverage joins the CI checks from the freeze on. A later change to the RTL
needs a reason from a report, a review or a failing test, named in its commit.

The outline at freeze is a core of 213.408 x 133.380 um in a die of
215.568 x 135.540 um (1.6 to 1 on the core). The locked limits hold it as a
goal on the die area of 29,100 to 29,300 um^2, and the floorplan script keeps
it fixed.
