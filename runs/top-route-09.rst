.. ==========================================================================
.. top-route-09.rst : top in the release 1.2 run, SIGNOFF PASS
.. ==========================================================================

=========================================================
top-route-09: top SIGNOFF PASS in the release 1.2 run
=========================================================

1 Run
=====

One ``make signoff THREADS=8 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record`` from
a clean checkout of commit 5c8cac2, with an empty build folder, rebuilt
both levels from their RTL, ran both sign-off configurations (lane-route-10
and this run), the scan shift and four-state simulations, the project's
checks and the hand-off build, and ended with exit status 0 in 46.3
minutes. The top's DEF is 8aec8fd6 and its GDS 7d1e90bd. The picture is
``top-route-09.png``, the tables of the checks ``top-route-09.checks.txt``
and the per-lane report ``top-route-09.lanes.txt``. The hand-off manifest
names the tree as modified, because the run's own ``--record`` rewrites
``runs/signoff.csv``, which is committed with this record.

While the top's sign-off ran, a picture target started by hand with
another thread count rebuilt the layout stages of the run's build folder
(the thread count is an input of every stage). The rewritten lane and top
DEF, netlists, extractions and views are byte-identical to the run's
(sha256 of the lane DEF 7db88038, top DEF 8aec8fd6, both netlists and
extractions compared), so the run's inputs did not change.

Against release 1.1 each lane has the tx launch clock pin core_clk_tx,
and the top drives it through a per-lane tx clock mux and a buffer chain
(flow/tx_branch.tcl). The chains, set at SS on the placement estimate plus
15 ps, are::

  lane  length   buffers  offset_ps  target_ps  masters
  0     138.5    5        164.3      164.0      BUFx6f_ASAP7_75t_L, first BUFx12f_ASAP7_75t_L
  7     191.5    5        167.0      164.0      BUFx12f_ASAP7_75t_L, first BUFx6f_ASAP7_75t_L
  5     196.9    aligned to 571.8 ps, the median less 25.0, with BUFx4_ASAP7_75t_L

The deskew gave the bits their port buffers by what the views will read.

2 Earlier starts
================

Three starts of the release came before this one, each from a clean
checkout with an empty build folder.

========= ===================================== ==============================
Commit    Outcome                               Fix
========= ===================================== ==============================
27a7a72   stopped in the lane's layout: the     the core size is set in the
          lane outline came out 90.396 um wide, lane settings (a89aa10)
          over the frozen 90.342 um
a89aa10   lane slack failed, tx setup -4.3 ps   a flavour stage for the tx
          at SS; the top's views then missed    clock branch after routing
          tx setup by 4.8 ps. The run was       (30c44a6)
          stopped before the top's drc; every
          other check that had run passed
878d55a   stopped in the top's layout, after    the shift side of each branch
          the same layout in a working build    from the scan_clk leaf, and
          failed the project's checks: scan_clk the tx budget's model for
          skew 85.3 ps (80), flat shift hold    each corner (5c8cac2)
          at FF -1.3 ps
========= ===================================== ==============================

3 Result
========

The verdict is ``SIGNOFF PASS pmr_top: 30 passed``::

  PASS  slack        39 of 39 items passed
  PASS  clocks       13 of 13 items passed
  PASS  sdc          29 of 29 items passed
  PASS  drc          3 of 3 items passed
          note: the deck ran on 332 of the die's 1660 windows; --seed draws others
          note: 166420 markers lie in 15 rules that stock blocks break too, and are not judged
  PASS  levels       1 of 1 items passed
  SIGNOFF PASS pmr_top: 30 passed; not applicable: frozen, antenna, rebuilt, record

The pending list is empty. The CRPR comparison of the checks places flat
timing without common-path pessimism removal, given back the spread at each
lane's tx launch clock pin, within 0.1 ps of the views (0.7 / 0.5 ps
against 0.8 / 0.5 ps). Every table of the project's checks passed.

=================================== ================ ================
Figure                              top-route-08     top-route-09
=================================== ================ ================
tx window through views, SS         -24.5 / -24.8 ps +0.8 / +0.5 ps
tx window through views, TT         -15.4 / -7.5 ps  +1.7 / +10.7 ps
tx window through views, FF         -11.4 ps setup   +1.1 / +15.9 ps
tx window, flat, SS                 +4.1 / +3.7 ps   +5.1 / +4.9 ps
tx window, flat, FF                 +4.1 / +18.1 ps  +3.5 / +18.3 ps
flat hold in shift, FF              +1.0 ps          +2.6 ps
core_clk_tx offset, func, SS / FF   (no pin)         148.4 to 153.1 /
                                                     83.6 to 89.2 ps
core_clk_tx offset, shift, SS / FF  (no pin)         162.6 to 179.9 /
                                                     89.4 to 98.1 ps
core_clk insertion, SS / FF         443.7 / 270.6 ps 473.0 / 286.3 ps
core_clk skew, hierarchy, SS        55.0 ps          92.6 ps
scan_clk skew, hierarchy, SS        77.8 ps          77.7 ps
tx clock spread, SS                 12.1 ps          7.2 ps
IR drop, VDD (lane + top)           0.52 + 1.63%     0.41 + 1.54%
power with lanes and memories       97.9 mW          97.6 mW
placed cells, top's own / in all    30,196 / 123,532 31,488 / 124,608
mutants, all / control              90% / 85%        90% / 85%
=================================== ================ ================

4 Worst paths
=============

============ ======== =================================== =================
Check        Slack    Startpoint                          Endpoint
============ ======== =================================== =================
setup, SS    +0.8 ps  u_lane3/tx_dq[30] (view arc)        tx_dq[126]
hold, SS     +0.5 ps  u_lane3/tx_dq[25] (view arc)        tx_dq[121]
setup, FF    +1.1 ps  u_lane3/tx_dq[30] (view arc)        tx_dq[126]
hold, FF     +6.0 ps  rx_dq[26] (shift)                   u_lane0/rx_dq[26]
============ ======== =================================== =================

The tx window through the views keeps less than 1 ps a side at SS. The
views read each side 4.3 to 4.5 ps below flat timing, because no view
credits the buffer on the tx launch clock pin's net inside the lane.
