.. ==========================================================================
.. top-route-02.rst : second whole run of the top, scan_clk balanced
.. ==========================================================================

============================================
top-route-02: second whole run of the top
============================================

1 Run
=====

The top was rebuilt at commit 437b782 with the fixes of top-route-01 (the
scan_clk tree, the routed repair stage, the scan_en exception and scan_clk
held low in functional mode) and run whole by ``signoff run
signoff/pmr_top.toml --record`` (30 minutes on twelve cores), on the lane
of lane-route-04.

2 Result
========

The verdict was ``SIGNOFF FAIL pmr_top: 28 passed; failed: slack,
constrained``. Every layout and deck check passed, and the run wrote the
top's row of ``runs/signoff.csv``. The failing lines follow.

::

  FAIL  slack        34 of 39 items passed
    fail output_setup/func/SS: -0.030626 ns, u_lane4/tx_dq[31] to tx_dq[159];
         296 of 382 endpoints miss
    fail output_hold/func/SS: -0.031119 ns, u_lane4/tx_dq[7] to tx_dq[135];
         296 of 380 endpoints miss
    fail output_setup/func/TT: -0.018644 ns
    fail output_hold/func/TT: -0.010127 ns
    fail output_setup/func/FF: -0.013189 ns
  FAIL  constrained  18 of 19 items passed
    fail crossings/func: core_clk to rx_clk_0: no bound on the paths to
         u_lane0/scan_en; ... and 4 more

Shift hold, -340 ps in top-route-01, is now +37.4 ps at SS and +10.4 ps at
FF, and the hold into the memory is +0.5 ps at FF.

3 Diagnosis and fix
===================

The sign-off command takes a false path between clocks as no bound, so the
scan_en exception into the rx clocks became a bound of one scan_clk period
(commit 4d8b5a0). The tx window stays open (signoff/pending).

============================== ================ ================
Figure                         top-route-01     top-route-02
============================== ================ ================
setup slack, func SS           -30.4 ps         -30.6 ps (tx)
hold slack, func SS            -30.9 ps         -31.1 ps (tx)
hold slack, func FF            -14.8 ps         +0.5 ps
hold slack, shift SS           -340.0 ps        +37.4 ps
sign-off clock skew            202.2 ps         41.1 ps
clock latency                  778 ps           503 ps
IR drop (top's share 2.0%)     1.39%            1.39%
power (with the lanes)         94.0 mW          94.0 mW
cells placed (own)             34,333           29,912
signal wire                    400,588 um       395,158 um
router violations, DRC         0, 0             0, 0
============================== ================ ================
