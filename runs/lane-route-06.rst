.. ==========================================================================
.. lane-route-06.rst : lane in the first make signoff of the release
.. ==========================================================================

===================================================
lane-route-06: lane SIGNOFF PASS, checks failed
===================================================

The lane's run of the first ``make signoff`` of the release, at commit
8602306. It ended ``SIGNOFF PASS pmr_lane: 27 passed`` on the layout of
lane-route-05 (DEF 0548b316, GDS 49c36a36), with the same figures. The
same ``make signoff`` failed on the project's own lane timing, whose cause
and fix are recorded in ``top-route-05.rst``.
