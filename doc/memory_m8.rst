Data store on two macros pfu_m8 (release 1.6)
=============================================

Release 1.6 is the parameter fetch unit of release 1.5 with its data store on
two ``fakeram7_256x256`` macros in place of four ``fakeram_256x128``. The GPU
top holds four blocks, so it sees 32 macros in place of 40, and each macro
needs its own test collar, halo and supply hook-up there. The function, hit
timing, hit latency (7 cycles from the tag read), clocks, modes, port
prefixes and ``NUM_MAD`` = 10 are those of release 1.5. The block drops into
the place of release 1.1: the outline, keep-out, corridor, ports, pins and pin
order are those of release 1.0, and the abstract must equal 1.1's. The level
is ``pfu_m8`` with two goals at the workload run (whole run, typical corner):

* ``power_mw`` at most 45.0 mW, below the 45.23 mW of release 1.5,
* ``cell_power_mw`` (sequential, combinational and clock power of the
  standard cells) at most 17.0 mW, within about 5% of 1.5's 16.15 mW.

``m8/m8.mk`` builds a copy of the tree with the patches of release 1.5
(``eco/eco1.patch``, ``speed/pfu_1g1.patch``, ``eco/eco2.patch``,
``lp/lp_base.patch``, ``lp/pfu_lp.patch``) and then the memory change:
``tools/pfu_m8.patch`` for the macro list of the synthesis and equivalence
scripts and ``m8/pfu_m8.patch`` for everything else. Releases 1.0 to 1.5 stay
as they are.

Memories
--------

The new wrapper ``pfu_sram_256x256`` has the ports of the 1.5 wrappers and
the same clock gate on its chip enable. The macro's own chip enable is
``ce & ~scan_en``, so no write lands during scan shift.

.. list-table:: Ports of pfu_sram_256x256
   :header-rows: 1
   :widths: 20 15 65

   * - port
     - width
     - use
   * - ``clk``
     - 1
     - core clock, gated to the macro by ``u_gate``
   * - ``scan_en``
     - 1
     - opens the gate and holds the macro's chip enable off
   * - ``ce``
     - 1
     - read or write in this cycle, and the gate's enable
   * - ``we``
     - 1
     - write when ``ce`` is high
   * - ``addr``
     - 8
     - record slot (set and way) as in release 1.5
   * - ``wdata``
     - 256
     - half of the record, from the data registers
   * - ``rdata``
     - 256
     - half of the record, valid in the cycle after a read and unknown after
       an edge without ``ce`` (behavioural model ``sim/fakeram7_256x256.sv``)

``u_data0`` holds bits 0 to 255 of every record and ``u_data1`` bits 256 to
511. Both share the chip enable, write enable and address of the data store,
so both halves are read or written in the same cycle, at the row that release
1.5 used. The halves are also the two beats of a fill: ``u_fill0`` holds beat
0 (bits 0 to 255) and ``u_fill1`` beat 1. The fill mux in front of each data
register therefore selects between pins of the same half, and the four select
copies of release 1.5 (one per 128 bits) stay.

.. list-table:: The two data stores, from the kit's views
   :header-rows: 1
   :widths: 40 30 30

   * -
     - 4 x ``fakeram_256x128``
     - 2 x ``fakeram7_256x256``
   * - size of one macro
     - 16.72 x 84.0 um
     - 33.25 x 84.0 um
   * - area of the store
     - 5,618 um^2
     - 5,586 um^2
   * - signal pins, one macro
     - 267 (128 + 128 data)
     - 523 (256 + 256 data)
   * - signal pins, store
     - 1,068
     - 1,046
   * - data pin pitch on M4
     - 0.288 um (every sixth track)
     - 0.144 um (every third track)
   * - clock-to-output, typical view
     - 218 ps
     - 218 ps
   * - energy per clock edge, rising and falling
     - 1.345 pJ
     - 1.345 pJ
   * - energy per input pin transition
     - 0.013 pJ
     - 0.013 pJ
   * - leakage, one macro
     - 128.9 uW
     - 128.9 uW
   * - minimum period
     - 157 ps
     - 157 ps

A read of the store clocks four macros in 1.5 and two in 1.6. The data pins
are as many, so the write data costs the same, and the address, chip enable
and write enable pins halve. The views are typical only. Sign-off derates
their 218 ps to about 240 ps at SS, as in the specification (Timing), so the
read path, and with it the timing of the data registers, is an estimate that
does not change from 1.5.

