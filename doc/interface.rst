Emerald-STDP interface
======================

Emerald-STDP takes input spikes on a 16-bit event port, walks the weight
memory with spike-timing-dependent plasticity (STDP), and sends neuron spikes
out on a second event port. A host sets it up and reads its status over SPI.
This page gives what is seen at the pins and in the registers. It is written
to be verified from: every rule that the testbench checks is stated here once.

Pins
----

All signal pins are pads of the chip top ``emerald_chip``.

.. list-table::
   :header-rows: 1

   * - pin
     - dir
     - clock
     - function
   * - ``clk_core``
     - in
     -
     - core clock, from 54 MHz (at 10 MHz SPI) up to the grade's frequency
       (Clock grades)
   * - ``clk_io``
     - in
     -
     - event port clock, 50 MHz, system-synchronous with the host
   * - ``spi_sclk``
     - in
     -
     - SPI clock, up to 10 MHz, mode 0, high for 45% to 55% of the
       period
   * - ``rst_core_n``
     - in
     - async
     - core reset, active low
   * - ``rst_io_n``
     - in
     - async
     - event port reset, active low
   * - ``in_data[15:0]``, ``in_valid``
     - in
     - ``clk_io``
     - input event word and its valid
   * - ``in_ready``
     - out
     - ``clk_io``
     - the chip takes the word at this edge
   * - ``out_data[15:0]``, ``out_valid``
     - out
     - ``clk_io``
     - output event word and its valid
   * - ``out_ready``
     - in
     - ``clk_io``
     - the host takes the word at this edge
   * - ``spi_cs_n``, ``spi_mosi``
     - in
     - ``spi_sclk``
     - SPI select and data in
   * - ``spi_miso``
     - out
     - ``spi_sclk``
     - SPI data out, low outside a read's data bits
   * - ``irq``
     - out
     - async
     - interrupt, active high level
   * - ``test_clk``
     - in
     -
     - scan and test clock, 20 MHz
   * - ``test_mode``
     - in
     - static
     - 1 selects ``test_clk`` for every domain and bypasses the reset
       synchronizers; 0 in functional use
   * - ``scan_en``
     - in
     - ``test_clk``
     - 1 shifts the scan chains
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - ``test_clk``
     - four scan chains; ``scan_out`` carries the last flop of each chain,
       a register of BIST state, so it holds still in functional use
       outside a BIST run and has no meaning outside scan

Clock grades
------------

The part is built in speed grades that differ only in the highest
``clk_core`` frequency. The pins, registers and cycle counts are the same in
every grade, and ``clk_io``, ``spi_sclk`` and ``test_clk`` keep the
frequencies above.

``clk_core`` also has a lowest frequency, set by SPI reads. A read's data is
loaded at the fifth ``clk_core`` edge at the latest after the edge that
samples bit 7 and sent from the next ``spi_sclk`` rising edge, so five
``clk_core`` periods plus the grade's crossing bound (7.0 ns at 133.33 MHz)
must fit in one ``spi_sclk`` period. At 10 MHz SPI that is 54 MHz. Below it
a read returns the value of the read before.

.. list-table::
   :header-rows: 1

   * - ``clk_core`` up to
     - period
     - releases
   * - 117.5 MHz
     - 8.51 ns
     - 1.1 to 1.3
   * - 133.33 MHz
     - 7.50 ns
     - 1.4

Clock duty cycle
----------------

The board must give ``clk_core`` a high time of 45% to 55% of the period at
its pad in every grade, because both of its edges clock registers. Timing of
run 17 (117.5 MHz) passes at both ends, and its timed range is 44.5% to 55.5%
(``doc/integration.rst``). ``spi_sclk`` must be high for 45% to 55% of its
period too, because the host changes ``spi_mosi`` and ``spi_cs_n`` after its
falling edge and the chip samples them on the rising edge. The other clocks
use their rising edge alone in functional use.

Test mode
---------

With ``test_mode`` at 1, ``test_clk`` clocks every domain, the SPI slave
included, and both resets act straight from their pads. The tester changes a
reset only while ``test_clk`` is stopped. The SPI frame logic is then reset by
``rst_core_n`` and not by ``spi_cs_n``, so one frame can be made after each
reset, starting at the first ``test_clk`` edge. A register read in test mode
sends the SPI slave's read register as it stood before the frame, because the
core and the SPI slave share the clock. ``rst_core_n`` clears that register
and only one frame can follow each reset, so every read in test mode returns
0. Functional use needs ``test_mode`` and ``scan_en`` at 0.

