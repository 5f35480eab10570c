Emerald-STDP implementation plan
================================

Emerald-STDP is an on-line learning spiking neural chip with 128 inputs and
128 neurons in IHP SG13G2. It sits beside an event-based vibration or
acoustic front end, learns spike-timing patterns with STDP, and raises an
interrupt when trained neurons fire. It idles most of the time, so clock
gating is part of the design from the start. The pins, registers and network
function are specified in ``interface.rst``. This document is the rest of the
specification: the units, the walk pipeline and its ordering rules, the
memory mapping, clocks and resets, test modes, the floorplan and the derived
sizes.

We build one flat level, the whole chip with its pad ring. The sign-off level
is ``emerald``, the chip top ``emerald_chip`` and the core below the pads
``emerald_core``. No partition is hardened, so flat timing across the whole
chip is the sign-off's own timing and no timing budget is split between
levels. The whole IR-drop limit belongs to this level.

RTL freeze
----------

The RTL is frozen at commit ba49b46, in which every clock gate is held open
while its domain is in reset. At that commit the testbench passes on the RTL
and, in the sign-off's gate-level runs, on the synthesized and the routed
netlist from three random starts and from all ones. Coverage is 99.2% of
lines and 99.1% of branches with the capture-mode bench (99.2% and 98.0%
with the main testbench alone), and the mutants reach 27 of 30 and 14 of 20.
The outline was fixed at the same point by the rule under Sizes. A later RTL
change needs a reason from a report, a review or a failing test, and
coverage runs in the landing checks from the freeze on.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - clock
     - content
   * - ``event_in``
     - io to core
     - input capture, 16-entry asynchronous FIFO with Gray pointers, port
       close handshake
   * - ``event_out``
     - core to io
     - 16-entry asynchronous FIFO, output handshake
   * - ``spi_slave``
     - sclk
     - frame shifter, request toggle with held address and data
   * - ``reg_file``
     - core
     - registers, request synchronizer and edge detector, interrupt
   * - ``scheduler``
     - core
     - event decode, walk order, read issue, patch credits, in-flight check,
       speculative issue and squash, tick, stamp clamp, load, dump, mode
       changes
   * - ``weight_bank`` x 8
     - core
     - SRAM wrapper, falling-edge input registers, capture register, patch
       queue, merge
   * - ``lane`` x ``LANES``
     - core
     - age, decay, weight update, membrane accumulate
   * - ``neuron_state``
     - core
     - 128 membranes of 12 bits, 128 pre and 128 post stamps of 8 bits
   * - ``mbist``
     - core
     - March C- on all eight macros through their BIST ports
   * - ``clock_reset``
     - all
     - test clock muxes, reset synchronizers and copies

SRAMs, clock gates, clock muxes and synchronizers stand behind the wrappers
``sram_512x64``, ``clock_gate``, ``clock_mux`` and ``sync_cell``.

Lanes
-----

``LANES`` is a parameter of ``emerald_core``, 8 as built. It sets the
inference walk (32 cycles at 4 lanes, 16 at 8, 8 at 16) and the area. A
learning walk takes 32 cycles at 8 and 16 lanes, since the walked bank's port
alternates reads and write-backs and every bank of the other view takes one
patch a cycle. At 4 lanes each walk word is two half-word steps, and each
step reads the word and writes it back, one step every two cycles, so a
learning walk takes 63 to 64 cycles (1.86 M learning walks/s at 117.5 MHz in
``runs/001``). That is why ``LANES`` is 8.

Weight memory
-------------

Each view holds all 16,384 weights in four macros of 512 words of 64 bits.

At 4 and 8 lanes, row bank ``r`` holds the rows of inputs with ``i mod 4 =
r``. Row ``i`` sits at word address ``(i div 4) * 16 + w``, and byte ``b`` of
word ``w`` is ``W[i][8w + b]``. Column bank ``c`` holds neurons with ``j mod 4
= c``. Column ``j`` sits at ``(j div 4) * 16 + w``, and byte ``b`` of word
``w`` is ``W[8w + b][j]``. The interleave spreads the eight patches of one
walk word over the four banks of the other view, two a bank. At 4 lanes a
word is processed in two halves on two cycles.

