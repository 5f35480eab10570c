Surviving mutants of the testbench
==================================

The sign-off draws 30 mutants over all modules and 20 more in control logic,
and the benches must catch 26 and 14 of them. The whole sign-off of run 15
caught 27 and 14. One of the 27, the test clock of ``clk_core``, was caught
only by the capture-mode bench, which is an extra bench and does not count
at a release. By the main testbench alone the figure was 26 of 30, on the
bar, and no document listed the survivors.

We ran the check on its own, first as configured and then without the
extra bench:

.. code-block:: text

   signoff run signoff/emerald.toml -j 3 --only mutants --out build/mutants
   signoff run signoff/emerald.toml -j 3 --release --only mutants ...
   SIGNOFF ERROR: a release runs every check: drop --only

Because ``--release`` refuses ``--only``, the release figure comes from a
copy of ``signoff/emerald.toml`` without its ``[[extra_bench]]`` table, run
with ``--only mutants``. The check prints the same figure as "by the
design's own bench alone" in a normal run, and the two agree.

Each new test was first tried on the sign-off's own mutated design, built
with the working testbench and selected with ``+signoff_mutant=N``, and the
check was then run again on the commit.

Survivors
---------

.. list-table::
   :header-rows: 1

   * - mutant
     - place
     - change
     - verdict now
   * - 9 (all)
     - ``rtl/mbist.sv:102``
     - bit 2 of ``element`` held at 0 in ``element == 3'd3``
     - equivalent, shown below
   * - 12 (all)
     - ``rtl/sync_cell.sv:13``
     - ``u_reg_file.g_sync_data[11].u_sync.stage`` never reset
     - equivalent, shown below
   * - 14 (all)
     - ``rtl/clock_mux.sv:9``
     - ``clk1`` of ``u_mux_clk_core`` held at 1
     - caught by the ``spi`` run
   * - 28 (all)
     - ``rtl/scheduler.sv:571``
     - ``stage[0].dump`` inverted in ``inflight_words``
     - not visible at the pins, shown below
   * - 91 (control)
     - ``rtl/scheduler.sv:186``
     - ``sweep_age >= SWEEP_URGENT`` held at 0
     - not reached, argued below
   * - 99 (control)
     - ``rtl/reg_file.sv:115``
     - ``request`` never reset
     - equivalent, shown below
   * - 100 (control)
     - ``rtl/scheduler.sv:585``
     - ``stage[0].dump`` inverted in the conflict check of the pending
       neuron
     - equivalent, shown below
   * - 106 (control)
     - ``rtl/clock_gate.sv:15``
     - ``~rst_n`` inverted in the gate of ``u_bank_col0``
     - equivalent, shown below
   * - 110 (control)
     - ``rtl/weight_bank.sv:312``
     - lane compare held at 1 in ``match1`` of ``u_bank_col2``
     - not reached, argued below
   * - 111 (control)
     - ``rtl/weight_bank.sv:116``
     - ``queue_nonempty`` inverted in the clock enable of ``u_bank_col2``
     - caught by the ``load_dump`` run

Two new tests
-------------

**Test mode (mutant 14).** No run of the main testbench raised
``test_mode``, so the three test clock inputs of the clock muxes were never
used. The ``spi`` run now ends with ``test_mode_load_request``: both resets
are asserted for 16 ``test_clk`` cycles with ``test_mode`` at 1, a write of
``CONTROL.MODE`` = load is shifted in from the first ``test_clk`` edge after
the release, and ``in_ready`` must rise within 400 cycles. It rises after 14.
With ``clk_core`` held high the request never reaches the registers and the
run fails. The testbench keeps ``test_clk`` running, so the resets change in
the middle of a low phase rather than with the clock stopped.