Event ports
-----------

Both ports use a valid/ready handshake on the rising edge of ``clk_io``. A
word moves at an edge where valid and ready are both high. ``out_data`` and
``out_valid`` hold while ``out_valid`` is high and ``out_ready`` is low. The
host may hold ``in_valid`` high for any time; the chip may keep ``in_ready``
low for any time. The host may drop ``in_valid`` or change ``in_data`` at any
edge, and only the word at an edge where both are high moves. The input FIFO
and the output FIFO hold 16 words each.

``in_ready`` and ``out_valid`` fall as either reset falls, and stay low until
both sides of the FIFO are out of reset. ``in_ready`` is also low while the
chip is not taking words in its mode, and from a mode request until the new
mode is active (see Modes).

Input words in run mode:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 15:14
     - type: 00 input spike, 01 neuron spike (teacher), 10 and 11 reserved
   * - 13:7
     - ignored
   * - 6:0
     - input index ``i`` (type 00) or neuron index ``j`` (type 01)

A reserved word is taken from the FIFO and dropped, with no other effect.

Output words in run mode:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 15
     - 0
   * - 14:7
     - tick count ``now`` when the neuron spike was taken
   * - 6:0
     - neuron index ``j``

Load words: word ``n`` of a load (``n`` counted from 0 at each entry into load
mode) carries ``W[i][2k]`` in bits 7:0 and ``W[i][2k+1]`` in bits 15:8, with
``i = n div 64`` and ``k = n mod 64``. Word 8191 completes the load. Further
words start again at ``n = 0``.

Dump words: on entry into dump mode the chip sends 8192 words and then
nothing more. With ``DUMP_VIEW = 0`` (row view) word ``n`` carries
``W[i][2k]`` and ``W[i][2k+1]`` as a load word does. With ``DUMP_VIEW = 1``
(column view, as ``DUMP_VIEW`` stands when dump mode becomes active) word
``n`` carries ``W[2k][j]`` in bits 7:0 and ``W[2k+1][j]``
in bits 15:8, with ``j = n div 64`` and ``k = n mod 64``. In dump mode
``in_ready`` is low.

Network function
----------------

The state is a weight matrix ``W[i][j]`` of 128 x 128 unsigned bytes, a
12-bit membrane ``V[j]`` for each neuron, an 8-bit stamp ``pre[i]`` of each
input's last spike and ``post[j]`` of each neuron's last spike, a 128-bit
pending set of neuron spikes, and the tick count ``now`` (8 bits, wrapping).
Each walk takes ``now`` once, when it starts. The walk parameters
(``THRESHOLD``, ``LEAK``, amplitudes, time constants, ``LEARN_EN``) are taken
when a walk starts, so a register write changes only walks that start after
the write has been applied.

Decay. For an age ``a`` (8 bits, ``now - stamp`` modulo 256) and a time
constant register ``s`` (0 to 7, tau = 2^s ticks), the decay ``D`` (9 bits,
256 is 1.0) is

- ``D = 0`` when ``a >= 128``;
- otherwise ``n = a >> s``, ``f = (a mod 2^s) << (8 - s)``,
  ``b = 256 >> n`` (0 for ``n >= 9``), and ``D = b - ((b * f) >> 9)``.

This is 2^-(a/tau), with linear interpolation between powers of two. The
weight step for an amplitude ``A`` (8 bits) is ``dw = (A * D) >> 8``.

Input walk for input ``i``:

1. ``g`` is the number of ticks since the previous input walk started (or
   since reset), saturating at 4095. ``L = min(4095, LEAK * g)``.
2. For each neuron ``j`` with ``w = W[i][j]``: ``v = min(4095, max(0, V[j] -
   L) + w)``. If ``v >= THRESHOLD``, then ``V[j] = 0`` and ``j`` joins the
   pending set. Otherwise ``V[j] = v``.
3. With ``LEARN_EN``, ``W[i][j] = max(0, w - dw(A_MINUS, TAU_MINUS, now -
   post[j]))``, with ``post[j]`` as it was when the walk started.
4. ``pre[i] = now``.

Neuron walk for neuron ``j``:

1. An output word ``{0, now, j}`` is queued.
2. With ``LEARN_EN``, for each input ``i``: ``W[i][j] = min(255, W[i][j] +
   dw(A_PLUS, TAU_PLUS, now - pre[i]))``.