At 16 lanes a walk word is 16 weights in a pair of banks at one address.
Row ``i`` uses banks ``2 (i mod 2)`` and ``2 (i mod 2) + 1`` at address
``(i div 2) * 8 + w``. The half that holds ``W[i][j]`` is ``((j div 8) + (i
div 2)) mod 2``, so the patches of one column word spread over all four row
banks. The column view is the same with ``i`` and ``j`` exchanged. Without
that skew a walk's patches would reach only two banks and a learning walk
would take 64 cycles.

Walk pipeline
-------------

A walk word passes these stages, one core cycle each:

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - I0
     - scheduler issues the word into the bank's input register, which is
       clocked on the falling edge half a cycle later
   * - I1
     - the macro samples at the start of I1 (6.48 ns clock to output at the
       slow corner); the data is captured at the macro pins at the end of I1
   * - I2
     - merge of the captured word with the bank's queued patches and the last
       written patch
   * - I3
     - transport to the lanes with the partner stamps and membranes
   * - I4, I5
     - lane arithmetic: age and decay, then weight step, saturation and
       membrane accumulate
   * - I6
     - membrane writes, firing into the pending set, patches registered at
       the bank
   * - I7
     - write-back issue, patch enqueue, stamp writes
   * - I8
     - write-back at the macro

The read of word ``k`` takes the walked bank's port at cycle ``2k + 1`` and
its write-back at ``2k + 8``. The offset is odd, so reads and write-backs
alternate on the port, and the last write-backs of one walk interleave with
the first reads of the next.

Ordering rules
--------------

- Pending neuron spikes are walked, lowest index first, before the next input
  word is taken. An output word is queued when a neuron spike is taken, and
  no neuron spike is taken while the output FIFO is full.
- Walks run back to back. The tail of an input walk decides its last firings
  at cycle 36, after the next walk has issued, so the next input walk is
  issued speculatively and squashed when that tail sets a pending bit. Every
  irreversible effect of a walk (FIFO pop, stamp write, leak count, membrane
  write, patch, write-back) comes at or after its first word's I6, which is
  after the decision.
- A read is not issued while a patch to its bank word is anywhere in I1 to
  I6, so the merge at I2 sees every patch made before it.
- A queued patch stays visible to the merge until it is written. A patch
  written at the edge that starts a read's I2, one cycle after the read of
  the same word was sampled, is held in a register that the merge also
  checks for the whole cycle that begins with that edge, because the read
  data predates the write.
- The patch queue is a ring of 12 positions, written and read in arrival
  order. A patch leaves its queue when it is loaded into the bank's input
  register, and its credit returns then. A patch that a later patch to the
  same byte replaces, or that a write-back retires, leaves an empty position
  that is skipped when it reaches the head, and its credit returns then. A
  squashed word returns its credits at the squash. A returned credit can be
  used from the next cycle.
- A patch made at I6 never goes into the input register in the same cycle.
  Patches enter each bank's queue in issue order, and the in-flight check
  compares whole words.
- No stage after I0 stalls, because retiring every queued patch at a
  write-back depends on that timing.
- When a walk writes back a word, every queued patch to that word is retired
  with it, because the merge already folded it in. Without this an older
  patch would overwrite the write-back and the views would disagree for good.
- Write-backs have priority on the port. A read is issued only when no
  write-back is due on its bank in the read's port cycle, so a stall can
  never make the two meet.
- Patch queues are 12 deep. The scheduler issues a read only when the target
  queues have credits for the patches that it will make, and a written or
  retired patch returns its credit. A credit is taken at I0 and the patch is
  queued at the end of I7, so the credit loop is at least 9 cycles (the
  patch is loaded into the input register at the earliest one cycle after it
  is queued) plus the patch's wait in the queue. At one patch a cycle and
  bank this keeps 9 to 10 credits in flight, inside the 12.
- Walk parameters are latched at walk start, and the learning flag travels
  with each word, so a register write never changes a walk in progress.
- A mode change or a BIST start closes the input port and takes effect only
  when the port has closed, the input FIFO, the pending set, the pipeline and
  every patch queue are empty and the output FIFO has delivered every word.
- Leak is lazy. Every input walk visits all 128 neurons, so the leak since
  the last input walk is applied in the same pass, with no extra cycles and
  no activity in idle. The tick gap is 12 bits, saturating, and so is the
  product.
