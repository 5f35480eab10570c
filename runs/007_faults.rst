Faults for the review's hazards
===============================

Each serious finding of both review tables whose fix lies in the RTL, and
cases d and e of the second table, has a patch in ``tests/faults`` that puts
back the plan as first written. The sign-off's faults check plants each patch
in a copy of the project and requires the named run or item to fail. The
patches change the RTL of the copy only.

Each patch was first run through all twelve bench runs of a Verilator build
made with the sign-off's own command line, then through
``signoff run signoff/emerald.toml -j 2 --only faults`` with one fault at a
time (``merge_without_last_patch`` and ``two_flop_pointers``). The faults
check of the first release run then caught all thirteen.

Catches
-------

.. list-table::
   :header-rows: 1

   * - fault
     - review row
     - caught by
     - first report line
   * - ``write_back_keeps_patches``
     - first, row 1
     - ``hazards`` (also ``workload``)
     - dump words differ from the model
   * - ``read_past_inflight_patch``
     - first, row 2
     - ``hazards`` (also ``workload``, ``review_a``)
     - ``output word 3c3c, expected dump word 127 of view 1 = 3c00``
   * - ``no_speculative_walk``
     - first, row 3
     - ``workload`` (also ``inference``)
     - ``learning walks take 35.82 cycles, more than 32``
   * - ``eight_entry_queues``
     - first, row 4
     - ``workload`` (also ``review_b``)
     - ``output word 01b7, expected 0137`` (walks late by a tick)
   * - ``write_back_at_i6``
     - first, row 5
     - ``workload`` and seven more runs
     - ``weight_bank.sv:420: Assertion failed`` (no read with a write)
   * - ``register_gate_under_walk_gate``
     - first, row 6
     - ``spi`` (and every other run)
     - register reads lost in idle
   * - ``bist_gate_under_walk_gate``
     - first, row 6
     - ``bist``
     - ``BIST did not finish, STATUS 0020``
   * - ``request_toggle_in_frame_reset``
     - first, row 7
     - ``spi``, after a new step
     - ``irq low with IRQ_STATUS 001 known set under mask 001``
   * - ``merge_without_last_patch``
     - second, case a
     - ``review_a`` (also ``workload``, ``hazards``)
     - ``output word 01e9, expected 01fd``
   * - ``read_beside_write_back``
     - second, case b
     - ``review_a`` and five more runs
     - ``weight_bank.sv:420: Assertion failed``
   * - ``two_flop_pointers``
     - second, case c
     - crossings, ``synchroniser/u_core.u_event_in.write_gray``
     - ``logic between stage 2 (...u_sync_read.stage[1]) and ...in_ready``
   * - ``run_without_weights``
     - second, case d
     - ``review_b`` (also five more runs)
     - ``run request with WEIGHTS_VALID = 0 not refused, STATUS 0001``
   * - ``switch_before_output_drains``
     - second, case e
     - ``modes``, after a new step
     - ``stop request carried out with words still in the output FIFO, STATUS 0008``

Faults that first survived
--------------------------

``request_toggle_in_frame_reset`` passed every run. The repeated request at
the end of a frame repeats the last write, which changes nothing for any
register but ``IRQ_STATUS``. The ``spi`` run now clears ``IRQ_STATUS.SPIKE``
in a frame that stays selected for 16 bits past bit 23, and sends a teacher
word 250 ns after bit 23, so the spike comes after the clear and before
``spi_cs_n`` rises. The bit must stay set. The step fails on its own if the
spike word has not been seen before ``spi_cs_n`` rises.

``switch_before_output_drains`` failed only ``review_b``, with ``a result
depends on where a tick fell``, which is no catch of the hazard. The
existing steps hold output words behind ``out_ready`` while a mode request
waits, but the words still leave in order and the new mode comes later, so
nothing differed at the pins. The ``modes`` run now ends with a stop request
behind three spike words held by ``out_ready``. Four microseconds later
``STATUS`` must still show ``MODE_BUSY`` and run mode. The step was first
placed in ``review_b``, where the shifted timing made later steps of that run
fail on tick uncertainty on the clean design, so it stands at the end of
``modes``.

``two_flop_pointers`` passes every run and cannot fail any. A reset of one
domain clears a pointer and the reset's copy in the same instant, and with
equal stage counts both reach the other side at the same edge in a
zero-delay simulation. The hazard needs one cycle of synchronizer
uncertainty. The fault is therefore listed against the crossings check,
whose ``[[crossing]]`` entry asks for four stages. Its build synthesizes the
patched RTL and writes the linked netlist as an unplaced DEF in place of the
final one (``make netlist-def``). Without the fault the item was checked here
against the same kind of unplaced DEF of the unpatched RTL, because this
build has no routed layout.

Bench time
----------

With the two new steps ``signoff run signoff/emerald.toml -j 2 --only
lock,design,bench`` passes, 18 of 18 items, and reports 48.0 s for the bench
check on a machine with a load of about 2. That figure includes about 32 s
of compiling at two jobs. The twelve runs took 28.8 s added together (two at
a time), against 23.2 s one after another before the change. The new steps
add about 0.2 s to ``modes`` and ``spi``. Before the change the same command
reported 40.1 s under a load of 11.

The faults check of the first release run (``010_release.rst``) caught all
thirteen, each with the run or item listed above (13 of 13 items, 198 s).

Open
----

- No fault covers the moderate rows with RTL fixes other than cases d and e.
