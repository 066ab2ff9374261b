ECO 1: error count clear
========================

Release 1.0 counts R beats with an error response in the core and shows the
count in ERROR_COUNT and STATUS.RERR, and nothing but a core reset clears it.
A driver that has handled a bus error cannot watch for the next one without
resetting the core in the middle of a frame. ECO 1 lets a write of any value to
ERROR_COUNT (0x14) clear the core's error count. No port, pin, SRAM, other
register or timing target changes. The change is release 1.1.

The behaviour that software and the testbench see is specified in the 1.1
interface (doc/interface.rst in the patched tree, sections Clearing the error
count and Error count clear), and the crossing in the 1.1 specification
(section Clocks and crossings). This note is the plan for making the change on
the routed 1.0 database.

Logic
-----

The clear is a new crossing from ``hclk`` to ``clk``. It uses a four-phase
request and acknowledge with no payload, like the counter snapshot, because the
clear is idempotent: a request that the core sees twice or late clears a count
that is already cleared. A pulse synchronizer would lose a clear that a fabric
reset cuts short without telling the fabric side, and a toggle would need its
state kept across resets on both sides.

.. list-table::
   :header-rows: 1
   :widths: 24 10 10 56

   * - register
     - clock
     - reset
     - job
   * - ``u_ahb_regs.write_clear``
     - ``hclk``
     - 0
     - address phase of a write to ERROR_COUNT, as for EPOCH and RECORD_BASE
   * - ``u_cdc.clear_pending``
     - ``hclk``
     - 0
     - a clear was written and no request has started for it
   * - ``u_cdc.clear_req``
     - ``hclk``
     - 0
     - request. Rises when a clear is pending, no handshake is in progress and
       the fabric side has settled; falls when the acknowledge arrives.
   * - ``u_cdc.clear_hold``
     - ``hclk``
     - 0
     - the fabric copy of the error count is held at 0
   * - ``u_cdc.clear_armed``
     - ``hclk``
     - 0
     - the snapshot now in flight was requested after the last clear
       handshake ended with no write since, so its load ends the hold. A write
       clears it.
   * - ``u_cdc.u_clear_req_sync``
     - ``clk``
     - none
     - two-flop synchronizer of the request
   * - ``u_cdc.clear_ack``
     - ``clk``
     - none
     - acknowledge, the synchronized request one edge later
   * - ``u_cdc.u_clear_ack_sync``
     - ``hclk``
     - none
     - two-flop synchronizer of the acknowledge

The core's ``error_count`` loads ``{31'b0, event_rerr}`` at the edge where the
synchronized request is high and ``clear_ack`` low, so an error beat in that
cycle counts after the clear. The fabric's ``error_count`` is cleared by the
write and takes a snapshot only while no hold is on, or at the load that ends
it. The read data of ERROR_COUNT and STATUS.RERR is forced to 0 in the write's
data phase, as a written EPOCH value is forwarded.

Ten registers are added: seven on ``hclk`` and three on ``clk``. The next-state
logic of 96 registers changes: the two 32-bit error counts and the 32 bits of
``ahb_hrdata``, whose read multiplexer takes the forced 0.

The patch adds the crossing's bounds to the constraints of both modes, as for
the other handshakes: one core period from ``clear_req`` to the first stage of
its synchronizer and from ``clear_ack`` to the first stage of its own, each
with a false hold path. Without them the first ECO trial timed the request as
a synchronous path and hold repair strung ten buffers on it. The crossing is
listed in signoff/pfu_eco1.toml as a synchroniser crossing in each direction. The snapshot crossing into ``u_ahb_regs.error_count`` keeps its
entry, since the hold only narrows the enable that ``u_count_ack_sync``
qualifies.

Change on the routed database
-----------------------------

The 1.0 RTL, testbench, scripts and database stay as they are, and
``make signoff`` rebuilds 1.0 first. eco/eco1.patch holds the changes to the
RTL, the constraints, the testbench, the reset check and the documents, and
make applies it to a copy in build/eco1/src. The ECO stage then works on build/pd/8_final.odb:

#. The patched RTL is synthesized with the 1.0 synthesis script and
   settings.
