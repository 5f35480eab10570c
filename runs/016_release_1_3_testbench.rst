Release 1.3 testbench ahead of the power closure
================================================

Release 1.3's layout (run 20) passed the whole sign-off, but at a release
only the design's own testbench counts for mutants, and it caught 13 of 20
control mutants against a bar of 14. This work mends the testbench on the
RTL of main, which is unchanged (``rtl/``, ``model/``, ``constraints/`` and
``flow/`` are those of run 20). The power closure of release 1.3 runs next
with this testbench.

With the new testbench the design's own runs catch 27 of 30 mutants and 14
of 20 in control logic, as a release counts them (``make mutants-release``
on commit 7522d79), which meets both bars, the control bar with no margin.
Every other figure of the testbench stands: the twelve runs, their FIGURE
lines, coverage, the 21 faults and the sleep and lap gate checks.

What changed in the testbench
-----------------------------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - catches
   * - ``resets_alone,resets_both``
     - a core reset 24 cycles into the stamp sweep at ``now`` = 128, the
       next sweep started while the core sleeps, a load, learning from four
       teacher walks at ``now`` = 130 and a dump of the row view against the
       model (commit 15ba11d)
     - mutant 92 (``sweep_position`` never reset): dump word 11 of the row
       view is 9e16 against the model's 1f16
   * - ``random``
     - each burst's wait is computed before it is sent, from the walks that
       a copy of the model makes of its words, the latency section's cycles
       for each walk and the ticks that the feeder's window leaves free
       (commit dc63edc)
     - seeds 8, 56 and 61 no longer outlast a fixed 300 us
   * - ``review_b``
     - 48 learning teacher walks back to back with nearly every byte
       changing, whose output words must keep every window of K gaps
       within 37 K + 6 core cycles and two ``clk_io`` periods (commits
       3fc6163 and 3cf7d6b); each input word is held until the walks of
       the neurons that it fires fit before the next tick (commit 0a66b28)
     - none of the draw (see mutant 29 below); the pacing removes the
       testbench's own tick ambiguity
   * - five runs outside ``design.json``
     - ``queue_rows``, ``queue_columns``, ``queue_fired``, ``queue_held``
       and ``queue_modes``, aimed at an in-place patch replacement, run by
       ``make check-queue-reach`` only (commits 19524a9 and ac17773)
     - none, since no sequence reaches a replacement (below)

The first form of the spacing check bounded each gap by 37 cycles and
caught mutant 29 (the step in I0 left out of the patch credits), whose
walks then take 41 cycles from take to take. That bound assumed that a walk
is held only at its start. The scheduler also holds a learning walk between
its reads, so the latency section of ``doc/interface.rst`` was corrected
(commit eca6324): the holds at the start and between the reads add up to at
most 6 cycles, measured over ten runs with seeds 1 to 20 (2,164 of 88,910
learning walks held between reads), and take to take stays at most 37. One
gap of output words may then reach 43 cycles, so the check now bounds every
window of K gaps by 37 K + 6 cycles, which the latency rows give. A copy of
the testbench that adds 50 ns to every output word fails it at windows of 13
gaps and more. Mutant 29 stays inside that bound: it stretches a walk only
right after a walk of the same view on another column bank with a row queue
at 3 positions, the walk after a stretched one takes 31 to 33 cycles, and in
a train of column walks no row queue holds more than 3. Its best case is 36
cycles a walk (worst windows 41 of 43 cycles for one gap, 362 of 376 for ten,
1,644 of 1,745 for 47). Eight orders of the train were tried in a scratch
testbench, and none stretched two walks in a row. ``in_ready`` may stay low
for any time, so take spacing has no bound at the input pins either.

Every other line of ``tb/`` is an addition. One line was removed,
``run_words(words)`` in the random run, which is ``send_words`` followed by
``wait_quiet`` at its default of 300 us. It became the computed wait, and a
burst that does not drain in time still fails with "words not taken by the
input port" or "output words missing". Over 2,400 bursts (200 seeds) the
computed bound ran from 140.7 to 559 us, below 300 us in 97% of them. Cut to
a quarter in a temporary build, it failed seeds 1 and 56, so the bound is
seen to fail. ``wait_quiet``'s default, every other run's bounds and the
FIGURE lines are unchanged, and ``design.json`` still lists the same twelve
runs.

The computed wait is an estimate of the walks, not a proof. The copy of the
model walks the whole burst at one tick, and its walk count differed from
the design's in 292 of the 2,400 bursts, lower in 6 by up to 46 walks. The
extra tick in the bound (about 100 learning walks) covered every burst, and
the worst burst took 72% of its bound.