3. ``post[j] = now``. ``V[j]`` is not changed.

Order. While the pending set is not empty, its lowest neuron is walked next
and leaves the set. Only with the set empty is the next input word taken. A
teacher word (type 01) for ``j`` is walked as a neuron walk when it is taken.
No neuron walk is taken while the output FIFO is full, so no output word is
ever lost. A walk sees every effect of every walk taken before it.

Time. ``now`` counts ticks. A tick comes every ``(TICK_DIV + 1) * 64`` core
cycles in every mode. After a core reset ``now = 0``, every stamp is 128
(that is, ``now - 128``), every membrane is 0 and ``g`` is 0. Every 64 ticks
the chip rewrites each stamp that is 128 or more ticks old to ``now - 128``.
This keeps every age below 256 and changes no decay, since every age of 128
or more already decays to 0.

Throughput. At 117.5 MHz with eight lanes a learning walk takes 32 core
cycles and an inference walk (``LEARN_EN = 0``) 16, back to back. A neuron
walk with ``LEARN_EN = 0`` takes no memory cycles.

Tick counter
------------

The tick counter is a prescaler of 64 core cycles and a 16-bit divide count.
The core leaves reset at the second rising edge of ``clk_core`` after
``rst_core_n`` rises (the third when the rise falls within about 1 ns of an
edge), and a lap of the prescaler ends at every 64th edge after that one. At
each lap end the divide count is compared with ``TICK_DIV`` as it stood in the
last cycle of the lap:

- if the count is equal to ``TICK_DIV`` or greater, ``now`` steps at that edge
  and the count restarts at 0;
- otherwise the count steps by one.

Ticks therefore come every ``(TICK_DIV + 1) * 64`` core cycles. A write of
``TICK_DIV`` changes neither the prescaler nor the count. The first lap end
that compares the new value is the first one after the edge at which the
write is applied (see SPI), so a write applied at a lap end is too late for
that lap end. The tick in progress ends as follows.

.. list-table::
   :header-rows: 1

   * - write applied
     - tick in progress ends
   * - with the count below the new value, in any cycle of a lap up to its
       last one
     - at the lap end at which the count reaches the new value, so
       ``(new + 1) * 64`` cycles after the tick before
   * - with the count at or above the new value (a shorter divide)
     - at the end of the lap in progress, within 64 cycles
   * - at the edge that ends a lap
     - at that edge if the old value makes a tick there, otherwise as above
       from the next lap on

Every later tick follows the one before it by ``(TICK_DIV + 1) * 64`` cycles.

Latency
-------

The walk schedule fixes the latency of every word. The figures hold in run
mode while the host keeps ``out_ready`` high, and are given in core cycles
(8.51 ns) for eight lanes. A walk is taken in one cycle, which also gives it
its ``now``, and each figure counts to the edge that ends the cycle named.

.. list-table::
   :header-rows: 1

   * - from
     - to
     - cycles
     - derivation
   * - ``clk_io`` edge that takes a word, chip idle
     - end of the take
     - 8
     - 4 pointer synchronizer flops, the head register, the wake-up of the
       walk clock and the take, with one more for a late synchronizer
   * - take of a learning walk
     - next take
     - 37
     - 16 reads 2 cycles apart (31), held at most 6 cycles at the start and
       between reads together
   * - take of an inference input walk
     - next take
     - 22
     - 16 reads 1 cycle apart (16), held at most 6 cycles at the start
   * - take of a neuron walk without learning, or of a reserved word
     - next take
     - 3
     - take, output word and the refresh of the pending set or FIFO head
   * - take of an input walk
     - take of a walk that waits for its last word
     - 45, 30 without learning
     - last read (36 or 21), 7 cycles to I6 and 2 to the next take
   * - take of an input walk
     - end of the walk
     - 45, 28 without learning
     - last write-back (I8), or last membrane write (I6)
   * - take of a neuron walk
     - output word in the output FIFO
     - 13, 1 without learning
     - I6 of its first read (7, held at most 6), or the cycle after the take
   * - output word in the output FIFO
     - taken by the host
     - 7 ``clk_io`` cycles (140 ns)
     - 4 pointer synchronizer flops, the output register, the host's edge,
       and one more for a late synchronizer

Each walk is taken at the latest at the later of two times: its word's
arrival (first row) and the take of the walk before it plus that walk's row.
A neuron walk, a teacher word without learning and a reserved word wait for
the last word of an input walk before them. Any other walk is taken right
after the last read of an input walk, and squashed if that walk then fires.

