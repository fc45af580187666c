.. ==========================================================================
.. lane-route-08.rst : lane in the first release 1.1 run
.. ==========================================================================

==============================================================
lane-route-08: lane SIGNOFF PASS, project's lane tables failed
==============================================================

The first ``make signoff`` of release 1.1, from a clean checkout of commit
71af102, built the lane to the layout of lane-route-09 (DEF 5d87420d, GDS
0d3d9a3e), and its sign-off read ``SIGNOFF PASS pmr_lane: 27 passed`` with
the figures of lane-route-09. The top of that run is top-route-07.

The run ended with exit status 2, because two tables of the project's
checks failed on the lane timed alone::

  FAIL  session/ss/func: tx/branches: the tx data and tx_clk branches of lane lane share no pin
  FAIL  session/ff/func: tx/branches: the tx data and tx_clk branches of lane lane share no pin
  Lane timing, worst slack by corner and mode FAIL: 2 of 10 rows
  Lane clock report, insertion and skew at ss and ff FAIL: 2 of 14 rows

The walk along the tx branches, new in that commit, looked for the clock
port ``tx_clk[lane]`` in the lane alone, where the port is ``tx_clk``.
Commit 0b55b1f takes the lane's own port when the lane is timed alone, and
the release run lane-route-09 passed both tables. Every other check of the
run passed.
