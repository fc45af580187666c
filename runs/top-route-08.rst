.. ==========================================================================
.. top-route-08.rst : top in the release 1.1 run, SIGNOFF OPEN on the tool row
.. ==========================================================================

========================================================================
top-route-08: top SIGNOFF OPEN on the tool row, release 1.1 run passed
========================================================================

1 Run
=====

One ``make signoff THREADS=8 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record`` from
a clean checkout of commit 0b55b1f, with an empty build folder, rebuilt both
levels from their RTL, ran both sign-off configurations (lane-route-09 and
this run), the scan shift and four-state simulations, the project's checks
and the hand-off build, and ended with exit status 0 in 45.5 minutes. The
top's DEF is e0d0c744 and its GDS 4105b21b, equal to those of top-route-07,
the first release run. The hand-off manifest names the tree as modified,
because the run's own ``--record`` rewrites ``runs/signoff.csv`` before the
hand-off is built; that file is committed with this record. The picture is
``top-route-08.png``, the tables of
the checks ``top-route-08.checks.txt`` and the per-lane report
``top-route-08.lanes.txt``.

Against release 1.0 the top was synthesized again on the new lane views,
its 304 tx port buffers take the SLVT flavour at placement, and the deskew
stage gave 187 bits a BUFx3 LVT and 32 a BUFx2 SLVT after flat timing of
the repaired top at SS and FF.

2 Result
========

The verdict is ``SIGNOFF OPEN pmr_top (not signed off): 29 passed; open:
slack``. Its failing items are the tx window's in functional mode, all under
the tool row ``pmr_top:slack`` of ``signoff/pending``::

  OPEN  slack        34 of 39 items passed
    fail output_setup/func/SS: -0.024464 ns (at least 0), u_lane1/tx_dq[22] to tx_dq[54];
         296 of 382 endpoints miss, by 6.734 ns in all
    fail output_hold/func/SS: -0.02478 ns (at least 0), u_lane3/tx_dq[24] to tx_dq[120];
         296 of 381 endpoints miss, by 6.561 ns in all
    fail output_setup/func/TT: -0.015403 ns, u_lane1/tx_dbi_n[2] to tx_dbi_n[6]
    fail output_hold/func/TT: -0.007458 ns, u_lane6/tx_dbi_n[3] to tx_dbi_n[27]
    fail output_setup/func/FF: -0.011432 ns, u_lane1/tx_dbi_n[2] to tx_dbi_n[6]
  PASS  drc          3 of 3 items passed
          note: the deck ran on 332 of the die's 1660 windows; --seed draws others
          note: 164303 markers lie in 15 rules that stock blocks break too, and are not judged
  SIGNOFF OPEN pmr_top (not signed off): 29 passed; open: slack; not applicable:
  frozen, antenna, rebuilt, record

The comparison of flat timing without CRPR against these items (table
``crpr`` of the checks) places the views 1.2 ps from flat timing that drops
only the credit inside the lanes, as run top-crpr-01 first showed. Every
table of the project's checks passed, the tx budget included. The figures
against release 1.0 are listed below.

=================================== ================ ================
Figure                              top-route-06     top-route-08
=================================== ================ ================
tx window through views, SS         -28.5 / -28.6 ps -24.5 / -24.8 ps
tx window through views, FF setup   -11.9 ps         -11.4 ps
flat tx window, SS                  +0.1 / +0.1 ps   +4.1 / +3.7 ps
flat tx window, FF                  +3.6 / +17.3 ps  +4.1 / +18.1 ps
flat worst, func FF (setup / hold)  +3.6 / +8.4 ps   +4.1 / +8.1 ps
flat worst, shift SS / FF hold      +27.6 / +4.7 ps  +5.3 / +1.0 ps
views, shift FF hold, tx outputs    +25.0 ps         +22.4 ps
views, shift FF hold, any endpoint  (not recorded)   +9.4 ps
core_clk insertion, SS              463.5 ps         443.7 ps
core_clk skew, hierarchy, SS        79.1 ps          55.0 ps
scan_clk skew, hierarchy, SS        74.5 ps          77.8 ps
tx clock spread, SS                 21.4 ps          12.1 ps
IR drop VDD (share 2.0%)            1.80%            1.63%
power (with lanes, memories)        98.0 mW          97.9 mW
cells synthesized / placed (own)    23,821 / 31,433  23,820 / 30,196
SLVT cells, flat                    0                717
die area (goal 156,675 um2)         156,674.6 um2    156,674.6 um2
=================================== ================ ================

The shift hold at FF fell with the faster tx data: flat timing's worst
shift endpoints at FF are now the lanes' tx outputs against scan_clk's
mean arrival (run record top-shift-01 gives the same outputs against the
delivered reference).

3 Worst paths
=============

Through the lane views (sign-off, functional mode) the worst paths at both
corners are the tx window's; hold at FF passes.

============ ========= ================================ ==============
Check        Slack     Startpoint                       Endpoint
============ ========= ================================ ==============
setup, SS    -24.5 ps  u_lane1 (tx_dq[22])              tx_dq[54]
hold, SS     -24.8 ps  u_lane3 (tx_dq[24])              tx_dq[120]
setup, FF    -11.4 ps  u_lane1 (tx_dbi_n[2])            tx_dbi_n[6]
hold, FF     +2.5 ps   u_lane3 (tx_dq[10])              tx_dq[106]
============ ========= ================================ ==============

In flat timing (make checks) every path meets: the worst setup and hold at
SS, +4.1 and +3.7 ps, and at FF, +4.1 and +8.1 ps, lie on the tx window;
in shift the worst hold is +5.3 ps at SS and +1.0 ps at FF.