A walk is held at its start while a patch of the walk before it is still in I1
to I6 (at most 6 cycles, since that walk read its last word before the take),
while the write-backs of the walk before hold the same bank (at most 4
cycles), or while patch credits are short. A learning walk can also be held
between two of its reads, for the same reasons: a patch on its way to a queue
that the read would miss, a write-back to its bank, or short patch credits.
The holds at the start and between the reads of one walk add up to at most 6
cycles, so its last read comes at most 36 cycles after its take. This bound of
6 is measured and not derived. At the start alone the most seen was 6, over
every testbench run and a sequence that alternates row and column walks with
every weight changing. With the holds between reads counted too, the most seen
was again 6, over the testbench runs with seeds 1 to 20, in which a hold
between reads lasted 2 or 4 cycles.
The stamp sweep never holds a walk. It needs two free cycles of the stamp
port for each of its 32 groups, 64 cycles in all when idle. Under traffic it
waits up to 37 cycles for a walk that took the old ``now`` and finds at least
one free pair in every three cycles, so it ends within about 140 cycles. It
would hold walks only 8 ticks after it starts (512 cycles at ``TICK_DIV =
0``).

Worst cases with learning at 117.5 MHz:

.. list-table::
   :header-rows: 1

   * - case
     - cycles
     - ns
   * - input word to the end of its walk, chip idle
     - 8 + 45 = 53
     - 451
   * - input word to the host taking the output word of a neuron that fires
       in its last read, chip idle
     - 53 + 13, then 140 ns
     - 702
   * - each further neuron that it fires
     - 37
     - 315
   * - teacher word to the host taking its output word, chip idle
     - 8 + 13, then 140 ns
     - 319
   * - take of a word accepted behind a full input FIFO (15 words queued and
       one walk in progress), with no neuron fired by the words ahead
     - 16 x 37 = 592
     - 5,038
   * - the same word to the end of its walk
     - 592 + 45 = 637
     - 5,421
   * - the same word, a teacher word, to the host taking its output word
     - 592 + 13, then 140 ns
     - 5,289
   * - each neuron walk caused by a word ahead
     - 37, plus 8 for the input walk that fired it
     - 383

Without learning the idle figures are 36 cycles (306 ns) to the end of an
input walk, 472 ns to the first output word that it causes (3 cycles more for
each further one) and 217 ns for a teacher word. The end of a walk is not seen
at the pins. The testbench checks it through the output words of the neurons
that fire in the last read of a walk.

Modes
-----

.. list-table::
   :header-rows: 1

   * - ``MODE``
     - name
     - input port
     - output port
   * - 0
     - stop
     - closed
     - idle
   * - 1
     - run
     - event words
     - spike words
   * - 2
     - load
     - load words
     - idle
   * - 3
     - dump
     - closed
     - dump words

After a core reset the mode is stop and ``WEIGHTS_VALID`` is 0, because a
reset can fall in the middle of a learning walk or of an SRAM write and leave
the two views apart. A load that reaches word 8191 sets ``WEIGHTS_VALID``
once both views hold every word. A BIST run clears it. A load cut short by
a mode request leaves it as it was.

A write of ``CONTROL.MODE`` with a new value is a mode request.
``STATUS.MODE_BUSY`` is 1 from the request until it is carried out. The chip
first closes the input port (``in_ready`` low, confirmed from the ``clk_io``
side), then walks every word that was taken before the port closed, and waits
until the pending set, the walk pipeline, every patch queue and the output
FIFO are empty. Only then does ``STATUS.MODE`` change and the port reopen in
the new mode. Words of the old mode are therefore never read as words of the
new mode. ``in_ready`` falls at the latest at the third ``clk_io`` edge
after the second ``clk_core`` edge that follows the edge applying the
request, or one ``clk_io`` edge later when its synchronizer resolves late.
If the port reopened (at the edge that carried out or refused the last
request) less than eight ``clk_core`` cycles plus five ``clk_io`` cycles
before, count from the end of that time. Every word taken up to that edge
is handled in the old mode. Waiting for the output FIFO needs ``out_ready``.
A run request is refused when ``WEIGHTS_VALID`` is still 0
once the words taken before the port closed have been handled. The mode then
does not change and ``STATUS.RUN_REFUSED`` is set until the next mode
request. A BIST start is not a mode request and leaves ``RUN_REFUSED`` as it
is. A request made while another is busy replaces it. A write of
``CONTROL.MODE`` is a request when it differs from the field as last
written. A request for the mode already active is carried out like any
other, ``MODE_DONE`` included, and in dump mode the dump starts again from
word 0. A request during a dump ends the dump, after the words already
queued have been delivered. A request made while ``rst_io_n`` is low is
carried out during the reset, and the words of a dump wait for its release.

