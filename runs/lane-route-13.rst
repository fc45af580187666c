.. ==========================================================================
.. lane-route-13.rst : lane in the second release 1.4 run, SIGNOFF PASS
.. ==========================================================================

=====================================================================
lane-route-13: lane SIGNOFF PASS in the second release 1.4 run
=====================================================================

1 Run
=====

One ``make signoff THREADS=8 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record
HANDOFF_RUN=top-eco2-02`` from a clean checkout of commit 3ea223e, with an
empty build folder, rebuilt the lane, the base top and ECO 2 and signed off
all three (run records top-route-11 and top-eco2-02). The lane's inputs are
those of lane-route-12, and make rebuilt it to the same layout: DEF
9bff09eb and GDS 2073d535. Its picture and the discussion of its margins
are in ``lane-route-12.rst`` and ``lane-route-12.png``.

2 Result
========

The verdict is ``SIGNOFF PASS pmr_lane: 27 passed``::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  equiv        5 of 5 items passed, 154 s
  PASS  slack        33 of 33 items passed, 77 s
  PASS  drc          3 of 3 items passed, 642 s
  PASS  mutants      2 of 2 items passed, 1006 s
  figures: ... cell_area_um2=2387.4 wire_length_um=69481 power_mw=3.6481 period_ns=0.937
           setup_slack_ns=0.005288 hold_slack_ns=0.005861 timed_endpoints=20066 ...
  SIGNOFF PASS pmr_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Every figure equals that of lane-route-12: setup +5.3 ps (FF), hold +5.9 ps
(SS), 110 spare cells. The run's ``--record`` wrote the lane's figures to
``runs/signoff.csv``.
