.. ==========================================================================
.. top-route-05.rst : first make signoff of the release, failed checks
.. ==========================================================================

==================================================================
top-route-05 and lane-route-06: make signoff failed on own checks
==================================================================

1 Run
=====

One ``make signoff THREADS=8 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record`` from
a clean checkout of commit 8602306 rebuilt both levels and ran both
sign-off configurations (lane-route-06, top-route-05), the simulations, the
project's checks and the hand-off build. The layouts came out the same as
lane-route-05 and top-route-04 (lane DEF 0548b316 and GDS 49c36a36, top DEF
8d1019e4 and GDS 1fa9454f).

2 Result
========

Both sign-off runs ended as their predecessors did::

  SIGNOFF PASS pmr_lane: 27 passed; not applicable: frozen, macros, antenna,
  rebuilt, levels, faults, record
  SIGNOFF OPEN pmr_top (not signed off): 29 passed; open: slack; not
  applicable: frozen, antenna, rebuilt, record

The simulations, the hand-off build and every table of the checks passed
except the lane's own timing::

  FAIL  slack/setup/ss/func: -2.6 ps (at least 0 ps) TNS -24.3 ps, 32 endpoints
        below 0; 32 core_clk (lane) to tx_clk (lane) down to -2.6 ps
  FAIL  slack/setup/ff/func: -2.6 ps (at least 0 ps) TNS -24.3 ps, ...
  FAIL  lane/ss: ... tx setup -2.6 hold 10.1 ps

so ``make signoff`` failed.

3 Diagnosis and fix
===================

Two faults showed together.

* The FF rows read exactly as the SS rows. The hand-off include had defined
  its own ``session_corner``, which replaced the checks' one of the same
  name, so every timing session of the checks loaded the SS libraries, FF
  sessions included. The hand-off's names now carry a ``handoff_`` prefix.
* The lane alone was timed with only tx_clk at the top's 1.5 fF, while its
  tx data pins kept the constraints' 5 fF, so the data arrived late against
  the clock. In the top every tx pin, data and clock alike, meets one port
  buffer. The condition now loads every tx pin with 1.5 fF, and the top is
  held to it on each pin (1.19 fF at most).

Both fixes are in commit 54b123f. With them the lane alone meets its tx
window with +3.7 ps of setup and +3.6 ps of hold at SS, and the FF sessions
read the FF libraries again (flat setup at FF +3.6 ps). The release run was
then made again as lane-route-07 and top-route-06.