- Stamps are 8-bit tick counts. A clamp sweep every 64 ticks rewrites each
  stamp 128 or more ticks old to ``now - 128``, using idle cycles first.

The two views are kept coherent by these rules. Their protocol was
model-checked before the scheduler was written. The models, their sizes and
what they found are described in "Weight view protocol models".

Memory BIST
-----------

``mbist`` runs a March C- at 117.5 MHz on all eight macros in parallel
through their BIST ports, with one fail bit per macro. The functional path is
quiet during BIST. The macro allows no access in the cycle before or after
``A_BIST_EN`` changes, so the bank wrapper holds ``A_MEN`` and ``A_BIST_MEN``
low from one cycle before to one cycle after, and ``mbist`` leaves two idle
cycles on each side. ``A_CLK`` and ``A_BIST_CLK`` are one net at each macro,
because ``A_DOUT`` is timed only from ``A_CLK``. BIST compares from the
bank's capture register one cycle after the read. ``A_BIST_BM`` and
``A_DLY`` are tied high.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
     - domain
   * - ``clk_core``
     - 8.51 ns (7.50 ns in the 133.33 MHz grade)
     - pad
     - scheduler, banks, lanes, state, registers, BIST
   * - ``clk_io``
     - 20 ns
     - pad
     - event port sides of both FIFOs
   * - ``spi_sclk``
     - 100 ns
     - pad
     - SPI frame logic
   * - ``test_clk``
     - 50 ns
     - pad
     - every register in scan shift and capture

The four clocks are mutually asynchronous. Every crossing is a synchronizer,
a Gray-coded FIFO pointer or held data qualified by a synchronized toggle,
and is bounded to 8 ns. Uncertainty is 3% of each period for setup and 50 ps
for hold.

The bank input registers are clocked on the falling edge of ``clk_core``.
The SRAM inputs need up to 1.38 ns of hold at the slow corner (0.64 ns at the
fast one) on about 280 pins a macro. A register that changes half a period
after the macro's edge meets that hold without delay cells, and the macro's
setup of at most 0.97 ns fits in the other half. The transport into these
registers is therefore a half-cycle path, registered at both ends.

Each half-cycle path starts inside its bank or beside it. The registers
outside the bank that steer or feed these inputs (the BIST enables, BIST
address and data polarity, and the scheduler's read address, write-back
address and write mask) have one copy per bank, loaded from the same logic on
the same edge, so that each copy can be placed at its bank. The falling-edge
registers with a reset leave it from a rising-edge stage in their bank, one
cycle after the core reset, because a single release from the core reset
synchronizer would have half a cycle to reach all eight banks. In that extra
cycle their inputs still hold the reset values. In test mode they take the
core reset itself, because the stage is in a scan chain. The falling-edge memory
enables are left out of the bank gate's enable, where they would leave the
gate's latch half a cycle. The gate still passes the same edges, because a
memory enable is loaded with 1 only in a cycle whose write-back, read, queued
patch or BIST enable already holds the gate open for the next edge, and the
pulse of that edge brings the falling edge that loads the register again.

Clock gating
------------

The core tree has a root gate for the walk datapath (lanes, merge, state
write), enabled from a flop while the scheduler is busy or BIST runs. Below
it are gates per membrane group of ``LANES`` neurons, per stamp group of 8
entries, and per bank (input and capture registers, queue), whose enables
include BIST active. The pending set has a gate of its own, opened by a
firing or a take, because it changes far less often than the walk clock
runs. The ``reg_file`` and ``mbist`` gates hang beside the walk gate,
enabled by the synchronized SPI request and by BIST active, so a register
write or a BIST run in idle is clocked. All of these hang below the sleep
gate, and only its always-on branch runs ungated, which puts far more than
90% of flops behind gates. Root-level gate enables come straight from flops,
because the gate is clocked up to a tree depth earlier than the flops that
launch its enable. Every gate is ``sg13g2_slgcp_1`` with its test enable on
``scan_en``.

Each gate other than the sleep and lap gates, whose enable flops reset to
1 instead, is also held open while its domain is in reset, which clocks the
flops behind it during reset. A simulation that starts with a reset already
low sees no falling edge of it, and a flop behind a closed gate would
otherwise keep its start value. The gates close again when the reset is
released, and idle power does not change.

