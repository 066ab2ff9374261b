Inishbofin-PFU design review
============================

The plan was reviewed against the requirements before any design work, by
engineers who had no part in it and had only the requirements and the plan.
They worked concrete cases through it by reading and arithmetic and ran no
flow. Every finding below came with its failing case, and the plan was changed
for each before the RTL was written. The runs named in the last column are the
testbench runs of the specification's verification plan, with their review
cases, the protocol model runs of model/murphi/README.rst and the layout
stages of the Makefile.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - ID 133 misses in set 5 and evicts way 2, which holds ID 69. The next
       lookup, ID 69, read the tags before the tag write, hits way 2 and later
       gets record 133. One ID twice in a row misses twice and leaves two ways
       with its tag.
     - serious
     - The compare forwards the previous lookup's allocation and uses it in
       place of the old tag word of the way being written, which masks that
       word. Valid and pseudo-LRU bits update at the compare edge. The lookup
       that would read the tags at the tag write starts a cycle later. This
       masking replaces the replay that the plan first had, and no lookup is
       repeated.
     - review run, cases ``evict_forward`` and ``same_id_twice``. Model run
       ``pipeline_masked``, with the variants ``no_forward`` and
       ``no_replay`` failing.
   * - 2
     - A read issues at one edge and the stage enable falls at the next. The
       SRAM output is valid for one cycle only, so the record is lost.
     - serious
     - A read issues only when the next edge's enable is known from registered
       state. The output buffer has three entries. Read data is captured in the
       cycle after the read.
     - backpressure run (``rs_ready`` dropped after a hit read and after a
       miss read), on RTL and in gate-level simulation
   * - 3
     - A = 1.0 (raw 256), B = 0, tile X = 1. An edge product shifted by 4 gives
       0.0625 instead of 16.0.
     - serious
     - Edge products are shifted by 12 and plane products by 4.
     - review run, case ``fixed_point`` (C' = 1,048,576), against the
       testbench's model built from the fixed-point formats
   * - 4
     - A list buffer of 8 beats per tile gives 0.70 setups per cycle on 2-ID
       tiles at 20 cycles of latency, and long lists fall below 1.0 above 56
       cycles.
     - serious
     - List blocks land in fill entries, the tile queue holds 8 tiles, and the
       specification states full rate at 200 cycles for tiles of 32 IDs or
       more and the lower rate for shorter tiles.
     - workload run (``FIGURE hit_setups_per_kcycle``) and short_tiles run
   * - 5
     - At ``NUM_MAD`` = 5 the walker still extracts one ID per cycle, so hit k
       of a run leaves 8 + k cycles after its lookup.
     - serious
     - At ``SETUP_CYCLES`` = 2 the walker extracts one ID every second cycle.
     - review run, case ``nummad_latency``, with the testbench also run at
       ``NUM_MAD`` = 5
   * - 6
     - An epoch write arrives while a list read is outstanding and the retire
       queue is empty. The sweep runs, and the old tile is looked up in the new
       pass with the new record base.
     - serious
     - The sweep waits until the tile queue, walker, lookup stages and retire
       queue are empty and no read is outstanding.
     - epoch run (tiles queued, list reads outstanding)
   * - 7
     - A second epoch write during a long drain, or a fabric reset that returns
       the payload to 0, makes the core sweep one value and adopt another. A
       RECORD_BASE write in the take cycle is torn.
     - serious
     - The payload is frozen while the request is high. Later writes wait with
       a resend bit. The core copies the payload once.
     - epoch run (two writes during a drain, write in the take cycle),
       fabric_reset run (reset during a drain)
   * - 8
     - ``rst_n`` falls mid-cycle with ``tc_valid`` and ``tc_ready`` high. A
       synchronous reset leaves ``tc_ready`` high at the next edge and the
       command is dropped. A synchronizer on ``hresetn`` holds the AHB slave in
       reset for two cycles after release, so the first write is lost with an
       OKAY response.
     - serious
     - The core reset clears ``tc_ready``, ``m_axi_arvalid``, ``m_axi_rready``
       and ``rs_valid`` asynchronously. The AHB registers reset on ``hresetn``
       itself.
     - core_reset and fabric_reset runs (transfers in the cycle of assertion
       and the first cycle after release)
   * - 9
     - A core reset with fills and a list read outstanding. After release the
       old list beats arrive on a reused ARID and are taken as the new tile's
       IDs.
     - serious
     - ``rst_n`` is the ARESETn of the AXI interface, so the interconnect port
       resets with it. The integration notes state the rule.
     - core_reset run with a memory model that drops its reads on reset
   * - 10
     - A fill SRAM over a data pair with a 10 um junction needs 144.8 um of a
       141 um core.
     - serious
     - The junction is a 2 um halo with no rows, so the stack needs 137 um.
       Below that the fill SRAMs move below the keep-out and to the datapath
       region.
     - floorplan stage, whose report gives the core height and the
       arrangement
   * - 11
     - A 10 um pair channel leaves 6 um rows with no taps under the fixed data
       registers, and its rails are fed only if M9 straps of both nets happen
       to fall inside it.
     - serious
     - 18 um channels with an M9 VDD and VSS strap pair over each. Row segments
       shorter than 14 um are removed.
     - tap check of the early sign-off stage (``make early``), grid report of
       the floorplan stage
   * - 12
     - The tap step removes rows only under macros, so about 50 taps and 104
       rail segments fall inside the keep-out, which is closed to cells and to
       M1 to M4.
     - serious
     - Rows are cut at the keep-out before taps and the grid are built.
     - floorplan check stage (``make check-floorplan``, no instance and no M1
       to M4 shape inside the square)
   * - 13
     - The 970 ps stage budget left out the 5% derate, so a 930 ps path fails by
       about 45 ps.
     - medium
     - Budgets of 886 ps per stage and 657 ps after an SRAM read.
     - SS timing report of the placement stage

The review also checked and found sound the plan's 8-cycle hit path at
``NUM_MAD`` = 10 (the RTL needs 7), in-order install for hits two or more
lookups behind a miss, the epoch sweep against wraparound, deadlock freedom
with every buffer full, the ARID and ordering scheme, the field and sum widths,
pin counts per edge, macro areas, the 512-bit transport delay and the static
drop through rails and via stacks.


Further cases
-------------

A second reading of the plan, together with the design decisions that extend
it, raised five more cases (a to e), and the protocol models two more (f and
g). They were fixed in the same way.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - a
     - A hit issued in the slot right after its own miss's issue reads the data
       SRAMs before the install write two edges after the miss, and gets the
       old record.
     - serious
     - A hit to the same set and way does not issue in the slot after its
       miss's issue.
     - review run, case ``hit_behind_own_miss``
   * - b
     - AHB never waits on the core, so tiles of a new pass can reach the core
       before it sees the new epoch and record base, and run with the old
       ones.
     - serious
     - STATUS.PENDING is set by the write and cleared on adoption. Software
       waits for it to read 0 before sending tiles of the new pass.
     - epoch run
   * - c
     - A core reset alone loses the core's copy of the programmed epoch and
       record base, while software still reads them back.
     - serious
     - After every core reset the core pulls the current payload and keeps
       ``tc_ready`` low until it is adopted. After a fabric reset the fabric
       side sends its reset values.
     - core_reset and fabric_reset runs
   * - d
     - The core reset clears ``rs_valid`` and ``tc_ready`` asynchronously. A
       tiling engine or rasterizer that keeps running sees them change between
       its clock edges.
     - serious
     - Integration rule that the tiling engine's and rasterizer's logic facing
       the block resets with ``rst_n``, stated in doc/interface.rst and
       doc/integration.rst.
     - core_reset run, whose tiling engine and rasterizer models reset with
       ``rst_n`` and fail on ``tc_ready`` or ``rs_valid`` high while it is
       low
   * - e
     - Sixteen list blocks hold four unaligned 34-ID tiles, 136 IDs, which
       cannot cover 200 cycles of list latency at one hit per cycle.
     - serious
     - List blocks may hold up to 32 fill entries, enough for eight such tiles.
     - workload run with unaligned 34-ID lists
   * - f
     - A list block whose tile uses only beat 0 is released once its IDs are
       out. A new read takes the entry, and its ARID, while beat 1 of the old
       read is still due (model variant ``release_early``).
     - serious
     - A list block keeps its entry until both beats have arrived.
     - model run ``axi``, with the variant ``release_early`` failing. Misses
       run, case ``release_early``, whose memory model holds beat 1 back and
       fails on an ARID reused while outstanding.
   * - g
     - With no list share, list blocks take every fill entry. The first ID of
       the oldest block misses and waits for an entry that is never freed
       (model variant ``no_list_cap``).
     - serious
     - List blocks hold at most 32 entries, and a lookup or list read needs
       at least four free entries.
     - model runs ``axi`` and ``axi_four_entries``, with the variant
       ``no_list_cap`` failing. Misses run, case ``no_list_cap``.

Any later change to the architecture gets the same review before it is made,
and its cases are added here.

Floorplan of the frozen outline and the sensor corridor
-------------------------------------------------------

Freezing the outline and opening a corridor from the keep-out to the north
edge changed the floorplan, so it was reviewed in the same way, with only the
requirements, the specification and the floorplan script in hand, by reading
and arithmetic. The review raised twelve findings (h to s). Those that needed
a change were fixed before run 07_corridor; the others are answered here.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - no.
     - finding
     - severity
     - decision
     - covered by
   * - h
     - The outline's 1.6:1 and the keep-out hold for the core, while the die
       is 1.59:1. Taken on the die, the keep-out would start 0.39 um further
       west and end 0.35 um further north.
     - must fix
     - Kept on the core, which holds the rows. The specification (Outline)
       and doc/integration.rst now say so and give every box in die
       coordinates.
     - text only
   * - i
     - The keep-out was rounded to the nearest row, so its top edge stood
       27 nm below the exact square's.
     - must fix
     - Each edge is rounded outward. The top edge moved from 87.750 to
       88.020 um, and the corridor starts there.
     - floorplan check rule ``keepout_square``
   * - j
     - The corridor took its position from the west tag column, which follows
       the strap pitch and the macro sizes, so it could move unseen.
     - must fix
     - The corridor is a fixed box (x 79.542 to 83.646 um) in the floorplan
       script, the floorplan check and the abstract check. The script stops
       if a macro stands in it.
     - floorplan check ``corridor_*`` rules, abstract check
   * - k
     - Nothing said how the LEF abstract shows the keep-out and the corridor.
       As obstructions they would close both to the top.
     - must fix
     - The abstract is written with both open on M1 to M4, and the top checks
       DRC against the block's GDS (specification, Sensor corridor).
     - abstract check and its bad input
   * - l
     - The corridor's 32 signals, supply pair and 0.1 mA are assumptions with
       no source, and the entry may not face the sensor's pins.
     - should fix
     - Open. The requirements give no pin list or current for the sensor and
       monitor. The assumptions stand in the specification and in
       doc/integration.rst, which asks the top to confirm them.
     - not covered
   * - m
     - The routing cost of the corridor was not worked out. With the keep-out
       and the SRAM row it forms a wall on M1 to M4 from south to north.
     - should fix
     - Measured: global routing finishes without overflow, and detailed
       routing without violations, in run 07_corridor (runs/).
     - run 07_corridor
   * - n
     - The fill SRAMs' pins face the pinless side of ``u_data1`` and the
       datapath, not the channels of the quarters they hold.
     - must fix
     - Kept. The macros obstruct only M1 to M4, so the wires leave on M5 to
       M7 over the neighbour, and no fill path binds (+65 ps setup into a
       fill SRAM, +350 ps out of one, +55 ps hold). The script's comment was
       wrong and is corrected.
     - run 07_corridor timing reports
   * - o
     - The Macros section and the script still described the stacked
       arrangement, which the frozen core cannot take.
     - should fix
     - The stacked branch is removed from the script, which stops if the core
       could take it, and the section describes the split arrangement.
     - text and script
   * - p
     - The per-pin lengths were those of the planned 226 x 141 um outline, and
       the north and west pin order follows each netlist.
     - should fix
     - The table is recomputed. The pin order file of the release fixes the
       positions for the top, and a netlist that moves a north or west pin
       changes the interface. From release 1.1 on, the floorplan places
       every pin from the committed table flow/pins.csv.
     - hand-off pin order check, pin rule of the floorplan check
   * - q
     - Utilization leaves out the corridor but not other areas without rows,
       and with 8,977 um^2 of macros it says little about cell density.
     - should fix
     - The definition stays as the requirements give it. The floorplan
       report adds the standard cells over the rows' own area.
     - floorplan report
   * - r
     - "No M1 to M4 shape" in the keep-out and corridor rests on the row cuts
       alone.
     - should fix
     - Already checked: the floorplan check looks for instances, rows, wires,
       vias, supply shapes and pins of the block on M1 to M4 in both boxes,
       in CI on the placed design and in ``make signoff`` on the routed one.
     - floorplan check and its bad input
   * - s
     - Which of the four instances holds the sensor, which orientations the
       top may use and what the corridor's mouth faces are not stated, and
       coupling between the block's M5 to M7 and the top's corridor wires is
       in neither extraction.
     - note
     - doc/integration.rst states that every instance has the keep-out and
       corridor, that a mirrored instance moves the mouth with it, and that
       the top extracts its corridor wires with the block's layout.
     - text only



ECO 1: error count clear
------------------------

The plan for ECO 1 (doc/eco1.rst) and the 1.1 specification of the clear
were read before any of its RTL, by a reviewer who had only the requirements,
the specification and the plan. The reviewer worked the crossing and its
collisions cycle by cycle in both clock domains. Every finding came with its
failing case, and the plan and specification were changed for each before the
RTL was written.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - e1
     - A second clearing write lands after the first handshake has ended
       and a snapshot request has started. The first rule armed that snapshot
       and let its load end the hold, so reads showed beats counted before
       the second clear edge. A snapshot load at the edge that ends the write
       had no stated priority either.
     - serious
     - The hold ends at the load of the first snapshot requested after the
       last handshake ended, with no write since. A write clears
       ``clear_armed`` and wins over a snapshot load at the same edge.
     - bench case ``clear_back_to_back`` (second write at every offset),
       mutants of the arm and load terms
   * - e2
     - A fabric reset cuts a handshake short. If ``clear_hold`` kept its
       value, no handshake would end, nothing would arm, and ERROR_COUNT
       would read 0 for ever while the core counts.
     - medium
     - The reset of every new register is stated. The five fabric control
       registers reset to 0 on ``hresetn``, the synchronizers and
       ``clear_ack`` have no reset.
     - bench case ``clear_fabric_reset`` (reset at several offsets), four-state
       reset check of the 1.1 RTL and netlist
   * - e3
     - ``u_cdc`` sits among the fabric flops, so "the nearest chain" could put
       a ``clk`` flop between two ``hclk`` flops of chain 0, a crossing in
       shift without a lockup latch. Chain lengths were not stated.
     - medium
     - New flops are stitched behind the nearest flop of their own clock, on
       an ungated clock net, never behind a first synchronizer stage. Chain 0
       grows from 756 to 766 flops, below 800.
     - ECO stage report, scan shift simulation of the ECO netlist with
       ``hclk`` early and late
   * - e4
     - The nearest register's clock net can lie behind a clock gate, which
       would clock a synchronizer only while the gate is open. A new sink
       also moves the arrival at every flop on that net, and hold repair
       limited to new nets could not fix an old path.
     - medium
     - The ECO stage takes only a net with no clock gate up to the clock port
       and fails otherwise. Hold is repaired on every endpoint, with the old
       cells held in size and place, so repair can only add buffers.
     - ECO stage, sign-off slack and clocks checks of ``pfu_eco1``
   * - e5
     - The plan's ``nets_rerouted`` bound was a placeholder, and a trial
       without new flops would not cover chain and clock nets.
     - medium
     - The bounds are stated from an identity trial (2,044 nets rerouted,
       656 cells added) with room for the ten registers' chain, clock and
       boundary nets: 2,800 nets and 900 cells.
     - goals of ``pfu_eco1``
   * - e6
     - The stated timings were loose. The clear edge is the third or fourth
       ``clk`` edge, "within 32 hclk cycles" had one cycle of margin against
       a worst case of 31, the 3-cycle bound ignored a request that waits
       for settling or an earlier handshake, and no clock ratio was given.
     - minor
     - The specification builds each bound from its parts, the interface
       gives 40 ``hclk`` cycles (48 after a fabric reset) with its
       conditions, and ``clk`` must be at least as fast as ``hclk``.
     - bench cases ``clear_reads`` and ``clear_fabric_reset``
   * - e7
     - Two rows contradicted the clear (RERR after an error snapshot, and a
       read in a write's data phase returning the written value), and no
       outcome was given for ``rst_n`` falling mid-handshake or for
       ``hresetn`` low at the edge that ends the write.
     - minor
     - Both rows are qualified and the missing outcomes added.
     - bench cases ``clear_core_reset`` and ``clear_fabric_reset``
   * - e8
     - The verification plan had no run for the clear.
     - medium
     - The ``ahb`` run takes the clear cases, one for each row of the Error
       count clear table.
     - ``+test=ahb``

Release 1.2: the 1.1 GHz grade
------------------------------

The plan of the 1.1 GHz grade (doc/speed_1g1.rst, as committed with run 11)
and the 1.1 specification were read before any 1.2 RTL, by a reviewer who had
only the requirements, the specification and the plan. The reviewer worked
through ordinary operation, the limits, errors, resets and pass changes, and
the budgets. Findings s1 and s3 concern the carry-save rebase, which run 12
later dropped at placement, so their fixes lapsed with it. Serious findings
have a bench run or a layout run that fails without the fix.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - s1
     - Adding only the low half of the carry-save pair in stage 1 puts a
       half-width carry-propagate adder behind the full-adder tree, so
       stage 1 gets deeper, not shallower.
     - serious
     - Register the whole sum and carry words (15 more flops) and add them
       in stage 2. Lapsed: the carry-save rebase was dropped.
     - run 12, attempt A (the whole pair registered), which failed at
       placement for another cause
   * - s2
     - At 909 ps the 200 ns list latency of the fabric is 220 cycles. With
       32-ID tiles the fill pipeline then gives about 992 setups per 1000
       cycles, not 1,000.
     - serious
     - The design point is stated in nanoseconds: full rate up to 182 ns
       (200 cycles) of list latency for 32-ID tiles, or tiles of at least
       35 IDs at 200 ns.
     - ``+test=workload`` at 0.909 ns (200 cycles, 1,000 setups per 1,000
       cycles). The locked bench has no latency argument, so the 220-cycle
       point is by arithmetic only.
   * - s3
     - The two rebase stages are clocked through separate clock gates, 41 ps
       apart in the 1.0 tree, which the carry-save budget did not count.
     - medium
     - With the 1.1 rebase kept, the tree's skew bound and the repair after
       it take the skew. Sign-off times the gated clocks.
     - sign-off slack of ``pfu_1g1``
   * - s4
     - A placement target of -45 ps overall lets one class fail by the whole
       margin while the tree and wires still cost more.
     - medium
     - Placement aims at no failing endpoint in any class, with the 45 ps
       as the most that the tree may take back.
     - run 12 (no failing endpoint after setup repair)
   * - s5
     - The fill SRAM address is muxed from three users with a select formed
       in the same cycle, and pays the SRAMs' 30 ps clock lead.
     - medium
     - Judged after the tree. A registered select or beat priority is the
       fix if it fails; removing the lead would cost hold buffers.
     - run 12 (+85.7 ps placed), sign-off slack of ``pfu_1g1``
   * - s6
     - At ``NUM_MAD`` = 5 the single multiply-add path of each pair is not
       changed by the plan and is hardened only at 10.
     - minor
     - Stated in the release notes. The bench runs at ``NUM_MAD`` = 5 at
       0.909 ns check function only.
     - ``make speed-bench``
   * - s7
     - The input budgets at 909 ps were not derived: about
       (909 - 550 - 30 - 25) / 1.05 = 289 ps for AXI inputs and 432 ps for
       the tile command and ``rs_ready``.
     - medium
     - The input slots load while ready is high, so ``m_axi_rvalid`` and
       ``tc_valid`` drive only the pointer and count flops.
     - sign-off slack of ``pfu_1g1``, ports class of run 12
   * - s8
     - The plan had no hand-off section: views at the new period, insertion
       delay per corner, power and drop.
     - medium
     - Hand-off views at 909 ps with their checks, and the integration
       notes give the top's changes.
     - ``make speed-checks``, doc/integration.rst
   * - s9
     - SLVT was to be reported only at the end.
     - minor
     - The SLVT share is reported at placement, after the tree and after
       routing.
     - run 12, run 13
   * - s10
     - About 1 % of spares adds some 0.2 points of utilization against a
       ceiling of 56 % that 1.0 reached within 0.5 points.
     - medium
     - The spares are counted in the floorplan check, and the routed figure
       is recorded.
     - floorplan check of ``pfu_1g1``
   * - s11
     - The third-stage argument must still hold: no fourth output buffer
       entry is needed for two stages, and the chains must stay under 800.
     - minor
     - The two-stage rebase stays, with 9,082 scan flops in chains of at
       most 757.
     - floorplan check (chain lengths)
   * - s12
     - The rebased widths (34 and 42 bits) must hold at the extremes of the
       coefficients, such as an edge constant of 0xEF90_0000_0000 or a
       plane constant of 0xF_E810_0000_0000.
     - minor
     - The 1.1 rebase and its widths are unchanged.
     - bench runs ``review`` and ``random``, as for 1.0
   * - s13
     - Slots that load while ready is high take whatever the port holds
       while valid is low, which may be X at the top.
     - medium
     - The four-state reset check drives X on ``m_axi_rdata``, ``m_axi_rid``,
       ``m_axi_rlast`` and ``tc_data`` while their valid bit is low and
       requires known outputs.
     - ``make xcheck`` in the 1.2 copy

Release 1.3: ECO 2
------------------

The plan of ECO 2 (doc/eco2.rst, as first written) and the 1.3 specification
and interface were read before the ECO's checks were settled, by a reviewer
who had only those and the requirements. The reviewer worked the counter
through the values around all ones with error beats in every cycle, clears and
both resets, recomputed the ten gates' function from the plan, and read the
timing, spare and metal-only claims. The logic of the ten gates was found to
give the RTL's next state in every case worked.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - e2-1
     - No check reached 0xFFFF_FFFF, so a matching pair of wrong RTL and
       wrong gating (a clear with a beat at all ones giving 0), or the RTL
       of 1.2 itself, would pass every listed check.
     - serious
     - A bench run preloads the core's counters by a force that is released
       after one edge, with the reference model loaded with the same value,
       and checks ERROR_COUNT and RERR over AHB: across bit 31, across the
       carries into bits 24 and 23, up to and at all ones with beats in
       every cycle, a clear from all ones, a clear with a beat at
       0xFFFF_FFFE, 0xFFFF_FFFF and 5, and the wrap of HIT_COUNT and
       MISS_COUNT. The final netlist is proved equal to that RTL.
     - ``make eco2-saturation`` (fails on the 1.2 line), mutants of the
       changed lines, sign-off ``equiv`` and ``rtl``
   * - e2-2
     - The interface said RERR stays 1 until a clear or a core reset, but
       reads lag by a snapshot, a fabric reset reads 0 until the first
       snapshot, and a core reset keeps the last snapshot.
     - medium
     - The rule is stated in terms of reads, with both resets and the lag.
     - interface, section Saturation
   * - e2-3
     - The plain detailed route may move neighbouring wires, clock nets
       among them, and neither the 400-net bound nor a layer comparison
       would name a moved clock net.
     - medium
     - An own comparison of the two DEFs fails if any net outside the
       touched ones changes its wiring. The ECO changed exactly the 22
       touched nets.
     - ``make eco2-route`` and its bad input (a clock leaf net changed);
       sign-off ``frozen`` (22 nets rerouted)
   * - e2-4
     - Hold was argued, not measured, although eleven existing nets are
       routed again.
     - minor
     - Hold is taken from sign-off at SS and FF.
     - sign-off ``slack`` of ``pfu_1g1_eco2``
   * - e2-5
     - A longer ``net2349`` raises its antenna ratio, and no diode may be
       added.
     - minor
     - The final stage counts antenna violations on the ECO database; it
       found none. The kit has no antenna rules in sign-off.
     - final stage report (``antenna violations 0``)
   * - e2-6
     - The software rule undercounted the beats lost to a read and clear.
     - minor
     - The rule counts from the sample of the snapshot that the read
       returns to the clear edge.
     - interface, section Saturation
   * - e2-7
     - The 1.3 interface gave the core clock as 1.1 GHz in release 1.2 only.
     - minor
     - Corrected to releases 1.2 and 1.3.
     - interface, Ports table
   * - e2-8
     - The rejected two-spare form as written inverted the error beat.
     - minor
     - The plan names the inverted beat on the AOI21's B input.
     - doc/eco2.rst, First form

Release 1.4: the compact outline
--------------------------------

The plan of the compact derivative (doc/compact.rst, as first written) was
read against the requirements and the 1.3 specification by a reviewer who had
only those, the plan, the committed pin and spare tables and the macros' LEFs.
The reviewer recomputed the outline, the macro coordinates on the row, site
and track grids, the pin pitches, the strap pitch and drop estimate, the
density table, the spare rule and the chain lengths, and ran no flow. The
outline arithmetic, the macro places, the grid, the scan chains and the
timing budgets were found sound.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - c1
     - The plan put 449 east pins 0.096 um apart and 97 pins 0.288 um
       apart, while the committed pin table had another split, and the
       table's header gave a pitch that its pins did not keep.
     - serious
     - One split is chosen and written by the generator, whose header now
       states the pitches of the pins it writes.
     - ``make compact-pin-table``; floorplan check ``pins``
   * - c2
     - At 0.096 um, 2.8 bits a row put 11.2 fixed flops (14.2 um) in each
       row of column 1's 17.4 um window, 82% before any logic.
     - serious
     - The east pins keep 1.0's 0.192 um beside the open rows and stand
       0.240 um apart beside ``u_data3``.
     - run 18_compact_trials (global route overflowed between columns 1 and
       0 at 0.096 um); routed run
   * - c3
     - Below 86.16 um the line of column 3 crosses the channel of quarters 2
       and 3, and the plan did not say where those decode registers go.
     - medium
     - The plan states the rule that the script and its check apply: in a
       row cut by ``u_data3`` every column takes the piece that reaches the
       east edge. No column register stands in the channel.
     - bit-slice stage table; ``check_bitslice`` (0 off)
   * - c4
     - ``u_fill1`` faced west, 52 um from the channel of its quarters, and
       both fill SRAMs' pins shared one 2 um slot.
     - medium
     - ``u_fill1`` stands in MY and faces the pinless side of ``u_data2``.
     - floorplan report; floorplan check ``macros``
   * - c5
     - The plan named no limits for the level, and the 1.0 limits (53%,
       1.6:1, keep-out) would fail it.
     - medium
     - The plan names ``signoff/pfu_compact.limits.toml``, the copy of the
       locked limits for this level.
     - sign-off ``lock``
   * - c6
     - The density table gave 72.1% placed for 6,110 um^2 of cells, which is
       71.8%.
     - minor
     - Corrected.
     - doc/compact.rst, Density
   * - c7
     - The spare text named the wrong tiles, and five groups in the two
       lowest tile rows stand at three places in the channels.
     - minor
     - The text names the groups that moved and accepts the stacking in the
       channels, with the reason.
     - ``make compact-spares-table``; ``check-spares``
   * - c8
     - "Any routing obstruction on M1 to M4" would match the SRAMs' own LEF
       obstructions.
     - minor
     - The rule counts only the block's own blockages and obstructions.
     - ``check-floorplan-bad`` of the copy
   * - c9
     - ``rs_ready`` stood 1.188 um from the north-east corner.
     - minor
     - The top east pin stands at 129.756 um, 2.0 um from the corner.
     - pin table; floorplan check ``pins``
   * - c10
     - Column lines 17.4 um apart with a reach of 9 um let the windows of
       neighbouring columns overlap.
     - minor
     - The script and its check hold a register within 8.6 um of its line.
     - ``check_bitslice`` (0 off)
   * - c11
     - The plan quoted layout figures although it comes before the layout.
     - minor
     - The figures come from the floorplan stage and the trials, which run
       18_compact_trials records.
     - runs/18_compact_trials.rst

Release 1.5: power recovery
---------------------------

The plan of the power recovery (doc/power_lp.rst, as first written) was read
against the requirements, the 1.3 specification and interface, the baseline
RTL and the power patch by a reviewer who had no part in it. The reviewer
worked hits, misses, installs, fill reads and writes, backpressure on
``rs_ready`` and on the R channel, tile commands, the retire queue and block
order grouping, scan shift through every gate, the core reset with the valid
and PLRU gates, four-state start-up of the gate latches, the epoch sweep, the
fabric reset and the budget arithmetic by hand and ran no flow. None of these
cases failed. The findings below concern the SRAM gates' timing, the spare
flops, the estimates and the checks.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - lp1
     - Each SRAM gate (ICGx2) drives its macro pin alone, about 83 ps at SS
       with a 155 ps transition, not the 20 to 30 ps the plan assumed. The
       flow aimed the first feed as for one buffer, so the macro pins of the
       first layout landed from 243 to 374 ps against an aim of 295 ps, and
       the lead that covers the SRAM inputs' hold was lost at some macros.
       The flow only reported the miss.
     - serious
     - The SRAM gates take the ICGx5 size and stand at the macro pin. The
       gate's clock input hangs on the tree net directly, the gate standing
       for the buffer, with three rounds of correction. The clock stage
       fails when a macro pin misses its aim by more than 20 ps.
     - ``flow/cts.tcl`` (cts_srams.txt); ``make clock-report``; sign-off
       ``slack`` and ``clocks``
   * - lp2
     - Spare flops with their clock pins tied low are unclocked registers.
       The placement stage's constraint check reported 52 unclocked pins
       (constraints clean 0), and the hand-off SDC check fails on any.
     - serious
     - The measure is dropped. The spare flops stay on the register tree as
       in release 1.2, for 0.06 mW of clock pins.
     - ``make lp-place``; hand-off views in ``make lp-checks``
   * - lp3
     - The plan called every gate enable a register output or a short cone.
       The retire queue's push comes through the issue logic, and the SRAM
       enables and the three port handshakes reach the gates, whose clock
       comes earlier than their banks'. No slack was given.
     - minor
     - The plan gives the clock gating setup slack of every new gate at SS
       and the hold of the port-fed banks at FF from the routed layout.
     - run 23_layout_lp; sign-off ``slack``
   * - lp4
     - Several estimates did not follow from the plan's own per-flop figures
       (register gating 3.38 mW by them, not 3.87), counts disagreed, and the
       new tree and hold buffers were not booked. The cell margin fell to
       about 1.4 mW.
     - minor
     - Each bank's estimate is its idle flop clocks a cycle times its own
       baseline energy per flop clock, and the counts come from the activity
       report. The measured saving of each measure stands beside it.
     - ``make lp-power-measures``; run 23_layout_lp
   * - lp5
     - The honesty note did not say that the total goal rests on the SRAM
       views: without the SRAM gates the plan reaches 57.9 mW.
     - minor
     - The note says so, and the figures that rest on typical-only views are
       marked as estimates in the plan, the release notes and the README.
     - doc/power_lp.rst; doc/release_notes.rst
   * - lp6
     - CI ran only the lock, design and bench checks of ``pfu_lp``, and
       nothing read the placement stage's constraint check of the copy.
     - minor
     - ``make lp-ci`` also places the copy, which fails on unclean
       constraints, and runs the early sign-off on it.
     - ``make ci``
   * - lp7
     - The plan named no document change, though the integration notes count
       eight clock gates, the specification has the SRAM clocks fed by the
       tree, and the spare notes need no clock wiring.
     - note
     - The integration notes, the specification of the copy and the plan
       give the gates, the SRAM clocks and the measures of release 1.5.
     - doc/integration.rst; the copy's doc/spec.rst
   * - lp8
     - Four mutants of the register gates (R slot on ``m_axi_rready``, tile
       slot on ``tc_ready``, output buffer on every push, block group
       without a grant) survived on a written reason alone.
     - minor
     - A gate audit bound into the bench stops a run when a register gate
       opens without its load or a macro sees an edge without its chip
       enable. The mutant run carries it.
     - ``make lp-gate-audit``; ``make lp-mutants``

Release 1.6: the data store on two macros
-----------------------------------------

The plan of release 1.6 (doc/memory_m8.rst, as first written) was read against
the requirements and the 1.5 specification by a reviewer who had no part in it.
The reviewer worked a hit, a miss with its install into both halves, a hit
after an install, the fill mux of each half, scan shift through the eight SRAM
gates, both resets in mid-traffic and the epoch sweep, and recomputed the kit
figures, the channel tracks, the read path at SS, the drop and the power
estimate. The reviewer read the first placement's reports and the log of a
first sign-off run, and ran no flow. None of the functional cases failed. The
read path from a data SRAM to its register uses about 82 ps of the 657 ps
budget of the specification.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - m1
     - The plan booked the data SRAMs' clock at 4 x 1.345 pJ x 0.476 =
       2.56 mW and left 5.35 mW to the write data pins. The views charge
       1.345 pJ on both edges, and the workload duty is 0.738, so the clock
       is 7.94 mW and the pins draw 0.07 mW. The estimate of 43.6 mW was
       2.6 mW high.
     - medium
     - The estimate is 3.97 mW for the two data SRAMs' clock and about
       41.0 mW for the block, with 4.0 mW of margin.
     - ``make m8-power-table``; sign-off ``goals``
   * - m2
     - The frozen check started from release 1.0's routed DEF, which names
       ``fakeram_256x128``. The 1.6 level reads only the views of its own
       macros, and the first sign-off run failed there.
     - serious
     - The check starts from 1.0's routed DEF less its four data SRAMs and
       their pin connections (``make m8-frame``), which keeps the outline,
       ports, pins and pin order.
     - sign-off ``frozen``
   * - m3
     - The plan said that the current per via stack stays that of 1.5. Each
       256x128 macro had two strap pairs over it, so 1.6 draws 1.43 mA a pair
       against 1.07 mA, 33% more.
     - minor
     - The plan gives both figures. The worst node is a standard cell.
     - sign-off ``ir``
   * - m4
     - The channel tracks were counted on 18.19 um, while the gap between the
       macros is 20.21 um, the strap stacks block some 64 to 92 tracks, and
       the walker reads 192 fill bits, not 256.
     - minor
     - The plan recounts supply (about 660 tracks) and demand (about 720
       wires). Its conclusion stands.
     - ``make m8-edge-congestion``; router violations 0
   * - m5
     - The 1.5 column of the power table added cell leakage twice.
     - minor
     - The row is removed.
     - doc/memory_m8.rst
   * - m6
     - The table gave the SRAMs' 218 ps as the delay at SS. The view is
       typical only, and sign-off derates it to about 240 ps.
     - minor
     - The table says so and marks the figure as an estimate.
     - sign-off ``slack``
   * - m7
     - The plan named no change to the integration notes, which still count
       eight gated SRAMs stepping 21.5 mW at a hit burst.
     - minor
     - The integration notes have a section on release 1.6.
     - doc/integration.rst
   * - m8
     - Small text faults: the global route cleared in its sixth extra pass,
       column 3 stands 2.81 um east of the channel, and the plan announced
       review rows before the review.
     - note
     - Corrected.
     - doc/memory_m8.rst

The review of release 1.5 (read at its records) raised four more points, which
release 1.6 answers.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - r1
     - Release 1.5 placed 2,627 hold buffers against 1,444 in its baseline,
       and nothing accounted for them by cause.
     - medium
     - ``flow/hold_report.tcl`` counts them by launch and capture group. The
       cause is scan links between the branches of two clock gates (1,186 of
       3,074 such links buffered). Release 1.6 stitches the flops of one gate
       together.
     - ``make hold-report``; run 25_layout_m8
   * - r2
     - The flow gave the SRAM clock pins at 276.0 to 306.1 ps, the clock
       report at 253.2 ps on average.
     - minor
     - The first is the clock stage's placement estimate, with the clock
       priced on M2 to M7; the second is routed and extracted. The 1.6 clock
       stage prices the clock on M4 to M7 as it is routed, and its report
       says that it is an estimate. The record gives the clock report's
       figure.
     - ``make clock-report``; run 25_layout_m8
   * - r3
     - The route stage's incremental route reported 733 tracks of overflow
       before its passes, and the log did not give the result.
     - minor
     - The stage reads the overflow of its saved global routes, prints it
       and fails when it is not zero or cannot be read.
     - ``make route-overflow-bad``; route stage log
   * - r4
     - The 1.91 mW saved in logic and repair was put down to the fill read
       bus, which the views drove unknown.
     - minor
     - The activity report counts the read bus changes to and from unknown
       (91.8% on the fill bus in the baseline). The bus explains about
       0.06 mW. The write data repair buffers explain 1.64 mW.
     - ``make activity-report``; doc/power_lp.rst