Floorplan
---------

.. list-table:: Macro placement (first floorplan, build/m8/pd/reports/floorplan.txt)
   :header-rows: 1
   :widths: 20 12 34 34

   * - macro
     - orient
     - lower left (um)
     - upper right (um)
   * - ``u_data0``
     - MY
     - 16.362, 4.320
     - 49.612, 88.320
   * - ``u_data1``
     - MY
     - 105.030, 4.320
     - 138.280, 88.320
   * - ``u_fill0``
     - R0
     - 69.822, 4.320
     - 103.072, 51.120
   * - ``u_fill1``
     - R0
     - 158.490, 4.320
     - 191.740, 51.120
   * - ``u_tag0``, ``u_tag1``
     - MY
     - 83.646, 105.840 and 90.720
     - 89.156, 117.040 and 101.920
   * - ``u_tag2``, ``u_tag3``
     - R0
     - 105.840, 105.840 and 90.720
     - 111.350, 117.040 and 101.920

The data flow runs from the tag SRAMs above the keep-out to the data SRAMs
on the south edge, into the data registers, east to the decode, the
multiply-adds and the output register at the east edge. We keep the 1.5
arrangement and give each half the 51.44 um of a 1.5 data pair:

* Each data SRAM stands upright on the south edge, mirrored, so that its pin
  edge faces east into an 18.19 um channel for its 256 data registers.
  Half 0 stands west of the keep-out and half 1 east of it.
* Each fill SRAM stands where it stood in 1.5, in R0, so that its pin edge
  faces the channel of its half across the 2 um slot. In 1.5 ``u_fill0``
  faced the pinless side of a data SRAM and ``u_fill1`` faced the datapath,
  and their wires crossed a macro on M5 to M7. Now the mux of each bit stands
  between its two read pins.
* The tag SRAMs stay in their 2x2 block against the corridor's east side. The
  M9 strap pairs are phased to the tag columns (see Drop). In 1.5 they were
  phased to the centres of the data pairs, which moved here.
* The keep-out, its corridor, the pins and the outline do not move. The
  channel's east side is at the x of 1.5's east data pair, so the bit-slice
  columns start where they did (column 3 at 159.28 um against 159.47 um).

Channel in front of each pin edge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A data SRAM has 523 signal pins on its pin edge: ``rd_out`` from 0.05 to 36.8
um above its lower edge, ``wd_in`` from 39.7 to 76.5 um, the address at 79.4
to 80.5 um, and ``we_in``, ``ce_in`` and ``clk`` at the top. M4 runs
horizontally on a 0.048 um pitch, so each pin band uses every third track and
leaves two tracks between pins. Every pin leaves on M4 into the channel and
turns onto M5 or M3 there.

