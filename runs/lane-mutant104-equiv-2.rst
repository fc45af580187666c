.. ==========================================================================
.. lane-mutant104-equiv-2.rst : lane mutant 104, longer budget
.. ==========================================================================

=====================================================
lane-mutant104-equiv-2: push queue measure flag
=====================================================

1 Run
=====

Mutant 104 of the lane's control draw removes core reset from head_measure
in pmr_lane_wpq, which then keeps its value, or follows measure_start and
head_fire, while the reset is asserted. ``scripts/mutants/lane-104.patch``
makes the same change in a copy of the RTL. The first run,
lane-mutant104-equiv, gave no answer within 900 s.

.. code-block:: sh

   make mutant-equiv MUTANT_RUNS="lane-mutant104 lane-mutant104-bare"

The unit is pmr_lane_wpq behind the lane's core reset synchronizer and its
rx-ready synchronizer (``lane_wpq_unit``), with the rx side's reset free and
scan_mode and scan_en held at 0. wr_rpt_entry is compared only while
wr_rpt_valid is high. The checker's reset mode starts from 48 cycles of
core_rst_n low. The budget is 1,800 s on three threads.

2 Result
========

The run gave no answer::

   Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a
   relation used up its share at 1340 s; no-proof no relation between the
   registers was found

=================================== ============== ======== ========
Unit                                Result         Time     Budget
=================================== ============== ======== ========
lane-mutant104-equiv                undecided      900 s    900 s
lane-mutant104-equiv-2              undecided      1,340 s  1,800 s
no synchronizer (pmr_lane_wpq       not equivalent 8 s      1,800 s
alone)
=================================== ============== ======== ========

Without the synchronizer the variant fails at wr_rpt_lane in frame 106. A
core reset of one cycle during a measured push leaves the flag set, the
head fires under it after the reset, and the mutant reports the push with
wr_rpt_lane where the design reports nothing.

3 Notes
=======

A narrower cone, the measure flag and its readers without the entry
storage, was not run. Mutant 104 stays a survivor and undecided.
