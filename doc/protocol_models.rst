Weight view protocol models
===========================

The row view and the column view each hold all of ``W``, and a learning walk
keeps the other view equal by queued byte patches that the merge at I2 folds
into every read. We checked this protocol with two Murphi models before the
scheduler RTL was written. The message model (``model/protocol/views.m``)
checks the rules with free interleaving of every message. The pipeline model
(``model/protocol/pipeline.m``) runs the walk pipeline cycle by cycle with
its port, queues and credits. Both are checked with rumur, and ``make model``
builds and runs them.

Both models check the same four properties:

- ownership: at most one walk holds a word between its read and its
  write-back;
- data: every merge returns the value of the sequential model at that walk,
  and when the pipeline and the queues are empty both views equal it;
- order: no write to a bank lowers a weight, so no older patch overwrites a
  newer write-back;
- deadlock: from every reachable state a state with every walk complete and
  every queue empty can be reached (a rumur liveness property).

The pipeline model also checks that a bank never gets a read and a
write-back in one cycle and that no queue overflows. Weights are abstracted
to update counts: every learning walk adds one to every weight it visits, so
a lost, doubled or reordered update breaks the data or the order check.

Message model
-------------

The model has two inputs, two neurons, two banks a view and two words a
bank, one weight a word. Row bank ``b`` holds input ``b`` and column bank
``b`` holds neuron ``b``, so every row walk meets every column walk on one
weight and its two patches go to both banks of the other view. Queues are
two deep. Three walks of either kind arrive back to back in every one of the
64 orders.

Each word of a walk issues a read, is sampled, is merged with its bank's
queue, sends one patch and one write-back, and finishes when both have
landed. The read waits for a credit in the queue its patch will enter and
for every patch to its word that is made but not queued. A write-back writes
the word and retires every queued patch to it. A patch write takes the head
of a queue. A message that the receiving state does not expect is an error
(a patch into a full queue, a credit returned to a full count).

Free interleaving breaks three orders that the pipeline gives by its fixed
timing, so the model takes them as rules and the pipeline model checks each
one. Each can be turned off by a constant to show its counterexample.

.. list-table::
   :header-rows: 1

   * - constant
     - order
     - why the pipeline keeps it
   * - ``PATCHES_IN_ORDER``
     - patches enter a queue in issue order
     - every word passes I6 in issue order
   * - ``WRITE_BACK_BEFORE_PATCH``
     - a write-back lands before a later walk's patch to that word is queued
     - the later walk reads the patched copy at I7 of this word at the
       earliest, and its own patch comes six cycles after that, five cycles
       after this write-back
   * - ``READ_AFTER_WRITE_BACK``
     - a read of a word comes after the last write-back of that word
     - a 16-word learning walk is 32 cycles, longer than the 8-cycle pipeline

Pipeline model
--------------

The model has four inputs and four neurons with one weight a word, two banks
a view, and walks of four words. The pipeline is eight stages as in the
plan, so a learning walk is exactly as long as the pipeline, just as the last
four words of a 16-word walk overlap the next walk's first four. At two
words a walk the next walk would read a word of its own row before its
write-back, which a full walk never does. Three event words (input spikes
with learning on or off, and teacher words) and at most five walks, fired
neuron walks included, give every collision of two walks with a third one
in flight. The queues are two deep in one run and one deep in a second,
because at two entries no read runs out of credits.

One rule firing is one core cycle. In it, in this order:

- the port access loaded in the previous cycle takes place (read sample,
  write-back or patch write);
- the word at I2 merges the patch written at this cycle's start, then every
  queued patch to its word, oldest first;
- the word at I6 makes its patch, which enters the queue at the cycle end,
  and an input word may fire its neuron; a firing squashes every event word
  taken after the firing walk, and the squashed words give back their credits
  and reference steps;
- the word at I7 loads its write-back for the next cycle and retires the
  queued patches to its word;
- the scheduler takes a walk (lowest pending neuron first, then the next
  event word) and issues one read, which waits for a patch in I1 to I6, for
  a credit, and for a write-back due on its bank in its port cycle;
