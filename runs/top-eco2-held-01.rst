.. ==========================================================================
.. top-eco2-held-01.rst : ECO 2's capped held route on the 1.5 base
.. ==========================================================================

=====================================================================
top-eco2-held-01: ECO 2's held route capped at M5, release 1.5 base
=====================================================================

1 Run
=====

A trial after the release run, in a clean checkout of commit 72a8fac with
one setting changed (``eco_route_mode held`` in ``flow/settings/eco2.tcl``)
and ``make eco2 eco2-layers THREADS=8``. The rebuilt base top is that of
top-route-12 (DEF c3a96b13). The ECO's stages map the same 85 cells onto
the same spares as top-eco2-03 and then route the 180 touched nets up to
M5 in a session in which every other net's wiring is held. The result is
DEF 1b9d7db0. Only the sign-off items below were run::

  signoff run signoff/pmr_top_eco2.toml -j 8 --only slack,frozen,electrical

2 Result
========

::

  PASS  frozen       7 of 7 items passed, 121 s
          note: clock_tree: frozen.except allows 8 changes
  PASS  electrical   13 of 13 items passed, 191 s
  PASS  slack        39 of 39 items passed, 192 s
  figures: period_ns=0.937 setup_slack_ns=0.002299 hold_slack_ns=0.002429
  SIGNOFF PARTIAL pmr_top_eco2 (not signed off): 3 passed

The layers that the route changed against the base (``make
eco2-layers``)::

  layer    nets changed   pieces changed
  M5                 99              582
  M6                 20               67
  M7                  7               13

The figures are compared with the release's incremental route below.

================================= ================ ====================
Figure                            top-eco2-03      top-eco2-held-01
================================= ================ ====================
route                             incremental, in  touched nets up to M5
                                  the edited       beside held wiring
                                  database
nets changed on M6 / M7           85 / 50          20 / 7
nets rerouted (frozen check)      186              179
worst path into the new logic, SS +64.3 ps         +37.4 ps
whole top setup / hold            +2.3 / +2.4 ps   +2.3 / +2.4 ps
sign-off                          SIGNOFF PASS     slack, frozen and
                                  (31 items)       electrical only
================================= ================ ====================

On the release 1.4 base the same route lost 49 ps on the new paths and
missed setup at the stage, with 47 nets over the slew limit. On the base
of release 1.5, where the incremental route leaves the new paths 43.5 ps
more margin than on the 1.4 base, the held route keeps +37.4 ps at SS and
sign-off's electrical check passes. The nets that still change on M6 and
M7 are touched nets, since the route holds the wiring of every other net.
The trial was not taken into the release,
since the release run used the incremental route, and the other sign-off
items (drc, lvs, equiv, clocks among them) were not run on it.