Seeds
-----

The random run passes seeds 1 to 200, 8, 56 and 61 among them, on main's
RTL and on release 1.2's (``rtl/`` and ``model/`` of commit 2dbc754 with
this ``tb/``). The old testbench fails seeds 8, 56 and 61 on both.

A survey of the other runs with seeds 1 to 50 found failures in ``review_b``
only, 36 of 50, all of the testbench's own making and the same on release
1.2's RTL. 35 came from "a result depends on where a tick fell": the feeder
left room for the word's own walk and its spare walks, but one input word
fired up to about 54 neurons. The feeder now holds such a word until all
its walks fit before the next tick, in ``review_b`` only, which only ever
holds words longer. With that, ``review_b`` passes 181 of 200 seeds. The
other 19 (8, 19, 35, 49, 56, 60, 80, 90, 97, 100, 117, 126, 131, 144, 169,
174, 181, 184 and 198) fail at 1,347 us, where the 96 words of
counterexample 4 and the walks that they fire outlast the 300 us default
wait. A split into three bursts made them pass but gave the 96 words 900 us,
so it was taken back, and these seeds stay a known weakness. On release
1.2's RTL seeds 8, 19, 35 and 49 of 1 to 50 fail in the same place. The
default seed passes on both.

Reach of the queue's in-place replacement
-----------------------------------------

``make check-queue-reach`` runs the twelve runs of ``design.json`` and the
five aimed runs under a monitor generated from the flattened RTL, which
counts per bank the matches of an incoming patch with a valid slot on each
port, head replacements and exclusions, and checks its own match terms
against the design's in every cycle. The check notes (Patch queue
replacement) describe it and give the argument that no pin sequence reaches
a replacement at eight lanes: the two patches of one byte come from two
learning walks of one row or column at the same step, at least 31 cycles
apart, and by then the queue has written or retired the first, with a
margin of at least 1 cycle at full queues. On commit 7522d79:

.. list-table::
   :header-rows: 1

   * - runs
     - patches
     - to a byte patched before
     - matches, port 0 and 1
     - head replacements
     - exclusions
     - disagreements
     - deepest queue
     - least margin
   * - 12 of ``design.json`` and 5 aimed
     - 1,323,892
     - 471,232
     - 0 and 0
     - 0
     - 0
     - 0
     - 8
     - 29 cycles

Its bad input, a queue that writes only after its port has been free for 64
cycles, gives 15 matches on port 0, 9 on port 1 and 12 exclusions, and the
check fails. No head replacement was seen on it. The monitor then took the
head slot's write from the design's own exclusion term, which holds the head
out whenever the port is open. Since commit 1d5f398 it takes the write from
``use_patch``, and the 12 exclusions become head replacements and
disagreements, because the waiting head is not being written. A second bad
input whose exclusion follows the write gives 11 head replacements and no
disagreement (check notes, Bad inputs). Since no run reaches the replacement
logic, no fault is planted there, and its mutants (110 of the draw) are
listed as unreachable at eight lanes. The logic stays in the RTL.

Mutants
-------

As a release counts them, with the design's own testbench alone:

.. list-table::
   :header-rows: 1

   * - draw
     - release 1.3's testbench (release run on run 20)
     - this testbench (7522d79)
     - bar
   * - all
     - 27 of 30 (90%)
     - 27 of 30 (90%)
     - 26 of 30 (85%)
   * - control
     - 13 of 20 (65%)
     - 14 of 20 (70%)
     - 14 of 20 (70%)

At sign-off, where the extra benches count too (``signoff run
signoff/emerald.toml --only mutants`` on 7522d79, 578 s), the figures are 28
of 30 and 14 of 20: ``tests/emerald_sweep_reset_tb.sv`` also catches mutant
16, and mutant 92 is caught by both benches. The extra bench stays, for its
three other reset offsets and its comparison of whole epochs.