The channel is 18.19 um wide, and with the 2 um slot the gap between the data
SRAM and the fill SRAM is 20.21 um, with 19.1 um of rows. The gap has 421 M5
tracks (0.048 um) and 315 M7 tracks (0.064 um). The via stacks of the four M9
straps over it take some 64 to 92 of them, which leaves about 660. M3 (0.036
um) is left to the cells. The demand that crosses the band between the read
and the write pins (about 38 um above the macro's lower edge) is:

* 256 write data wires, each from a data register at its read pin's height to
  its ``wd_in`` pin 39.7 um higher;
* 256 fill write data wires from the R input buffer in the north to the fill
  SRAM's ``wd_in`` pins at 19.5 to 31.8 um;
* 192 fill read data wires to the list walker in the north (the 24 ID bits
  of each of the eight words);
* about 18 address, enable and clock wires.

That is about 720 vertical wires against about 660 tracks of M5 and M7 in the
gap, so 50 to 80 of them must cross over the data or fill SRAM on M5 and M7,
which the macros leave open (over 1,200 tracks over each). The read data
wires themselves run on M4 and M6: 256 from the data pins over 9 um to their
registers, 256 from the fill pins across the channel, and the 256 register
outputs east over the fill SRAM on M6 (578 tracks in the 37 um of the read
band). In 1.5 the 18 um channel between a data pair held the same 512 data
pins and 256 registers, fed from both sides.

The first placement of the copy was routed globally by the placement stage
with the stage's layers and reserve. The router's final figure is 0
overflow, from 28,668 tracks of overflow on the first routes (38,744 in 1.5)
after five extra passes. Its tightest area, 114% of what detailed routing can
fill, is at the west pin edge of ``u_fill0`` (69.5 to 71.8 um, 23.9 to 26.2
um), where the fill write pins stand on every M4 track, and 2.0% of the die is
above 100%. The overflow cleared in the sixth extra pass. ``make m8-edge-congestion`` draws the congestion map in front of
both pin edges from the placed design.

Bit-slice columns
~~~~~~~~~~~~~~~~~

The bit-slice script traces the registers from the ``rd_out`` pins of
``u_data0`` and ``u_data1`` as before. Each data register stands at the
height of its read pin in the 9 um of the channel next to the data SRAM.
With pins 0.144 um apart on 0.27 um rows, about two registers share a row,
and the check allows 0.6 um (four pins) of height. The columns run from 3 um
east of the channels to the east edge, as in 1.5 (column 3 at 159.28 um,
column 0 at 213.95 um), and the heights come from the east pin order, which
does not change. Column 3 stands 2.81 um east of the channel, because the
script adds two 9 um register shares to the SRAM's edge. The first placement
put 512 data registers and 3,985 column registers.

The longest wire from a data SRAM pin to its first register, and its delay at
the slow corner, are given under Results (``make m8-pin-wires``).

Power
-----

We estimate by the method of doc/power_lp.rst (Estimates): the release 1.5
figure of each group of run 24, scaled by what changes. The views charge 1.345
pJ on each clock edge, rising and falling, at the macro pin, and the gate
passes the clock in the cycles with a chip enable, 0.738 of the workload's
cycles (doc/power_lp.rst, Activity). In run 24 each data SRAM drew 1.99 mW of
internal power, which is 2 x 1.345 pJ x 0.738 at 1 GHz, and 0.13 mW of
leakage. The output switching is 0.015 to 0.021 mW a macro, and the input
pins draw too little to see.

.. list-table:: Estimate against release 1.5, mW
   :header-rows: 1
   :widths: 50 25 25

   * - group
     - 1.5 (run 24)
     - 1.6 estimate
   * - data SRAM clock
     - 7.94
     - 3.97
   * - data SRAM leakage
     - 0.52
     - 0.26
   * - data SRAM pins and output switching
     - 0.07
     - 0.06
   * - data SRAMs
     - 8.53
     - 4.29
   * - tag and fill SRAMs
     - 20.55
     - 20.55
   * - standard cells
     - 16.15
     - 16.15
   * - total
     - 45.23
     - 41.0

The margins are then 4.0 mW on the total and 0.85 mW on the standard cells.
The cells see the same registers and gates, and the shorter fill read wires
remove part of the wire load of the fill read bus, which we do not count. The
whole figure rests on the fakeram views, which charge the full clock energy on
every edge that reaches the macro pin, and is an estimate. The saving is that
of two macro clock pins, so a top whose SRAMs draw their clock energy by the
bits read would save less.

Drop
----

The limits take 3.0 mW for each 256x256 macro, so the data store draws the
6.0 mW of four 256x128 macros in half as many macros. Each macro has its VDD
and VSS on horizontal M4 stripes across its whole width. The M9 strap pairs
(1.6 um straps 1.0 um apart, pitch 11.084 um) now sit with one pair centred
over the west tag column, and three whole pairs cross each data SRAM
(``u_data0`` at 17.8, 28.9 and 40.0 um, ``u_data1`` at 106.5, 117.6 and 128.6
um), where each 256x128 macro had two. Each pair drops via stacks to every M4
stripe under it. At 3.0 mW and 0.7 V a 256x256 macro draws 1.43 mA a pair,
against 1.07 mA a pair for a 256x128 macro at 1.5 mW, so each stack carries
33% more current than in 1.5. Two whole pairs still
cross each data channel (51.0 and 62.1 um; 139.7 and 150.8 um), which the
channel rows need (doc/design_review.rst, item 11). The worst node of 1.5
was a data register in a channel (1.15% on VDD), fed through the same straps,
so we expect a drop near that of 1.5, well under the 3% limit. Run
25_layout_m8 gave 1.01% on VSS at a clock buffer above ``u_fill0`` and 0.99%
on VDD at ``u_tag0``.

DFT and clock tree
------------------

The macros stay in no scan chain. In ``shift`` each SRAM gate is open
through its ``scan_en`` input and the macro's chip enable is held off, as in
1.5, so the eight macros see the shift clock and take no write. The twelve
chains keep at most 800 flops, because the data registers are the same 512.

The clock stage treats the eight SRAM gates as in 1.5: each gate is swapped
to ICGx5 and placed at its macro's clock pin, fed straight from a tree net,
and the macro pin is aimed 30 ps ahead of the registers at the slow corner,
within 25 ps. Two of the ten macro branches are gone, so the tree has two
fewer gates.

Review
------

The plan was read against the requirements and doc/spec.rst by a reviewer
who had no part in it, covering ordinary operation, the mode changes (scan
shift, reset, the epoch sweep) and the budgets. Its findings are rows m1 to
m8 of doc/design_review.rst, and this plan carries their fixes. The first
placement and a first sign-off run of the copy had been made when the review
read the plan, and it used their reports.

Results
-------

Run 25_layout_m8 laid out the copy at 8 threads and signed it off with
``--record`` (SIGNOFF PASS, all 29 applicable checks). Its own checks passed
with their bad inputs. Release run 26_release_1_6 (commit 31d8c1a) laid the
copy out again from a clean clone into the same DEF, and its sign-off figures
equal run 25's. Figures at SS unless marked; power at the workload run,
typical corner, and an estimate wherever the SRAM views enter.

.. list-table:: Release 1.6 against release 1.5 (runs 25 and 24)
   :header-rows: 1
   :widths: 44 28 28

   * - figure
     - 1.5
     - 1.6
   * - power (goal at most 45.0)
     - 45.23 mW
     - 40.43 mW
   * - standard cells (goal at most 17.0)
     - 16.15 mW
     - 15.66 mW
   * - sequential, combinational, clock
     - 6.86, 6.74, 2.56 mW
     - 6.84, 6.38, 2.44 mW
   * - macros
     - 29.08 mW
     - 24.77 mW
   * - data SRAMs
     - 8.53 mW
     - 4.29 mW
   * - setup at SS, TT, FF
     - +31.9, +179.3, +235.2 ps
     - +55.6, +184.3, +237.3 ps
   * - hold at FF, SS
     - +10.0, +28.5 ps
     - +14.2, +37.8 ps
   * - static drop, worse rail
     - 1.15%
     - 1.01% (VSS)
   * - cells synthesized, placed; SLVT share
     - 30,588, 41,480; 5.11%
     - 29,976, 39,211; 5.69%
   * - hold buffers (``make hold-report``)
     - 2,627, 0.53 mW
     - 1,267, 0.44 mW
   * - clock tree (``make clock-report``)
     - 611 buffers, 58 gates, 10 levels
     - 634 buffers, 56 gates, 9 levels

The data SRAMs saved 4.24 mW against the 4.24 mW estimated (review item m1),
and the standard cells 0.49 mW, of which 0.36 mW is logic and repair and 0.12
mW the tree. The margins are 4.57 mW on the total and 1.34 mW on the cells.

Clock tree at SS on the routed parasitics (``flow/clock_report.tcl``): the
registers' insertion is 269.1 ps on average (257.1 to 288.5 ps), the eight
macro clock pins 248.5 ps (238.1 to 261.0 ps), 20.5 ps ahead of the
registers. This is the one figure of the macro clocks in the record. The clock
stage aims the macro pins 30 ps ahead on placement estimates, which run about
30 ps later at registers and macros alike, and its report now says so. In this
layout the estimate gave a lead of about 21 ps after repair.

Pin edges. The placement's global route and every later global route ended
with 0 overflow, read from the saved routes by the route stage. The router
left 0 violations. From each read data pin to its register the distance is at
most 2.40 um, the routed net at most 8.64 um (``u_data1`` ``rd_out[216]``),
and the delay at SS at most 51.5 ps (``u_data1`` ``rd_out[171]``, through
its fill mux, ``make m8-pin-wires``). The worst setup path at SS ends in the
rebase stage, not at the data store.

Hold buffers. Stitching the flops of one clock gate together cut the buffers
on scan inputs from 1,325 in 1.5 to 77, and the scan links between two gates
from 3,074 to 146. The rest are on the banks fed from ports (522 on
``m_axi_rdata`` to the R input slots, 139 on ``tc_data``), whose gated clock
arrives 28 to 30 ps after the port's reference, and at the SRAM inputs (486),
where the macro clock leads the registers. Moving the R input slots' clock
earlier would shift the same hold onto the fill SRAMs' write data, which the
slots feed, so it was not done.
