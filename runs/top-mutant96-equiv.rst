.. ==========================================================================
.. top-mutant96-equiv.rst : top mutant 96 against the design
.. ==========================================================================

=====================================================
top-mutant96-equiv: WPQ tag entry 12 through reset
=====================================================

1 Run
=====

Mutant 96 of the top's control draw (``rtl/pmr_wpq_tags.sv:276``,
'``!rst_n``' inverted in '``entry_enable[e] = !rst_n``') gives entry 12
the enable ``rst_n`` in place of ``!rst_n``. The entry's gated clock then
stops during core reset, and its landed, reported and hold bits keep their
values. ``scripts/mutants/top-96.patch`` makes the same change in a copy of
the RTL.

.. code-block:: sh

   make mutant-equiv MUTANT_RUNS="top-mutant96 top-mutant96-masked top-mutant96-bare"

The unit is pmr_wpq_tags behind pmr_reset_sync (``wpq_tags_unit``), with
scan_mode and scan_en held at 0. The design's RTL is the reference and the
synthesized mutant the candidate. The checker's reset mode starts both
from 48 cycles of core_rst_n low and leaves it free afterwards. The budget
is 900 s on three threads.

2 Result
========

The unit is not equivalent. The verdict lines::

   Verdict: NOT-EQUIVALENT (exit 1)
   the designs differ at held[12] in frame 134

After a core reset the mutant's held[12] is still high while entry 12 is
not valid. The two variants ended as follows.

==================================== ============== ======= ==============
Unit                                 Result         Time    Threads
==================================== ============== ======= ==============
behind the synchronizer              not equivalent 5 s     3
landed masked by valid, held by      undecided      814 s   1
valid and landed
no synchronizer (pmr_wpq_tags alone) not equivalent 5 s     3
==================================== ============== ======= ==============

The masked variant ended with::

   Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a
   relation used up its share at 814 s; no-proof no relation between the
   registers was found

3 Notes
=======

The masks follow the readers. The drain reads held only of a valid entry
that has landed, because held is registered one edge after the hold bits
and so still shows the old holds in the cycle after allocation. The lookup
reads landed one edge after a match that needed valid, and its action
stage is cleared by the same reset. The masked variant ran on one thread
beside the lane run, and make runs it on three. Mutant 96 is not shown
equal to the design and stays a survivor.
