.. ==========================================================================
.. top-route-03.rst : third whole run of the top, slack open alone
.. ==========================================================================

================================================
top-route-03: top SIGNOFF OPEN, slack alone open
================================================

1 Run
=====

The top was rebuilt at commit 87fbe89 on the lane of lane-route-05, with
scan_en into the rx clocks bounded by one scan_clk period, and run whole by
``signoff run signoff/pmr_top.toml --record`` (30 minutes on twelve
cores).

2 Result
========

The verdict was ``SIGNOFF OPEN pmr_top (not signed off): 29 passed; open:
slack``. The open item is the tx window through the lane views, listed in
``signoff/pending``. The slack lines follow.

::

  OPEN  slack        34 of 39 items passed
    fail output_setup/func/SS: -0.027648 ns, u_lane1/tx_dq[31] to tx_dq[63];
         296 of 382 endpoints miss
    fail output_hold/func/SS: -0.029526 ns, u_lane5/tx_dq[10] to tx_dq[170];
         296 of 381 endpoints miss
    fail output_setup/func/TT: -0.016626 ns
    fail output_hold/func/TT: -0.009236 ns
    fail output_setup/func/FF: -0.011886 ns
  PASS  constrained  19 of 19 items passed
  PASS  drc          3 of 3 items passed
          note: the deck ran on 332 of the die's 1660 windows; --seed draws others
          note: 165633 markers lie in 15 rules that stock blocks break too

Flat timing of this layout met every path but the tx window, whose hold
missed by up to 1.0 ps at SS in every lane with +1.0 ps of setup. That
led to the per-bit deskew of top-route-04.

=============================== ================ ================
Figure                          top-route-02     top-route-03
=============================== ================ ================
tx window through views, SS     -30.6 / -31.1 ps -27.6 / -29.5 ps
hold slack, func FF             +0.5 ps          +1.0 ps
hold slack, shift SS / FF       +37.4 / +10.4 ps +35.7 / +9.5 ps
sign-off clock skew             41.1 ps          59.9 ps
IR drop (top's share 2.0%)      1.39%            1.79%
power (with lanes, memories)    94.0 mW          98.0 mW
cells placed (own)              29,912           31,433
signal wire                     395,158 um       401,633 um
router violations, DRC          0, 0             0, 0
=============================== ================ ================

The IR drop rose with the lanes' power, which the top counts from their own
runs (3.71 mW each in lane-route-05, 3.37 mW before).
