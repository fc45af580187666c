.. ==========================================================================
.. lane-route-01.rst : first clock tree, route and sign-off of the lane
.. ==========================================================================

=============================================
lane-route-01: first routed lane at sign-off
=============================================

1 Run
=====

The lane went on from lane-place-03 through the clock trees (``make
cts-lane``), routing and fill (``make route-lane``) and the GDS merge
(``make gds-lane``), and then through one whole sign-off run on
``build/lane/final.def`` and ``build/lane/final.gds``. The RTL and
constraints were those of the work tree at the time, on top of commit
aa267b1. The sign-off configuration was a copy of the project's with the
layout file set to ``final.def``.

2 Clock trees
=============

The trees came out as listed below, before repair.

=============== ======= ================= ========
Clock           Sinks   Insertion         Skew
=============== ======= ================= ========
core_clk        3,399   188 to 207 ps     19 ps
rx_clk          545     132 to 135 ps     2.5 ps
=============== ======= ================= ========

The core_clk insertion stays inside the lane's 265 ps share. The 37 tx
launch flops and the tx clock gate were moved onto one new leaf buffer, and
one BUFx2 ahead of the gate balanced data and clock at placement (setup
+2.3 ps, hold -1.2 ps in the tx window).

3 Sign-off
==========

The router left no violation. Every sign-off check passed its items but
slack, which failed on two groups::

  output_setup/func/SS: -0.003279 ns, u_tx.tx_dq[30]$_DFF_P_/QN to tx_dq[30];
                        22 of 93 endpoints miss
  hold/shift/FF: -0.022481 ns, u_fifo.write_gray[0]$_DFF_P_/QN to
                 u_fifo.u_write_gray_sync.stage1[0]$_DFF_P_/D; 95 of 7935 miss

The other failing lines only asked for open items that no longer fail to
be removed. Power came out at 3.24 mW and the signal wire at 73,000 um.

4 Diagnosis and fix
===================

In shift every flop runs on scan_clk, so the FIFO's pointers into their
synchronizers, which cross clocks in functional mode, become paths of one
clock with a hold check. Repair had only seen the functional constraints.
The flow now repairs hold in shift as well, after the functional repair.

In the tx window the setup and hold slacks add up to about 1 ps at
placement and to about 0 after routing. The unshared paths behind the
common leaf, about 107 ps of data (launch flop, inverter, port buffer) and
90 ps of clock (delay buffer, gate, port buffer), lose some 20 ps to the
5% derates, and the launch flop's rising and falling clock-to-output
differ by 10 ps, so the 40 ps that the window leaves after uncertainty are
nearly used up. Routing moved the balance about 5 ps towards hold.
