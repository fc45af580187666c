.. ==========================================================================
.. lane-route-14.rst : lane in the release 1.5 run, SIGNOFF PASS
.. ==========================================================================

==========================================================
lane-route-14: lane SIGNOFF PASS in the release 1.5 run
==========================================================

1 Run
=====

One ``make signoff THREADS=8 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record
HANDOFF_RUN=top-eco2-03`` from a clean checkout of commit 70317e6, with an
empty build folder, rebuilt the lane, the base top and ECO 2 and signed off
all three (run records top-route-12 and top-eco2-03). The lane is DEF
72c64675 and GDS ab313456, equal to the working build in which its clock
stage was developed.

2 Change
========

In release 1.4 the lane's own core_clk skew was 46.2 ps at SS, against
32.4 ps in release 1.3. Grouped by leaf buffer, the registers of ten leaves
beside the tx port strip (u_tx.burst, u_wpq.dr_data, u_wpq.copy_src_q and
u_rrb.media_data_q among them) arrived at 173 to 180 ps, 12 to 15 ps ahead
of every other leaf, while the latest sinks (the u_wpq entries and a lockup
latch) came at 213 to 218 ps. The tree builder had clustered these
registers on leaves of their own, close to its root. Why the clusters
formed there in 1.4 and not in 1.3 was not traced further. The tree stage now reads each leaf's registers on global
routing and puts a delay buffer ahead of every leaf whose earliest register
lies more than 30 ps before the latest one (``flow/clock_balance.tcl``,
``clock_leaf_span``). The stage's report reads::

  leaves of core_clk at SS: sinks 180.8 to 226.6 ps, floor 196.6 ps
    delay clkbuf_leaf_57__03906_     15.0     17.2  BUFx6f_ASAP7_75t_L
    ...
    delay clkbuf_leaf_55__03906_     15.2     17.1  BUFx6f_ASAP7_75t_L
  after: sinks 193.1 to 226.4 ps, 10 delay buffers

The lane's own skew at SS, from the lane's clock report:

================================== ================ ================
Figure                             lane-route-13    lane-route-14
================================== ================ ================
core_clk skew, lane alone          46.2 ps          36.9 ps
scan_clk skew, lane alone          45.0 ps          38.7 ps
core_clk skew in the top's copies  52.9 to 59.5 ps  36.3 to 42.5 ps
insertion to the lane's sinks      218.1 ps         218.3 ps
================================== ================ ================

3 Result
========

The verdict is ``SIGNOFF PASS pmr_lane: 27 passed``::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  equiv        5 of 5 items passed, 55 s
  PASS  slack        33 of 33 items passed, 72 s
  PASS  clocks       19 of 19 items passed, 519 s
  PASS  drc          3 of 3 items passed, 690 s
  PASS  mutants      2 of 2 items passed, 893 s
  figures: ... cell_area_um2=2387.3 wire_length_um=69490 power_mw=3.7075 period_ns=0.937
           setup_slack_ns=0.002919 hold_slack_ns=0.003965 timed_endpoints=20066 ...
  SIGNOFF PASS pmr_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Setup keeps +2.9 ps at FF (+5.3 ps in lane-route-13), on the lane's own tx
outputs (u_tx.launch_dq_n[30] to tx_dq[30]) against its forwarded clock.
Hold keeps +4.0 ps in shift at FF (+5.9 ps at SS in lane-route-13), from
the input port dr_entry[0] to u_wpq.drain_entry_q[0], whose leaf is among
the ten that now take a delay buffer, so its capture edge comes later
against the port's budget. The IR drop is 0.40% (2.79 mV) and the power
3.71 mW. The run's ``--record`` wrote the lane's figures to
``runs/signoff.csv``.
