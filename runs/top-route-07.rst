.. ==========================================================================
.. top-route-07.rst : top in the first release 1.1 run
.. ==========================================================================

=================================================================
top-route-07: top SIGNOFF OPEN on the tool row, first 1.1 run
=================================================================

The first ``make signoff`` of release 1.1, from a clean checkout of commit
71af102, built the top to the layout of top-route-08 (DEF e0d0c744, GDS
4105b21b). Its sign-off read ``SIGNOFF OPEN pmr_top (not signed off): 29
passed; open: slack``, with the failing items and figures of top-route-08:
the tx window through the lane views at -24.5 ps (setup) and -24.8 ps
(hold) at SS. Every table of the project's top checks passed, with the
figures of top-route-08. The run ended with exit status 2 on the lane
tables alone, as lane-route-08 records. Run record top-shift-01 timed this
layout with the hand-off's resolved shift constraints.
