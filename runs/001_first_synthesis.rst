First synthesis and the choice of LANES
=======================================

The first full-size synthesis of ``emerald_chip`` at ``LANES = 8`` (slow
corner, tech LEF wire model, registers kept, no inferred clock gates) gave
64,980 cells with 10,201 registers. The plan had counted on about 32,000
instances with 8,800 flops. The registers agree with the plan's count to
within 16%: 3,584 in ``neuron_state``, 515 in each bank wrapper and 108 in
each lane. The combinational logic is larger than planned, mostly in the
merge and in-flight compares of the eight patch queues and in the state
read and write selects (11,752 ``a22oi`` cells).

We then synthesized the same RTL revision at 4, 8 and 16 lanes with one
script, changing only the ``LANES`` default of ``emerald_core``:

.. list-table::
   :header-rows: 1

   * - LANES
     - cells
     - registers
     - worst slack at synthesis (ns)
   * - 4
     - 50,654
     - 9,851
     - -2.73
   * - 8
     - 57,157
     - 10,275
     - -2.18
   * - 16
     - 57,578
     - 10,731
     - -2.20

The slacks are the synthesis tool's estimates with ideal clocks, before any
repair. Four lanes come nearest the planned 32,000 instances, but the RTL
at four lanes processes a walk word in two half-word steps with masked
write-backs, so a learning walk takes 63 cycles there (1.86 M learning walks
a second), against the specification's 3.65 M. Sixteen lanes elaborate but
lack the paired-bank mapping. ``LANES`` therefore stays at 8, the value
nearest 32,000 instances that meets the locked throughput goal. Every count
stays under the limit of 1.5 times the specification's ceiling of 64,000
cells.

The count is far above the planned 32,000 at every lane count because the
eight bank wrappers hold 60% of the cells (about 4,300 each: the 12-slot
patch queue with its merge and retirement compares, and the falling-edge
input registers of both macro ports). Later revisions of the RTL gave 57,274
cells at 8 lanes (10,939 registers, 96.7% of them behind clock gates).

The worst paths at synthesis ran from the scheduler's walk slot register
through the stamp write decode of ``neuron_state`` (9.8 ns against 8.0 ns
required). The RTL was changed to write a whole stamp group from a shared
bus, and the synthesis estimate then met 8.51 ns with 0.13 ns to spare.