Sleep gate
----------

Release 1.3 adds a sleep gate (``u_sleep_gate``) at the root of the core
tree, right below the test mux. In release 1.2 the idle power of the core
clock went mostly to the trunk from the pad to some 90 local gates and to
those gates, which no local gate can stop. The sleep gate's output now feeds
every ``clk_core`` register and SRAM clock, the walk, register file, BIST and
output FIFO entry gates included. Only an always-on branch stays on the
ungated root.

The always-on branch holds every register whose next state can differ from
its present state while the core has nothing owed, and no other:

- the core reset synchronizer and the copy of the I/O reset;
- the FIFO pointer synchronizers, the port's accepting and running
  synchronizers and ``open_core``, which follow an I/O reset alone;
- the SPI toggle synchronizer, the request detector and its arming;
- the tick prescaler, divide count and ``now``, the lazy leak's tick count,
  and the sweep start and age, which change on a tick edge;
- the closing wait, which counts after reset with nothing else to do;
- the walk gate's, the register file's and the lap gate's enables, and
  ``awake``.

That is 117 flops in the synthesized netlist (``make synth``), where release
1.2 had 211 ungated flops on ``clk_core``. Only 70 of them take every edge.
The tick divide count, ``now``, the leak's tick count, the sweep start and
age, and the closing wait change at most once a prescaler lap outside walks
and after reset, so they hang from a lap gate on the branch
(``u_scheduler.u_lap_gate``). Its enable flop is set for the prescaler's
last cycle of a lap, from the walk gate's next enable and while the closing
wait counts, which gives these registers one edge in 64 in idle and every
edge at which they change. Of the 11,198 registers, 48 sit behind the sleep
gate alone (the core sides of the FIFO pointers, the mode, request and sweep
flags, and the interrupt event register), and each of them changes only
while some gate below would open anyway.

The enable ``awake`` is one flop on the branch. It loads from the next values
of the walk gate's enable (its activity with the four-cycle tail) and of the
register file's gate enable, which are always-on flops themselves and load at
the same edge. A gate that a wake opens therefore sees its first edge
exactly where it did in release 1.2, and no latency bound changes. The core
sleeps only while every gate below would stay closed, because a list of idle
conditions term by term is easy to leave short, for example of a
mode-change drain, the end of BIST or a dump held by a full output FIFO. The
BIST gate adds no term, since the scheduler counts BIST as walk activity
from its request to its end. Every wake condition comes from a synchronized
signal.

The SPI request's direction, address and data lose their 48 synchronizer
flops. They change with the toggle and hold until the next frame's toggle,
at least eight ``spi_sclk`` periods later, and the core reads them only
while its request flop, set from the synchronized toggle, is high. They are
listed as a qualified crossing.

The sleep gate is an ``sg13g2_slgcp_1`` like the others, with its test enable
on ``scan_en``, so it is open in scan shift and follows ``awake`` in capture.
``awake`` resets to 1, which holds the gate open in reset without the
wrapper's reset term. The kit has no set flop, so synthesis keeps the
complement and a single inverter drives the gate.

The entry gates of both FIFOs open in a core reset only, not in the FIFO's
side reset. Under an I/O reset alone the core still takes input words until
its copy of the reset arrives, so those entries must keep their words, and
the sleep gate above the output FIFO's entries can stay closed. A core reset
holds both sides of each FIFO in reset from its fall, so no rewritten word
is read, and the words, which have no reset, are known after power-up. The
input FIFO's entries take
``in_data`` through an AND with the push, so a host that drives the bus
while the port idles toggles 16 gates instead of 256 data pins.

Clock trees
-----------

The trees of the three functional clocks follow the gates above, and the
flow builds them with its own script (``flow/clock_tree.tcl``). Every net of
a clock network gets a tree of its own: the mux output, each gate output and
the clock inverter ahead of each bank's falling-edge registers. The cells'
fanout limit of 8 binds every level:

- leaves drive at most eight registers, grouped by place; ``clk_core`` has
  10,846 sinks, so at least 1,356 leaves, and the 704 falling-edge registers
  get 88 leaf inverters of their own in place of the netlist's one inverter
  a bank;
- each level above groups the level below by eight, so 64 registers need
  two levels and 512 need three;