The survivors and why no pin sequence shows them:

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - argument
   * - 29 (all)
     - the step in I0 left out of the patch credits
     - A walk taken right after a walk of the same view on another column
       bank, with a row queue at 3, is held about 10 cycles in its middle
       and takes 41 cycles. The walk after it takes 31 to 33, so the
       output words stay within the 37 K + 6 cycles that the latency rows
       allow for any window of K gaps.
   * - 16 (all)
     - ``awake`` never reset
     - The original holds ``awake`` at 1 through a core reset. The mutant
       loads 0 at the first edge in reset, since every term of its next
       value comes from a cleared flop, and its clock below the sleep gate
       stops until after release. The fall of ``rst_core_n`` clears every
       flop with reset there without a clock, so only flops without reset
       keep older values, each read only under a flag that the reset
       clears. At the first edge after release every gate below has a
       closed enable and every flop on ``awake_clk`` has its reset value as
       its next value.
   * - 32 (all)
     - column bank 0's ``A_MEN`` held at 1
     - The macro acts only on ``A_MEN`` with ``A_WEN`` or ``A_REN``, which
       are unchanged. The bank clock runs in every cycle, and every flop
       that is read holds its value whenever the real enable is low.
   * - 91
     - ``sweep_urgent`` never set
     - A sweep becomes urgent only when still active 8 ticks after its
       start. It needs a free pair of cycles for each of its 32 groups and
       finds at least 12 groups in every tick even at ``TICK_DIV`` = 0, so
       it ends within 3 ticks. Measured: sweep age at most 1 over every run
       and a scratch stress of 46 sweeps at ``TICK_DIV`` = 0.
   * - 99
     - the register file's ``request`` never reset
     - ``request`` loads ``request_edge`` at every core edge, which needs
       ``arm_count`` = 3 and so is 0 for three edges after a reset. A stale
       value survives only a test-mode reset with ``test_clk`` stopped, and
       its readers are then held by the SPI side's reset.
   * - 100
     - the stage 0 term dropped from the pending take's conflict check
     - It matters only at a take from the pending set with stage 0 holding
       step 15 of an input walk and every pending neuron in 120 to 127.
       Those neurons join the set six cycles after the take, so the term is
       0 at every take. Measured: 0 such cycles over every run.
   * - 105
     - ``take_allowed`` never reset
     - Its one reader, ``can_take``, also needs ``walk_clock_enable``, which
       the reset clears and which loads on the same first edge as
       ``take_allowed``. The sign-off's proof stopped undecided, so it
       stays a survivor (``015_release_1_3.rst``).
   * - 106
     - column bank 0's clock gate open out of reset
     - The same as 32 out of reset. In reset the bank misses edges, and its
       flops without reset are read only under flags that the reset clears.
   * - 110
     - a lane compare of column bank 2's ``match1`` held at 1
     - It needs a queued slot of the same column word at the same step of
       another row of the group, which the queue argument rules out. The
       monitor's count of such cycles is 0 in every run.

A test-mode reset with ``test_clk`` stopped is the only pin sequence that
carries a flop without reset across a reset. It was run in a scratch
testbench for 16, 32, 99, 105 and 106, with every pin logged at each
``test_clk`` edge and equal to the unmutated design's, while a mutant that
the testbench catches (11) differed. It catches none of the drawn survivors
and was not added.

The sign-off's extra testbench ``tests/emerald_sweep_reset_tb.sv`` catches
mutant 16 at power-up on commit 7522d79: ``NOW`` reads 180 where the bench
counts 173, and 8,191 of the 8,196 output words of the next epoch differ
from the power-up epoch's. That bench starts from the simulator's all-zero
state with both reset pads low from time 0, so the core reset never falls,
and a flop with asynchronous reset takes its reset value only at a clock
edge in reset. The original sets ``awake`` at the first ``clk_core`` edge,
and every gate below it is open in reset, so every register is cleared
there. The mutant's ``awake`` loads 0 and its sleep gate stays shut for the
whole reset, so each register below it with a reset value other than 0
keeps 0:

- ``TICK_DIV`` (0 against 0x00FF), so ``now`` steps at every 64th cycle
  until the bench's ``TICK_DIV`` write is applied and stays 7 ticks ahead;
- ``THRESHOLD``, ``AMPLITUDE`` and ``TAU``, which the bench writes before
  use;
- the stamp entries (0 against 0x80), the scheduler's ``out_full_seen``
  and the queue pointers ``read_slot`` and ``write_slot`` of all eight
  banks. In the power-up epoch's dump 8,187 of 8,192 words differ from
  the unmutated design's, 8,186 of them with a high byte of 0 (the first
  is 0x0020 against 0x2d20). The path from these registers to the lost
  bytes was not traced.