#. eco/cone.py reads that netlist and lists the changed registers
   (eco/eco1_registers.txt, plus every register that the 1.0 netlist lacks)
   and the fan-in cone of each, back to register outputs and ports. It fails
   when a register outside the list reads a new register, and the sign-off
   command's equivalence check of the result with the 1.1 netlist catches a
   changed register left off the list.
#. eco/eco1.tcl removes the fill cells, disconnects the changed registers'
   data inputs, removes the old logic that no longer drives anything, and
   creates the new cone cells (named ``eco1_*``) and the new registers as
   scan flops of the same drive.
#. New cells are placed at the centre of what they connect to, and the
   detailed placer legalizes them with every other cell locked.
#. Each new register joins the clock net and scan enable of the nearest
   register of its own clock whose clock net has no clock gate up to the
   port, and is stitched into the chain right behind it. Nothing is stitched
   behind a first synchronizer stage, and a second stage goes straight behind
   its first. ``hclk`` registers therefore land in the fabric part of chain 0
   ahead of its lockup latch and ``clk`` registers in a core part.
#. Design rules, setup and hold are repaired with every old cell held in size
   and locked in place, so the repairs only size the new cells and add
   buffers, also on old paths whose clock net gained a sink. Repair buffers
   take the ``eco1_`` prefix too.
#. Global routing runs incrementally on the changed nets, detailed routing
   follows, and fill is inserted again.

Every figure and check of 1.0 is repeated on the result, and the sign-off
command compares it with the 1.0 database under the [frozen] table of
signoff/pfu_eco1.toml.

Checks
------

``make signoff`` runs these on the ECO database and the patched copy, after
the 1.0 sign-off:

- the floorplan check (outline, keep-out, corridor, the pins against
  flow/pins.csv, chains and layers) and the bit-slice check against the 1.0
  placement table, so that no traced register has moved
- the four-state reset check of the 1.1 RTL and its netlist, which in 1.1
  also answers a list read with two error beats and reads ERROR_COUNT and
  STATUS before and after a clear, and its bad input, a copy without the
  reset of ``clear_hold``
- the scan shift simulation through all twelve chains of the ECO netlist
- every hand-off view, written from the ECO database, with its check and bad
  input, the comparison of the Liberty arcs with the block's own timing
  included
- ``make eco-except``, which compares the [frozen] exceptions with the cells
  that the ECO stage removed and added
- the 1.1 testbench, also at ``NUM_MAD`` = 5
- the mutant run on the changed lines (eco/mutants.py with
  eco/eco1_mutants.txt), in which every mutant is caught by a bench run or
  survives as listed there with its reason, and its bad input, a list that
  it must refuse
- the sign-off command on ``pfu_eco1``

CI runs the sign-off command's ``lock``, ``design`` and ``bench`` checks of
``pfu_eco1`` on the patched copy.

Bounds
------

The 1.0 netlist has 501 cells in the cones of the 96 changed registers, 249 of
them inverters at flop outputs. The patched cones are expected to be of the same
size, plus the ten registers and their few gates. An identity trial of the ECO
stage on the 1.0 database replaced those cones by the same cones of the 1.0
netlist. It added 656 cells (the cones, 126 hold buffers that the old cones had
held, and slew buffers), removed 271 that no other logic used, moved none, and
the sign-off command counted 2,044 nets rerouted, the router's neighbours
included. The ECO adds ten registers, about 40 cells of their logic, and
their chain, clock and boundary nets. The goals of signoff/pfu_eco1.toml are
these bounds.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - figure
     - bound
     - reason
   * - cells_moved
     - 0
     - every 1.0 cell is locked while the new cells are legalized and repaired
   * - cells_added
     - at most 900
     - 656 in the trial, about 50 more for the new registers and their logic,
       and room for repair buffers
   * - nets_rerouted
     - at most 2,800
     - 2,044 in the trial, about 100 more for the new registers, and room for
       the router's neighbours

Removed and added cells are listed under ``except`` in the [frozen] table,
with the reason. Everything else in ports, pins, pin order, outline, placement
and clock tree must match 1.0. Chain 0 grows from 756 to 766 flops, below
the 800 that scan shift allows.