``IRQ_STATUS.MODE_DONE`` is set when a mode change completes, when a load
completes and when the last dump word has been taken at the pins or lost at
a reset of ``rst_io_n``, and not for a refused request. After the host takes
the last dump word, the bit is set at the latest at the eighth ``clk_core``
edge after the ``clk_io`` edge that takes it (the read pointer's
synchronizer, the completion, the event register and ``IRQ_STATUS``).

Memory BIST
-----------

A write of 1 to ``COMMAND.BIST_START`` is carried out like a mode request: the
port closes and the chip drains. A March C- test then runs on all eight SRAMs
at once at the core clock. ``STATUS.BIST_BUSY`` is 1 from the request until
the end. At the end ``BIST_RESULT`` holds one fail bit per macro,
``STATUS.BIST_DONE`` is 1, ``STATUS.BIST_FAIL`` is the OR of the fail bits,
``IRQ_STATUS.BIST_DONE`` is set, ``WEIGHTS_VALID`` is 0 and the mode is stop.
``STATUS.BIST_DONE`` and the fail bits stay until the next BIST start, and
read 0 from the write that makes it. A BIST start while BIST is busy is
ignored. A mode request made while BIST is busy is carried out after the run
ends. The end of a BIST run sets ``BIST_DONE``, not ``MODE_DONE``. The run
takes about 5,200 core cycles (10 passes over 512 words).

SPI
---

SPI mode 0: ``spi_sclk`` idles low, the chip samples ``spi_mosi`` on the
rising edge and the host changes it on the falling edge. A frame starts when
``spi_cs_n`` falls and ends when it rises. Bits go most significant first.

.. list-table::
   :header-rows: 1

   * - bit
     - write frame
     - read frame
   * - 0
     - 1
     - 0
   * - 1 to 7
     - address A6 to A0
     - address A6 to A0
   * - 8
     - D15
     - turnaround, ``spi_mosi`` ignored
   * - 9 to 23 (write), 9 to 24 (read)
     - D14 to D0
     - ``spi_miso`` carries D15 to D0

The chip drives each read data bit on ``spi_miso`` from the rising edge before
the bit, so the host samples D15 at the rising edge of bit 9 and D0 at that of
bit 24. A frame that ends before bit 23 writes nothing, and one that goes on
past its last bit has no further effect. ``spi_cs_n`` stays high for at least
one ``spi_sclk`` period between frames. Reads have no side effects, and
``COMMAND`` reads 0. ``spi_miso`` is low again from the rising edge of bit 24.

A request reaches the core through a two-flop synchronizer, so its timing is
counted in rising edges of ``clk_core`` after the ``spi_sclk`` edge that
completes it:

- a write is applied at the fourth edge after the edge that samples bit 23,
  and the new value holds from the cycle that this edge starts;
- a read returns the register as it stands in the cycle before the fourth
  edge after the edge that samples bit 7, that is, after the third edge.

When the ``spi_sclk`` edge falls within about 1 ns of a ``clk_core`` edge,
either can come one edge later.

Registers
---------

Sixteen-bit registers, reset by ``rst_core_n``. Unlisted addresses read 0 and
ignore writes. Unlisted bits read 0.