- a bank with a free port cycle loads its queue head, and the credit returns.

A learning word leaves the next issue slot empty, and an inference input walk
reads one word a cycle. The stalls are the ones the plan states: the
in-flight check, credits, the output FIFO full at a neuron walk and an empty
input FIFO (an event word may arrive in any cycle). Firings are free choices
at each input word's I6.

Covers make sure that the checker reaches the cases in question: a patch
written in the merge cycle of its word, a write-back due on the bank of the
next read, a speculative walk behind a tail word at I6, a read waiting for a
patch, a read waiting for a credit, and a full queue. Rumur fails a run in
which a cover is never hit.

What the models leave out
-------------------------

- Bytes and lanes. A word holds one weight, and merge, retire and the
  in-flight check act on whole words, so masked bytes change no rule. The
  order of the two patches that one walk word sends to the same bank, and
  the 16-lane skew, are not modelled.
- Arithmetic. Decay, saturation, membranes and thresholds are replaced by
  the update count and by free firing choices.
- Mode changes, load, dump, BIST, resets, the tick and the clamp sweep, and
  neuron walks with learning off (they make no memory access).
- The clock crossing of the event FIFOs, replaced by arrival in any cycle.
- Sizes. The models are bounded at the walk counts above. The pipeline model
  holds back an inference word of input ``i`` while a learning word of row
  ``i`` is in the pipeline. Four-word walks need this, and a 16-word walk
  never does, because its word ``k`` is read at cycle ``33 + k`` at the
  earliest and the write-back landed at ``2k + 8``.

Results
-------

Runs with rumur 2025.02.02 on eight threads, C compiled with ``-O2 -mcx16``.
The times are the checker's own figures.

.. list-table::
   :header-rows: 1

   * - run
     - settings
     - states
     - time
     - result
   * - ``views``
     - as above
     - 302,256
     - 16 s
     - pass
   * - ``pipeline``
     - queue depth 2
     - 2,443,221
     - 60 s
     - pass, every cover hit except the credit wait
   * - ``pipeline_depth1``
     - queue depth 1
     - 2,558,243
     - 55 s
     - pass, every cover hit

``make model`` takes under three minutes of wall time with compilation.
``make model-plan`` runs each variant below on one thread, so that the
search is breadth first and the trace is a shortest one, and passes only if
each fails with its expected message. It takes about one minute.

Counterexamples of the plan as first written
--------------------------------------------

The plan as first written had neither the patch hold register nor the
write-back priority. Cycles are counted from the first walk's I0, and the
port cycle of an access issued in cycle ``t`` is ``t + 1``. Each case is also
given at full size for the chip testbench.

**Patch written in the merge cycle** (``pipeline_patch_hold``, also
``views_plan``). A read was sampled, and in the next cycle the queue head,
a patch to the same word, was written. The patch had left the queue and the
sampled data predated it, so the merge lost it.

.. list-table::
   :header-rows: 1

   * - cycle
     - event
   * - 0 to 6
     - input 0, learning, issues ``W[0][0]`` to ``W[0][3]`` on row bank 0
   * - 8
     - ``W[0][1]`` is at I6, its patch enters column bank 1's queue at the
       cycle end
   * - 9
     - teacher neuron 1 takes the column walk, and its read of ``W[0][1]``
       issues (it would have waited for the in-flight patch at cycle 8)
   * - 10
     - read sampled, the port is busy, so the patch is loaded only now
   * - 11
     - patch written, merge of ``W[0][1]`` sees neither the patch nor a queue
       entry, and the column walk updates a stale weight

At full size, input ``i`` (0 to 7) followed back to back by teacher neuron
104 gives the same. Row word 13 is at I6 in cycle 32 with the patch for
``W[i][104]``, the column walk's first read waits to cycle 33, and the patch
is written at 35, in the merge cycle. A second form, found with an inference
walk after a teacher walk, writes the head patch in the merge cycle of the
inference walk's last word, because its one-a-cycle reads keep the port busy.

