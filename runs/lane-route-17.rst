.. ==========================================================================
.. lane-route-17.rst : lane signed off again on the release testbench
.. ==========================================================================

================================================================
lane-route-17: lane SIGNOFF PASS on the testbench of release 1.7
================================================================

1 Run
=====

The lane was built from a clean checkout of commit afccb1d (``make
gds-lane abstract-lane THREADS=8``) and signed off with ``signoff run
signoff/pmr_lane.toml -j 12 --record``, in 49 minutes. The build is the
same file for file as lane-route-16 (DEF sha256 5ed4a6d9, GDS sha256
493fca0e). The run repeats lane-route-16's sign-off with the testbench of
the release, which adds measure_idle, slip_odd, reset_measure and
restart_lock to the lane's runs.

2 Result
========

The verdict is ``SIGNOFF PASS pmr_lane: 27 passed``, with the layout
figures of lane-route-16 unchanged (setup +6.9 ps, hold +7.1 ps)::

  PASS  coverage     3 of 3 items passed, 2647 s
  PASS  bench        16 of 16 items passed, 2668 s
  PASS  gatesim      22 of 22 items passed, 2781 s
  PASS  mutants      2 of 2 items passed, 2883 s
  SIGNOFF PASS pmr_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Every run passes in the simulator on the RTL and on the synthesized and
final netlists from four start states. Mutants: 30 of 30 caught (100%)
and 19 of 20 in control logic (95%). Mutant 13 of lane-route-16 is caught
by slip_odd, and mutant 104 (head_measure without its reset) survives.
The lane's runs took 24.9 s of simulation together.

============================ ============== ==============
Figure                       lane-route-16  lane-route-17
============================ ============== ==============
mutants, all                 29 of 30       30 of 30
mutants, control             19 of 20       19 of 20
bench runs                   11             11, 4 more tests
============================ ============== ==============
