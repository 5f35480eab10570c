Run 18: release 1.2, interrupt causes by a metal-only ECO
=========================================================

Release 1.2 takes one change request through a metal-only ECO on release
1.1's routed database (run 17). The frozen RTL, testbench, model and flow
scripts are unchanged, so ``make final`` still builds release 1.1. The RTL
and model change is ``eco/irq_causes_rtl.patch`` and the testbench change
``eco/irq_causes_tb.patch``. ``make eco-src`` applies both to a copy in
``build/eco/src``, ``make eco-synth`` synthesizes the copy, and ``make
eco-final`` rewires spare cells on the rebuilt release 1.1 database. The
sign-off of release 1.2 is ``signoff/emerald_eco.toml``, with the locked
limits under the name ``emerald``, the patched copy as the design and a
``[frozen]`` table that starts from release 1.1's DEF.

Change request
--------------

1. ``IRQ_STATUS.SPIKE`` is set only by the walk of a neuron taken from the
   pending set, with learning on or off. A teacher word's walk still queues
   its output word and learns, but no longer wakes a host that unmasked
   ``SPIKE``.
2. ``IRQ_STATUS`` bit 3, ``OUT_STALL``, is set while a neuron walk is due
   and held back because the output FIFO is full. ``IRQ_MASK`` bit 3 masks
   it. It is cleared by writing 1, and ``irq`` rises with no SPI access.

``doc/interface.rst`` (Interrupts) gives both to the cycle.

RTL change
----------

The change is written for the smallest gate-level difference. Every term
of the new conditions is a register of release 1.1, and the register
file's clock gate keeps opening for every neuron walk, as before, so that
its enable changes only by the stall event.

.. code-block:: text

   scheduler.sv
   -  assign spike_event = commit_neuron || instant_done;
   +  assign stall_event = can_take && out_full_seen && (pending_any || (head_valid && word_teacher));
   +  assign spike_event = (commit_neuron && !commit_from_port) || (instant_done && pending_cleared);
   +  assign neuron_walk_event = commit_neuron || instant_done;

   reg_file.sv
   -      event_bits <= {mode_done_event, bist_done_event, spike_event};
   -      clock_enable <= request_edge | spike_event | mode_done_event | bist_done_event;
   +      event_bits <= {stall_event, mode_done_event, bist_done_event, spike_event};
   +      clock_enable <= request_edge | neuron_walk_event | mode_done_event | bist_done_event | stall_event;
   (irq_status, irq_mask, their next values and the read values widen from 3 to 4 bits)

``pending_cleared`` is 1 exactly in the cycle after a take from the pending
set, so ``instant_done && pending_cleared`` marks an instant walk of a
pending neuron without a new register. The model gains ``IRQ_OUT_STALL``
and the mask's fourth bit. The patched copy synthesizes to 64,590 cells
with 11,244 registers (release 1.1: 64,471 and 11,241), and every register
of release 1.1 keeps its name; the three new ones are ``event_bits[3]``,
``irq_status[3]`` and ``irq_mask[3]``. The equivalence check proves the
netlist equal to the patched RTL (``make eco-equiv``).

Testbench change
----------------

The patched testbench adds five runs, which the testbench's run ``irq``
holds: ``irq_teacher``, ``irq_spike``, ``irq_stall``, ``irq_stall_rules``
and ``irq_no_stall``. Its interrupt bookkeeping counts ``SPIKE`` only for
the output words of pending neurons and tracks bit 3. The sign-off allows
twelve runs, so ``resets_alone`` and ``resets_both`` now share one.

The expectations of release 1.1's runs that the change alters:

.. list-table::
   :header-rows: 1

   * - run
     - release 1.1
     - release 1.2
   * - every run
     - any neuron walk's output word sets ``SPIKE``
     - only a pending neuron's word does
   * - every run
     - bits 15:3 of ``IRQ_STATUS`` and ``IRQ_MASK`` read 0
     - bit 3 is ``OUT_STALL``, bits 15:4 read 0
   * - ``spi``
     - ``IRQ_MASK`` reads back 0x0007 after 0xFFFF, and teacher words make
       the spikes of its interrupt cases
     - 0x000F, and input walks at a threshold equal to their largest weight
       make them
   * - ``load_dump``
     - its last ``IRQ_STATUS`` read allows ``SPIKE`` from teacher walks
     - ``SPIKE`` must stay 0
   * - ``workload``
     - no ``IRQ_MASK`` write
     - ``OUT_STALL`` unmasked, ``irq`` low throughout and the bit 0 at the
       end, with the output port always ready; the workload starts about
       2.4 us later

The patched testbench on release 1.1's RTL (with the patched model) fails
where 1.1 breaks the new rule and passes the runs that guard against a
false set or a lost ``SPIKE``:

.. code-block:: text

   irq_teacher      irq high with no masked bit that can be set (possible 0000, mask 0001)
   irq_stall        irq still low 39982 ns after the output port was held with neuron walks waiting
   irq_stall_rules  register 05 read back reads 0000, expected 0008
   spi              register 05 read back reads 0007, expected 000f
   load_dump        IRQ_STATUS 0101 has a bit set with no event (possible 0100)
   irq_spike, irq_no_stall and the ten other runs pass

Release 1.1's testbench on the patched RTL fails ``load_dump`` and ``spi``
only, both where it counts a teacher word's output as ``SPIKE``.

Three planted wrong patches, faults of the release 1.2 sign-off, are each
caught by the run ``irq``: ``OUT_STALL`` from ``out_blocked`` (so the
push-to-full hold sets it), ``SPIKE`` from ``commit_neuron`` alone, and the
stall event left out of the clock gate's enable, which leaves ``irq`` low
for the whole stall. The thirteen faults of release 1.1 remake the patched
copy and are caught as before.

Release 1.1 rebuilt
-------------------

A fresh clone rebuilt release 1.1 with ``make final`` at 8 layout threads in
712 s. Its DEF and netlist are byte for byte release 1.1's. Its GDS differs
in md5 only in the 1,584 bytes of the 264 time stamps that every GDS write
sets, and ``make gds-compare`` finds all 57 layers the same. The ECO starts
from that database.

ECO stage
---------

The stage has three steps, each saving its database.

- ``eco/find_nets.py`` finds the release 1.1 nets that compute each term of
  the change, by simulating the routed netlist's logic with random register
  values and matching each term's signature, and proves every match with
  the equivalence tool (96 nets). A term paired with the complement of its
  net fails (``make eco-nets-bad``).
- ``eco/edit.tcl`` takes the spares, moves the pins and sets the new
  connections. A spare input that is used leaves its tie net; the unused
  ones stay tied. Four pins of release 1.1 cells move to the new logic: the
  input of the inverter before ``event_bits[0]``, the ``or4`` input before
  ``clock_enable``, the ``o21ai`` input before ``irq`` and
  ``read_data[3].D``, so the long wires to those flops stay as they were.
- ``eco/route.tcl`` routes globally and in detail only the nets that lost a
  pin, and a net that only gains a pin keeps its wire and gets a branch.
  Each net keeps to Metal2 up to the highest layer it used before. The
  step fails on a router violation or an antenna fault.

A used group stops counting for the spare-cell distance, so the groups are
chosen together: the stage tries every set of three and four among the 16
groups nearest the logic and takes the one with the shortest wiring that
leaves every flop an unused group within 248 um. The change takes every
cell of groups 16, 25 and 33 except the buffers.