**A lost clock of a patch queue (mutant 111).** The bank clock enable keeps
the clock running while the queue holds any position. Without that term the
queue still moves whenever a read, a write or an incoming patch runs the
clock, and empty positions are skipped on those edges. It stops only when an
empty position reaches the head with nothing else going on, and then the
queue never empties, so ``walk_quiet`` stays low and every mode request
waits. That needs a column walk whose last write-back replaces the patch at
the head of its own bank's queue. The ``load_dump`` run now calls
``walks_across_matrix`` before its last dump. Its last burst lets the row
walk of input 123 patch ``W[123][106]`` to ``W[123][126]`` into column
bank 2, with the column walk of neuron 126 right behind. The last four
patches wait, the bank writes three of them in the free cycles at the end of
the walk, and the last write-back replaces ``W[123][126]`` at the head. The
dump request that follows is carried out on the design and times out on the
mutant:

.. code-block:: text

   [1522436.1] ERROR load_dump: mode 3 not reached, STATUS 000d
   [2322446.1] ERROR load_dump: dump of view 0 stopped after 0 words

The count of four is exact. With three or five waiting patches the bank
writes ``W[123][126]`` itself, and the test no longer reaches the case.

The same task starts with three bursts in which a walk of the other kind is
taken in the cycle after the last read of a learning walk, so that its first
read covers a byte patched one cycle before (rows 2 and 5 then columns 124
and 121, and column 4 then row 125). This is the stage-0 term of the conflict
check for a walk taken from the input FIFO. Mutant 100 is the same term for
the pending neuron (below), which no input reaches. A copy of the scheduler
with the term removed for the FIFO head fails the new bursts with two dump
mismatches, so they check the case that can occur.

Equivalent mutants
------------------

**9.** ``element`` is cleared at reset and at a start and is incremented
only while it differs from ``LAST_ELEMENT`` (5), so it stays in 0 to 5. With
bit 2 held at 0 the compare also matches 7, which never occurs.

**12.** ``data_sync[11]`` reaches the registers only through
``write_request = request & write_sync``. ``request`` is the registered
``request_edge``, which needs ``arm_count == 3``, so the first write request
comes at the fourth ``clk_core`` edge after the reset. Both stages of the
synchronizer have been loaded from ``request_data[11]`` by the second edge,
whatever they held before.

**99.** ``request`` takes ``request_edge`` at every ``clk_core`` edge, and
``request_edge`` is 0 while the reset holds ``arm_count`` at 0, so without
its reset ``request`` can stay 1 only up to the first edge in or after a
reset. In that time ``write_sync`` is 0, so no write, mode or BIST request is
made. The read load ``request && !write_sync`` acts on ``read_data``, which
the reset holds, and at the first edge after the release ``register_clk``
does not pulse because its enable is a flop that the reset cleared.

**106.** With the inversion the gate is enabled by ``enable | rst_n``. Out of
reset the bank clock then runs on every edge. In a cycle where the real
enable is low the bank is idle: no access, no read in flight, no patch
arriving, an empty queue and no BIST enable. Every flop with a reset then
loads its own value, and every flop without one (``capture``, the read
addresses, ``incoming_*``, ``head_*``, ``last_*`` and the macro input
registers) is used only together with a valid flag that is loaded on the
same edge, which the real enable covers. In reset the gate follows the
enable instead of opening, which changes only flops without reset, under
the same rule.

**100.** The inversion removes the stage-0 term of the conflict check for
the lowest pending neuron. (The mutated netlist compares the stage's neuron
bit with a constant 1 and its step with 0, which only the pending source
has.) That term can be true only if a learning row walk issued its last step
in the cycle before a pending neuron walk is taken, and if that neuron is
120 to 127 (its index bits 6:3 must equal the step, 15). A neuron joins the
pending set nine cycles after the step that fires it is issued, so at that
take the set holds only neurons fired by steps 0 to 11, that is neurons 0 to
95. The set is empty when an input walk is taken, and a speculative walk
taken beside a firing is squashed with its stages. The lowest pending neuron
is therefore below 96, and the term is always false.

Mutants no bench can see
------------------------