**Learning walk followed by an inference walk** (``pipeline_plan``). Input 0
learns on row bank 0 with write-backs at port cycles 8, 10, 12 and 14. Input
2, also on row bank 0 but with learning off, starts at cycle 9 and reads one
word a cycle, so its read of ``W[2][0]``, issued at 9, meets the write-back
of ``W[0][1]`` at port cycle 10. At full size the inference walk that follows
a learning walk on the same bank reads at cycles 33, 34 and 35 and meets the
write-back at 34. ``LEARN_EN`` is latched per walk, so this happens at every
change of ``LEARN_EN`` between two walks on one bank.

**Walk one cycle after the back-to-back slot** (``pipeline_late_walk``).
Input 0 learns, and a second learning walk of input 0 is taken at cycle 9
instead of 8, because its event word arrived one cycle late. Its read of
``W[0][0]``, issued at 9, meets the write-back of ``W[0][1]`` at port cycle
10, and every later read of the walk meets a write-back. At full size the
second walk starts at 33 and its reads at 34, 36 and 38 meet the write-backs
of words 13 to 15. Any one-cycle stall of a read right behind a walk on the
same bank does the same.

The message model found three more, each of an order that the pipeline keeps
by its timing (see the table of constants):

- ``views_patch_order``: input 0 twice. The second walk's patch to column
  word ``W[0][0]`` is queued before the first walk's, and the older patch
  is written last.
- ``views_write_back_order``: neuron 0, then input 0. The input walk's patch
  to column word ``W[0][0]`` is queued and written before the column walk's
  write-back of that word lands, and the older write-back overwrites it.
  Had the patch still been queued, the write-back would have retired a
  patch that its merge never saw.
- ``views_read_order``: input 0 twice. The second walk reads ``W[0][0]``
  while the first still holds it.

The pipeline model checks all three orders and finds none of them broken.
The retire rule depends on the second one, so no stage after I0 may stall.

The fix
-------

- The bank keeps the last patch it wrote in a register for one cycle, and
  the merge folds it in ahead of the queue. Only one patch can be written
  between a read's sample and its merge, because the two are consecutive
  port cycles, so one entry is enough.
- Write-backs have priority on the port, then reads, then patches. A read is
  issued only when no write-back is due on its bank in its port cycle.

Both models pass with the fix, and the covers show that the checker reached
the patch written in the merge cycle (in 18,294 states) and a write-back due
on the bank of the next read (in 6,192 states).

What the writer had to decide
-----------------------------

The plan leaves these open. The models use the choice given, and each is a
rule for the RTL.

- A patch leaves its queue when it is loaded into the bank input register,
  one cycle before the macro writes it, and its credit returns then. A
  retired patch returns its credit at I7. A returned credit can be used from
  the next cycle.
- A patch made at I6 enters the queue at the end of the cycle and can take
  the port from the next cycle on. Passing it straight to the input register
  in the same cycle is a bypass that the plan does not state. It also hid the
  first counterexample at the scaled size.
- The in-flight check compares whole words with the learning words of the
  other view in I1 to I6. Squashed words drop out of it.
- Every event word taken while an earlier input walk has a word before I6
  is speculative, teacher words included, and a squash removes every such
  word. Neuron walks from the pending set are never squashed, because a
  later firing of the same walk is always of a higher neuron.
- A squashed word returns its credit at the squash. Without this
  (``pipeline_squash_credit``) input 0 with learning off, input 1 learning
  behind it and a firing of neuron 3 at cycle 9 leave column-bank credits
  taken for good, and the next walk waits forever.
- The output FIFO full stall holds teacher words as well as pending neuron
  walks, since both queue an output word.

Running
-------

``make model`` runs ``views``, ``pipeline`` and ``pipeline_depth1`` and fails
if any of them reports an error, misses a cover or runs past five minutes.
``make model-plan`` shows the counterexamples. Outputs and full traces are in
``build/protocol``. Neither target runs in CI.