.. list-table::
   :header-rows: 1

   * - addr
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ``ID``
     - R
     - 0xE511
     -
   * - 0x01
     - ``CONTROL``
     - RW
     - 0
     - 1:0 ``MODE`` request, 2 ``LEARN_EN``, 3 ``DUMP_VIEW``
   * - 0x02
     - ``COMMAND``
     - W
     -
     - 0 ``BIST_START`` (write 1)
   * - 0x03
     - ``STATUS``
     - R
     - 0
     - 1:0 ``MODE`` active, 2 ``MODE_BUSY``, 3 ``WEIGHTS_VALID``,
       4 ``RUN_REFUSED``, 5 ``BIST_BUSY``, 6 ``BIST_DONE``, 7 ``BIST_FAIL``
   * - 0x04
     - ``IRQ_STATUS``
     - R, write 1 to clear
     - 0
     - 0 ``SPIKE``, 1 ``BIST_DONE``, 2 ``MODE_DONE``, 3 ``OUT_STALL``
   * - 0x05
     - ``IRQ_MASK``
     - RW
     - 0
     - as ``IRQ_STATUS``
   * - 0x06
     - ``THRESHOLD``
     - RW
     - 0x800
     - 11:0
   * - 0x07
     - ``LEAK``
     - RW
     - 0
     - 7:0, membrane units per tick
   * - 0x08
     - ``AMPLITUDE``
     - RW
     - 0x1010
     - 7:0 ``A_PLUS``, 15:8 ``A_MINUS``
   * - 0x09
     - ``TAU``
     - RW
     - 0x0044
     - 2:0 ``TAU_PLUS``, 6:4 ``TAU_MINUS``
   * - 0x0A
     - ``TICK_DIV``
     - RW
     - 0x00FF
     - 15:0
   * - 0x0B
     - ``NOW``
     - R
     - 0
     - 7:0 tick count
   * - 0x0C
     - ``BIST_RESULT``
     - R
     - 0
     - 7:0 fail bit per macro: row banks 0 to 3, then column banks 0 to 3

A write of ``CONTROL`` that keeps ``MODE`` changes only ``LEARN_EN`` and
``DUMP_VIEW``.

Interrupts
----------

``irq`` is high while ``IRQ_STATUS & IRQ_MASK`` is not zero. Each bit of
``IRQ_STATUS`` is set by its own event and cleared by a write of 1 to it. A
clearing write and a new event in the same cycle leave the bit set. Both
registers are reset to 0 by ``rst_core_n``, and a mode change does not touch
them.

.. list-table::
   :header-rows: 1

   * - bit
     - name
     - set by
   * - 0
     - ``SPIKE``
     - the walk of a neuron taken from the pending set, with or without
       ``LEARN_EN``
   * - 1
     - ``BIST_DONE``
     - the end of a BIST run
   * - 2
     - ``MODE_DONE``
     - a completed mode change, load or dump (see Modes)
   * - 3
     - ``OUT_STALL``
     - a neuron walk held back by a full output FIFO

Release 1.2 changes the interrupts in two ways:

- ``SPIKE`` is set only for a neuron that crossed its threshold. The walk of
  a teacher word still queues its output word and learns, but it no longer
  sets ``SPIKE``.
- ``OUT_STALL`` is new, in bit 3 of ``IRQ_STATUS`` and ``IRQ_MASK``. In
  release 1.1 bit 3 of both registers reads 0 and ignores writes.

``SPIKE`` is set one ``clk_core`` cycle after the edge that writes the
neuron's output word into the output FIFO, and ``irq`` rises at the same
edge when the bit is unmasked.

``OUT_STALL`` is set by a ``clk_core`` cycle in which all of the following
hold:

- the chip is in run mode and could take a walk, that is, the walk before
  has issued its last read, no firing of its tail is still on its way into
  the pending set, no neuron left the pending set in the cycle before, the
  stamp sweep is not holding walks (see Latency) and no BIST is running
  (the drain before a run does not count);
- the walk that it would take is a neuron walk, that is, the lowest pending
  neuron or, with the pending set empty, a teacher word at the head of the
  input FIFO;
- the output FIFO was full, as the core sees it, in the cycle before.

The bit and ``irq`` rise one ``clk_core`` cycle after the edge that ends that
cycle, with no SPI access. The core sees the output FIFO full from the cycle
after the write of its sixteenth word until 4 or 5 ``clk_core`` edges after
the host takes a word (the pointer synchronizer), and while the FIFO is held
in reset until both of its sides are out of reset. While a stall lasts the
bit is set again in every cycle, so a clearing write takes effect only once
the stall has ended.

The following set no ``OUT_STALL``:

- the cycle after each push into the output FIFO, in which the chip takes no
  neuron walk in case that push filled the FIFO, while the FIFO is not full;
- a dump word held back by a full output FIFO, since dump mode is not run
  mode;
- the release of ``rst_core_n``, after which the core takes the FIFO as
  full until it has seen it, while the pending set and the input FIFO are
  empty.

``rst_io_n`` alone sets ``OUT_STALL`` when a neuron walk waits during it,
because the output FIFO reads as full while it is held in reset. A teacher
word in the input FIFO is walked if the core takes it before its copy of that
reset arrives, and is otherwise lost with the FIFO.

Resets
------

