.. ==========================================================================
.. top-route-13.rst : top in the first release 1.6 run, crossing check FAIL
.. ==========================================================================

============================================================
top-route-13: top of the first release 1.6 run, not signed off
============================================================

1 Run
=====

The top of the release run of lane-route-15, one ``make signoff
THREADS=8 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record HANDOFF_RUN=top-route-13``
from a clean checkout of commit 364b1ae. It is the first layout of the top
with the repaired RTL and ECO 2 folded in, with the route shift tables
measured on the working build of the same netlist.

2 Result
========

Sign-off's crossing check failed, and the run was stopped after an hour,
before its mutant and DRC checks had ended::

  FAIL  crossings    8 of 9 items passed, 326 s
          fail synchroniser/u_core_reset_sync.stage2*: u_core_reset_sync.stage2 to
          u_csr.u_core_up_sync.stage1: stage 1 of 2 (u_csr.u_core_up_sync.stage1)
          must feed one flip-flop of its own clock and nothing else, and feeds
          scan_lockup_6_1, u_csr.u_core_up_sync.stage2
  PASS  slack        39 of 39 items passed, 291 s
  PASS  bench        24 of 24 items passed, 1634 s
  PASS  clocks       13 of 13 items passed, 1771 s
  PASS  power        12 of 12 items passed, 2874 s
  PASS  coverage     3 of 3 items passed, 2892 s
  PASS  gatesim      24 of 24 items passed, 3369 s
  PASS  ir           2 of 2 items passed, 3618 s
  PASS  routing      6 of 6 items passed, 3713 s

Every other check that ended passed. The project's checks were not run on
this layout.

3 Cause and fix
===============

Each scan chain takes a vertical strip of flops and stitches them one
clock tree after another. In chain 6 the strip held one flop of the APB
clock tree, u_csr.u_core_up_sync.stage1, so that flop made a run of its
own between two lockup latches, and the latch after it became a second
load of a synchronizer's first stage. The stitching already kept a first
stage from ending a chain. It now also moves a first stage whose clock
tree has no other flop in its chain's share to the nearest chain that has
one, and lets the nearest earlier flop of a run take the last place when
a first stage would end the run (commit f33434c). The top's lockup
latches fall from 3 to 1, and the lane's chains are unchanged. The change
moved the top's clock balance, so the route shift tables were measured
again on a working build of the new chains (commit 3dc6a1b) before the
top was built again as top-route-14.
