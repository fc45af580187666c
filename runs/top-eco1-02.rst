.. ==========================================================================
.. top-eco1-02.rst : top with ECO 1 in the release 1.3 run, SIGNOFF PASS
.. ==========================================================================

================================================================
top-eco1-02: top with ECO 1 SIGNOFF PASS in the release 1.3 run
================================================================

1 Run
=====

One ``make signoff THREADS=8 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record
HANDOFF_RUN=top-eco1-02`` from a clean checkout of commit 2efce8b, with an
empty build folder, ended with exit status 0 in 55.9 minutes. It rebuilt
the lane and the top of release 1.2 from their RTL, applied ECO 1 to the
routed top, ran the sign-off of the lane (lane-route-11) and of the ECO's
top (this run), the scan shift and four-state simulations, the project's
checks on the ECO's top and the hand-off from it. Before any sign-off the
rebuilt top was held to the checksums of release 1.2::

  PASS  build/top/final.def: 8aec8fd6b9330caf1a8854b39d912c428d35a9affc289b462c5b713551d2ee37
  PASS  build/top/final.gds: 7d1e90bd3aab4a5d02a653f4fc225f6a7a5e4004852764ddb26c48c222d56118

Those are the DEF and GDS of top-route-09, so the ECO started from the
released database. The ECO stage (``flow/eco1.tcl``, with the cones from
``scripts/eco/cones.py``) logged::

  cones: 56 registers, 165 cells added, 31 removed, 151 nets taken from old cones
  eco1: 165 cells added, 31 removed, 40 registers changed
  eco1: 16 registers join top chain 4 after its last register

The ECO's top is DEF 58eaea0a and GDS ee8595e1, equal to those of the
working build in which the stage was developed (run record top-eco1-01).
The picture is ``top-eco1-02.png``, the tables of the checks
``top-eco1-02.checks.txt`` and the per-lane report
``top-eco1-02.lanes.txt``. The hand-off manifest names the tree as
modified, because the run's own ``--record`` rewrites ``runs/signoff.csv``,
which is committed with this record.

The picture was drawn after the run by ``make image-eco1`` in the run's
build folder. That call rebuilt the lane, the top and the ECO once more:
in a make call that builds a level from nothing, a stage's content stamp is
taken before the stage ahead of it has written its output, so the next
call finds every stamp changed. The rebuilt lane, top and ECO are
byte-identical to the run's (DEF 7db88038, 8aec8fd6 and 58eaea0a).

2 Result
========

The verdict is ``SIGNOFF PASS pmr_top_eco1: 31 passed``::

  PASS  frozen       7 of 7 items passed
          note: placement: frozen.except allows 31 changes
          note: clock_tree: frozen.except allows 16 changes
  PASS  equiv        6 of 6 items passed
  PASS  rtl          6 of 6 items passed
  PASS  slack        39 of 39 items passed
  PASS  clocks       13 of 13 items passed
  PASS  drc          3 of 3 items passed
          note: the deck ran on 332 of the die's 1660 windows; --seed draws others
          note: 166462 markers lie in 15 rules that stock blocks break too, and are not judged
  PASS  goals        7 of 7 items passed
  PASS  faults       1 of 1 items passed
  PASS  levels       1 of 1 items passed
  SIGNOFF PASS pmr_top_eco1: 31 passed; not applicable: antenna, rebuilt, record

The frozen check compares the final layout with the routed top of release
1.2. Ports, pins, pin order, outline, placement and clock tree are kept; the
16 new registers (clock tree) and the 31 removed cells (placement) are its
listed exceptions, and every listed name matched a change.

================= ========== ======== ===================================
Frozen figure     Value      Goal     Note
================= ========== ======== ===================================
cells_added       183        440      165 copied, 18 added by repair
cells_removed     31         (listed) 7 reset gates of trained_q, 22 gates
                                      and 2 hold buffers of the old read
                                      data cones of bits 23 to 16
cells_resized     0
cells_moved       0          0
nets_rerouted     435
================= ========== ======== ===================================

