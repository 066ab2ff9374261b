ECO 2: saturating error count
=============================

STATUS.RERR reads ``ERROR_COUNT != 0``, and in release 1.2 the core's error
count wraps. After 2^32 error beats with no clear, RERR reads 0 although errors
came in. At one error beat per core cycle at 1.1 GHz that takes under 4 s, for
example when RECORD_BASE points at an unmapped region. ECO 2 makes the count
hold at 0xFFFF_FFFF. The clear of release 1.1 is unchanged and returns a
saturated count to 0. HIT_COUNT and MISS_COUNT keep wrapping, because software
takes differences of them. The change is release 1.3, a metal-only change of the
routed 1.2 database: only metal and via layers change, and the new logic uses
only the spare cells that 1.2 placed.

The behaviour that software and the testbench see is specified in the 1.3
interface (doc/interface.rst in the patched tree, sections Registers and
Clearing the error count). This note is the plan for making the change on the
routed 1.2 database.

RTL change
----------

``eco/eco2.patch`` is applied after ``speed/pfu_1g1.patch``. It changes one
condition in ``pfu_cdc``:

.. code-block:: systemverilog

   if (clear_take)
     error_count <= {31'd0, event_rerr};
   else if (event_rerr && error_count != 32'hFFFF_FFFF)
     error_count <= error_count + 32'd1;

A clear and an error beat in the same core cycle give 1 at every count,
0xFFFF_FFFE and 0xFFFF_FFFF included, as in release 1.1. The fabric copy, the
snapshot and RERR are unchanged, so RERR stays 1 from the first error beat until
a clear.

Logic cone in the 1.2 netlist
-----------------------------

The next-state logic of the 32 count registers is 146 gates in the routed 1.2
netlist. We read it from ``build/1g1/pd/8_final.v`` and matched each net against
ANDs of the count bits by simulation with random and near-all-ones counts:

* ``net2349`` is the registered error beat (``u_axi_read.event_rerr`` through
  ``rebuffer6963`` and the inverter ``rebuffer2349``). It has three loads in the
  counter: ``_57666_`` (the increment enable, 31 loads), ``_57661_`` (its
  inverse for the hold terms) and ``_57662_`` (the error beat after a clear and
  the carry into bits 1 to 4).
* ``_33179_`` is high when neither a clear nor a core reset acts.
* The increment is a ripple chain. It offers only prefixes: ``_33254_`` is low
  when bits 23:0 are all ones, and ``_33275_`` is low when bits 30:0 are. No net
  holds an AND of the upper bits alone.
* Each count bit has an inverter on its QN output, so both polarities of bits
  24 to 31 are at hand (``_32992_`` to ``_33006_`` are the true bits).

Saturation replaces the error beat in all three loads by

.. code-block:: text

   event_gated = net2349 & !(count[31:0] == 0xFFFF_FFFF & _33179_)

which leaves a clear with an error beat at 1 and blocks only the increment at
all ones. A simulation of the 146 gates with the three loads moved to this term
gave the RTL's next state in all 4,096 drawn cases, 161 of them saturated. The
proof is the sign-off equivalence check of the final netlist.

First form, rejected
~~~~~~~~~~~~~~~~~~~~

Two spares would do: a NOR2 of ``_33275_`` and bit 31's QN gives the all-ones
term, and an AOI21 of that term and ``_33179_``, with the inverted error beat
(``net6963``) on B, gives the gated beat. But ``_33275_`` arrives at 978 ps at
SS, and the increment enable and an AO33 follow it, so bit 31 would miss
909 ps by about 90 ps. The chain is too late past bit 23.

Chosen form
~~~~~~~~~~~

Bits 23:0 come from the chain (``_33254_``, 813 ps at SS) and bits 31:24 from a
tree of their own, which arrives long before. Ten gates, as listed in
``eco/eco2_logic.txt``:

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - gate
     - function
     - inputs
   * - count_25_24 to count_31_30
     - 4 NAND2
     - pairs of true bits 24 to 31
   * - count_27_24, count_31_28
     - 2 NOR2
     - the NAND2 outputs
   * - count_31_24
     - AND2
     - bits 31:24 all ones
   * - hold_n
     - NAND2
     - count_31_24 and ``_33179_``
   * - event_n
     - OAI21
     - ``_33254_``, hold_n and ``net2349``
   * - event
     - INV
     - event_n; drives the three moved loads

Spares
------

``eco/eco2_spares.py`` picks the spares and writes ``eco/eco2_spares.csv``. It
sends the gates to the group nearest the cells on the existing nets that the
change reads or drives (anchor at 17.1, 93.8 um), and spills to the next group
only if one runs short of a form. Group g10 (corner at 11.5, 84.0 um) holds all
ten:

.. list-table::
   :header-rows: 1
   :widths: 18 22 18 20 22

   * - gate
     - spare
     - master
     - to the counter's centre (um)
     - pins used
   * - count_25_24
     - spare_g10_nand2_1
     - NAND2x2
     - 10.3
     - A, B
   * - count_27_26
     - spare_g10_nand2_0
     - NAND2x1
     - 8.8
     - A, B
   * - count_29_28
     - spare_g10_aoi21_0
     - AOI21x1
     - 9.5
     - A1, A2 (B stays low)
   * - count_31_30
     - spare_g10_aoi21_1
     - AOI21x1
     - 9.3
     - A1, A2 (B stays low)
   * - count_27_24
     - spare_g10_nor2_1
     - NOR2x2
     - 9.8
     - A, B
   * - count_31_28
     - spare_g10_nor2_0
     - NOR2x1
     - 10.0
     - A, B
   * - count_31_24
     - spare_g10_ao22_1
     - AO22x2
     - 8.6
     - A1, A2 (B1, B2 stay low)
   * - hold_n
     - spare_g10_oai21_1
     - OAI21x1
     - 8.9
     - A1, B (A2 stays low)
   * - event_n
     - spare_g10_oai21_0
     - OAI21x1
     - 9.1
     - A1, A2, B
   * - event
     - spare_g10_inv_1
     - INVx2
     - 9.0
     - A

The counter's centre is the mean place of its 32 registers (17.8, 92.4 um). The
generator's estimate of the half-perimeter wire length is under 3.5 um for each
new net inside the group, 9.5 to 12.7 um for the eight bit nets that gain a
load, 10.0 um for ``_33254_``, 22.7 um for ``_33179_``, 21.8 um for the gated
beat to its three loads, and 73 um for ``net2349``, whose driver stands at
(40.0, 131.0) um.

Where a form runs short
~~~~~~~~~~~~~~~~~~~~~~~

Group g10 has two NAND2, so two of the five NAND2 functions use an AOI21 with B
left on the tie-low net, and one an OAI21 with A2 left low. The AND2 is an AO22
with B1 and B2 left low. These keep the unused inputs where they are, so no tie
wiring is added. Beyond that the generator would take an OAI21 with B on the
group's tie-high cell as a NOR2, or an AO22 and an inverter as a mux, and then
the next group (g15 at 24.8 um, g11 at 28.7 um from the anchor). After ECO 2,
g10 keeps an INVx1, two BUFx2, an AO22x1 and its two spare flops.

Timing estimate
---------------

The new path runs from bit 0 through the chain to ``_33254_``, then through the
OAI21 and the inverter into ``_57662_`` and the carry of bits 1 to 4. A trial run
of the stage on the 1.2 database, timed with extracted wires at SS and 909 ps,
put it at +19.1 ps (endpoint ``u_cdc.error_count[4]``). Release 1.2's worst was
+36.5 ps on the same report, on another path. The new gates add paths that are
longer than those they join, but eleven existing nets are routed again, so
hold is measured rather than argued: the trial gave +11.5 ps at FF, as in 1.2.
The bars are 1.2's: setup at SS and hold at SS and FF at or above 0.

Nets touched and wiring kept
----------------------------

The change touches 22 nets: the ten outputs of the spares, the eight bit nets,
``_33179_``, ``_33254_`` and ``net2349``, which gain or lose pins, and the tie-low
net of g10, which loses 20 inputs. The stage:

#. reads the routed 1.2 database and starts an incremental global route,
#. lifts dont_touch from the used spares and their tie net, moves their pins
   from the tie net to the new nets and the three loads of ``net2349`` to the
   gated beat, and sets dont_touch again,
#. destroys the wires of every net whose set of pins changed and closes the
   incremental route, with the global routes of those nets on M2 to M5,
#. holds every other signal net: its wire is copied shape by shape into
   special wiring, which the router avoids but does not route, and is
   detached from the net,
#. runs the detailed router with M5 as its top layer, so that it routes only
   the touched nets,
#. removes the copies and gives each held net its own wire back.

No cell is created, moved or resized, no detailed placement runs, and the fill
stays, so the base layers do not change. The sign-off command's notes on ECOs
warn that the router may move neighbouring wires, the clock's among them, to
make way, and suggest making every other net special in a scratch session from
the DEF. The first stage (run 15_eco2) had no hold; the hold came in with run
16_eco2_held, for the reason given under Results, and is made in the stage's
own session from the routed database, with no DEF round trip. The stage is
judged by the frozen check, which counts rerouted nets, and by an own
comparison of the two DEFs
(``eco/route_diff.py``), which fails if any net outside the 22 touched ones,
clock nets included, changed its wiring. The layers that carry only the power
grid (M8, M9, V7, V8) are held by the frozen check.

``net2349`` goes from three gate loads to one over about 73 um, so its antenna
ratio rises. No diode can be added, so a violation would have to be mended by
the router's layer changes alone. The stage's final report counts antenna
violations on the routed database.

Checks
------

The 1.3 configuration ``signoff/pfu_1g1_eco2.toml`` starts from the routed 1.2
DEF and keeps ports, pins, pin order, outline, base layers and the clock tree.
Its goals are no cell added, removed, resized or moved, and at most 400 nets
rerouted. Our own checks on the ECO database are the floorplan and pins, the bit
slices, the four-state reset check, the scan shift, the walker's ready, the
spares, the hand-off views at 909 ps and two comparisons with release 1.2: the
netlist, which may differ only in the listed spares and nets, and the GDS, layer
by layer, which gives the mask list.

Results
-------

The stage ran as planned at the first attempt (run 15_eco2, runs/15_eco2.rst),
and again with the other wires held (run 16_eco2_held, runs/16_eco2_held.rst),
whose figures the table gives. The rebuilt 1.2 DEF is byte-identical to the one of the 1.2 release run
(SHA-256 072fe094..., runs/release_defs.sha256), and the stage gives the same
DEF at four and at eight threads.

.. list-table::
   :header-rows: 1
   :widths: 46 22 32

   * - figure
     - value
     - bar or source
   * - cells added, removed, resized, moved
     - 0, 0, 0, 0
     - goals of 0 (sign-off ``frozen``)
   * - nets rerouted
     - 22
     - at most 400; exactly the touched nets (own wiring comparison)
   * - router violations, antenna violations
     - 0, 0
     - final stage
   * - setup at SS, TT, FF
     - +23.9, +127.8, +171.2 ps
     - 1.2: +42.4, +128.9, +171.2 ps; run 15: +23.3, +128.9, +171.2 ps
   * - hold at FF, SS
     - +10.7, +29.9 ps
     - as in 1.2
   * - the new path at SS
     - +19.2 ps on our own report, the worst of the block there (run 15:
       +19.1 ps)
     - bit 0 through the chain, the OAI21, the inverter and ``_57662_`` to
       ``u_cdc.error_count[4]``
   * - masks that differ from 1.2
     - V1 to V4, M2 to M5
     - own mask list; M1, M6 to M9, V0, V5 to V8 and every front-end and
       cell layer unchanged (run 15: V1 to V6, M2 to M7)
   * - power at the workload, static drop
     - 67.5 mW, 1.68 %
     - as in 1.2

Run 15 left every net that the ECO did not touch as it was, but twelve of the
thirteen signal masks changed. The global routes of the touched nets kept to
M2 to M5, while the detailed router took the 36 um vertical run of
``net2349`` from g10 towards its driver up to M7, and with timing-driven
routing also part of the gated beat, which added M6, M7, V5 and V6. Routing
without timing kept the gated beat below M6 but not ``net2349``. A detailed
route with M5 as its top layer does not serve on a routed block by itself,
since the router routes anew every net that has wire above its top layer.

Run 16 therefore holds the other wires during the detailed route, as the
stage above describes (43,435 nets held). The touched nets then keep to M2 to
M5, the router leaves no violation, the own wiring comparison again finds no
other net changed, and eight masks differ from 1.2: V1 to V4 and M2 to M5.
That is the least for this change as routed: ``net2349`` loses its old wire,
which had shapes on every one of those eight layers, so they change whatever
the new wires use. M1 and V0 are unchanged because the router reaches the
cells' M1 pins from M2 through V1. Keeping ``net2349``'s old wire in part and
cutting it by hand is the only way we see to spare more masks; it was not
tried. The new path is +19.2 ps on
our own report (run 15: +19.1 ps), and sign-off's setup at SS is +23.9 ps. A
mask shop needs new masks for V1 to V4 and M2 to M5 and reuses every other.

The spare check passes on the 1.3 table (the 1.2 table less the ten used
spares, which it checks as used) and fails on its bad inputs. The spares
that remain are 406 gates and flops in 26 groups; g10 keeps an INVx1, two
BUFx2, an AO22x1 and two flops.