**28.** ``inflight_words`` counts the learning steps of each kind whose
patches are not yet queued. The inversion drops the step in stage 0, which
only matters at the first step of a learning walk taken in the cycle after a
learning walk of the same kind issued its last step, because a walk never
issues in the cycle after its own learning step. The credit check then lets
the step go with up to 4 patches in a queue of the other view instead of 2.
No walk of the other kind has used those banks for at least 24 cycles, so
each queue writes one patch a cycle while the four steps in flight add at
most two every two cycles, and no queue passes 6 of its 12 positions. No
patch is lost, and the weights and output words are the same. Only the
cycle at which that walk's reads start moves, by the few cycles of the
credit wait, and the specification leaves that free.

**91.** The stamp sweep holds back new walks only when it has not finished 8
ticks after it started. It needs 32 writes, each in a cycle free of stamp
writes and of a walk that took an older ``now``. Even at ``TICK_DIV = 0`` a
tick comes every 64 cycles, a walk lasts about 32 cycles plus short waits
for credits and conflicts, and a stamp write comes at most every third
cycle, so each tick leaves the sweep enough free cycles to finish within a
few ticks. We did not prove this bound, but the sweep never reached an age
of 2 ticks in any run of the testbench nor in two scratch runs at
``TICK_DIV = 0`` (3,000 mixed learning walks back to back over 400 us, and
3,000 teacher words without learning), and the urgent flag never rose.

**110.** For ``match1`` to find a slot with the same address and another lane,
column bank 2 must still hold the patch of ``W[i'][j]`` when a later
learning row walk of another input ``i`` of the same group patches
``W[i][j]``. Between the two patches the bank is busy only during column
walks of its own neurons. The steps of the first row walk after that patch
and the steps of the second one before it leave the bank at least 20 free
cycles, more than the 12 positions that can be ahead of the old patch, so
the old patch has been written by then. Loads patch the column banks on port 0 only. No run of the
testbench or of the scratch runs above saw such a meeting in any bank, on
either port.

Results
-------

The mutants after the change are from ``signoff run signoff/emerald.toml -j
3 --only coverage,mutants`` on commit b5555ed, and the release figures from
the copy without the extra bench. The draw did not move, because the RTL is
unchanged. The same check on the branch merged with the specification tests
(e88ea45) gave the same figures and the same survivors, 27 of 30 and 15 of 20
by the main testbench alone.

.. list-table::
   :header-rows: 1

   * - figure
     - before (e05d5af)
     - after (b5555ed)
   * - mutants, all, with the capture bench
     - 27 of 30
     - 27 of 30
   * - mutants, control, with the capture bench
     - 14 of 20
     - 15 of 20
   * - mutants, all, main testbench alone (release)
     - 26 of 30
     - 27 of 30
   * - mutants, control, main testbench alone (release)
     - 14 of 20
     - 15 of 20
   * - coverage, lines and branches, main testbench alone
     - 99.2% and 98.0% (RTL freeze)
     - 99.2% and 99.1%

Coverage with the capture bench is 99.2% of lines and 99.1% of branches
before and after. The test-mode step covers the branches that only the
capture bench reached before.

The bench check (``--only bench``) counts 31.9 s for all twelve runs on the
branch merged with the specification tests, on a machine shared with an
8-thread layout run. The two new steps add 0.42 s of CPU time to
``load_dump`` (1.74 s to 2.16 s, the least of three runs each), and the
test-mode step adds nothing measurable to ``spi``.

Still open
----------

- Survivors 9, 12, 28 (all) and 91, 99, 100, 106, 110 (control) stay in the
  count. The sign-off's proof did not finish on them, and the reasons above
  are by reading the logic, not by a formal proof. The bound for 91 and the
  free cycles for 110 rest on walk lengths seen in simulation.
- The test for mutant 111 depends on the exact cycles of the walk pipeline.
  A change of its timing would make the test pass without reaching the case,
  and only a mutant run would show it.
- The new steps were not run on the netlists (``gatesim``). The test-mode
  step in particular runs the scan-stitched netlist with ``test_mode`` at 1
  and ``scan_en`` at 0, as the capture bench does.
