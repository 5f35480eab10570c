Runs
====

One row a run that decided something. Slacks are setup and hold at the slow
and fast corners in ``func`` unless a record says otherwise.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - area
     - record
   * - first synthesis, LANES 8, 4 and 16
     - 0dc6620
     - synthesis
     - -1.80 (estimate)
     - -1,884 (estimate)
     -
     -
     -
     - 64,980 cells
     - ``001_first_synthesis.rst``
