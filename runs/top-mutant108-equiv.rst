.. ==========================================================================
.. top-mutant108-equiv.rst : top mutant 108 against the design
.. ==========================================================================

=====================================================
top-mutant108-equiv: last drain stage through reset
=====================================================

1 Run
=====

Mutant 108 of the top's control draw (``rtl/pmr_drain.sv:156``,
'``pipe_valid[s] <= 1'b0``' inverted) leaves pipe_valid[3] out of the
reset, so the last drain stage keeps its valid bit while core reset is
asserted and loads pipe_valid[2] at the first edge after it.
``scripts/mutants/top-108.patch`` makes the same change in a copy of the
RTL.

.. code-block:: sh

   make mutant-equiv MUTANT_RUNS="top-mutant108 top-mutant108-masked top-mutant108-bare"

The unit is pmr_drain behind pmr_reset_sync (``drain_unit``), with
scan_mode held at 0, in the checker's reset mode from 48 cycles of
core_rst_n low, with a budget of 900 s on three threads.

2 Result
========

The unit is not equivalent. The verdict lines::

   Verdict: NOT-EQUIVALENT (exit 1)
   the designs differ at drained_valid in frame 112

A reset asserted while a line drains leaves drained_valid high in the
mutant while the unit's reset is low, because the beat bits of the drain
pipeline have no reset and drained_valid is pipe_valid[3] and
pipe_beat[3]. The two variants ended as follows.

==================================== ============== ======= =================
Unit                                 Result         Time    First difference
==================================== ============== ======= =================
behind the synchronizer              not equivalent 1 s     during the reset
drained_valid masked while reset     not equivalent 1 s     first cycle after
                                                            a short reset
no synchronizer (pmr_drain alone)    not equivalent 2 s     drained_valid
==================================== ============== ======= =================

3 Notes
=======

The masked variant differs in the first cycle after a reset of two to four
cycles, before the beat bits have flushed. Section 6.1 of the specification
sets the minimum core reset at 48 cycles, but the checker leaves core_rst_n
free after the first reset and cannot hold later resets to that length. A
trial with a reset-length counter in the unit ended undecided on the
checker's control rule and was not kept. Mutant 108 is not shown equal to
the design and stays a survivor.