``rst_core_n`` and ``rst_io_n`` assert asynchronously and release through a
synchronizer in their own clock.

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - minimum low time
   * - ``rst_core_n``
     - the core (registers, scheduler, lanes, neuron state, patch queues,
       BIST), both FIFOs on both sides, and the SPI request held for the core
     - 16 ``clk_io`` cycles and 16 ``clk_core`` cycles (320 ns)
   * - ``rst_io_n``
     - the ``clk_io`` logic and both FIFOs on both sides
     - 16 ``clk_io`` cycles and 16 ``clk_core`` cycles (320 ns)

The SRAMs keep their contents through a reset. A FIFO is held in reset on
both sides while either reset is asserted, and each side leaves reset two
cycles of its own clock after the later of the two resets is released. The
copy of ``rst_io_n`` in ``clk_core`` asserts and releases in that clock. The
copy of ``rst_core_n`` in ``clk_io`` asserts as ``rst_core_n`` falls and
releases in ``clk_io``, so the ``clk_io`` sides stop at the fall of either
reset. A FIFO side leaves reset only after the other side has seen the
reset, so neither side ever sees a cleared pointer of the other before its
own reset. Words in a FIFO at a reset are lost, except that under
``rst_io_n`` alone the core may still take input words until its copy of the
reset arrives, and handles each of them whole.

``rst_io_n`` alone: the FIFOs empty, the core finishes every walk it has
taken and waits for the output FIFO before taking a neuron spike (which
sets ``IRQ_STATUS.OUT_STALL``, see Interrupts), registers and weights keep
their values. ``rst_core_n`` alone: the core and the FIFOs
reset, ``now`` restarts at 0, and the ``clk_io`` side shows ``in_ready`` and
``out_valid`` low until the core is out of reset. ``rst_core_n`` is released
only while ``spi_cs_n`` is high. The SPI frame shifter is held in reset while
``spi_cs_n`` is high, but the request that it hands to the core is cleared
only by ``rst_core_n``, so the end of a frame never makes a second request.

Low-power idle
--------------

Release 1.3 adds a clock gate at the root of ``clk_core``, the sleep gate. It
stops the clock of every core register and SRAM while the core has nothing
to do, and leaves a small always-on branch running that keeps time and
watches for work. Nothing of it is seen at the pins: the latencies, the SPI
timing, the tick and every other figure on this page are those of release
1.2.

The core sleeps while none of the clock gates below the sleep gate would
open at the next edge. The walk clock's enable counts the walk pipeline, the
pending set, the patch queues, a word in the input FIFO in run or load mode,
a load or dump in progress, a mode request or BIST, and the stamp sweep, and
it stays up four cycles after the last of them. The register file's gate
opens for an SPI request, a neuron walk and each interrupt event. A
mode-change drain, the end of a BIST run, a dump held by a full output FIFO
and a neuron walk that waits for room in the output FIFO therefore keep the
core awake, and ``MODE_DONE``, ``BIST_DONE``, ``OUT_STALL`` and ``irq``
behave as in release 1.2.

These registers run while the core sleeps. Every other register on
``clk_core`` stops, because its next state equals its present state whenever
the core sleeps. The prescaler alone takes every edge of the always-on
branch. The other time registers and the closing wait change only at the end
of a prescaler lap, while the walk clock runs or while the wait counts after
reset, so they sit behind a lap gate on the branch that opens for exactly
those edges, once every 64 cycles in idle.

.. list-table::
   :header-rows: 1

   * - unit
     - registers
     - flops
     - needed for
   * - ``clock_reset``
     - ``u_sync_rst_core``, ``u_sync_rst_io_core``
     - 4
     - the core reset and the copy of ``rst_io_n``
   * - ``event_in``
     - ``g_pointer_sync[*].u_sync_write`` (write pointer),
       ``u_sync_accepting``, ``open_core``
     - 25
     - a new input word, and the port under ``rst_io_n`` alone
   * - ``event_out``
     - ``g_pointer_sync[*].u_sync_read`` (read pointer), ``u_sync_running``
     - 22
     - room in the output FIFO, and its state under ``rst_io_n`` alone
   * - ``reg_file``
     - ``u_sync_toggle``, ``toggle_seen``, ``arm_count``, ``request``,
       ``clock_enable``
     - 7
     - the SPI request, the detector's arming after reset and the register
       gate's enable
   * - ``scheduler``
     - ``prescale``
     - 6
     - the tick counter's prescaler
   * - ``scheduler``
     - ``lap_enable``
     - 1
     - the lap gate's enable
   * - ``scheduler``, behind the lap gate
     - ``divide``, ``now``
     - 24
     - the tick counter
   * - ``scheduler``, behind the lap gate
     - ``ticks_since_walk``
     - 12
     - the lazy leak's tick count
   * - ``scheduler``, behind the lap gate
     - ``sweep_active``, ``sweep_age``
     - 5
     - the stamp sweep, which starts at a tick
   * - ``scheduler``, behind the lap gate
     - ``close_count``
     - 6
     - the wait for the closed port, which counts after reset
   * - ``scheduler``
     - ``walk_clock_enable``, ``tail``
     - 4
     - the walk gate's enable
   * - ``sleep_control``
     - ``awake``
     - 1
     - the sleep gate's enable

