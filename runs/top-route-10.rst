.. ==========================================================================
.. top-route-10.rst : base top with spares in the release 1.4 run
.. ==========================================================================

===================================================================
top-route-10: base top with spare cells in the release 1.4 run
===================================================================

1 Run
=====

One ``make signoff THREADS=8 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record
HANDOFF_RUN=top-eco2-01`` from a clean checkout of commit 8ed1f36, with an
empty build folder, rebuilt the lane (lane-route-12) and the base top from
their RTL and ran ``signoff run signoff/pmr_top.toml --record`` and
``make checks`` on the base top. The RTL is that of release 1.3, and the
flow now inserts 16 spare groups after scan stitching, 10 of them in the
control core (specification, section 7.7). The base top is the start of
ECO 2 (top-eco2-01)::

  b162b83ca574a29f764ba154de430d9a92acf025f8cb733017a1cd3166592395  build/top/final.def
  4454232bb8f712397fbc747db0ab91bebca143bb7a3d23fdb7409b04f6be69f5  build/top/final.gds

They equal the DEF and GDS of the working build in which the spare stage
was developed. The picture with the spare groups marked is
``top-route-10.png``, zoomed on the control core, where all 16 groups sit
because the top's logic does. The tables of the project's checks are in
``top-route-10.checks.txt``.

2 Result
========

The verdict is ``SIGNOFF PASS pmr_top: 30 passed``::

  PASS  lock         2 of 2 items passed
  PASS  equiv        6 of 6 items passed
  PASS  slack        39 of 39 items passed
  PASS  ir           2 of 2 items passed
  PASS  clocks       13 of 13 items passed
  PASS  mutants      2 of 2 items passed
          note: survivor 34 (all): 'pipe_beat[s-1]' inverted in 'memwr_v2', in the logic of u_drain.pipe_beat
          note: survivor 94 (control): rtl/pmr_release.sv:102: u_csr.u_apb_up_sync.rst_n stuck at 1
          note: survivor 96 (control): rtl/pmr_wpq_tags.sv:276: '!rst_n' inverted in 'entry_enable[e] = !rst_n'
          note: survivor 108 (control): rtl/pmr_drain.sv:156: 'pipe_valid[s] <= 1'b0' inverted
  PASS  drc          3 of 3 items passed
          note: the deck ran on 332 of the die's 1660 windows; --seed draws others
  PASS  levels       1 of 1 items passed
  PASS  goals        5 of 5 items passed
  PASS  faults       1 of 1 items passed
  SIGNOFF PASS pmr_top: 30 passed; not applicable: frozen, antenna, rebuilt, record

The worst paths through the lane views are the tx outputs: +1.2 ps of
setup (u_lane1/tx_dq[23] to tx_dq[55]) and +0.9 ps of hold (u_lane2/tx_dq[28]
to tx_dq[92]) at SS, +1.2 and +16.2 ps at FF. Inside the top the worst
setup is +101.9 ps at SS (a WPQ tag's landed flag to the drain select) and
the worst hold +11.0 ps at FF (a scan hop in u_media).

The hierarchy skews of the project's clock report fail (section 4).

3 Figures
=========

The figures of release 1.3 and of the base are compared below. The thin
margins of release 1.3 are measured again in the same rows.

=================================== ================ ================
Figure                              top-eco1-02      top-route-10
=================================== ================ ================
tx window through views, SS         +0.8 / +0.5 ps   +1.2 / +0.9 ps
tx window through views, FF         +1.1 / +15.9 ps  +1.2 / +16.2 ps
hold through views, FF, func        +7.4 ps          +11.0 ps
tx window, flat, SS                 +5.1 / +4.9 ps   +5.3 / +5.1 ps
tx window, flat, FF                 +3.5 / +18.3 ps  +3.6 / +18.6 ps
flat hold in shift, FF              +2.3 ps          +7.1 ps
core_clk insertion, SS              474.2 ps         516.7 ps
core_clk skew, hierarchy, SS        93.5 ps          120.3 ps (miss)
scan_clk skew, hierarchy, SS        77.7 ps          85.6 ps (miss)
core_clk skew, top's own, SS        53.3 ps          39.5 ps
core_clk skew in a lane copy, SS    39.5 ps          52.9 to 59.5 ps
insertion to the lane pins, SS      251.5 to 259.0   261.3 to 290.7
tx clock spread, SS                 7.6 ps           26.9 ps
IR drop, VDD (top)                  1.54%            1.44%
power with lanes and memories       97.5 mW          97.1 mW
placed cells, top's own             31,640           31,156 (30,804
                                                     without spares)
spare cells                         none             352 in 16 groups
scan flops chained, top             5,727            5,727, and 32
                                                     spare flops unused
mutants, all / control              90% / 85%        96.7% / 85%
coverage, lines / branches          100% / 100%      100% / 100%
bench runs                          12               12
=================================== ================ ================

The tx window and the flat hold in shift have gained. The core_clk and
scan_clk skews across the hierarchy have grown past their limits.

4 The hierarchy skew
====================

The project's clock report reads core_clk skew across the hierarchy (the
top's sinks and every lane copy's sinks) at 120.3 ps at SS against the
specification's 100 ps, and scan_clk skew at 85.6 ps against 80 ps. The
sign-off clocks check, which judges the skew at the top's own port
registers, passes. The growth comes from both trees, rebuilt on the new
placements:

* the lane's own tree: core_clk skew 46.2 ps alone (32.4 ps in
  lane-route-11) and 52.9 to 59.5 ps in the top's copies, scan_clk 45.0 ps
  alone (34.0 ps);
* the top's tree to the lane pins: insertion 261.3 to 290.7 ps at SS,
  where release 1.3 held them within 251.5 to 259.0 ps.

The spare cells are no clock sinks (their CLK pins are tied), so they act
only through the placement that they displace. The top's own core_clk
skew fell from 53.3 to 39.5 ps. The fix is to balance the eight lane pins
in the top's tree and to recover the lane tree's skew; it is not made in
this release, and both rows stand in ``signoff/pending``.
