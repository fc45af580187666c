.. ==========================================================================
.. top-route-11.rst : base top in the second release 1.4 run, SIGNOFF PASS
.. ==========================================================================

=====================================================================
top-route-11: base top SIGNOFF PASS in the second release 1.4 run
=====================================================================

1 Run
=====

The base top of the release run of lane-route-13, one ``make signoff``
from a clean checkout of commit 3ea223e with an empty build folder. Its
inputs are those of top-route-10, and make rebuilt it to the same layout:
DEF b162b83c and GDS 4454232b. The picture with the spare groups marked,
the margins against release 1.3 and their causes are in
``top-route-10.rst`` and ``top-route-10.png``.

2 Result
========

The verdict is ``SIGNOFF PASS pmr_top: 30 passed``::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  equiv        6 of 6 items passed, 152 s
  PASS  slack        39 of 39 items passed, 163 s
  PASS  ir           2 of 2 items passed, 1617 s
  PASS  mutants      2 of 2 items passed, 2175 s
  PASS  drc          3 of 3 items passed, 2345 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  faults       1 of 1 items passed, 314 s
  figures: ... cell_area_um2=4621.8 wire_length_um=4.046e+05 power_mw=97.071 period_ns=0.937
           setup_slack_ns=0.001155 hold_slack_ns=0.000905 timed_endpoints=33855 ...
  SIGNOFF PASS pmr_top: 30 passed; not applicable: frozen, antenna, rebuilt, record

Every figure equals that of top-route-10: the tx window through the lane's
views keeps +1.2 ps of setup and +0.9 ps of hold at SS. The project's
checks of this run, in ``top-route-11.checks.txt``, fail only on the two
hierarchy skews of ``signoff/pending`` (core_clk 120.3 ps against 100 ps,
scan_clk 85.6 ps against 80 ps).

3 Clock tree trials
===================

Three rebuilds from commit 0bef734 with one setting changed tried to bring
the hierarchy skews under their limits. None is taken into the release.
Each was judged by the project's clock report at SS and by sign-off's
slack check alone.

=============================== ========= ======== ===================================
Change                          core_clk  scan_clk Note
                                hierarchy
=============================== ========= ======== ===================================
none (top-route-10)             120.3 ps  85.6 ps
lane and top tree max skew 20   78.7 ps   111.8 ps top slack met (+2.2 / +1.6 ps)
lane tree max skew 20           61.1 ps   84.1 ps  lane own skew 42.2 ps; lane and top
                                                   slack met; ECO 2 on this base
                                                   missed setup by 112.7 ps at the stage
as above, shift tx offsets      120.9 ps  118.8 ps the tx branches could not reach the
re-derived (SS 139 ps)                             lower offset (163 to 174 ps)
=============================== ========= ======== ===================================

The top's tree places its own registers against the lanes' sinks
differently on each rebuild: the top's registers arrived 370 to 429 ps
after the clock edge in the third trial and 396 to 436 ps in
top-route-10, while the lanes' sinks stayed near 430 to 490 ps. Bounding
the lane's tree alone met the core_clk limit, but on that base the
spare-only synthesis of ECO 2 wanted one AND2 more than the spares hold
and the new paths missed setup by 112.7 ps, so the release keeps the base
of top-route-10, on which ECO 2 meets timing. A step that balances the
top's registers against the lanes' sinks after the tree is built would
address the cause; it is not made in this release.
