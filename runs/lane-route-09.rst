.. ==========================================================================
.. lane-route-09.rst : lane in the release 1.1 run, SIGNOFF PASS
.. ==========================================================================

=========================================================
lane-route-09: lane SIGNOFF PASS in the release 1.1 run
=========================================================

1 Run
=====

One ``make signoff THREADS=8 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record`` from
a clean checkout of commit 0b55b1f, with an empty build folder, rebuilt the
lane from its RTL and ran ``signoff run signoff/pmr_lane.toml --record``
(45.5 minutes for the whole run, top-route-08 included). Against release
1.0 the lane's tx launch flops, tx clock gate and tx port buffers take the
SLVT flavour, and the tx clock branch keeps one centring stage (a BUFx3
RVT) with a BUFx4 LVT at the tx_clk port. The layout is DEF 5d87420d and
GDS 0d3d9a3e, equal to those of lane-route-08, the first release run.

2 Result
========

The verdict is ``SIGNOFF PASS pmr_lane: 27 passed``::

  PASS  slack        33 of 33 items passed
  PASS  drc          3 of 3 items passed
          note: the deck ran on 36 of the die's 50 windows; --seed draws others
          note: 15047 markers lie in 10 rules that stock blocks break too, and are not judged
  PASS  mutants      2 of 2 items passed
  SIGNOFF PASS pmr_lane: 27 passed; not applicable: frozen, macros, antenna,
  rebuilt, levels, faults, record

The figures against release 1.0 are listed below.

============================== ================ ================
Figure                         lane-route-07    lane-route-09
============================== ================ ================
setup slack, func SS / FF      +4.1 / +4.3 ps   +9.3 / +5.5 ps
hold slack, func SS / FF       +3.1 / +7.2 ps   +4.9 / +7.2 ps
hold slack, shift SS / FF      +33.8 / +7.0 ps  +25.2 / +7.7 ps
alone under its conditions:    +3.7 / +3.6 ps   +9.8 / +5.4 ps
tx window at SS
alone: core_clk to tx_clk, SS  261.4 ps         247.8 ps
power (workload, TT)           3.71 mW          3.73 mW
IR drop                        0.49%            0.52%
cells synthesized / placed     9,994 / 11,677   9,994 / 11,667
SLVT cells                     0                75
die area                       4195.48 um2      4195.48 um2
coverage, mutants              100%, 96.7%/90%  100%, 96.7%/90%
router violations, DRC         0, 0             0, 0
============================== ================ ================

3 Worst paths
=============

The worst setup paths and the worst hold path at SS are the tx window's;
hold at FF is an internal path.

============ ======== =================================== =================
Check        Slack    Startpoint                          Endpoint
============ ======== =================================== =================
setup, SS    +9.3 ps  u_tx.launch_dq_n[31]                tx_dq[31]
hold, SS     +4.9 ps  u_tx.launch_dq_n[10]                tx_dq[10]
setup, FF    +5.5 ps  u_tx.launch_dq_n[30]                tx_dq[30]
hold, FF     +7.2 ps  u_wpq.dr_data[7]                    u_wpq.g_entry[16].line[39]
============ ======== =================================== =================
