.. ==========================================================================
.. top-eco2-03.rst : ECO 2 on the release 1.5 base, SIGNOFF PASS
.. ==========================================================================

=====================================================================
top-eco2-03: top with ECO 2 SIGNOFF PASS in the release 1.5 run
=====================================================================

1 Run
=====

The ECO 2 top of the release run of lane-route-14 and top-route-12, one
``make signoff`` from a clean checkout of commit 70317e6 with an empty
build folder. The ECO's stage started from the routed base top of
top-route-12 (DEF c3a96b13) and wrote DEF 32b48f4d and GDS 628602a3. The
hand-off views were built from this top. The picture with the spares that
ECO 2 takes in red is ``top-eco2-03.png``, the layout
``top-eco2-03-layout.png``, and the tables of the project's checks are in
``top-eco2-03.checks.txt``.

2 Stage
=======

The same patches (``eco/``) and stage as in release 1.4, on the rebuilt
base with its larger spare mix. The stage's log reads::

  eco2: 85 cells to map onto spares, 8 of them registers, 22 old cells left unread
  eco2: 8 registers join top chain 6 after its last register
  eco2: 6 spare buffers take the spare loads of base nets with more than 2
  eco2: 9 inputs tapped earlier on their buffered nets
  eco2: 33694 untouched nets of the base timed from its extraction
  eco2: 1 exchanges of spares by timing
  eco2: 0 spare hold buffers in functional mode
  eco2: 0 spare hold buffers in shift, 8 registers checked
  eco2: 434 edits, 183 nets to route

The eight settled flags take spare_c0_sdfhx1_1, spare_c0_sdfhx1_2,
spare_c6_sdfhx1_0, spare_c6_sdfhx1_1, spare_c6_sdfhx1_2, spare_c7_sdfhx1_1,
spare_s2_sdfhx1_0 and spare_s2_sdfhx1_1, which the [frozen] table of
``signoff/pmr_top_eco2.toml`` lists as the clock tree's exceptions. ECO 2
takes 91 of the top's 540 spare cells (tie cells aside), and at least
half of every master in the control core stays free (``make
eco2-spares-left``, integration notes section 9).

3 Result
========

The verdict is ``SIGNOFF PASS pmr_top_eco2: 31 passed``::

  PASS  lock         1 of 1 items passed, 0 s
  PASS  frozen       7 of 7 items passed, 156 s
          note: clock_tree: frozen.except allows 8 changes
  PASS  slack        39 of 39 items passed, 187 s
  PASS  equiv        6 of 6 items passed, 628 s
  PASS  rtl          6 of 6 items passed, 955 s
  PASS  bench        24 of 24 items passed, 1267 s
  PASS  mutants      2 of 2 items passed, 2358 s
  PASS  drc          3 of 3 items passed, 2416 s
  PASS  goals        9 of 9 items passed, 0 s
  figures: ... cell_area_um2=4674.9 wire_length_um=4.0584e+05 power_mw=97.098 period_ns=0.937
           setup_slack_ns=0.002299 hold_slack_ns=0.002429 timed_endpoints=33895 ...
  SIGNOFF PASS pmr_top_eco2: 31 passed; not applicable: antenna, rebuilt, record

The frozen check found no cell added, removed, moved or resized, and 186
nets rerouted. The worst path into the new logic in sign-off's setup
report at SS is +64.3 ps (lane 1's trained output to held_q[6]), against
+20.8 ps in top-eco2-02. The worst slacks of the whole top equal the
base's (setup +2.3 ps at FF, hold +2.4 ps at SS, on the tx window).

The clock report of the project's checks on this top, with ECO 2's eight
new sinks among the top's:

================================== ============ ============ ============
Row                                Limit        SS           FF
================================== ============ ============ ============
core_clk skew across the hierarchy 100 ps       64.6 ps      33.6 ps
scan_clk skew across the hierarchy 80 ps        64.4 ps      46.5 ps
================================== ============ ============ ============

The hand-off built from this top fails its flat timing in shift on the
tx outputs' hold (``top-eco2-03.handoff.txt``, ``signoff/pending``)::

  slack/hold/ss   -7.8 ps   at least 0 ps  FAIL  u_lane4/u_tx.launch_dq_n[22]$_DFF_P_ to tx_dq[150]
  slack/hold/ff  -12.9 ps   at least 0 ps  FAIL  u_lane5/u_tx.launch_dq_n[9]$_DFF_P_ to tx_dq[169]

4 Upper layers
==============

The touched nets are guided within M2 to M5, but the detailed router still
changes M6 and M7 (``make eco2-layers``)::

  layer    nets changed   pieces changed
  M1                182              913
  M2                185             3428
  M3                180             2709
  M4                135             1679
  M5                106             1256
  M6                 85              535
  M7                 50              115

That is 85 and 50 nets on M6 and M7, against 106 and 87 in top-eco2-02.
The third route, with the touched nets capped at M5 beside every
untouched net's wiring (``eco_route_mode held`` in
``flow/settings/eco2.tcl``), was tried on the release 1.4 base: it changed
12 and 5 nets on M6 and M7, but the touched nets lost their M6 and M7
segments and the worst new path fell from +34.1 to -15.3 ps at the stage,
with 47 nets over the slew limit. Run on this base after the release run,
it changes 20 and 7 nets and passes sign-off's slack, frozen and
electrical items with +37.4 ps on the new paths (run record
top-eco2-held-01). The release keeps the incremental route of its run,
and the row stays in ``signoff/pending``.
