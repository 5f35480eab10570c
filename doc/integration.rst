Emerald-STDP integration notes
==============================

Emerald-STDP is delivered as one pad-limited die, ``emerald_chip``, in IHP
SG13G2: a square of 2,942 um with 74 pads, a core supply of 1.2 V and an I/O
supply of 3.3 V. These notes are written for the team that puts the die
into a package and onto a board.

Release 1.2 is the layout of run 17 with one metal-only change made through
its spare cells (run 18, below). Every figure comes from run 17 unless it
names another run. Run 17 is the layout of commit 52f5726 (RTL ba49b46,
unchanged since release 1.0), in which the flow's own script builds the
trees of the functional clocks and the flow's constraints hold the tester's
port timing. Its whole sign-off ended in SIGNOFF PASS with 30 checks passed
(frozen, rebuilt, levels and record not applicable), and its project checks
(``make checks check-floorplan-routed``) all passed. Release 1.0 is the
layout of run 16, and its figures stand in ``runs/``.

Release 1.3, with a sleep gate at the root of the core clock, is the
layout of run 21 (``runs/018_release_1_3_power_closure.rst``): release
1.3's RTL on a new placement of the standard cells, tree and scan chains.
It is signed off and released (release run at commit 0034bd8), and the
hand-off is release 1.3's. The sections below that name run 17 give release 1.1's
figures and were not made again for release 1.3; the hand-off folder
carries run 21's own reports (IR drop, spare cells, BIST and scan-shift
simulations, the model check). Releases 1.2 and 1.1 are built from commit
79c16f7, each from a clean checkout: ``make signoff`` and then ``make
release`` build release 1.2, and ``make signoff-base`` builds release 1.1.
The sign-off's lock holds the testbench and reference model of release
1.3's power closure, so while it stands, an earlier commit's ``lock`` item
fails on the newer bench. Release 1.7, the layout of run 27, is the
release now, and its hand-off is the one delivered (Release 1.7, below).

Release 1.2
-----------

Release 1.2 changes two interrupt causes (``doc/interface.rst``,
Interrupts). ``IRQ_STATUS.SPIKE`` is now set only by the walk of a neuron
that crossed its threshold, no longer by a teacher word's walk, and bit 3 of
``IRQ_STATUS`` and ``IRQ_MASK`` is the new ``OUT_STALL``, set while a neuron
walk waits for room in the output FIFO. The change was made as an ECO on
release 1.1's routed database (scripts in ``eco/``), so the die differs
from release 1.1 only in its interconnect.

- Pins, pads, pin shapes and their order are unchanged. ``irq`` follows the
  new rule, and nothing else is seen at the pins.
- Registers: ``IRQ_STATUS`` and ``IRQ_MASK`` gain bit 3, and the set rule of
  ``IRQ_STATUS.SPIKE`` changes. Every other register reads as before.
- Masks: Via1, Metal2, Via2, Metal3, Via3 and Metal4 change, drawing and
  fill. Every base layer, Metal1, Via4, Metal5, TopVia1, TopMetal1, TopVia2
  and TopMetal2 are the same as release 1.1's, by a GDS comparison layer by
  layer (``make gds-compare``, ``runs/012_release_1_2.rst``).
- The netlist implements release 1.1's RTL with the interrupt change
  applied, which ``rtl/`` now holds. The sign-off proved it against that
  RTL and against its own synthesis.
- Timing at the ports and the worst setup and hold inside are release 1.1's
  to the picosecond, and the hand-off views are made again from the ECO'd
  layout.
- The three new flops (``event_bits[3]``, ``irq_status[3]``,
  ``irq_mask[3]``) are spare ``sg13g2_dfrbpq_1`` cells, which have no scan
  input, so they are not on the scan chains. The chains are release 1.1's.

Release 1.3
-----------

Release 1.3 is a full build of ``rtl/`` with a clock gate at the root of
``clk_core`` (``doc/interface.rst``, Low-power idle). Nothing changes at the
pins: the latencies, the SPI timing and the register map are release 1.2's.

- Clocks. The board still drives ``clk_core`` without a stop. The sleep
  gate stands beside the clock mux and stops the core's registers and SRAM
  clocks while nothing is owed. An always-on branch of 117 flops keeps the
  tick, the FIFO pointers, the SPI request and the wake decision running. A
  wake costs no cycle, so no bound of the interface changes. In scan
  shift ``scan_en`` holds it open as it holds every gate, in capture it
  follows its enable as every gate does, and in ``bist`` it stays open from
  the request to the end of the run.
- Power (typical corner, estimates, run 21). Idle standard-cell power is
  1.263 mW against release 1.2's 2.779 mW, and the workload window's is
  45.978 mW against 46.956 mW. The sign-off's full-load figure with all
  eight SRAMs active is 128.79 mW (release 1.2: 129.72 mW), of which 9.954
  mW is clock.
- Layout. Placement regions follow the data flow (``doc/plan.rst``,
  Placement regions). Die, pads, pin shapes and macro places are release
  1.2's. Static IR drop is 0.86% (10.37 mV) at the workload's power with
  all eight SRAMs active.
- Test. Each scan chain (2,799 or 2,800 flops) now ends at a BIST state
  flop, so no ``scan_out`` pad toggles in function. The chains' order and
  their lockup latches are run 21's, not release 1.1's.
- Timing at the ports: the hand-off's models are checked against the
  layout at every port and corner (Hand-off views, below).

Release 1.4
-----------

Release 1.4 is the 133.33 MHz grade of release 1.3. The board may drive
``clk_core`` at any frequency from 54 MHz up to 133.33 MHz (7.50 ns), with a
high time of 45% to 55% of the period at the pad, as in every grade. The
lowest frequency holds at 10 MHz SPI: five ``clk_core`` periods and the 7.0
ns crossing bound must fit in one ``spi_sclk`` period, or a read returns the
value of the read before (``doc/interface.rst``, Clock grades). ``clk_io``,
``spi_sclk`` and ``test_clk`` keep their frequencies. The pins, the
register map and the cycle counts are release 1.3's, so a latency counted
in core cycles is shorter in time at the higher clock.

Inside, every half-cycle path into a bank's falling-edge input registers
starts in that bank or beside it, each SRAM is clocked two tree levels
ahead of its capture registers, and test mode holds the banks'
falling-edge registers out of reset (``doc/plan.rst``,
``runs/019_release_1_4_speed_grade.rst``).