No pin sequence gives that state. From the main testbench's start and
after it, every core reset is a fall of the reset (the synchronizer's
output, or the pad itself in test mode), which clears these registers with
no clock, and in silicon the reset acts on its level. The main testbench
gives its power-on reset twice for this reason, and its twelve runs from an
all-zero start pass with mutant 16 as they do from all ones. They pass from
random starts too (simulator seeds 2 to 4), where the mutant's flops without
reset below the sleep gate keep their random start values through both
power-on resets (a scratch trace of the ``spi`` run at seed 2 shows
``awake`` at 0 through both, and the lanes' and row bank 0's flops without
reset differing from the unmutated design's after release). In scratch
runs (not committed) the extra bench passes with the mutant when its reset
pads start high and fall after 200 ns. From an all-ones or random start the
extra bench fails on the unmutated RTL too (``NOW`` reads 2). Its frame
logic, held in reset by ``spi_cs_n``, sees no edge of that reset before the
first frame and keeps its start count, so the first frame, the
``TICK_DIV`` write, is lost. The bench is sound only from the all-zero
start that the sign-off gives it. A scratch copy with a power-up like the
main testbench's (both reset pads falling 200 ns in, and an empty SPI frame
in that reset) passes on the RTL from all-zero, all-ones and random starts,
still catches mutant 92 with the same words, and no longer catches 16. The
extra bench was left as it is.

Other checks on the new testbench
---------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
     - command and commit
   * - testbench (twelve runs)
     - PASS, 18 of 18 items, 24 s for all runs together; figures unchanged
       (``bench_learning_mspikes_per_s`` 3.724, latencies 8,380 and 4,360
       ns)
     - ``signoff run signoff/emerald.toml --only lock,design,bench``, 7522d79
   * - mutants as a release counts them
     - PASS, 27 of 30 (90%), 14 of 20 control (70%), 395 s
     - ``make mutants-release``, 7522d79
   * - coverage
     - PASS, lines 99.2%, branches 99.1%, by the design's own testbench
     - ``signoff run ... --only coverage,faults``, 7522d79
   * - faults
     - PASS, 21 of 21 caught
     - the same run
   * - gate simulation on run 20's synthesized and routed netlists
     - PASS, 24 of 24 (every run on both netlists from three random starts
       and all ones)
     - ``signoff run ... --only gatesim`` in a clone of 7522d79 with run
       20's build folder
   * - ``make check-sleep``
     - PASS, 12 runs, 1,154,555 of 2,365,992 ``clk_core`` cycles asleep, no
       miss
     - 7522d79
   * - ``make check-lap-gate``
     - PASS, 12 runs, 1,136,278 cycles closed, no miss
     - 7522d79
   * - ``make check-queue-reach`` and its bad inputs
     - PASS, 17 runs, 1,323,892 patches, 471,232 to a byte patched before,
       every match, head and exclusion count 0, no disagreement, least
       margin 29 cycles; both bad inputs are caught
     - 7522d79, and 36bd642 with the corrected monitor
   * - random run, seeds 1 to 200
     - 200 pass on main's RTL and on release 1.2's (2dbc754)
     - commit dc63edc
   * - testbench on release 1.2's RTL and model
     - PASS, 18 of 18 items, figures as on main's RTL
     - ``signoff run ... --only design,bench`` in a worktree of 2dbc754
       with 7522d79's ``tb/``
   * - landing checks (``.ci/run``) from a fresh clone with an empty HOME
     - PASS in 593 s, and in 611 s after the queue monitor's fix
     - d192b59 and 5511d86
   * - ``review_b``, seeds 1 to 200
     - 181 pass; 19 fail at counterexample 4's wait (see Seeds)
     - commit 3cf7d6b

What stays open
---------------

- Mutants 16, 29, 32, 91, 99, 100, 105, 106 and 110 survive with the arguments
  above. The control bar is met with no margin.
- The random run's wait rests on a dry run of the model at one tick, an
  estimate that held on 200 seeds.
- The queue argument is made for eight lanes only, and a ``LEARN_EN``
  toggle between inference and learning walks is argued and not run.
- The extra bench ``tests/emerald_sweep_reset_tb.sv`` is sound only from
  the all-zero start that the sign-off gives it, and it catches mutant 16
  only through that start.
- ``review_b`` fails 19 of 200 seeds at counterexample 4's 300 us wait.
- The specification lets an inference walk be held only at its start. The
  scheduler checks every read of an inference walk as well, but no hold
  between reads was seen in 16,080 inference walks, and none is argued.
- The twelve runs took 24 s together on a quiet machine, but a sign-off
  bench run on a loaded machine (load average 2 to 4) on d192b59's
  testbench noted 41 s, over the 40 s that keeps gate simulation and
  mutants fast. Their time under load was not traced.
- The power closure of release 1.3 (sign-off workload and clock power above
  release 1.2's, the idle aim of 1.0 mW) and the hand-off's ``model_ports``
  check on ``in_data`` are open as ``015_release_1_3.rst`` gives them.