- a bank gate drives 429 rising-edge sinks and 88 falling-edge ones, 65
  leaves, which is one over what a root and one level can take, so its
  subtree is a root cell and three levels;
- a gate joins its parent's tree at the level at which its registers come
  out level with the parent's own, and each gate below the roots stands at
  the centre of its registers;
- each macro's clock pin joins its bank gate's tree two levels above the
  registers, so the macro is clocked two cells ahead of the capture
  registers that take its read data;
- each gate drives one root cell beside it; the mux drives its few top loads
  itself, and the root gates stay beside it;
- the net from a clock pad to its mux has one load and no tree.

A register behind the walk gate and a bank gate is then 10 cells from the
``clk_core`` port: pad, mux, walk gate, its root cell, one level, bank gate,
its root cell, two levels and the leaf inverter. Delay cells level the
branches that come out early, within 13 cells of the port. The test clock's
tree on its pad net is left to the flow's tree builder, which levels the
three domains in shift and capture once their trees stand.

Resets
------

Each domain has a reset synchronizer: asynchronous assertion, release after
two flops in its own clock. The I/O reset has a copy in ``clk_core`` that
asserts and releases on core edges, so a running core never sees its FIFO
sides change within a cycle. The core reset clears its copy in ``clk_io`` at
once, and the copy releases on ``clk_io`` edges, so the ``clk_io`` sides stop
taking and presenting words at the fall of either reset. A FIFO
side is reset while its own reset or the copy of the other is asserted. The
pointer synchronizers are longer than the reset copies, so a cleared pointer
never reaches the other side before the reset copy does, even with one cycle
of synchronizer uncertainty.

The SPI frame shifter is reset while ``spi_cs_n`` is high. The request toggle
and its held address and data are reset only by ``rst_core_n``, so the end of
a frame never looks like a second request, and the core's edge detector is
armed only after its synchronizer has settled.

The minimum reset length of 16 cycles of both ``clk_core`` and ``clk_io``
(320 ns) covers the reset synchronizer, the copy into the other domain, the
pointer synchronizers and the FIFO handshake, with margin for the slowest
clock.

Test modes
----------

.. list-table::
   :header-rows: 1

   * - mode
     - clocks
     - settings
   * - ``func``
     - ``clk_core``, ``clk_io``, ``spi_sclk``
     - ``test_mode = 0``, ``scan_en = 0``
   * - ``bist``
     - as ``func``
     - BIST running at the core clock
   * - ``shift``
     - ``test_clk`` on every root, 20 MHz
     - ``test_mode = 1``, ``scan_en = 1``
   * - ``capture``
     - ``test_clk`` on every root
     - ``test_mode = 1``, ``scan_en = 0``

In ``test_mode`` the three domain roots select ``test_clk`` through
``clock_mux``, and the reset synchronizers are bypassed to their pads. Scan
flops are swapped in after the floorplan and stitched by location after
global placement into four chains on ``scan_in[3:0]`` and ``scan_out[3:0]``,
balanced to within one flop. The falling-edge bank registers stand at the
head of each chain, so a chain passes only from falling to rising edge.
Lockup latches stand where a chain crosses from one domain's tree to
another's.

Each chain ends at a register of BIST state, so that no ``scan_out`` pad
switches its 10 pF board load in function. The class is the BIST
controller's registers (``u_core.u_mbist``) and the BIST enable stages of
each bank (``bist_enable_stage`` and ``bist_enable_late``). The controller's
clock gate opens only for a run and the cycle after it. The bank stages
follow the controller's enable, which is low outside a run, and a run starts
only once the core is empty. After the first global placement each chain in
turn, west to east, takes the register of this class nearest its
``scan_out`` pad. ``SCAN_TAIL_FLOPS`` in ``flow/config.mk`` names the class
for the stitch and for the floorplan check, which fails on a ``scan_out``
pad driven by any other flop.

Floorplan
---------

The eight macros are strips of 784.48 x 191.34 um with their signal pins on
Metal2 along one long edge, under a Metal3 obstruction that covers the whole
macro. Metal2 runs vertically, so the pins are reached only from straight
below or above and every macro stays upright (N or FS). They stand in four
rows of two, each row split by a central spine, with every pin edge facing
one of two horizontal logic channels:

.. list-table::
   :header-rows: 1

   * - row, north to south
     - west macro
     - east macro
     - orientation
     - pins face
   * - A, at the north core edge
     - ``row0``
     - ``row1``
     - N
     - channel N
   * - B
     - ``col0``
     - ``col1``
     - FS
     - channel N
   * - C, one row (3.78 um) below B
     - ``col2``
     - ``col3``
     - N
     - channel S
   * - D, at the south core edge
     - ``row2``
     - ``row3``
     - FS
     - channel S

Rows B and C stand one placement row (3.78 um) apart. The macros' NWell
reaches their top edge, and the kit's full deck asks for 1.8 um of PWell
between NWells of different nets, which two macros back to back (1.66 um)
do not give.

Each channel meets two row banks and two column banks, so both carry the same
traffic. The spine runs the full core height between the west and east
macros and holds the scheduler, the lanes and the neuron state at mid height,
about equally far from every bank. Each bank's input and capture registers,
patch queue and merge sit in the channel in front of its own pins. The input
FIFO sits at the west end of the channels, near the event input pads, and the
output FIFO at the east end. Clock, reset, SPI and interrupt pins enter at
the top of the spine and the test pins at its bottom.

Pads by side:

.. list-table::
   :header-rows: 1

   * - side
     - signal pads
     - supply pads
     - total
   * - west
     - ``in_data[15:0]``, ``in_valid``, ``in_ready``
     - VDD, VSS, IOVDD, IOVSS
     - 22
   * - east
     - ``out_data[15:0]``, ``out_valid``, ``out_ready``
     - VDD, VSS, IOVDD, IOVSS
     - 22
   * - north
     - ``clk_core``, ``clk_io``, ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``,
       ``rst_core_n``, ``rst_io_n``, ``spi_miso``, ``irq``
     - 2 VDD, 2 VSS, IOVDD, IOVSS
     - 15
   * - south
     - ``test_clk``, ``test_mode``, ``scan_en``, ``scan_in[3:0]``,
       ``scan_out[3:0]``
     - 2 VDD, 2 VSS
     - 15

Every output pad is ``sg13g2_IOPadOut16mA``. It reaches about 8.3 ns clock to
output into 10 pF, under the 12 ns budget, where a 4 mA pad would take 8.6 ns
in the pad alone. The board load is above the pad's own Liberty limit (2.1 pF
at the slow corner) but inside its tables.

Placement regions
-----------------

The standard cells follow the data flow rather than the stock global
placement (``flow/regions.tcl``, sourced at the end of the floorplan):

- Each bank's read, merge and patch logic in the channel in front of its
  macro's pins, over the 520 um of the macro nearest the spine and up to
  350 um deep, with a 30 um strip along the rest of the pin edge for the
  capture registers that stand at the pins.
- The lanes, the scheduler and the neuron state (``centre``) in the spine,
  above and below the neck and its mouths, from the spine's top (less the
  register file's strip) to the core's south edge between the macros of row
  D. Logic that no unit claims goes with them.
- The input FIFO in a 160 um column at the west end of the north channel,
  by its pads, and the output FIFO in one at the east end.
- The register file and the SPI slave in a 90 um strip at the top of the
  spine, by the clock, reset and SPI pads.

Cells are given to units by name where they have one (registers) and by
their neighbours where synthesis flattened them: each flat cell takes the
unit that most of its neighbours over nets of up to 24 pins have, pass by
pass, and a cell that two units claim equally goes with the centre. The
drivers of wide nets that stay open take the unit that holds over half of
their pins' neighbours. Each region gives its unit at least the room that it
needs at a density of 0.65 with 15% more cells for the tree, repair and
spare cells that it will take; the floorplan fails if one does not.

The regions are inclusive and shape the first global placement alone. Before
any repair buffer, spare group or tree cell is made, ``flow/region_release.tcl``
removes them and writes their boxes and cells beside the database
(``3_3_regions.txt``), and a second global placement goes on from there with
room for the routes. So no cell that joins no region later is pushed out of
one, as a fence would push it, and no region holds the repair or the tree
back. The scan enable tree and the lockup latches, made between the two
placements, join the region where most of their neighbours stand.

.. image:: images/emerald_floorplan_regions.png
   :width: 600

Sizes
-----