The grade's layout is run 23, ``make signoff SIGNOFF_ARGS=--record`` from
a clean checkout of commit d3922b9, which ended in SIGNOFF PASS. Its DEF
equals those of flow run ``i2`` and of run 22, an earlier clean run whose
sign-off differed only in the faults check. The 133.33 MHz figures below
come from that sign-off (typical corner for power, estimates). The
117.5 MHz column times the same layout with the core period set to 8.51 ns
(run ``t851_i2``). Run 23's sign-off passed every check, and release 1.4's release run at
commit 456d33f passed on the same layout. (``runs/019_release_1_4_speed_grade.rst``).

.. list-table::
   :header-rows: 1

   * - figure
     - 133.33 MHz (7.50 ns), run 23
     - 117.5 MHz (8.51 ns), ``t851_i2``
   * - setup, ``func`` and ``bist``, slow corner
     - +0.408 ns (SRAM read)
     - +1.099 ns (half-cycle bank input)
   * - setup, ``func`` and ``bist``, fast corner
     - +2.450 ns
     - +2.955 ns
   * - hold, slow and fast corners, every mode
     - +0.158 and +0.060 ns
     - +0.158 and +0.060 ns
   * - setup, ``shift`` and ``capture``, slow corner
     - +14.949 ns
     - +14.949 ns
   * - worst half-cycle setup at 45% and 55% high time, slow corner
     - +0.164 and +0.914 ns (``make timing-classes`` on ``i2``)
     - not timed
   * - full-load power, all eight SRAMs active
     - 146.60 mW, of which 92.68 mW SRAMs and 11.564 mW clock
     - not analysed
   * - learning throughput (testbench workload)
     - 4.254 M walks/s
     - 3.724 M walks/s (the bench at 8.51 ns)

Energy a learning walk is 40.44 nJ at 133.33 MHz against release 1.3's
40.61 nJ at 117.5 MHz (run 21). The same workload thus takes more power
for a shorter time at the higher clock. Idle standard-cell power at 133.33
MHz is 1.356 mW (typical corner, estimate), 2.57% of the same cells' 52.723 mW under the workload, and
static IR drop is 1.00% (12.0 mV) at the workload's power with all eight
SRAMs active (run 23).

Release 1.7
-----------

Release 1.7 is release 1.6's RTL on a new layout of the same die, pads,
macros and placement regions (run 27, ``runs/022_release_1_7.rst``). The
pins, register map and cycle counts are release 1.6's. The core ring's VDD
and VSS lines stand 5.0 um apart, as the kit's rule TM2.bR asks beside
TopMetal2 lines wider than 5 um, where release 1.6's stood 3.0 um apart;
the ring reaches 2 um further towards the pads. The flow no longer adds
buffers on the global routes where no slew, load or fanout limit is
missed, which brings the core utilization back to 52%.

