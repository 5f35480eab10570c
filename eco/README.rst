Metal-only changes
==================

A metal-only change is wired from the spare groups of the flow's routed
database, so that every base layer of the released layout stays as it is.
The scripts here are kept for the next such fix. They hold no change of
their own: each run reads it from two files that make variables name.

Steps
-----

.. list-table::
   :header-rows: 1

   * - step
     - script
     - result in ``build/flow/eco/results/ihp-sg13g2/emerald/base``
   * - net search and proof
     - ``find_nets.py``
     - ``eco_nets.tsv``: the nets of the layout that compute each term, each
       proved equal to its term by the equivalence check
   * - netlist edit
     - ``edit.tcl``
     - ``eco_1_edit.odb``, with the spare groups it took in
       ``eco_spares.tsv`` and the nets to route in ``eco_touched.tsv``
   * - routing
     - ``route.tcl``
     - ``eco_3_route.odb``, which stops on a router violation or an antenna
       fault
   * - final database and GDS
     - the flow's own final step
     - ``6_filled.gds``, copied with the DEF and netlist to
       ``build/eco/final``

``make eco-final`` builds the flow's layout and then the change on it.
``make eco-layout`` starts from the layout as it stands in ``ECO_START``
(the flow's results by default). ``make gds-compare`` then compares the
two GDS files layer by layer (``GDS_FIRST`` and ``GDS_SECOND``), and ``make
eco-image`` draws the metal that moved (``picture.py``) in the window
``ECO_IMAGE_WINDOW``. ``make eco-nets-bad`` pairs every net with the wrong
polarity and must see the proof and the table refuse them. It reads the
few terms of ``tests/cases/eco_nets_terms.txt``.

A change also needs its RTL and testbench as patches, its own sign-off
configuration with a ``[frozen]`` table and its targets, and a design file
that points the bench at the patched copy.

Change files
------------

``ECO_TERMS`` names the terms file of ``find_nets.py``. Each line is a
register output that the new logic reads, or a term built from them:

.. code-block:: text

   register valid6 u_core.u_scheduler.stage[118]
   term commit valid6 & ~dump6 & first6

Terms use ``&``, ``|`` and ``~`` over register names and earlier terms, and
``#`` starts a comment. Every term is searched for in both polarities.

``ECO_LOGIC`` names a Tcl file that sets the lists ``gates``, ``registers``
and ``rewired`` of ``edit.tcl``, whose head gives their form.

Release 1.2
-----------

Release 1.2 (the interrupt-cause change) was built this way. Its change
list stands in commit 79c16f7, in ``SIGNALS`` and ``FUNCTIONS`` of
``eco/find_nets.py`` and in the lists at the head of ``eco/edit.tcl``. The
same commit holds its patches and patched-copy targets (``eco/eco.mk``) and
its picture's window and labels (``eco/layout.mk``):

.. code-block:: sh

   git show 79c16f7:eco/find_nets.py
   git show 79c16f7:eco/edit.tcl
   git show 79c16f7:eco/eco.mk
   git show 79c16f7:eco/layout.mk

Written out as the two files, with each name and expression as it stands
there, they give release 1.2's nets table, spare groups and nets to route
again from release 1.1's database.
The sources have since taken the change in (``rtl/``, ``model/`` and
``tb/``), so a new layout of them needs no ECO for it.