The core is square, with an area of (cell area + macro area) / 0.52. The
cell area is that of the routed design, as the sign-off counts it (every
cell but decap, fill and taps, so with the scan flops, the clock tree, the
repair buffers and the antenna diodes), because those add about 6% to the
placed area. The flow takes it as ``ROUTED_CELL_AREA`` from the last routed
run before RTL freeze (1,353,508 um2, or 1.36 mm2), and the routed design is
held to 52% within half a point. The macros are 8 x 0.150 = 1.20 mm2, so the
core is 4.91 mm2, or 2,216 um a side on the site and row grid.

The frozen RTL at ``LANES = 8`` synthesizes to 64,445 cells (as the sign-off
counts them) with 11,241 flops. That is about twice the 32,000 instances
first planned, because the eight bank wrappers hold 60% of the cells in
their 12-slot patch queues, with the merge and retirement compares, and in
the falling-edge input registers of both macro ports
(``runs/001_first_synthesis.rst``). The flops alone, at 63.5 um2 with scan,
take 0.71 mm2 of the routed cell area. Two macros and the spine make 2 x
784.5 + 647 = 2,216 um across, and four macro rows and two channels make 4 x
191.3 + 2 x 725 = 2,215 um down.

The pad ring stands behind the seal ring and the bond pads, and the core
ring sits in a 40 um gap between the pads and the core. The core's corner
lies 362.9 um inside the die edge (twelve steps of 30.24 um, a common
multiple of the site width and the row height), so the die is 2,942 um a
side (8.66 mm2). The locked limits hold that outline as a goal. Each side
leaves room for 22 pads of 80 um with I/O fillers between supply pads.

Spare-cell groups stand in the channels and the spine on a pitch of at most
250 um, so every flop lies within 250 um of one, measured as Manhattan
distance.

Power grid
----------

A TopMetal1 and TopMetal2 core ring is fed from the 12 core supply pads.
Its VDD and VSS lines are 10 um wide and stand 5.0 um apart, which the kit's
rule TM2.bR asks beside TopMetal2 lines wider than 5 um over runs of more
than 50 um (``make check-tm2-wide-space`` measures it on the GDS).
TopMetal1 and TopMetal2 stripes run over the channels and the spine, with
Metal1 rails in the rows. Over the macros only Metal5 and TopMetal1 are used:
Metal5 stripes cross the macros' upright Metal4 supply pins (``VDD!``,
``VDDARRAY!`` and ``VSS!``, including the short ``VDD!`` pins beside the pin
edge), and TopMetal1 joins them to the ring. Signals route on Metal1 to
Metal5. Decap cells fill all free row space before detailed routing, and
plain fill takes the rest.

The IR-drop limit is 2% of each rail at 1.25 times the power of the sustained
learning workload, with all macros active. Drop is linear in current, so the
limit at the workload's own power is 1.6%.

Timing budgets
--------------

- Setup: the SRAM read (6.48 ns, 6.80 ns with the 5% derate) into a scan
  capture flop at the macro pins (setup about 0.5 ns) leaves about 0.95 ns of
  the 8.51 ns period after 0.255 ns of uncertainty. Every other path has a
  full cycle with at most one 64-bit mux or one 12-bit add chain a stage.
- At the 7.50 ns grade the same read would miss by about 0.06 ns with the
  macro and its capture registers clocked together. The macro's clock is
  therefore taken two tree levels early, about 0.3 ns ahead or more. That
  lead comes out of the half cycle from the falling-edge input registers
  into the macro, which has over 0.8 ns to spare at the slow corner, and out
  of the read data's hold into the capture registers, about 2 ns at the fast
  corner (flow run ``t2`` in ``019_release_1_4_speed_grade.rst``).
- Hold: the falling-edge bank input registers give every functional and BIST
  input half a period, so no delay cells are planned there.
- Event ports: 10 ns max and 2 ns min input delay to ``clk_io``, and 8 ns
  output delay, which leaves 12 ns clock to output into 10 pF.
- SPI: MOSI is launched by the host on the falling edge with 40 ns input
  delay and sampled on the rising edge. MISO is launched on the rising edge
  one bit ahead, because a falling-edge launch would leave 5 ns for a 45 ns
  output delay.
- Throughput: 117.5 MHz / 32 = 3.67 M learning walks a second, against a
  required 3.65.