.. list-table:: Spares used (distance: the farthest of the cell's pins from the nearest other pin of its net)
   :header-rows: 1

   * - spare
     - function
     - um
   * - ``spare_33_4_nand2_1``
     - not (``commit_neuron`` and not ``commit_from_port``)
     - 130
   * - ``spare_33_2_inv_2``
     - ``commit_neuron`` and not ``commit_from_port``
     - 8
   * - ``spare_33_7_a21oi_1``
     - not ``spike_event``, into the inverter before ``event_bits[0]``
     - 134
   * - ``spare_33_6_nor2_1``
     - ``can_take`` and ``out_full_seen``
     - 123
   * - ``spare_33_1_inv_2``
     - its complement
     - 6
   * - ``spare_33_5_nor2_1``
     - ``head_valid`` and ``word_teacher`` and not ``pending_any``
     - 95
   * - ``spare_33_8_mux2_1``
     - a neuron walk waits (``pending_any`` or the teacher word)
     - 98
   * - ``spare_16_6_nor2_1``
     - ``stall_event``
     - 482
   * - ``spare_16_2_inv_2``
     - not ``stall_event``
     - 12
   * - ``spare_16_5_nor2_1``
     - not (``bist_done_event`` or ``neuron_walk_event``)
     - 608
   * - ``spare_16_4_nand2_1``
     - that term or ``stall_event``, into the ``or4`` before
       ``clock_enable``
     - 6
   * - ``spare_25_4_nand2_1``
     - not (address 4 and ``data_sync[3]``)
     - 274
   * - ``spare_25_6_nor2_1``
     - clearing write of bit 3
     - 245
   * - ``spare_25_2_inv_2``
     - its complement
     - 8
   * - ``spare_16_7_a21oi_1``
     - not ``irq_status_next[3]``
     - 456
   * - ``spare_16_1_inv_2``
     - ``irq_status_next[3]``
     - 15
   * - ``spare_25_8_mux2_1``
     - ``irq_mask_next[3]``
     - 266
   * - ``spare_16_3_nand2_1``
     - not (``irq_status_next[3]`` and ``irq_mask_next[3]``)
     - 481
   * - ``spare_16_8_mux2_1``
     - the ``o21ai`` input before ``irq``, with bit 3
     - 413
   * - ``spare_33_3_nand2_1``
     - not (address 4 and ``irq_status[3]``)
     - 474
   * - ``spare_25_3_nand2_1``
     - not (address 5 and ``irq_mask[3]``)
     - 274
   * - ``spare_25_7_a21oi_1``
     - bit 3 of the read value, when a read loads
     - 473
   * - ``spare_25_5_nor2_1``
     - not (old ``read_data[3]`` input or that bit)
     - 249
   * - ``spare_25_1_inv_2``
     - new ``read_data[3]`` input
     - 2
   * - ``spare_16_10_dfrbpq_1``
     - ``event_bits[3]``, clock ``ctree_1591_clk`` (ungated, 261 um branch)
     - 404
   * - ``spare_33_10_dfrbpq_1``
     - ``irq_status[3]``, clock ``ctree_1521_clk`` (register clock, 166 um)
     - 502
   * - ``spare_25_10_dfrbpq_1``
     - ``irq_mask[3]``, clock ``ctree_1518_clk`` (register clock, 171 um)
     - 257

Each flop joins a leaf that had fewer than eight loads and drives flops
alone, and takes its reset from the register file's reset net. The flops
have no scan input, so they stay off the chains.

Masks
-----

``make gds-compare`` of release 1.1's GDS against run 18's, by layer (XOR
area):

.. list-table::
   :header-rows: 1

   * - layer
     - drawing (um2)
     - fill (um2)
   * - Via1
     - 1.5
     -
   * - Metal2
     - 682
     - 2,505
   * - Via2
     - 9.2
     -
   * - Metal3
     - 1,401
     - 4,305
   * - Via3
     - 0.36
     -
   * - Metal4
     - 71
     - 320

Every other layer is the same: every base layer with its fill, Metal1,
Via4, Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2, and every pin and
label. Six masks change. The Metal4 and Via3 shapes come from new branches
of three release 1.1 nets that already ran on Metal4 (a word-type gate,
a copy of ``instant_done`` and ``data_sync[3]``) and one neighbour that the
router moved. Fill changes only around the new wires, because the fill is
drawn again in the same tiles.

.. image:: ../doc/images/eco_changes.png
   :width: 480

The frozen check keeps ports, placement, base layers, pins, pin order and
outline, and the layers Via4, Metal5 and the grid's. Metal1 is left off
that list although its GDS is unchanged, because the check counts the 38
new Via1 cuts as Metal1 wiring.

Sign-off
--------

Whole runs that judged the layout:

- A trial run on the ECO stage's first complete layout, whose DEF and
  netlist equal run 18's byte for byte, with the configuration of commit
  e2308f6 (its frozen layers then only the grid's): SIGNOFF PASS, 32 passed.
- Run 18: ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit
  5139231 with an empty build folder. It synthesized and laid out release
  1.1 again (DEF and netlist equal to run 17's), applied the ECO, made the
  views and ran the sign-off, which wrote the figures of
  ``runs/signoff.csv``, and then ``make checks-eco``. The first try, on
  commit 9fb1b78, stopped at the view check before the sign-off: the tie
  nets of the three spent groups keep their tie cell and no load, so the
  extraction leaves them out of the SPEF. The check now allows a net with a
  single pin and no wire (commit 5139231), and the run was started again from
  the saved stages.
- The release run: ``make release HANDOFF_RUN="run 18" LAYOUT_COMMIT=5139231``
  in the same clone, updated to commit c6e3f76 (the recorded figures and the
  ``merge_slots`` sub-run). Its ``signoff run --release`` on run 18's layout
  ended in SIGNOFF PASS with 32 checks passed, among them record 22 of 22,
  mutants 27 of 30 and 15 of 20, and faults 16 of 16. ``make checks-eco``
  passed again, and ``make handoff`` collected 33 files of run 18 from the
  ECO'd layout, its GDS the one the sign-off judged.

.. code-block:: text

   PASS  frozen       12 of 12 items passed, 439 s
   PASS  slack        84 of 84 items passed, 408 s
   PASS  drc          3 of 3 items passed, 2099 s
   PASS  lvs          24 of 24 items passed, 2585 s
   PASS  ir           2 of 2 items passed, 2619 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       16 of 16 items passed, 208 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS emerald: 31 passed; not applicable: rebuilt, levels, record

The release run ended as follows:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 2312 s
   PASS  lvs          24 of 24 items passed, 2406 s
   PASS  faults       16 of 16 items passed, 183 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS emerald: 32 passed; not applicable: rebuilt, levels

.. list-table:: Release 1.1 (run 17) against release 1.2 (run 18), sign-off
   :header-rows: 1

   * - figure
     - run 17
     - run 18
   * - setup, ``func`` and ``bist``, slow
     - +0.533215 ns
     - +0.533129 ns
   * - hold, every mode, fast
     - +0.050026 ns
     - +0.050025 ns
   * - cells added, removed, resized, moved
     -
     - 0, 0, 0, 0 (64 nets rerouted)
   * - ``power_mw``, ``clock_power_mw``
     - 130.161, 10.202
     - 129.722, 10.160
   * - IR drop, VDD and VSS
     - 0.90%, 0.76%
     - 0.90%, 0.76%
   * - wire length, vias
     - 5,539,445 um, 660,944
     - 5,549,846 um, 661,170
   * - cells at synthesis (sign-off count)
     - 64,445
     - 64,564
   * - learning throughput, ``workload``
     - 3.735 M/s
     - 3.724 M/s
   * - ``clock_skew_ns``, worst clock-pin slew
     - 0.991 ns, 136 ps
     - 0.991 ns, 136 ps
   * - spare groups counted, farthest flop
     - 77, 241.4 um
     - 74 (3 in use), 247.2 um, no flop beyond 250 um
   * - idle standard-cell power
     - 2.783 mW, 5.96%
     - 2.793 mW, 5.95%
   * - stricter antenna reading, worst ratio
     - 199.9
     - 199.9

The power falls a little because the patched workload starts 2.4 us later
and its learning window holds other activity. The throughput figure moves
for the same reason.

``make checks-eco`` on run 18 passed every check: gate share 96.74%, decap
96.34% of the free sites, utilization 52.04%, scan shift on the four chains
with no mismatch, BIST on the netlist, no unknown output after reset, idle
power 5.95%, spare distance 247.2 um, and the routed floorplan check.

The checks of run 18 and of the release run counted flops without the three
spare flops in use (11,241). They now count a spare flop that a fix has clocked, and
``make checks-eco`` on run 18 then gives 11,244 flops, a gate share of
96.74% (10,877 behind gates) and the same spare distance of 247.2 um, and
the hand-off was collected again with it. A copy of the views whose SPEF
lacks one net now makes the view check fail (``make check-views-bad``).

.. code-block:: text

   layer     name                      shapes_1    shapes_2        xor_um2  texts  result
   10/0      Metal2.drawing              429139      429326        682.048      0  differs, allowed
   10/22     Metal2.filler               390620      390335       2504.705      0  differs, allowed
   19/0      Via1.drawing                 12875       12875          1.482      0  differs, allowed
   29/0      Via2.drawing                 33972       33972          9.206      0  differs, allowed
   30/0      Metal3.drawing              235338      235566       1401.227      0  differs, allowed
   30/22     Metal3.filler               283935      283508       4305.391      0  differs, allowed
   49/0      Via3.drawing                 17441       17441          0.361      0  differs, allowed
   50/0      Metal4.drawing               66844       66857         71.318      0  differs, allowed
   50/22     Metal4.filler               262293      262257        319.748      0  differs, allowed
   (the other 48 layers: same)

Timing of the new logic, from the sign-off's parasitics in ``func``:

.. list-table::
   :header-rows: 1

   * - path
     - slack
   * - worst setup, ``g_sync_address[6]`` to ``irq.D`` through the new
       bit-3 terms, slow corner
     - +2.179 ns
   * - worst hold, ``spare_16_10_dfrbpq_1`` (``event_bits[3]``) to
       ``spare_33_10_dfrbpq_1`` (``irq_status[3]``), fast corner
     - +0.169 ns
   * - clock slew at the three new flops' clock pins, slow corner
     - 0.107 to 0.120 ns (limit 0.150)

The worst setup and hold of the whole design are release 1.1's to the
picosecond (+0.533 ns and +0.050 ns), so no path outside the new logic
moved by more than the 10 ps allowed.

Mutants
-------

The patched RTL changes the sign-off's draw a little. The trial whole run
(below) caught 26 of 30 and 15 of 20, on the bar, and left two survivors
that release 1.1 did not have:

- Mutant 21 inverts the lane compare of slot 2, lane 3 in
  ``u_bank_row1.merged_next``. It matters only when row bank 1 reads a word
  while a patch to it still waits in slot 2 of that bank's queue. Release
  1.1's workload reached that case by chance at about 771 us, and the
  patched workload, which starts 2.4 us later, does not. The hazards run
  gains the sub-run ``merge_slots``: after a full load, 32 row walks and
  three column walks, the patch of ``W[121][0]`` stands at position 4,190 of
  the queue, in slot 2, when input 121's row walk reads it. On the sign-off's
  mutated design the sub-run fails (``output word 413b, expected dump word
  7745 of view 0 = 553b``) and it passes on the patched RTL. It rests on
  exact counts, so a change of the pipeline or of the load's patches can
  leave it passing without reaching slot 2.
- Mutant 32 holds ``macro_memory_enable`` of column bank 0 at 1 after the
  first bank clock edge. The SRAM model reads or writes only with its read
  or write enable as well, and the bank clock then runs on every edge, the
  case of mutant 106 in ``runs/008_mutants.rst``. By reading it cannot be
  seen at the pins, at the cost of power only. This is not a proof, and
  whether the real macro does anything with the memory enable alone at a
  BIST switch is not known.

With the new sub-run, ``--only mutants`` caught 27 of 30 and 15 of 20. Mutant
12 of release 1.1 (a synchronizer stage without reset) is now proved
equivalent by the sign-off. The workload's figures are the same to the
nanosecond with and without the sub-run.

Failed attempts
---------------

- The nearest free spare for each gate used five groups (24, 25, 32, 33,
  34). The spare-distance check then failed, with 747 flops beyond 250 um
  (worst 467.6 um), because a used group stops counting. The groups are now
  chosen as a set.
- ``event_bits[3]`` on a leaf that also clocks the BIST clock gate missed
  hold by 0.024 ns at ``irq_status[3]`` on the flow's extraction. Only
  leaves whose loads are all flops are taken now.
- Rerouting every touched net took the Metal4 and Metal5 wire of the old
  ``event_bits[0]`` and ``irq`` input nets. The stage now moves the inputs
  of the cells that drive those flops instead.
- Removing no wire at all left the tie wires of the spare inputs over the
  pins (DRT-0073). A net that loses a pin must lose its wire.
- Three router settings tried to keep the new wiring on Metal2 and Metal3,
  so that Via3 and Metal4 would stay: a Metal2 to Metal3 range on the
  touched nets, which routes them anew so that they lose their Metal4;
  Metal4 blocked in global routing with those nets first; and the range in
  global routing alone. The detailed router still took Metal4 for the
  branches of nets that run on it. Keeping a net's Metal4 while routing only
  its branch needs the branch's wiring spliced into the net, which was not
  tried.
- A fresh clone once drew random values in another order and found three
  false candidates, which their proof refused, and the build stopped. The
  search now draws in a fixed order.

From the release 1.1 review
---------------------------

The sign-off's ``clock_skew_ns`` is the spread between the earliest and the
latest clock arrival of one clock in one mode and corner, whether or not a
path joins the two pins. In run 17 its 0.991 ns is ``test_clk`` in shift
and capture at the slow corner:

.. code-block:: text

   sink test_clk u_core.u_event_in.g_entry[2].word[0]$_DFF_P_/CLK      2.790 ns  (clk_io register in func)
   sink test_clk u_core.u_bank_row1.macro_write_data[56]$_DFF_N_/CLK   3.781 ns  (falling-edge clk_core register)

Run 16's 0.736 ns was ``clk_core`` in ``func`` (2.443 to 3.179 ns). The new
trees of run 17 bring the earliest ``clk_io`` registers 0.32 ns sooner and
the latest ``clk_core`` registers 0.16 to 0.26 ns later, and in scan shift
all three trees hang from ``test_clk``, so the spread covers both.

The 136 ps clock-pin slew at ``u_event_out.u_sync_running.stage[0]`` is the
typical corner's (177 ps slow, 110 ps fast). The pin is on
``ctree_1605_clk``, a ``buf_16`` whose six other loads are scheduler
registers 130 to 150 um away, while ``stage[0]`` lies 1,371 um away. The
net has 1,667 um of wire, 791 um on Metal4 and 877 um on Metal5, and
0.195 pF. A metal-only reroute would not lower the slew, because the branch
is within about 1% of the shortest length and already on the highest
signal layers, which all have the same resistance (estimate: 135 ps
typical after a reroute). Moving the pin to ``ctree_1786_clk``, a ``buf_2``
with one load about 40 um away on the same ungated branch, would give about
50 ps, but it clocks ``stage[0]`` about 0.1 ns before ``stage[1]``, whose
leaf already has eight loads, so the synchronizer's hold would need timing
again. It was not taken into this ECO. The figures after a move are
estimates, not timed.

Not checked
-----------

- The routing step's stops on a router violation or an antenna fault have
  not been seen to fail on a bad input.
- The kit's extra DRC rules, as in release 1.1.
