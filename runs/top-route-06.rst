.. ==========================================================================
.. top-route-06.rst : top in the release run, SIGNOFF OPEN on the tool row
.. ==========================================================================

=====================================================================
top-route-06: top SIGNOFF OPEN on the tool row, release run passed
=====================================================================

1 Run
=====

One ``make signoff THREADS=8 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record`` from
a clean checkout of commit 54b123f, with an empty build folder, rebuilt both
levels from their RTL, ran both sign-off configurations (lane-route-07 and
this run), the scan shift and four-state simulations, the project's checks
and the hand-off build, and ended with exit status 0 in 39 minutes. The
layouts are those of lane-route-05 and top-route-04: lane DEF 0548b316 and
GDS 49c36a36, top DEF 8d1019e4 and GDS 1fa9454f. The picture is
``top-route-06.png``, drawn from this run's DEF and equal to the one of
top-route-04, which it replaces. The tables of the checks ``top-route-06.checks.txt``
and the per-lane report ``top-route-06.lanes.txt``.

2 Result
========

The verdict is ``SIGNOFF OPEN pmr_top (not signed off): 29 passed; open:
slack``. Its failing items are the tx window's, all under the tool row
``pmr_top:slack`` of ``signoff/pending``::

  fail output_setup/func/SS: -0.028524 ns, u_lane1/tx_dq[0] to tx_dq[32];
       296 of 382 endpoints miss, by 7.901 ns in all
  fail output_hold/func/SS: -0.02855 ns, u_lane5/tx_dq[5] to tx_dq[165];
       296 of 381 endpoints miss, by 8.202 ns in all
  fail output_setup/func/TT: -0.016919 ns, u_lane1/tx_dq[19] to tx_dq[51]
  fail output_hold/func/TT: -0.008264 ns, u_lane5/tx_dq[5] to tx_dq[165]
  fail output_setup/func/FF: -0.011886 ns, u_lane1/tx_dq[31] to tx_dq[63]
  PASS  drc          3 of 3 items passed
          note: the deck ran on 332 of the die's 1660 windows
  SIGNOFF OPEN pmr_top (not signed off): 29 passed; open: slack; not
  applicable: frozen, antenna, rebuilt, record

The comparison of flat timing without CRPR against these items (table
``crpr`` in the checks) places the views within 1.3 ps of flat timing that
drops only the credit inside the lanes, as run top-crpr-01 first showed.
Every table of the project's checks passed. The figures against
top-route-04 are listed below.

=================================== ================ ================
Figure                              top-route-04     top-route-06
=================================== ================ ================
tx window through views, SS         -28.5 / -28.6 ps -28.5 / -28.6 ps
flat tx window, SS                  +0.1 / +0.1 ps   +0.1 / +0.1 ps
flat tx window, FF                  +3.6 / +17.3 ps  +3.6 / +17.3 ps
flat worst, func FF (setup / hold)  +3.6 / +8.4 ps   +3.6 / +8.4 ps
flat worst, shift SS / FF hold      +27.6 / +4.7 ps  +27.6 / +4.7 ps
IR drop VDD, VSS (share 2.0%)       1.80%, 1.52%     1.80%, 1.52%
power (with lanes, memories)        98.0 mW          98.0 mW
cells synthesized / placed (own)    23,821 / 31,433  23,821 / 31,433
die area (goal 156,675 um2)         156,674.6 um2    156,674.6 um2
lane clock conditions in the top    not checked      pass (27.3 ps,
                                                     1.19 fF at most)
router violations, DRC              0, 0             0, 0
=================================== ================ ================

3 Worst paths
=============

Through the lane views, the worst paths of the top are the tx window's
(above). Among the other paths, the worst setup at SS is scan_en into the
scan enable of a CSR register, +55.4 ps. Its budget counts from the mean
core_clk arrival at the top's port registers, and the scan_en tree of the
top takes 255 ps to reach the far flops::

                              0.0940    0.5329 v input external delay
     2    4.8988    0.0269    0.0108    0.5437 v scan_en (in)
                    0.0923    0.0077    0.7991 v u_csr.hold_addr[0]$_DFFE_PP_/SE (SDFHx1_ASAP7_75t_R)
                             -0.0826    0.8544   library setup time
                                        0.0554   slack (MET)

At FF the worst setup outside the window is cmd_op[1] to u_cmd.in_valid,
+292.0 ps. The worst hold at SS is a scan step from u_media.access_q[19] to
u_wpq_tags.age_q[206] (SI), +35.7 ps, and at FF a scan step between two
flops of one leaf, held to its minimum by repair::

     2    1.1760    0.0157    0.0344    0.2676 v u_media.slot[3][6]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
                    0.0157    0.0001    0.2676 v u_media.slot[3][7]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
                             -0.0293    0.2538   clock reconvergence pessimism
                              0.0044    0.2582   library hold time
                                        0.0095   slack (MET)

In flat timing, which credits the clock path shared inside each lane, the
worst setup and hold at SS are the tx window's, +0.1 ps on both sides in
every lane, and at FF +3.6 ps of setup on the window and +8.4 ps of hold.
The window is limited by the 5% derates on each bit's unshared clock and
data branches, as the specification datasheet derives in its section on
the forwarded tx clock.

4 Open
======

The top is not signed off while the command times the tx window through
the lane views (the tool row). The window has +0.1 ps of margin at SS in
flat timing. Nothing else is open in this run.
