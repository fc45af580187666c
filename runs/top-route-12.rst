.. ==========================================================================
.. top-route-12.rst : base top in the release 1.5 run, SIGNOFF PASS
.. ==========================================================================

==============================================================
top-route-12: base top SIGNOFF PASS in the release 1.5 run
==============================================================

1 Run
=====

The base top of the release run of lane-route-14, one ``make signoff``
from a clean checkout of commit 70317e6 with an empty build folder. It is
DEF c3a96b13 and GDS c9bcc554, equal to the working build in which the
balancing stage was developed. The picture with the spare groups marked is
``top-route-12.png``, and the tables of the project's checks are in
``top-route-12.checks.txt``.

2 Change
========

Release 1.4 missed two targets of the specification: core_clk skew across
the hierarchy was 120.3 ps at SS and scan_clk skew 85.6 ps. The tree
builder reached the eight lane pins over 29 ps and put the top's own
registers 30 to 60 ps ahead of the lanes' sinks. The top's clock tree
stage now ends with a balancing stage (``flow/clock_balance.tcl``). It
reads each group's window on global routing (the top's registers behind
the core clock mux, the APB clock mux and its copies in shift, each lane
from its pin and its view's insertion with its tx group), adds each
group's measured difference between global routing and the routed layout,
draws the lane pins to the latest, and centres the top's window among the
lanes' without moving the latest sink, in two rounds. Its report,
``build/top/reports/clock_balance.txt``, reads at SS (late arrivals, ps)::

  before, core_clk      top 402.7-455.2   lanes 416.4-468.5   skew 65.9, pins within 20.1
  before, scan_clk      top 522.8-575.3   lanes 544.6-619.6   skew 96.8, pins within 16.2
  delay top u_core_clock_mux.u_select       21.5     21.2  BUFx8_ASAP7_75t_L
  delay top u_core_clock_mux.u_select scan  26.9     24.6  BUFx4_ASAP7_75t_L
  after round 2, core_clk   top 420.9-474.3   lanes 433.1-477.5   skew 56.6, pins within 4.8
  after round 2, scan_clk   top 566.0-619.3   lanes 561.0-638.1   skew 77.1, pins within 9.2

The stage added 26 delay buffers (ahead of lane leaves, behind the core
clock mux and ahead of its scan input, and ahead of the scan inputs of the
APB mux and its nine copies). It plans and reports at SS only, where the
plan asked for both corners. The FF figures below come from the project's
clock report on the routed layout.

3 Result
========

The verdict is ``SIGNOFF PASS pmr_top: 30 passed``::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  equiv        6 of 6 items passed, 121 s
  PASS  slack        39 of 39 items passed, 199 s
  PASS  clocks       13 of 13 items passed, 1218 s
  PASS  ir           2 of 2 items passed, 1708 s
  PASS  mutants      2 of 2 items passed, 2592 s
  PASS  drc          3 of 3 items passed, 2682 s
  PASS  goals        5 of 5 items passed, 0 s
  figures: ... cell_area_um2=4674.9 wire_length_um=4.0244e+05 power_mw=97.083 period_ns=0.937
           setup_slack_ns=0.002299 hold_slack_ns=0.002429 timed_endpoints=33855 ...
  SIGNOFF PASS pmr_top: 30 passed; not applicable: frozen, antenna, rebuilt, record

The worst paths through the lane's views are the tx window: setup +2.5 ps
(u_lane1 to tx_dq[53]) and hold +2.4 ps (u_lane5 to tx_dq[175]) at SS,
and setup +2.3 ps at FF (u_lane1 to tx_dq[62]). Hold at FF keeps +9.7 ps
(u_pwr_fail_sync.stage2 to u_release.count[3]). The IR drop on VDD is
1.57% (10.97 mV) and the power 97.08 mW.

The clock report of the project's checks, flat timing of the routed top
with every lane copy:

================================== ============ ============ ============
Row                                Limit        SS           FF
================================== ============ ============ ============
core_clk skew across the hierarchy 100 ps       64.9 ps      33.5 ps
scan_clk skew across the hierarchy 80 ps        64.4 ps      46.2 ps
core_clk skew, top's own sinks     80 ps        57.0 ps      32.1 ps
core_clk insertion                 595 ps       485.2 ps     296.3 ps
insertion to the lane pins         330 ps       256.6 to     -
                                                262.6 ps
tx clock spread, eight lanes       100 ps       12.1 ps      12.4 ps
================================== ============ ============ ============

4 Margins against release 1.4
=============================

The figures below compare top-route-11 with this run.

=================================== ============== ==============
Figure                              top-route-11   top-route-12
=================================== ============== ==============
tx window through the views, SS     +1.2 / +0.9 ps +2.5 / +2.4 ps
tx window through the views, FF     +1.2 ps setup  +2.3 ps setup
tx window, flat, SS                 +5.3 / +5.1 ps +6.8 / +6.9 ps
flat hold in shift at FF            +7.1 ps        +4.7 ps
tx clock spread, SS                 26.9 ps        12.1 ps
core_clk insertion, SS              516.7 ps       485.2 ps
top's own core_clk skew, SS         39.5 ps        57.0 ps
IR drop, VDD                        1.44%          1.57%
power                               97.07 mW       97.08 mW
spare cells                         352            572
=================================== ============== ==============

Two margins shrink. Flat hold in shift at FF falls to +4.7 ps on a scan_in
port path (scan_in[37] to u_wpq_tags.g_entry[4].entry_line[8]). The flat
timing takes the ports against the mean arrival of every register of the
die, and the top's registers now sit later against that mean, since the
stage delays them to the lanes' window. Sign-off takes the top's own
registers as the reference for its ports and passes. The top's own skew grows from 39.5 to 57.0 ps, which is the tree
builder's spread behind the core clock mux on this placement (53.4 ps on
global routing before the stage). The stage moves the top's window as a
whole and leaves the spread inside it, and a stage that splits it by
sub-root was not made. The IR drop grows from 1.44% to 1.57% and stays
under its 2.0% limit; its cause was not traced.