A wake is started only by synchronized signals. Each source wakes the core
at the same edge at which release 1.2 opened the gate that serves it, so the
first access comes at the same edge as before.

.. list-table::
   :header-rows: 1

   * - wake source
     - wake edge
     - first access
   * - word taken into the input FIFO, in run or load mode
     - the edge after the pointer synchronizer shows the word (the wake-up
       of the walk clock in the first row of Latency)
     - the head register (in load mode the load stage) at the next edge,
       and the take within the 8 cycles of that row
   * - SPI request
     - the third ``clk_core`` edge after the ``spi_sclk`` edge that
       completes it
     - write applied or read value taken at the fourth edge (see SPI)
   * - stamp sweep
     - the edge after the tick at which ``now`` reaches a multiple of 64
     - first stamp group checked at the edge after the wake
   * - ``rst_core_n``
     - the gate is open while the reset is asserted
     - as after any reset

``rst_io_n`` alone needs no wake: the input port reopens and the output FIFO
comes out of reset through the always-on branch, and the first word that
arrives afterwards wakes the core as above. The output FIFO's word registers
take no clock during that reset, since their clock gates open in a core
reset only, and every word is written again before it is read. Room made by the host in a full
output FIFO needs none either, because a neuron walk that waits for it keeps
the core awake.

Every latency bound still holds, for these reasons:

- release 1.2 already spent one cycle opening the walk gate and the
  register file's gate after the synchronized signal, and every bound counts
  it; the sleep gate's enable loads at that same edge, from the same next
  values as those two enables, which are themselves always-on registers;
- the tick counter, ``now``, the leak's tick count and the sweep start never
  stop, so ticks, the leak and the sweep every 64 ticks keep their cycles;
- a register that stops has nothing to do while stopped, so stopping it
  changes no value and no later cycle.

In scan shift ``scan_en`` holds the sleep gate open, as it holds every
other gate. In capture the gate follows its enable, as every gate does, and
in BIST the core stays awake from the request to the end of the run.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - register write during a walk
     - the walk in progress keeps the values it took at its start
   * - ``LEARN_EN`` change during a walk
     - as above; the next walk uses the new value
   * - mode request with words queued
     - every word taken in the old mode is handled in the old mode first
   * - BIST start with traffic queued
     - as a mode request; the walks and patches finish first
   * - SPI frame cut short
     - no write; a read returns bits until the frame ends
   * - output FIFO full
     - no neuron spike is taken; input walks already taken finish;
       ``IRQ_STATUS.OUT_STALL`` is set while a neuron walk waits
   * - teacher word taken
     - its output word is queued and it learns; ``IRQ_STATUS.SPIKE`` is not
       set
   * - ``rst_io_n`` alone with a neuron pending
     - ``IRQ_STATUS.OUT_STALL`` is set
   * - input FIFO full
     - ``in_ready`` low
   * - several neurons fire in one walk
     - walked from the lowest index up, each once
   * - a neuron fires again before its walk
     - it stays in the pending set once; one walk and one output word
   * - reset during a transfer between clocks
     - the word is lost or delivered whole; no word appears that the host
       did not send or the core did not queue
   * - IRQ clear and a new event in one cycle
     - the bit stays set
   * - input word, SPI request or stamp sweep while the core sleeps
     - handled at the same cycles as in release 1.2 (see Low-power idle)
   * - ``TICK_DIV`` write during a tick interval
     - the tick in progress ends at the new count, or at the end of the lap
       in progress when the count has passed it (see Tick counter)
   * - ``LEARN_EN`` change between two walks on one bank
     - as the walks taken in order; both views equal once drained
   * - teacher word right behind an input spike
     - as the walks taken in order; both views equal once drained