Figures of run 27 (sign-off, typical corner for power, estimates):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.7, run 27
     - release 1.6, run 26
   * - setup, ``func`` and ``bist``, slow corner
     - +0.397 ns (SRAM read)
     - +0.399 ns
   * - hold, every mode, fast corner
     - +0.043 ns
     - +0.055 ns
   * - full-load power, all eight SRAMs active
     - 146.53 mW, of which 11.539 mW clock
     - 146.85 mW, of which 11.572 mW clock
   * - idle standard-cell power
     - 1.350 mW, 2.56% of the workload's 52.657 mW
     - 1.343 mW
   * - static IR drop at the workload's power
     - 1.05% (12.6 mV)
     - 1.08%
   * - learning throughput (testbench workload)
     - 4.254 M walks/s
     - 4.254 M walks/s
   * - core utilization
     - 51.99%
     - 52.53% (outside the project check's 0.5-point band)

Release 1.6
-----------

Release 1.6 is release 1.5 with one fault mended, on a new layout of the
same die, pads, macros and placement regions (run 26,
``runs/021_release_1_6.rst``). The pins, register map and cycle counts are
release 1.5's. What changes for the host: a mode request or a write of 1
to ``COMMAND.BIST_START`` made at the ``clk_core`` edge after the one that
carried out or refused the last request is now carried out once the input
port has closed again, and the words taken in between are handled in the
old mode. With release 1.5 such a request could leave ``STATUS.MODE_BUSY``
at 1 until a core reset. A host that writes its next request only after
it has seen the last one carried out or refused (``MODE_DONE`` or
``STATUS``) cannot make that case, since an SPI access takes far longer
than a core cycle.

Figures of run 26 (sign-off, typical corner for power, estimates):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.6, run 26
     - release 1.5, run 25
   * - setup, ``func`` and ``bist``, slow corner
     - +0.399 ns (SRAM read)
     - +0.398 ns
   * - hold, every mode, fast corner
     - +0.055 ns
     - +0.074 ns
   * - full-load power, all eight SRAMs active
     - 146.85 mW, of which 11.572 mW clock
     - 146.81 mW, of which 11.586 mW clock
   * - idle standard-cell power
     - 1.343 mW, 2.54% of the workload's 52.966 mW
     - 1.427 mW
   * - static IR drop at the workload's power
     - 1.08% (13.0 mV)
     - 1.02%
   * - learning throughput (testbench workload)
     - 4.254 M walks/s
     - 4.254 M walks/s
   * - core utilization
     - 52.53% (outside the project check's 0.5-point band)
     - 52.37%

Release 1.5
-----------

Release 1.5 is the 133.33 MHz grade with four faults of release 1.4
mended, on a new layout of the same die, pads, macros and placement
regions (run 25, ``runs/020_release_1_5.rst``). The pins, register map and
cycle counts are release 1.4's. What changes for the board and the host:

- A fall of ``rst_io_n`` or ``rst_core_n`` alone drops ``in_ready`` and
  ``out_valid`` at once, and no word appears that the host did not send or
  the core did not queue.
- ``STATUS.BIST_DONE``, ``BIST_FAIL`` and ``BIST_RESULT`` read 0 from the
  write of ``COMMAND.BIST_START`` that is accepted, so a host that polls
  for ``BIST_DONE`` sees only the new run's result.
- A run request made while the last load words are still being taken is
  carried out once they are handled.
- ``spi_mosi`` and ``spi_cs_n`` must be valid 0 to 40 ns after the falling
  edge of ``spi_sclk``, with ``spi_sclk`` high for 45% to 55% of its
  period, as SPI mode 0 has it (Port timing at the pads, below).
- ``clk_core`` may run from 54 MHz (at 10 MHz SPI) up to 133.33 MHz.

Figures of run 25 (sign-off, typical corner for power, estimates):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5, run 25
     - release 1.4, run 23
   * - setup, ``func`` and ``bist``, slow corner
     - +0.398 ns (SRAM read)
     - +0.408 ns
   * - hold, every mode, fast corner
     - +0.074 ns
     - +0.060 ns
   * - full-load power, all eight SRAMs active
     - 146.81 mW, of which 11.586 mW clock
     - 146.60 mW, of which 11.564 mW clock
   * - idle standard-cell power
     - 1.427 mW, 2.69% of the workload's 52.948 mW
     - 1.356 mW
   * - static IR drop at the workload's power
     - 1.02% (12.3 mV)
     - 1.00%
   * - learning throughput (testbench workload)
     - 4.254 M walks/s
     - 4.254 M walks/s

Die
---

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die, including the seal ring
     - 2,942 x 2,942 um (8.655 mm2), origin at the south-west corner
   * - seal ring
     - the kit's seal ring along the die edge, its metal ring from 32.2 to
       36.4 um inside the edge on Metal1 to TopMetal2
   * - bond pads
     - 70 x 70 um, Metal2 to TopMetal2, passivation opening 65.7 x 65.7 um,
       outer edge 70 um inside the die edge (centres 105 um inside)
   * - pad cells
     - from 140 to 320 um inside the die edge, corner cells at each corner
   * - pad pitch
     - 103 um on the west and east sides (22 pads), 148 um on the north and
       south sides (15 pads)
   * - core (placement rows)
     - (362.88, 362.88) to (2,579.04, 2,577.96) um, 2,216.16 x 2,215.08 um
   * - core utilization
     - 52.04% (``make check-decap-util``)

The coordinates below are in um from the die's south-west corner, as in the
GDS and the abstract.

Pads
----

Event input pads are on the west side and event output pads on the east.
Clocks, resets, SPI and the interrupt are on the north side, with the two
clock pads at its centre, and the test pins on the south side. Every input
pad is ``sg13g2_IOPadIn`` and every output pad ``sg13g2_IOPadOut16mA``.
There are no bidirectional pins.

The supplies have these pads:

.. list-table::
   :header-rows: 1

   * - net
     - pads
     - cell
     - sides
   * - VDD (core, 1.2 V)
     - 6
     - ``sg13g2_IOPadVdd``
     - west 1, east 1, north 2, south 2
   * - VSS (core ground)
     - 6
     - ``sg13g2_IOPadVss``
     - west 1, east 1, north 2, south 2
   * - IOVDD (pad ring, 3.3 V)
     - 3
     - ``sg13g2_IOPadIOVdd``
     - west, east, north
   * - IOVSS (pad ring ground)
     - 3
     - ``sg13g2_IOPadIOVss``
     - west, east, north

The I/O supply rails run round the ring through the corner and filler cells,
so the south pads are fed from the other three sides. Every VDD and VSS pad
feeds the core ring, and all six of each net must be bonded, because the
drop figures below assume every one of them as a feed point.

The pads are numbered along each side: south to north on the west and east
sides, west to east on the north and south sides. Each position is the
centre of the bond pad.

West side, south to north
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - pad
     - pin
     - kind
     - bond pad centre (um)
   * - 1
     - ``in_data[0]``
     - input
     - 105, 383
   * - 2
     - ``in_data[1]``
     - input
     - 105, 486
   * - 3
     - ``in_data[2]``
     - input
     - 105, 589
   * - 4
     - IOVDD
     - I/O supply
     - 105, 692
   * - 5
     - ``in_data[3]``
     - input
     - 105, 795
   * - 6
     - ``in_data[4]``
     - input
     - 105, 898
   * - 7
     - ``in_data[5]``
     - input
     - 105, 1001
   * - 8
     - ``in_data[6]``
     - input
     - 105, 1104
   * - 9
     - IOVSS
     - I/O ground
     - 105, 1207
   * - 10
     - ``in_data[7]``
     - input
     - 105, 1310
   * - 11
     - ``in_data[8]``
     - input
     - 105, 1413
   * - 12
     - ``in_data[9]``
     - input
     - 105, 1516
   * - 13
     - VDD
     - core supply
     - 105, 1619
   * - 14
     - ``in_data[10]``
     - input
     - 105, 1722
   * - 15
     - ``in_data[11]``
     - input
     - 105, 1825
   * - 16
     - ``in_data[12]``
     - input
     - 105, 1928
   * - 17
     - ``in_data[13]``
     - input
     - 105, 2031
   * - 18
     - VSS
     - core ground
     - 105, 2134
   * - 19
     - ``in_data[14]``
     - input
     - 105, 2237
   * - 20
     - ``in_data[15]``
     - input
     - 105, 2340
   * - 21
     - ``in_ready``
     - output, 16 mA
     - 105, 2443
   * - 22
     - ``in_valid``
     - input
     - 105, 2546

East side, south to north
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - pad
     - pin
     - kind
     - bond pad centre (um)
   * - 1
     - ``out_data[0]``
     - output, 16 mA
     - 2837, 383
   * - 2
     - ``out_data[1]``
     - output, 16 mA
     - 2837, 486
   * - 3
     - ``out_data[2]``
     - output, 16 mA
     - 2837, 589
   * - 4
     - IOVDD
     - I/O supply
     - 2837, 692
   * - 5
     - ``out_data[3]``
     - output, 16 mA
     - 2837, 795
   * - 6
     - ``out_data[4]``
     - output, 16 mA
     - 2837, 898
   * - 7
     - ``out_data[5]``
     - output, 16 mA
     - 2837, 1001
   * - 8
     - ``out_data[6]``
     - output, 16 mA
     - 2837, 1104
   * - 9
     - IOVSS
     - I/O ground
     - 2837, 1207
   * - 10
     - ``out_data[7]``
     - output, 16 mA
     - 2837, 1310
   * - 11
     - ``out_data[8]``
     - output, 16 mA
     - 2837, 1413
   * - 12
     - ``out_data[9]``
     - output, 16 mA
     - 2837, 1516
   * - 13
     - VDD
     - core supply
     - 2837, 1619
   * - 14
     - ``out_data[10]``
     - output, 16 mA
     - 2837, 1722
   * - 15
     - ``out_data[11]``
     - output, 16 mA
     - 2837, 1825
   * - 16
     - ``out_data[12]``
     - output, 16 mA
     - 2837, 1928
   * - 17
     - ``out_data[13]``
     - output, 16 mA
     - 2837, 2031
   * - 18
     - VSS
     - core ground
     - 2837, 2134
   * - 19
     - ``out_data[14]``
     - output, 16 mA
     - 2837, 2237
   * - 20
     - ``out_data[15]``
     - output, 16 mA
     - 2837, 2340
   * - 21
     - ``out_ready``
     - input
     - 2837, 2443
   * - 22
     - ``out_valid``
     - output, 16 mA
     - 2837, 2546

North side, west to east
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - pad
     - pin
     - kind
     - bond pad centre (um)
   * - 1
     - ``irq``
     - output, 16 mA
     - 428, 2837
   * - 2
     - IOVDD
     - I/O supply
     - 576, 2837
   * - 3
     - ``rst_core_n``
     - input
     - 724, 2837
   * - 4
     - IOVSS
     - I/O ground
     - 872, 2837
   * - 5
     - ``rst_io_n``
     - input
     - 1020, 2837
   * - 6
     - VDD
     - core supply
     - 1168, 2837
   * - 7
     - ``clk_core``
     - input
     - 1316, 2837
   * - 8
     - ``clk_io``
     - input
     - 1464, 2837
   * - 9
     - VDD
     - core supply
     - 1612, 2837
   * - 10
     - ``spi_sclk``
     - input
     - 1760, 2837
   * - 11
     - VSS
     - core ground
     - 1908, 2837
   * - 12
     - ``spi_cs_n``
     - input
     - 2056, 2837
   * - 13
     - VSS
     - core ground
     - 2204, 2837
   * - 14
     - ``spi_miso``
     - output, 16 mA
     - 2352, 2837
   * - 15
     - ``spi_mosi``
     - input
     - 2500, 2837

South side, west to east
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - pad
     - pin
     - kind
     - bond pad centre (um)
   * - 1
     - ``scan_en``
     - input
     - 428, 105
   * - 2
     - ``scan_in[0]``
     - input
     - 576, 105
   * - 3
     - VDD
     - core supply
     - 724, 105
   * - 4
     - ``scan_in[1]``
     - input
     - 872, 105
   * - 5
     - ``scan_in[2]``
     - input
     - 1020, 105
   * - 6
     - VDD
     - core supply
     - 1168, 105
   * - 7
     - ``scan_in[3]``
     - input
     - 1316, 105
   * - 8
     - ``test_clk``
     - input
     - 1464, 105
   * - 9
     - VSS
     - core ground
     - 1612, 105
   * - 10
     - ``scan_out[0]``
     - output, 16 mA
     - 1760, 105
   * - 11
     - ``scan_out[1]``
     - output, 16 mA
     - 1908, 105
   * - 12
     - VSS
     - core ground
     - 2056, 105
   * - 13
     - ``scan_out[2]``
     - output, 16 mA
     - 2204, 105
   * - 14
     - ``scan_out[3]``
     - output, 16 mA
     - 2352, 105
   * - 15
     - ``test_mode``
     - input
     - 2500, 105

Clocks
------

The four clocks are mutually asynchronous and each enters on its own input
pad. The sign-off times them with ideal 50% waveforms at the pins, driven by
a board edge equal to an ``sg13g2_buf_4`` output (0.40 ns rising and 0.26 ns
falling at the ``clk_core`` pin at the slow corner).

.. list-table::
   :header-rows: 1

   * - clock
     - pad
     - frequency
     - edges used
   * - ``clk_core``
     - north 7
     - 117.5 MHz (8.51 ns), or 133.33 MHz (7.50 ns) in that grade
       (``doc/interface.rst``, Clock grades), and at least 54 MHz at 10 MHz
       SPI
     - rising, and falling at the bank input registers
   * - ``clk_io``
     - north 8
     - 50 MHz (20 ns), system-synchronous with the host
     - rising
   * - ``spi_sclk``
     - north 10
     - up to 10 MHz, SPI mode 0, runs only inside a frame
     - rising (MOSI sampled and MISO launched)
   * - ``test_clk``
     - south 8
     - 20 MHz (50 ns) in scan shift and capture
     - rising, and falling at the bank input registers

The clock trees of ``clk_core``, ``clk_io`` and ``spi_sclk`` are built by
the flow's own script (``flow/clock_tree.tcl``) and ``test_clk`` by the
layout tool's tree builder. Each pad drives its root clock mux directly, and
the clock gates sit below the mux. The latency below runs from the clock's
edge at its pin to the register clock pins, and the skew is the spread among
the registers that one edge clocks. ``make path-reports`` read them in
``func`` on the final layout of run 17 with the flow's own extraction.

.. list-table:: Clock latency and skew, run 17, ``make path-reports``
   :header-rows: 1

   * - clock
     - edge
     - registers
     - cells from the pad
     - slow latency (ns)
     - slow skew (ns)
     - fast latency (ns)
     - fast skew (ns)
   * - ``clk_core``
     - rising
     - 10,134
     - 10 to 12
     - 2.554 to 2.964
     - 0.410
     - 1.017 to 1.230
     - 0.212
   * - ``clk_core``
     - falling
     - 704
     - 10 to 12
     - 3.193 to 3.492
     - 0.300
     - 1.318 to 1.423
     - 0.105
   * - ``clk_io``
     - rising
     - 343
     - 6 to 7
     - 1.651 to 1.793
     - 0.141
     - 0.665 to 0.736
     - 0.071
   * - ``spi_sclk``
     - rising
     - 69
     - 4
     - 1.357 to 1.376
     - 0.019
     - 0.528 to 0.536
     - 0.008

The one falling-edge register of ``clk_io`` and of ``spi_sclk`` is a scan
lockup latch, which is left out of the table. The ``clk_core`` tree holds
1,800 buffers, inverters and delay cells beside its 75 clock gates.

The input pad passes a falling edge much more slowly than a rising one. On
run 17 at the slow corner ``u_pad_n_clk_core`` adds 0.85 ns to a falling edge
and 0.18 ns to a rising edge (0.34 and 0.07 ns at the fast corner), while it
drives the 0.52 mm wire to the root clock mux. Its Liberty tables add about
another 0.4 ns to the falling edge for each nanosecond of input transition,
while the rising edge hardly moves. Inside the chip the high phase of
``clk_core`` is therefore longer than at the pin.

This matters only at the half-cycle paths between the two edges of
``clk_core``: the 704 falling-edge bank input registers and the release of
each bank's reset stage into them. Up to release 1.3 the core reset reached
them straight from its synchronizer, and the bank clock gate enables came
from falling-edge registers, as in the run below.
``make duty-reports`` times them at the slow corner with the high time set at
the pad. Run 17 (the flow's own extraction) gave, in ``func`` and ``bist``
alike:

.. list-table::
   :header-rows: 1

   * - high time
     - worst half-cycle setup (ns)
     - path
     - worst full-cycle setup (ns)
     - result
   * - 45%
     - +0.052
     - ``u_core.u_clock_reset.u_sync_rst_core.stage[1]`` to
       ``u_core.u_bank_col1.macro_write_enable`` reset (rise to fall,
       recovery)
     - +0.905
     - pass
   * - 55%
     - +0.066
     - ``u_core.u_bank_row1.macro_bist_memory_enable`` to
       ``u_core.u_bank_row1.u_gate.u_cell/GATE`` (fall to rise)
     - +0.905
     - pass

Half-cycle hold slacks stay above +3.4 ns and pulse widths above +2.6 ns at
both ends. ``make duty-range`` times the high time in steps of 0.5% of the
period. On run 17 it passes from 44.5% (+0.010 ns) to 55.5% (+0.024 ns) in
both modes. At 44.0% the reset release above fails by 0.033 ns, and at 56.0%
the gate enable above fails by 0.019 ns. The other clocks use one edge in
functional mode, and in scan the 50 ns ``test_clk`` leaves +11.0 ns.

Resets
------

Both resets are active low, assert asynchronously and are released through
a two-flop synchronizer in their own clock. Both clocks must run while a
reset is low, because the length below is counted in their cycles.

.. list-table::
   :header-rows: 1

   * - reset
     - pad
     - clears
     - minimum low time
   * - ``rst_core_n``
     - north 3
     - the core, both event FIFOs and the SPI request
     - 16 cycles of ``clk_core`` and 16 of ``clk_io`` (320 ns)
   * - ``rst_io_n``
     - north 5
     - the ``clk_io`` logic and both event FIFOs
     - 16 cycles of ``clk_core`` and 16 of ``clk_io`` (320 ns)

The two resets can be released in either order. Each side of an event FIFO
leaves reset two cycles of its own clock after the later release, and
``in_ready`` and ``out_valid`` stay low until both sides have left it, so the
first word moves a few ``clk_io`` cycles after the later release. The SRAM
contents survive a reset, but ``WEIGHTS_VALID`` is 0 afterwards and the host
must load the weights before run mode.

``rst_core_n`` must be released only while ``spi_cs_n`` is high. The SPI
request registers take ``rst_core_n`` from its pad without a synchronizer,
because ``spi_sclk`` stops outside a frame, and a release during a frame
could meet an ``spi_sclk`` edge. In test mode both resets act straight from
their pads, and the tester changes them only while ``test_clk`` is stopped.

Port timing at the pads
-----------------------

The sign-off puts a 10 pF load on every output pin and drives every input
pin from an ``sg13g2_buf_4``. The output pads are the 16 mA cells, whose own
Liberty load limit (2.1 pF at the slow corner) is below the board load, so
the sign-off holds them to the range of their timing tables instead. The
event ports count from the ``clk_io`` pin and the SPI ports from the
``spi_sclk`` pin, with the uncertainty of the specification (3% of the period
for setup, 50 ps for hold) taken off the slack.

The first table gives the layout that is handed off, release 1.7 (run
27): the sign-off's worst slack of each group in ``func`` at 133.33 MHz,
setup at the slow corner and hold at the fast corner. The hand-off's
timing models give each pin's setup, hold and clock-to-output times at
every corner (Hand-off views, below).

.. list-table:: Port timing, release 1.7 (run 27), sign-off ``slack``
   :header-rows: 1

   * - pins
     - board budget
     - setup slack
     - hold slack
   * - ``in_data[15:0]``, ``in_valid``
     - valid 2 to 10 ns after ``clk_io``
     - +5.555 ns (``in_valid`` to an input FIFO entry)
     - not the worst start of any hold path
   * - ``out_ready``
     - valid 2 to 10 ns after ``clk_io``
     - +5.222 ns
     - not the worst start of any hold path
   * - ``out_data[15:0]``, ``out_valid``
     - 8 ns setup at the host, 0 ns hold
     - +3.835 ns
     - +2.199 ns
   * - ``in_ready``
     - 8 ns setup at the host, 0 ns hold
     - +4.411 ns
     - +2.227 ns
   * - ``spi_mosi``
     - valid 0 to 40 ns after the falling edge, with ``spi_sclk`` high for
       45% to 55% of the period
     - +0.609 ns
     - +45.042 ns
   * - ``spi_cs_n``
     - valid 0 to 40 ns after the falling edge, with ``spi_sclk`` high for
       45% to 55% of the period
     - +0.452 ns (recovery)
     - +45.373 ns (removal)
   * - ``spi_miso``
     - 45 ns setup at the host, 0 ns hold
     - +45.229 ns
     - +2.095 ns
   * - ``irq``
     - bounded to 7.0 ns from its register
     - +1.655 ns
     -
   * - ``rst_core_n``, ``rst_io_n``
     - bounded to 7.0 ns
     - +2.619 ns and +3.824 ns
     -

The second table gives release 1.1's figures (run 17, 117.5 MHz, with
the SPI inputs then timed from the rising edge) and what followed at the
pad.
A setup or hold time is what the board must give at the pin. A negative hold
time means that the input may change before the clock edge.

.. list-table:: Port timing, release 1.1 (run 17, 117.5 MHz), sign-off ``slack``
   :header-rows: 1

   * - pins
     - board budget
     - setup slack
     - hold slack
     - at the pad
   * - ``in_data[15:0]``, ``in_valid``
     - valid 2 to 10 ns after ``clk_io``
     - +6.087 ns
     - +1.896 ns
     - setup 3.91 ns, hold 0.10 ns
   * - ``out_ready``
     - valid 2 to 10 ns after ``clk_io``
     - +4.752 ns
     - not the worst start of any hold path
     - setup 5.25 ns
   * - ``out_data[15:0]``, ``out_valid``
     - 8 ns setup at the host, 0 ns hold
     - +4.304 ns
     - +2.174 ns
     - clock to output 2.22 to 7.10 ns
   * - ``in_ready``
     - 8 ns setup at the host, 0 ns hold
     - +4.407 ns
     - +2.269 ns
     - clock to output 2.32 to 6.99 ns
   * - ``spi_mosi``
     - valid 0 to 40 ns after the rising edge (as timed then)
     - +52.694 ns
     - +1.079 ns
     - setup 7.31 ns, hold -1.08 ns
   * - ``spi_cs_n``
     - valid 0 to 40 ns after the rising edge (as timed then)
     - +54.949 ns (recovery)
     - +0.317 ns (removal)
     - setup 5.05 ns, hold -0.32 ns
   * - ``spi_miso``
     - 45 ns setup at the host, 0 ns hold
     - +44.303 ns
     - +2.301 ns
     - clock to output 2.35 to 7.70 ns

The worst ``in_valid`` setup path of run 17 ends at the enable of an input
FIFO entry's clock gate. The hold time of 0.10 ns at the ``in_data`` pads is
well inside the board's 2 ns.

``irq``, the resets and, in functional mode, the scan pins have no board
clock. Their delay through the pad is bounded instead, 0.5 ns under the core
period (7.0 ns at 133.33 MHz, where release 1.1 bounded it to 8 ns). In
release 1.1
``irq`` had +2.445 ns from its register, and the resets reached their first
flops with +5.135 ns (``rst_core_n``) and +5.386 ns (``rst_io_n``) of
recovery slack.
``scan_out`` follows the last flop of each chain, a register of BIST state
that changes only during a BIST run, so it holds still in functional use. It
carries no meaning there and the board must ignore it. ``test_mode`` and
``scan_en`` must be held at 0 in functional use.

Test access
-----------

``test_mode`` at 1 selects ``test_clk`` for every clock domain and takes
both resets straight from their pads. ``scan_en`` at 1 shifts the four
chains, which run from ``scan_in[k]`` to ``scan_out[k]``. Each chain starts
with 176 falling-edge bank registers, so a chain passes from falling to
rising edge only. Three lockup latches (``sg13g2_dllrq_1``) stand in chain 0,
where it passes from the bank registers to the ``clk_io`` tree, from there to
the ``spi_sclk`` tree and from there to the ``clk_core`` tree.

.. list-table:: Scan chains, run 17, ``make check-scan-shift``
   :header-rows: 1

   * - chain
     - flops
     - lockup latches
     - shift latency (cycles)
     - shift simulation
   * - 0
     - 2,810
     - 3
     - 2,810
     - no mismatch
   * - 1
     - 2,810
     - 0
     - 2,809
     - no mismatch
   * - 2
     - 2,810
     - 0
     - 2,809
     - no mismatch
   * - 3
     - 2,811
     - 0
     - 2,810
     - no mismatch

The latency is one cycle short of the length where the chain starts on a
falling-edge flop, and a lockup latch adds one cycle. At 20 MHz a full load
takes 2,811 cycles, or 140.6 us. The tester drives the scan and functional
inputs 2 to 10 ns after each rising edge of ``test_clk`` and reads the
outputs at least 10 ns before the next one. The sign-off closes scan shift
with +11.02 ns of setup slack at the slow corner and +0.050 ns of hold slack
at the fast corner, and scan capture with the same figures.

Memory BIST runs over SPI in functional mode at the core clock:

1. Write 1 to ``COMMAND.BIST_START`` (address 0x02, bit 0). The chip closes
   the input port and drains like a mode request.
2. A March C- runs on all eight SRAMs at once, 10 passes over 512 words, in
   about 5,200 core cycles (44 us at 117.5 MHz).
3. Poll ``STATUS`` (0x03) until ``BIST_DONE`` (bit 6) is 1. ``BIST_FAIL``
   (bit 7) is the OR of the fail bits, and ``BIST_RESULT`` (0x0C) holds one
   fail bit per macro, row banks 0 to 3 in bits 0 to 3 and column banks 0 to 3
   in bits 4 to 7. ``IRQ_STATUS.BIST_DONE`` is set as well.

The netlist simulation of run 17 (``make check-bist-netlist``) saw
``BIST_DONE`` at the poll 46.5 us after the start frame, with polls every
5 us, all eight macros passing and ``BIST_RESULT`` at 0. A BIST run clears
``WEIGHTS_VALID`` and leaves the mode at stop.

Power
-----

Power is analysed at the typical corner (1.20 V, 25 C) only, so every figure
here is an estimate. The full-load figure is the sign-off's, over the
sustained learning window of the testbench's workload run (548.4 us at
3.735 M learning spikes/s), with every SRAM counted as written on every core
cycle (about 10.2 mW each) so that all eight are active. The idle figure is that of
``make check-idle-power``, from a 25 us stretch after the workload with the
clocks running and no events. Both rest on simulated activity without
glitches.

.. list-table:: Core supply power, run 17, typical corner (estimates)
   :header-rows: 1

   * - part
     - full load
     - idle
   * - standard cells (sequential, combinational, clock)
     - 47.5 mW (27.6, 9.7, 10.2)
     - 2.783 mW, 5.96% of the same cells' 46.686 mW in the check's own
       workload window
   * - SRAMs
     - 82.0 mW (all eight active)
     - 0.003 mW
   * - core side of the pads
     - 0.66 mW
     - not analysed
   * - total
     - 130.2 mW, of which 0.16 mW leakage
     -

The I/O supply is not analysed. With the 16 mA output pads driving 10 pF at
3.3 V, an output that toggles every ``clk_io`` cycle takes about 2.7 mW from
IOVDD (C V^2 f at 25 MHz), which the board supply must add for each active
output.

IR drop
-------

The sign-off solves the static drop of each core rail at the full-load power
above, with every SRAM active, fed at its six bond pads on Metal5 from ideal
supplies. The limit is 2% of each rail at 1.25 times the workload's power,
which is 1.6% at the workload's own power, because the drop is linear in
current. The pads' own current is left out, so the solver's total is
129.0 mW. IOVDD and IOVSS feed no logic and are not analysed.

.. list-table:: Static IR drop, run 17, sign-off ``ir``
   :header-rows: 1

   * - rail
     - worst drop
     - average drop
     - worst point
   * - VDD
     - 0.90%, 10.9 mV
     - 8.94 mV
     - standard cell ``load_slew14234`` at (1,619.0, 1,893.3), where the
       spine meets the north channel
   * - VSS
     - 0.76%, 9.1 mV
     - 7.27 mV
     - standard cell ``_075348_`` at (1,434.5, 937.7), where the spine meets
       the south channel

.. image:: images/emerald_ir_drop.png
   :width: 500

The map shows the worst pin drop in each 12.3 um bin over the die, VDD on the
left and VSS on the right, on one scale from 3.7 mV (the first percentile)
to 10.9 mV. Grey areas hold no supply pin: the SRAMs, their keep-outs and
the space outside the pad ring. It was drawn by the hand-off's IR report
(``scripts/ir_report.py``) from the sign-off's voltage files of run 17, and
``make handoff-image`` reduced it for this page. Every pin in the core sees
at least 4.7 mV on VDD and 2.5 mV on VSS, so more than 40% of the VDD drop
lies between the bond pads and the core. The core grid adds the rest, most
where the spine meets the north channel on VDD and along the south channel
on VSS. The hand-off report ``ir/ir.rpt`` lists ten worst points a rail. Its
first lines are:

.. code-block:: text

   power over the workload window 130.2 mW (sign-off power_mw), limit 1.60% of each rail
   VDD: worst 10.85 mV (0.90% of 1.20 V), average 8.94 mV, solver power 129.0 mW, 288088 pins
        10.85  Metal1      1619.02   1893.29  load_slew14234/VDD
        10.85  Metal1      1599.12   1893.78  DECAP_404_2575/VDD
   VSS: worst 9.12 mV (0.76% of 1.20 V), average 7.27 mV, solver power 129.0 mW, 288080 pins
         9.12  Metal1      1436.82    937.75  ctree_1642/VSS
         9.11  Metal1       755.12    458.55  u_core.u_bank_row2.u_sram.u_macro/VSS!

Spare cells
-----------

Spare-cell groups are placed before timing repair on a 240 um grid over the
free core area, and one more group is placed beside any flop that the grid
leaves farther than 240 um away. Each group holds the same ten cells:

- two ``sg13g2_inv_2``, two ``sg13g2_nand2_1`` and two ``sg13g2_nor2_1``;
- one ``sg13g2_a21oi_1``, one ``sg13g2_mux2_1`` and one ``sg13g2_buf_4``;
- one ``sg13g2_dfrbpq_1`` flop with reset.

Every input of a group, the flop's clock and reset included, is tied to an
``sg13g2_tielo`` of the same group, at most eight inputs to a tie cell (three
tie cells a group). The gates and tie cells are ``dont_touch``. A cell is
named ``spare_G_N_CELL`` and a tie cell ``spare_G_tieN``, with ``G`` the
group. ``make check-spare-distance`` on run 17 found 77 complete groups and
the farthest of the 11,241 flops 241.4 um (Manhattan) from the centre of its
nearest group (group 19), against the 250 um of the specification. The
floorplan check of the routed layout measures the same way and gives the
same figure. A group is
counted only while half the perimeter of its cells' bounding box is at most
50 um and while every input of its cells is still on one of its own tie
nets (``doc/checks.rst``). A group used by a metal-only fix therefore drops
out of the count. The report ``spares/spares.rpt``
gives every group with its position, cells and farthest flop:

.. code-block:: text

   groups   77
   flops    11241
   worst    241.4 um (Manhattan) from u_core.u_neuron_state.g_stamp[15].post_entries[61]$_DFF_PP0_ to group 19, limit 250 um
   spread   27.0 um at most (group 23), limit 50 um

   group       x_um      y_um  spread  ties   flops  worst_um  cells
   2          488.4    1203.9    20.3     3      44     176.7  a21oi_1:1 buf_4:1 dfrbpq_1:1 inv_2:2 mux2_1:1 nand2_1:2 nor2_1:2

A metal-only fix works on the final database. The inputs that the fix needs
are taken off their tie net and joined to the nets of the fix. A net that
loses a pin is routed again, and a net that only gains one keeps its wire
and gets a new branch, on Metal1 to Metal5 and their vias. No cell moves,
so the layers below Metal1 stay as they are, and the GDS step draws the
metal fill again around the new wires. A fix that uses the spare flop must
also join its clock to a nearby leaf of the tree, and that branch then
needs its own timing.

Release 1.2 is such a fix (scripts in ``eco/``, its change list at commit
79c16f7). It
takes every cell of groups 16, 25 and 33 except the buffers: 24 gates and
the three flops of ``event_bits[3]``, ``irq_status[3]`` and
``irq_mask[3]``. Because a used group stops counting, the three groups are
chosen together so that every flop keeps an unused group within reach.
``make check-spare-distance`` on the ECO'd layout finds 74 groups, with the
farthest flop 247.2 um from one. The GDS comparison shows that the fix
changes Via1 to Metal4 and the fill of Metal2 to Metal4, and leaves Metal1,
Via4, Metal5 and the grid layers as they were
(``doc/images/eco_changes.png``).

Hand-off views
--------------

``make views`` writes the views from the final database, and ``make
handoff`` collects them with the reports into ``build/handoff``.

.. list-table::
   :header-rows: 1

   * - view
     - built by
     - checked by
   * - GDS, ``emerald_chip.gds``
     - the router's GDS, then the kit's seal ring and our own fill
       (``make final``)
     - sign-off ``drc`` (main deck and density windows, no marker) and
       ``lvs`` (24 of 24), and the abstract check below
   * - netlist, ``emerald_chip.v``
     - the routed database after the ECO stage (``make final``)
     - sign-off ``gatesim``, ``equiv`` and ``rtl``, and the BIST, scan
       shift and reset simulations of ``make checks``
   * - abstract, ``emerald_chip.lef``
     - the layout tool's abstract writer, one pin on each bond pad, every
       metal obstructed to the die edge (``make views``)
     - ``check-views`` (one pin for each port and supply bond pad) and the
       abstract check of ``make handoff``
   * - timing models, ``emerald_chip_{slow,typ,fast}.lib``
     - the layout tool's model writer, one session a corner that reads only
       that corner's Liberty, from the ``func`` constraints without the
       board drivers (``make views``)
     - ``check-views`` (each loads in OpenSTA) and the model check of
       ``make handoff``
   * - parasitics, ``emerald_chip_slow_1p08V_125C.spef``,
       ``emerald_chip_typ_1p20V_25C.spef`` and
       ``emerald_chip_fast_1p32V_m40C.spef``
     - the sign-off's extraction at each of its corners, copied by ``make
       handoff``
     - the view check of ``make handoff`` (every net of the netlist but the
       pads' own)
   * - constraints, ``constraints/emerald_{func,bist,shift,capture}.sdc``
     - copies of the project's mode files with the files they source
     - ``check-views`` (unchanged), and the sign-off's ``sdc``,
       ``exceptions`` and ``constrained`` checks

Before the sign-off has judged the layout, ``make views`` takes the flow's
own extraction for the models, the slow and fast ones scaled like the
sign-off's and the typical one nominal. Once it has (its report holds the
final DEF's digest), it takes the sign-off's parasitics at all three
corners, as ``make release`` does, and stops if one of the three files is
missing. A sign-off of another layout is not used. It keeps them in
``build/views`` as ``emerald_chip_{slow,typ,fast}.spef``, which are not
handed off. The hand-off carries the sign-off's parasitics, named by the
sign-off corner, and the model check below times the layout with them.

``make handoff`` builds nothing. It runs after ``make signoff``, stops on any
missing input, and checks that the views are the final layout's, that every
report is newer than that layout and that the GDS is the one whose digest
the sign-off recorded. Its own checks are these:

- The abstract against the GDS: the outline equals the GDS top cell, every
  pin rectangle is a pin shape of the GDS on the same layer with the pin's
  label inside it, every GDS label names a pin, and every GDS shape on a
  layer of the abstract lies under that layer's obstruction or pins. On
  run 16 as built the last item failed on Metal5, where the abstract left a
  70 um frame open over the seal ring, and commit 1055e82 closed it. On
  run 17 every item passes.
- The views of the hand-off folder are read back as ``check-views`` reads
  ``build/views``, with each of the three SPEF files against the netlist.
- Each timing model is compared with the layout, port by port
  (``scripts/model_ports.py``). For every corner one OpenROAD session reads
  the final DEF, the Liberty of the cells, pads, banks and bond pads at that
  corner, the sign-off's SPEF of that corner and the ``func`` constraints,
  and reports the worst setup and the worst hold path from each input and
  to each output. A second session times the model alone at the board, with
  the same constraints, drivers and loads. At every port with a board delay
  both checks must be timed in both sessions, and the model's slack must lie
  within 0.15 ns (``MODEL_MARGIN_NS``) of the layout's. Ports bounded only
  by a maximum delay (resets, ``irq``, scan pins) must have an arc wherever
  the layout times them, and their slacks are listed, not compared, because
  the model does not carry those exceptions. A session that fails or warns,
  a port that either session leaves out, or a driver without parasitics
  other than a pad's own net or an unloaded spare output fails the check.
- The IR report reads both rails, and fails if the sign-off's ``ir`` check
  did not pass, if a rail's worst pin differs from the solver's summary by
  more than 0.1 mV, or if a rail is over the limit.
- The BIST and scan-shift reports must hold a pass and no failure.

The models keep one arc an edge for each pin and no reconvergence credit.
All three are written from the sign-off's parasitics once the sign-off has
judged the layout (``make views`` after ``make signoff``). The figures
below come from ``make views-only`` and ``make handoff`` at commit 2dde97e
on run 21's layout and release 1.3's sign-off. The constraints were release
1.4's, with ``clk_core`` at 7.50 ns, while run 21 was built for 8.51 ns, so
the slacks themselves are not run 21's. Every port with a board delay was
timed at all three corners, all 16 ``in_data`` bits among them, and the
largest differences were these:

.. list-table::
   :header-rows: 1

   * - ports
     - checks compared
     - slow (ns)
     - typical (ns)
     - fast (ns)
   * - ``in_data[15:0]``
     - setup, hold
     - +0.002
     - -0.006
     - +0.001
   * - ``in_valid``
     - setup, hold
     - +0.002
     - -0.006
     - +0.001
   * - ``out_ready``
     - setup, hold
     - +0.001
     - -0.006
     - +0.001
   * - ``out_data[15:0]``, ``out_valid``
     - setup, hold
     - -0.003
     - +0.002
     - +0.001
   * - ``in_ready``
     - setup, hold
     - -0.003
     - +0.002
     - +0.000
   * - ``spi_mosi``, ``spi_cs_n``, ``spi_miso``
     - setup, hold
     - -0.074
     - -0.044
     - -0.031
   * - ``rst_core_n``, ``rst_io_n``, ``irq``, ``scan_in``, ``scan_out``
     - arc present, not compared
     -
     -
     -

A positive difference means that the model gives more slack than the
layout. Every model lies within 0.074 ns of the layout, and the largest
difference at each corner is the hold of ``spi_cs_n``, on the pessimistic
side. The slow and fast figures equal those of the release run at 0034bd8,
which was made at 8.51 ns. In that run the typical model still
came from the flow's nominal extraction and stood up to 0.109 ns off the
layout (``out_ready`` setup, pessimistic) and up to 0.070 ns optimistic
(``out_data`` setup). A typical model written from the flow's extraction
at 7.50 ns, on the same layout, again stands 0.109 ns off on ``out_ready``
setup, where the one from the sign-off's parasitics stands 0.006 ns off.
On run 20, with every model from the flow's
extraction, the inputs' hold was up to 0.146 ns optimistic (``in_valid`` at
the slow corner). ``scan_en``, ``test_mode`` and ``test_clk`` are held by
case analysis or are a clock in ``func`` and have no arc.

``make handoff-bad`` gives each of these checks broken inputs from
``tests/cases`` and passes only when each is caught: a pin on the wrong
layer in the abstract; a slow model with 10 ns more on ``out_valid`` and
without the setup arc of ``in_data[3]``; a DEF whose ``in_data[3]`` pad is
cut from its port, which the layout then cannot time; a missing SPEF; a
hand-off slow SPEF and a typical one, each without one of its nets; one pin
of the voltage file 200 mV low; and an empty sign-off folder. All were
caught on run 20's folders at commit 7a0dd24, and again on run 21's at
commit db13887, the typical SPEF among them.

``MANIFEST.tsv`` names every file of the folder with its size, SHA-256, run
and commit and the step that made it. The layout, sign-off and checks take
``LAYOUT_COMMIT`` and the views ``VIEWS_COMMIT``, both the checkout's own
commit unless given. Run 17 was collected with the defaults,
so its manifest names the run ``flow run main`` and the commit
``52f5726-dirty`` for all 33 files. Its GDS is the one whose digest the
sign-off of run 17 recorded.

Not checked
-----------

- Power and IR drop rest on the typical corner and zero-delay activity, and
  the drop is static with ideal supplies at the bond pads. Bond wires,
  package and board resistance, dynamic drop and electromigration were not
  judged.
- The I/O supplies, the pads' own current and ESD were not analysed.
- The timing models cover ``func`` only. ``bist`` uses the same
  constraints, and scan shift and capture are timed flat by the sign-off but
  have no model.
- The timing models rest on the flow's extraction, and the hand-off
  parasitics are the sign-off's. The model check bounds the difference at
  the ports, but the two extractions were not compared net by net.
- The edge delays of the ``clk_core`` pad were read once on run 17 with the
  layout tool's delay calculation, outside any make target.
- The duty-cycle figures above are timed on the flow's own extraction.
  Timed again on the sign-off's slow parasitics of run 17, 45% leaves
  +0.099 ns and 55% +0.047 ns, and the range is 44.0% to 55.5%. The
  edge-rate margin is still read from the pad's tables.
- The kit's extra DRC rules were not run. The stricter antenna reading
  (``make antenna-strict``) passed on run 17 with a worst ratio of 199.9.
- The three flops of release 1.2 are outside the scan chains, so scan
  patterns do not reach them.