The figures of release 1.2 and of the ECO are compared below.

=================================== ================ ================
Figure                              top-route-09     top-eco1-02
=================================== ================ ================
tx window through views, SS         +0.8 / +0.5 ps   +0.8 / +0.5 ps
tx window through views, TT         +1.7 / +10.7 ps  +1.7 / +10.7 ps
tx window through views, FF         +1.1 / +15.9 ps  +1.1 / +15.9 ps
setup / hold, func, SS (views)      +0.8 / +0.5 ps   +0.8 / +0.5 ps
setup / hold, func, FF (views)      +1.1 / +7.4 ps   +1.1 / +7.4 ps
setup / hold, shift, SS (views)     +4648.2 / +27.5  +4649.3 / +27.5
setup / hold, shift, FF (views)     +4789.8 / +6.0   +4789.8 / +6.6
tx window, flat, SS                 +5.1 / +4.9 ps   +5.1 / +4.9 ps
tx window, flat, FF                 +3.5 / +18.3 ps  +3.5 / +18.3 ps
flat hold in shift, FF              +2.6 ps          +2.3 ps
core_clk insertion, SS              473.0 ps         474.2 ps
core_clk skew, hierarchy, SS        92.6 ps          93.5 ps
scan_clk skew, hierarchy, SS        77.7 ps          77.7 ps
tx clock spread, SS                 7.2 ps           7.6 ps
IR drop, VDD (top)                  1.54%            1.54%
power with lanes and memories       97.6 mW          97.5 mW
placed cells, top's own             31,488           31,640
cell area, top's own                4571.6 um2       4589.1 um2
scan flops chained, top             5,711            5,727
mutants, all / control              90% / 85%        90% / 85%
coverage, lines / branches          100% / 100%      100% / 100%
bench runs                          10               12 (6 new tests)
=================================== ================ ================

The new paths have room: the worst setup into an ECO register is +120.6 ps
at SS (u_lane0/tr_trained to settle_count[6]), and the worst hold +14.5 ps
at FF (the scan hop from settle_count[0] to settle_count[7]). The mutants
that survive (10, 25, 34, 94, 96, 108) all lie in logic of release 1.2 and
survived there too; both mutants drawn in the new logic were caught.

3 Worst paths
=============

============ ========== =================================== =============================
Check        Slack      Startpoint                          Endpoint
============ ========== =================================== =============================
setup, SS    +0.8 ps    u_lane3/tx_dq[30] (view arc)        tx_dq[126]
hold, SS     +0.5 ps    u_lane3/tx_dq[25] (view arc)        tx_dq[121]
setup, FF    +1.1 ps    u_lane3/tx_dq[30] (view arc)        tx_dq[126]
hold, FF     +7.4 ps    u_pwr_fail_sync.stage2 (QN)         flush_held (SI)
shift, SS    +27.5 ps   u_pwr_fail_sync.stage2 (QN)         flush_held (SI)
shift, FF    +6.6 ps    rx_dq[26]                           u_lane0/rx_dq[26]
============ ========== =================================== =============================

4 Project checks
================

Every table of the checks passed on the ECO's top (``top-eco1-02.checks.txt``):
flat timing at SS and FF in both modes, the lane timed alone, the lane and
top clock reports, the lane conditions, the targets (SLVT share 0.7% of the
top, IR drop 1.95% in all for VDD) and the CRPR comparison (views 0.8 / 0.5
ps against flat without CRPR 0.7 / 0.5 ps). The scan shift simulation
traced 40 chains with all 5,727 of the top's scan flops (top chain 4 is 730
long with the 16 new registers), and the four-state simulation passed on
the patched RTL and on the ECO's netlist. The hand-off (``HANDOFF PASS``,
28 files) was built from the ECO's top.

Not covered: the release of a held lane by the loss of its FIFO's fill
level has no test, and the case that the hold cannot detect (a burst moved
early into the slot of a write whose own burst is absent) has none by
nature.
